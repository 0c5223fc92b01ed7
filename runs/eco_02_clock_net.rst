Clock net of the top on M6 and M7 (release 1.2.1)
=================================================

The SDC of every mode of both levels limits the slew on clock paths to 60 ps
(``set_max_transition 60 -clock_path``). The sign-off command checks Liberty's and the SDC's
slew limits on data pins but not the one on clock paths, and the project's own check,
``make clock-slew``, read the router's parasitics, in which release 1.2's top passed at 51.8 ps.
With the parasitics that the sign-off command extracts, one pin of the top was over the limit in
all five modes at SS:

.. code-block:: text

   clock slew: genil_cmu-func-ss, 3643 clock pins, worst 62.4 ps against 60.00 at clkbuf_6_2_0_clk_core/A, fail, 1 clock pins over their limit
   clock slew: genil_cmu-func-tt, 3643 clock pins, worst 58.2 ps against 60.00 at clkbuf_6_2_0_clk_core/A, pass
   clock slew: genil_cmu-func-ff, 3643 clock pins, worst 56.5 ps against 60.00 at clkbuf_6_2_0_clk_core/A, pass

(``make clock-slew`` as it now stands, on release 1.2's top rebuilt from commit 7868ebe with its
sign-off parasitics of a run ``--only electrical,clocks``; the lines of shift, capture, mbist and
tap are the same. The partition read 52.2 ps at SS, at ``clkbuf_leaf_3__008665_/A``.)

Cause
-----

``clknet_5_1_0_clk_core`` joins ``clkbuf_5_1_0_clk_core``, a BUFx24 and the largest buffer of
the kit, to ``clkbuf_6_1_0_clk_core`` and ``clkbuf_6_2_0_clk_core``, 103 um south and north of
it on the spine. The tree builder routed the north leg on M5 alone. The sign-off command's
extraction (OpenROAD with the platform's via resistances) gives that leg as one resistor of
1,955 ohm with the wire's capacitance at its far end, where the router's extraction cuts it into
many short segments; the same wire then reads 62.4 ps in the one and 51.8 ps in the other. The
resistance and capacitance of the net are nearly the same in both (3,824 and 3,816 ohm in all,
27.6 and 28.6 fF).

Two repairs were tried in a scratch session on release 1.2's final database before the stage
was written:

- A non-default rule of twice the width on M4 to M7: the router keeps the least width on those
  layers and writes the wide rule's wires as taper (DRT-9973), so nothing changed (52.4 ps in
  the router's extraction).
- The net kept to M6 and M7 (``set_net_routing -layers M6-M7``, through the hook
  ``keep_net_layers``): M6 and M7 have about two thirds of M5's resistance a micron. The north
  leg then runs on M7 with short jogs on M6 round the supply vias, and the sign-off extraction
  gives 58.1 ps at ``clkbuf_6_2_0_clk_core/A``.

Buffers in the leg, or a second driver beside the BUFx24, would cut the slew further but add
clock cells, and so change the clock tree that the ECO keeps.

The stage
---------

The ECO stage (``make eco``, ``flow/top/eco_apply.tcl``) now takes each net of
``ECO_CLOCK_NETS`` in the Makefile, here ``clknet_5_1_0_clk_core``, off its wires in the same
incremental session as the crossing's change, keeps it to ``ECO_CLOCK_NET_LAYERS`` (M6-M7), and
routes it again with the crossing's nets. The stage fails if a listed net is no clock net of the
start. Its summary:

.. code-block:: text

   setup_worst_slack_ss_ps 18.9
   hold_worst_slack_ff_ps 8.0
   router_violations 0
   wiring_faults 0
   eco_cells_added 1 eco_or4x1_3
   eco_cells_reused 3 _19371_,_19370_,_19368_
   eco_cells_removed 1 _19367_
   eco_fillers_removed 4 FILLER_1127_3596,FILLER_1127_3598,FILLER_1127_3600,FILLER_1127_3602
   eco_nets_rerouted 11 _11619_,eco_or4x1_3_y,_02113_,_02950_,net8031,net8276,_02958_,_11354_,net8600,net2979,clknet_5_1_0_clk_core

The router moved the wires of twenty neighbouring nets on M4 to M7 to make room for the clock
net with its double spacing. A comparison of the NETS sections of the final DEFs (a probe, not
part of the project) found 32 nets changed against release 1.1's (the crossing's eleven, the
clock net and those twenty), and 24 against release 1.2's (the clock net, the twenty, and three
of the crossing's nets, routed again beside it). Against release 1.2 the COMPONENTS, PINS and
SPECIALNETS sections are identical, and the changed wires and vias lie on M2 to M7 and V2 to V6:
a metal-only change.

The ECO's own configuration (``signoff/genil_cmu_eco.toml``) keeps its [frozen] table against
release 1.1's final DEF (ports, pins, pin order, outline, clock tree, placement, the removed OA211
as the one exception). Its goals on the changed nets and on setup follow the new route: at most
32 nets, and setup at least +40.0 ps, since the faster wire brings the clock of
``clkbuf_6_2_0_clk_core``'s branch 2.2 ps earlier and the top's worst setup path, from
``u_part2`` into ``u_aggregator.count_east[4][4]``, is captured there. The goal on hold stays at
+6.7 ps.

Runs
----

All in the project's build folder, which was empty at the start of the session of 2026-12-28;
the flow rebuilt both levels from the committed sources (the partition's final DEF came out
identical to that of the rebuild of commit 7868ebe), and the ECO stage ran at commit 35d235b.

- ``make route views eco``: both levels and the ECO stage, about 25 minutes.
- ``make signoff-partition``: the partition's whole run, SIGNOFF PASS, 28 passed (setup +8.3 ps
  at SS, hold +10.0 ps at FF, 118.7 mW), as in release 1.2. ``signoff run --release`` on the
  same files: SIGNOFF PASS, 29 passed.
- ``make signoff-eco`` (``signoff run signoff/genil_cmu_eco.toml --record``, signoff 1.6d):

  .. code-block:: text

     PASS  frozen       7 of 7 items passed, 310 s
     PASS  electrical   31 of 31 items passed, 1682 s
     PASS  clocks       55 of 55 items passed, 4733 s
     OPEN  drc          3 of 4 items passed, 5388 s
     PASS  goals        11 of 11 items passed, 0 s
     SIGNOFF OPEN genil_cmu (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

  Setup +40.0 ps at SS, hold +6.7 ps at FF, 506.0 mW, 247,336 um of wire, 2,724 um2 of cells,
  the goals' 32 nets changed against release 1.1 (at most 32), and the drop 0.94% (VDD) and
  0.92% (VSS). The DRC is open on the same 3,870 markers of M4.W.3 in the partitions' memories
  as before (the row in signoff/pending). runs/signoff.csv holds its figures.
- ``signoff run signoff/genil_cmu_eco.toml --release`` on the same files: SIGNOFF FAIL, 30
  passed, failed: drc, the same 3,870 markers (a pending row does not hold at a release).
- The project's own checks on the ECO's top (the targets of ``make signoff``'s list, with the
  ECO's top and sign-off run):

  .. code-block:: text

     clock slew: genil_cmu-func-ss, 3643 clock pins, worst 58.1 ps against 60.00 at clkbuf_6_2_0_clk_core/A, pass
     clock slew: genil_cmu-func-tt, 3643 clock pins, worst 52.3 ps against 60.00 at clkbuf_6_2_0_clk_core/A, pass
     clock slew: genil_cmu-func-ff, 3643 clock pins, worst 50.1 ps against 60.00 at clkbuf_3_0_0_clk_core/A, pass
     clock slew: cmu_partition-func-ss, 10527 clock pins, worst 52.2 ps against 60.00 at clkbuf_leaf_3__008665_/A, pass

  The lines of the other modes are the same, 27 runs in all, every one passing. Flat timing
  passes in all 15 sessions: setup +6.2 ps at SS and hold +8.0 ps at FF, on the crossings
  between the levels +26.3 and +12.6 ps, partition outputs' slew 72.5 ps at most. Scan shift
  passes through all 72 chains (once ``make reports`` had written the chain lists that it reads;
  before that it failed on the missing list), the four-state reset check, equivalence of both levels, the
  floorplan and scan check and ``make eco-test-frozen`` pass, the Vt count gives 23.6% and 9.2%
  SLVT, and the nested DRC holds all 3,870 markers to memory supply pins in the partitions.
  The drop shares fail on the top's share alone, as in release 1.2: with each partition drawn at
  its landings the top reads 1.469% on VDD (over ``u_part0``) and 1.379% on VSS, against 1.4%;
  the sum of both levels' worst places with the reserve is 2.164% against 2.4%, and the worst
  partition cell with the top around it 2.062% (2.578% at 1.25 times, against 3%).
  ``make pictures`` drew the same pictures as release 1.2's, byte for byte, and the ECO's final
  netlist is byte for byte the one of release 1.2's top rebuilt from commit 7868ebe earlier in the
  same session.
- ``make handoff``: the 27 views of both levels, the top's from this ECO, are read back and
  pass. The step that writes the scan patterns in STIL fails, since the patterns of release 1.3
  (``make atpg``) were not generated in this build folder.
- CI on a clean clone of commit 35d235b: ``ci: 17 passed, 0 failed``, 48 minutes beside the
  sign-off runs.
- CI on a clean clone of commit 59d01a9, in the session of 2026-12-29: ``ci: 17 passed, 0
  failed``, 47 minutes beside the nested DRC and drop-share checks.
