Layout runs
===========

Each row is one run that decided something. WNS and hold are the worst setup slack at SS and
the worst hold slack at FF at the last stage reached, on extracted wires once routed, and TNS is
the total negative setup slack there. Overflow is that of global route, and area is the cell
area with the utilization of the core. A dash marks a figure that the run did not reach.

runs/signoff.csv holds the figures of the last whole sign-off run of each level, as the sign-off
command writes them with ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - :doc:`synthesis_01_cell_count`
     - 2026-12-25
     - cmu_partition
     - synth
     - -101.5 ps (synthesis estimate)
     - -32,118 ps
     - -
     - -
     - -
     - 61,292 cells, 8,288 um2
   * - :doc:`synthesis_01_cell_count`
     - 2026-12-25
     - genil_cmu
     - synth
     - -
     - -
     - -
     - -
     - -
     - 9,600 cells, 1,534 um2
   * - :doc:`layout_01_scan_enable_tree`, one trunk level
     - 2026-12-25
     - cmu_partition
     - place
     - -89.8 ps
     - -23,632 ps
     - -
     - -
     - -
     - 57.3 %
   * - :doc:`layout_01_scan_enable_tree`, trunks of six
     - 2026-12-25
     - cmu_partition
     - place
     - +0.8 ps
     - 0
     - -
     - -
     - -
     - 57.3 %
   * - :doc:`layout_02_inner_histogram_pins`, pins west
     - 2026-12-25
     - cmu_partition
     - route
     - +6.2 ps
     - 0
     - -1.4 ps
     - 0
     - 1,117
     - 10,612 um2, 62.5 %
   * - :doc:`layout_02_inner_histogram_pins`, column moved east
     - 2026-12-25
     - cmu_partition
     - route
     - -17.4 ps (global route)
     - -
     - -5.0 ps (global route)
     - 0
     - 1,179
     - -
   * - :doc:`layout_02_inner_histogram_pins`, column mirrored
     - 2026-12-25
     - cmu_partition
     - route
     - +4.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 10,793 um2, 63.3 %
   * - :doc:`layout_03_top_views`, placed views
     - 2026-12-25
     - genil_cmu
     - grt
     - -893.8 ps
     - -1,481,872 ps
     - -503.6 ps
     - 0
     - -
     - 75.5 %
   * - :doc:`layout_03_top_views`, routed views, latest register
     - 2026-12-25
     - genil_cmu
     - final
     - -30.2 ps
     - -
     - +8.9 ps
     - 0
     - 89
     - 75.0 %
   * - :doc:`layout_04_partition_abstract`, drawn wires in the abstract
     - 2026-12-25
     - genil_cmu
     - final
     - +1.6 ps
     - 0
     - +9.7 ps
     - 0
     - 3,819
     - 74.8 %
   * - :doc:`layout_04_partition_abstract`, obstructions only
     - 2026-12-25
     - genil_cmu
     - final
     - +0.6 ps
     - 0
     - +9.8 ps
     - 0
     - 1
     - 74.8 %
   * - :doc:`layout_05_both_levels_routed`
     - 2026-12-25
     - cmu_partition
     - final
     - +5.8 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 10,681 um2, 62.8 %
   * - :doc:`layout_05_both_levels_routed`
     - 2026-12-25
     - genil_cmu
     - final
     - +2.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 2,703 um2, 74.8 %
   * - :doc:`layout_06_memory_clock_buffers`
     - 2026-12-25
     - cmu_partition
     - final
     - +7.5 ps
     - 0
     - +6.4 ps
     - 0
     - 0
     - 10,675 um2, 62.7 %
   * - :doc:`layout_07_top_supply_pins`, M9 pins and memory buffers
     - 2026-12-25
     - genil_cmu
     - final
     - +21.4 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 2,569 um2, 74.7 %
   * - :doc:`layout_07_top_supply_pins`, crossing bounds from registers
     - 2026-12-25
     - genil_cmu
     - grt
     - -721.6 ps (global route)
     - -269,160 ps
     - +9.8 ps (global route)
     - 0
     - -
     - 2,643 um2, 74.8 %
   * - top rerun with the memory clock buffers, bounded test controls and kept scan input buffers (commit 722544f)
     - 2026-12-25
     - genil_cmu
     - final
     - +31.0 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 2,665 um2, 74.8 %
   * - top rerun with end lockups and port buffers restored (commit ae1efb2)
     - 2026-12-26
     - genil_cmu
     - final
     - +23.5 ps
     - 0
     - +6.4 ps
     - 0
     - 0
     - 2,801 um2, 74.9 %
   * - :doc:`signoff_01_first_whole_runs`, top
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +16.4 ps (sign-off, SS)
     - 0
     - +9.1 ps (sign-off, FF)
     - -
     - 6 (M4.S.2, sampled)
     - 2,802 um2, 75.1 %
   * - :doc:`signoff_01_first_whole_runs`, partition
     - 2026-12-26
     - cmu_partition
     - sign-off
     - +7.4 ps (sign-off, SS)
     - 0
     - +6.9 ps (sign-off, FF)
     - -
     - 0
     - 10,812 um2, 64.0 %
   * - :doc:`layout_08_partition_grid`, three M6 pairs
     - 2026-12-26
     - cmu_partition
     - grt
     - -43.4 ps (global route)
     - -
     - +7.4 ps (global route)
     - 0
     - -
     - 61.7 %
   * - :doc:`layout_08_partition_grid`, wide M5 at 0.3 um
     - 2026-12-26
     - cmu_partition
     - final
     - -5.8 ps
     - -
     - +9.1 ps
     - 0
     - 1,247
     - 62.4 %
   * - :doc:`layout_08_partition_grid`, wide M5 at 1.2 um
     - 2026-12-26
     - cmu_partition
     - final
     - -10.5 ps
     - -
     - +6.4 ps
     - 0
     - 754
     - 62.2 %
   * - :doc:`layout_08_partition_grid`, memory straps, narrow M5
     - 2026-12-26
     - cmu_partition
     - final
     - +3.7 ps
     - 0
     - +7.0 ps
     - 0
     - 734
     - 10,654 um2, 62.6 %
   * - :doc:`layout_08_partition_grid`, narrow pair over the west pins (commit ca192f6)
     - 2026-12-26
     - cmu_partition
     - final
     - +0.8 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 10,753 um2, 63.1 %
   * - :doc:`layout_09_top_balance_and_eco`, view at the flops' mean
     - 2026-12-26
     - genil_cmu
     - final
     - -17.2 ps
     - -
     - +3.9 ps
     - 0
     - 0
     - 74.9 %
   * - :doc:`layout_09_top_balance_and_eco`, view at the latest flop
     - 2026-12-26
     - genil_cmu
     - final
     - -5.1 ps
     - -
     - +10.4 ps
     - 0
     - 0
     - 74.9 %
   * - :doc:`layout_09_top_balance_and_eco`, routed ECO (commit 114022a)
     - 2026-12-26
     - genil_cmu
     - final
     - +0.8 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 74.9 %
   * - top with M4 keep-outs outside the partitions' edges (not kept)
     - 2026-12-26
     - genil_cmu
     - final
     - +15.0 ps
     - 0
     - +7.6 ps
     - 0
     - 3,443
     - 74.9 %
   * - partition's second whole sign-off run (commit 257c0dd, layout of commit ca192f6)
     - 2026-12-26
     - cmu_partition
     - sign-off
     - +2.5 ps (sign-off, SS)
     - 0
     - +9.7 ps (sign-off, FF)
     - -
     - 0
     - 10,775 um2, 63.8 %
   * - :doc:`layout_10_top_edges_and_slew`, second whole sign-off run of the top (commit 56891a3)
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +10.4 ps (sign-off, SS)
     - 0
     - +8.2 ps (sign-off, FF)
     - -
     - 3,552 (M4.W.3, sampled)
     - 2,893 um2, 75.2 %
   * - :doc:`drc_01_nested_memory_pins`, partition DRC alone (layout of commit 56891a3)
     - 2026-12-26
     - cmu_partition
     - sign-off DRC
     - -
     - -
     - -
     - -
     - 0 (48 of 240 windows)
     - -
   * - :doc:`power_01_top_mesh_and_bumps`, M8/M9 mesh and chessboard bumps, M7 at 10.8 um
     - 2026-12-26
     - genil_cmu
     - final
     - -2.5 ps
     - -4.3 ps
     - +7.0 ps
     - 0
     - 0
     - 75.0 %
   * - :doc:`power_01_top_mesh_and_bumps`, clock slew repair, M7 at 5.4 um, pin pieces
     - 2026-12-26
     - genil_cmu
     - final
     - +15.0 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 74.8 %
   * - partition with core straps to 0.5 um of the memories and routed repair at area weight 40
     - 2026-12-26
     - cmu_partition
     - final; sign-off slack and electrical
     - +3.8 ps; +5.3 ps (sign-off, SS)
     - 0
     - +10.2 ps; +9.6 ps (sign-off, FF)
     - 0
     - 0
     - 10,391 um2, 61.9 %
   * - :doc:`signoff_02_closure_run`, partition's whole run in ``make signoff`` from a clean build (commit 4520da9)
     - 2026-12-26
     - cmu_partition
     - sign-off
     - +5.3 ps (sign-off, SS)
     - 0
     - +9.6 ps (sign-off, FF)
     - -
     - 0
     - 10,413 um2, 62.2 %
   * - :doc:`signoff_02_closure_run`, top's whole run in the same ``make signoff``
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +14.2 ps (sign-off, SS)
     - 0
     - +10.1 ps (sign-off, FF)
     - -
     - 3,695 (M4.W.3, sampled)
     - 2,725 um2, 75.1 %
   * - :doc:`signoff_02_closure_run`, top's whole run repeated with the stale pending rows removed (commit f6e772d)
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +14.2 ps (sign-off, SS)
     - 0
     - +10.1 ps (sign-off, FF)
     - -
     - 3,695 (M4.W.3, sampled)
     - 2,725 um2, 75.1 %
   * - :doc:`power_02_workload_windows`, both workloads over their windows on the closure layouts
     - 2026-12-26
     - both
     - power
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`ir_02_landing_currents`, top with M7 0.64 um every 1.8 um a rail, routed (landing drop 1.79% estimated)
     - 2026-12-26
     - genil_cmu
     - route
     - +7.3 ps (flow, SS)
     - 0
     - +9.4 ps (flow, FF)
     - -
     - 0 (router)
     - 2,734 um2, 74.8 %
   * - :doc:`signoff_03_release_run`, commit c3c9261
     - 2026-12-26
     - cmu_partition
     - sign-off
     - +5.3 ps (sign-off, SS)
     - 0
     - +9.6 ps (sign-off, FF)
     - -
     - 0 (48 of 240 windows)
     - 10,413 um2, 62.2 %
   * - :doc:`signoff_03_release_run`, commit c3c9261
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +30.8 ps (sign-off, SS)
     - 0
     - +9.2 ps (sign-off, FF)
     - -
     - 3,845 (M4.W.3, sampled)
     - 2,754 um2, 75.1 %
   * - :doc:`ir_03_histogram_columns`, both histogram columns 3 um apart between the bump rows (not kept)
     - 2026-12-26
     - cmu_partition
     - global route
     - -141.5 ps (flow, SS)
     - -5,217 ps
     - +8.8 ps (flow, FF)
     - 0
     - -
     - 10,350 um2, 61.3 %
   * - :doc:`ir_03_histogram_columns`, outer column between the bump rows, inner with 9.6 um gaps, commit a57813e (top's landing drop 1.47% / 1.38%)
     - 2026-12-26
     - cmu_partition
     - route
     - +6.2 ps (flow, SS)
     - 0
     - +10.4 ps (flow, FF)
     - 0
     - 0 (router)
     - 10,488 um2, 61.9 %
   * - :doc:`signoff_04_release_1_1`, commit a57813e
     - 2026-12-26
     - cmu_partition
     - sign-off
     - +8.3 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - -
     - 0
     - 10,511 um2, 62.7 %
   * - :doc:`signoff_04_release_1_1`, commit a57813e
     - 2026-12-26
     - genil_cmu
     - sign-off
     - +42.2 ps (sign-off, SS)
     - 0
     - +6.7 ps (sign-off, FF)
     - -
     - 3,870 (M4.W.3, sampled)
     - 2,724 um2, 75.1 %
   * - :doc:`eco_01_register_crossing`, the orphan flag's fix applied to release 1.1's top (one OR4 added, three gates rewired, one removed)
     - 2026-12-27
     - genil_cmu
     - ECO, routed
     - +15.8 ps (flow, SS)
     - 0
     - +8.0 ps (flow, FF)
     - -
     - 0 (router)
     - 2,724 um2, 75.1 %
   * - :doc:`signoff_05_release_1_2`, commit e822458
     - 2026-12-27
     - cmu_partition
     - sign-off
     - +8.3 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - -
     - 0
     - 10,511 um2, 62.7 %
   * - :doc:`signoff_05_release_1_2`, commit e822458, the ECO's top
     - 2026-12-27
     - genil_cmu
     - sign-off
     - +42.2 ps (sign-off, SS)
     - 0
     - +6.7 ps (sign-off, FF)
     - -
     - 3,870 (M4.W.3, sampled)
     - 2,724 um2, 75.1 %
   * - :doc:`atpg_01_scan_patterns`, inputs at X; 9,604 patterns, stuck-at 85.7%, transition 11.0% test coverage
     - 2026-12-27
     - cmu_partition
     - scan patterns (release 1.2's netlist)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`atpg_01_scan_patterns`, partitions in place; 2,062 patterns, stuck-at 95.4%, transition 53.6% test coverage
     - 2026-12-27
     - genil_cmu
     - scan patterns (release 1.2's ECO netlist)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`signoff_06_release_1_3`, commit 12e827a, not completed: the top's pattern check stopped
     - 2026-12-27
     - cmu_partition
     - sign-off
     - +8.3 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - -
     - 0
     - 10,511 um2, 62.7 %
   * - :doc:`signoff_06_release_1_3`, commit 12e827a, the ECO's top
     - 2026-12-27
     - genil_cmu
     - sign-off
     - +42.2 ps (sign-off, SS)
     - 0
     - +6.7 ps (sign-off, FF)
     - -
     - 3,870 (M4.W.3, sampled)
     - 2,724 um2, 75.1 %
   * - :doc:`eco_02_clock_net`, commit 59d01a9, release 1.2.1: the clock net ``clknet_5_1_0_clk_core`` routed again on M6 and M7; clock-pin slew 58.1 ps at SS with sign-off's parasitics
     - 2026-12-28
     - genil_cmu
     - sign-off
     - +40.0 ps (sign-off, SS)
     - 0
     - +6.7 ps (sign-off, FF)
     - -
     - 3,870 (M4.W.3, sampled)
     - 2,724 um2, 75.1 %
