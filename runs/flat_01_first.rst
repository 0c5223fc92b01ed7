First flat timing across the hierarchy
======================================

Levels ``genil_cmu`` with ``cmu_partition`` at u_part0 to u_part3, stage final, 2026-12-25.

What we ran
-----------

``make -j3 flat-timing``: scripts/flat_timing.tcl, one session for each mode and corner (func,
shift, capture, mbist, tap at SS, TT and FF), each on four threads. A session reads the corner's
cell and macro Liberty, both final netlists, links the top with ``link_design -hier``, reads the
top's SPEF and the partition's SPEF once for each copy with ``-path u_partN``, and then the top's
mode SDC with the tree taken as built and every clock propagated. Setup is judged at SS, hold
at FF, and both at TT; the other two figures are only reported. A judged negative slack fails
unless signoff/pending lists ``flat-MODE-CORNER-SIDE``, and so does a loaded driver without
parasitics. Results are in build/flat/: ``MODE-CORNER.figures``, ``.paths`` (the worst five
endpoints through a partition pin and the worst of all), ``.latency`` and ``.annotation``.

The inputs are copies taken at the start (build/flat/inputs, with their dates and hashes),
since the flow was being rerun meanwhile. This run paired the partition's final of 21:46 and its
views of 21:47 with the top's final of 21:31. The top's rerun of 21:48 stopped at global route,
so the top was built on the partition's earlier views. The netlists linked with no missing pin,
but the run must be repeated once both levels come from one flow run.

The flow writes one SPEF per level (build/flow/LEVEL/final.spef, from the kit's single rule
set), so all three corners read the same parasitics. Only the cell Liberty changes with the
corner.

Fifteen sessions took 18 to 27 s each, and 1 min 53 s in all at three side by side, while
sign-off runs shared the machine.

Figures
-------

Worst slack and TNS in ps. Crossing is the worst path through any pin of a copy.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (TNS)
     - setup TT
     - hold TT
     - hold FF
     - crossing setup SS
     - crossing hold FF
   * - func, capture, mbist, tap
     - -626.2 (-626.2)
     - -473.7
     - +12.8
     - +6.4
     - +38.8
     - +16.9
   * - shift
     - +466.7 (0)
     - +617.5
     - +12.8
     - +6.4
     - +466.7
     - +16.9

Func, capture, mbist and tap give the same figures. Setup fails in those four modes at SS and
TT, on one endpoint, so ``make flat-timing`` fails. Hold passes everywhere. Setup at FF (-390.0)
and hold at SS (+19.3) are reported but not judged.

The failing endpoint
--------------------

In every failing run the one failing endpoint is ``scan_in[65]`` (timed on clk_core, 71 ps
budget) to ``u_tap.dr_shift[6]$_DFFE_PP_/SI`` (tck). The closest edges of 709 ps and 20 ns lie
7 ps apart, and no exception covers a port on clk_core captured by tck, since the exceptions
start at registers. The path is top-only and doesn't cross the partition boundary. Timed alone,
with the partition's Liberty in place of its netlist and the same mode SDC, the top shows it at
-633.2 ps. So it comes from the top's constraints, not from the hierarchy. With the flow's own
SDC, a single-corner session gives -869.9 ps (u_tap.tdo, clock-gate SE pins). The flow's
three-corner final report gave +21.4 ps, and we have not found why the two differ. We did not
list the keys in signoff/pending. The owner of the constraints decides whether this is a false
path in these modes.

Worst crossing paths
--------------------

Setup at SS, from the partitions to the top's aggregator::

    u_part2/u_summary.sum_tc_count[29]  ->  u_aggregator.count_east[4][6]   +38.8
    u_part0/u_summary.sum_tc_count[51]  ->  u_aggregator.count_west[7][7]   +39.4
    u_part0/u_summary.sum_tc_count[51]  ->  u_aggregator.count_west[7][6]   +39.5
    u_part0/u_summary.sum_tc_count[42]  ->  u_aggregator.count_west[6][6]   +40.1

Hold at FF, from the event ports into the partitions' ingest registers::

    port_evt_data[1568]  ->  u_part3/u_ingest.evt_data[32]   +16.9
    port_evt_data[1556]  ->  u_part3/u_ingest.evt_data[20]   +17.3
    port_evt_data[1564]  ->  u_part3/u_ingest.evt_data[28]   +17.5
    port_evt_data[565]   ->  u_part1/u_ingest.evt_data[53]   +17.8

At TT the worst crossing hold is +29.8 (port_evt_data[565] into u_part1). In shift the worst
crossing setup is the chain end ``u_part1/scan_lockup_8_end`` to ``scan_out[24]``, +466.7 at SS.

Timed alone, the top reads the same crossings within about 2 ps: +36.7 at SS for
count_east[4][6] (2.1 ps worse than flat), and +15.7 at FF into u_part3/port_evt_data[32] (1.2 ps
worse). Inside the copies, flat hold at FF is +6.4, the same as the partition's own final run, so
the 4 to 6 ps loss seen on other designs did not show here. Flat setup inside the copies is
+14.9 at SS. The partition's own run gave +7.5 under its own SDC, ports and clock driver
included.

Clock latency at the partition's registers
------------------------------------------

Measured from the clock's arrival at the first cell inside each copy, at the slew found there.
The view's figure is its clock-tree table at that slew (``.latency`` files, u_part0; the
other copies differ by under 0.2 ps inside).

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at copy
     - flat min, mean, max
     - view min, max
     - flat mean less view max
   * - SS
     - 183.9 to 187.9
     - 174.6, 219.0, 253.4
     - 176.9, 249.8
     - -30.8
   * - TT
     - 139.2 to 144.8
     - 128.2, 162.5, 186.5
     - 131.5, 184.2
     - -21.7
   * - FF
     - 113.0 to 120.0
     - 102.5, 131.0, 149.3
     - 106.3, 148.2
     - -17.3

The view sets its max_clock_tree_path to the register mean, so it should match the flat mean.
Instead it matches the flat latest register: the view puts the partition's insertion 31 ps (SS)
to 17 ps (FF) too late. The views session reports its registers at 218.7 ps on average and 15.9
ps before the latest, both without a driver. Before the shift, though, the table stood at
259.0 ps for a zero slew, 24 ps above that latest register. 24 ps is about the delay of the BUFx4
that the partition's SDC sets on clk_core, so the model seems to count a driver even though the
views session removes set_driving_cell. We have not traced where the model takes it from.

In absolute terms the partition's registers are at 403 to 407 ps at SS (mean by copy), against
414.6 ps for the top's own registers (build/flow/genil_cmu/final.clocks). So the partitions clock
about 10 ps earlier than the top. The top's tree was balanced to the view, which wanted them to
match. The top's ``with_blocks`` line, which adds the partition's own latencies (driver
included), overstates them in the same way.

Flat, the reference pin for the port budgets (at_mean_arrival) moves into the partitions, since
their 32,000 registers now join the mean: at SS ``u_part2/...word_valid[91]`` at 405.7 ps. Timed
alone, it is ``u_aggregator.glb_sum[19]`` at 435.2 ps.

Parasitics
----------

The SPEF writer leaves the brackets of the 14 chain-end nets per copy (``scan_out[N]_chain``)
unescaped. The top finds its own seven by their pins, but a file read with ``-path`` drops them,
so 56 nets in the copies had no parasitics. The copy step escapes those names. Shift setup at SS
then went from +498.7 to +466.7 ps, so the chain ends had been 32 ps optimistic. What remains
unannotated is 709 drivers with no load (unused CON and SN outputs of full adders). The check
counts loaded drivers without parasitics and fails on any: this run had none.

Not checked
-----------

- A consistent pair of levels: the top's final predates the partition's by 15 minutes.
- Corner-specific parasitics: the flow writes one SPEF per level.
- Crosstalk, and on-chip variation beyond the SDC's derates.
- Slew, capacitance and fanout limits, and pulse width, in flat.
- Paths inside a copy are in the totals but are not split out by copy.
- The view's clock-to-output and setup arcs, arc by arc, against flat. We compared only the
  crossing paths above.
