Top supply pins on M9 and the bump sources
==========================================

Level ``genil_cmu``, stages floorplan to final, 2026-12-25.

The floorplan check failed the top on its supply pins::

    FAIL supply_pins: 2 supply pins (VDD, VSS), wanted for power and ground on M9; VDD has shapes on M1, M2, M6, M8 only

The grid put M9 straps under the bumps but made no pins of them. The core grid now names M9 as
its pin layer, so each M9 strap is a pin shape of its net (6 for VDD, 7 for VSS). M8 and M9 still
carry power alone, and the partition grid and the straps are unchanged.

Sign-off needs the bumps as power sources. ``flow/bumps.py`` reads the M8 and M9 straps of the
top's final DEF and puts one source where each rail's M9 strap crosses its own M8 strap. That
gives each rail a 50 um grid, and the two grids are offset by 25 um in x and y: 48 bumps for VDD
(x from 37.5 to 287.5 um) and 56 for VSS (x from 12.5 to 312.5 um). ``make bumps`` prints the
table and ``make power-sources`` writes it into ``signoff/genil_cmu.toml``, which
``signoff validate`` accepts beside the macro powers of the limits file.

The same run took the top's three memories off their register leaves, as in
:doc:`layout_06_memory_clock_buffers`. At the top the queue memory's leaf had 8 registers over
60 ps at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run (:doc:`layout_05_both_levels_routed`)
     - this run
   * - floorplan check, supply pins
     - fail, no M9 shape
     - pass
   * - worst clock-pin slew at TT
     - 60.8 ps, 8 pins over 60 ps
     - 22.0 ps, none over
   * - ``clk_core`` port registers from the mean at SS
     - 3.6 ps
     - 9.2 ps (window 35.45 ps)
   * - ``clk_core`` register latency at SS (min, mean, max)
     - 398.2, 415.7, 441.7 ps
     - 403.5, 414.6, 426.4 ps
   * - setup at global route (SS)
     - -7.3 ps
     - +11.2 ps
   * - setup and hold after routing
     - +2.3 ps, +8.5 ps
     - +21.4 ps, +8.7 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - cells, cell area, utilization
     - 20,522, 2,703 um2, 74.8 %
     - 18,549, 2,569 um2, 74.7 %

The RTL took the crossing change between the two runs, so setup and the cell count are not a
measure of the clock change. ``clk_ring`` and ``tck`` keep their slew under 23 ps at TT and their
port registers within 2 ps of their means.

A second run of the top, after ``global_connect`` was added to the clock tree step, stopped at the
gate after global route::

    Error: grt.tcl, 38 global route: worst setup slack -721.6 ps is beyond 5 % of 709 ps

The constraints had changed in the meantime, and the crossing bounds now start at registers. The
flow's constraints leave ``scan_en`` and ``test_mode`` free on ``clk_core``, so their paths into
``clk_ring`` and ``tck`` registers and into the ring reset synchronizer lost their bound::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_tap.tdo$_DFF_NP0_ (rising edge-triggered flip-flop clocked by tck')
                                -721.6   slack (VIOLATED)
    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: u_ring_reset.meta$_DFF_PP0_
                                -599.1   slack (VIOLATED)

These ports need a bound of their own in the flow's constraints before the top can be run again.
The final database above is therefore the first run's, whose route stage still has the three
memory buffers without supply pins (``check-top`` fails ``supplies`` on it). The final stage
joins them, and sign-off's grid check reads the final DEF.

Sign-off with ``--only slack,electrical,clocks,placement,routing,grid`` ran on that final layout
under the new constraints. Placement, grid, routing and clocks pass every item of their own, and
each fails only on its row in ``signoff/pending``, under which nothing fails any more. The grid
is fed at the bumps on both rails, with no pin or shape cut off. Clock slew is 22.3 ps at TT and
the ``clk_core`` port registers stand within 6.8 ps of the mean at SS. Two items stay open:

- Setup in the func, capture, mbist and tap modes misses by 630 ps at SS on one path, from
  ``scan_in[65]`` (input delay on ``clk_core``) to ``u_tap.dr_shift[6]$_DFFE_PP_/SI`` on
  ``tck``. The two clocks share no period, and the crossing bound no longer covers a port.
- ``port_buffers`` finds ``scan_in[69]`` joined straight to ``scan_mux_13`` of the chain
  stitching, with no port buffer between.

Not checked here: sign-off's IR analysis with these sources, which waits for the power run, and
a layout made under the new constraints.
