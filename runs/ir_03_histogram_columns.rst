Histogram columns between the bump rows
=======================================

Partition floorplans of commit ea9fb6f and of experiment copies of its floorplan script,
2026-12-26, each taken to global route, the drop of each placed partition and of the top
around it estimated, and the kept floorplan routed at both levels and run through the sign-off
command's power and drop analysis (commit a57813e).

Cause
-----

The release run of 1.0 read its worst top drop, with each partition drawn at its landings, at
histogram memories in the bands along the die's north and south edges, beyond the first and last
bump rows: 1.84% (VSS) at ``u_part0``'s landing (26.06, 5.35) above port 0's macro, and 1.54%
(VDD) at ``u_part3``'s landing (309.56, 380.60) above port 6's. The floorplan had centred each
macro on its port band, so the column packing left port 0's macro on the core's bottom edge,
28 um into the south band, and port 7's 27 um into the north band.

Method
------

A floorplan was judged at global route, with the partition's setup at SS from the flow's
report, and at placement by its drop. For the drop the placed partition was analysed by
OpenROAD's ``analyze_power_grid`` with the release run's instance powers matched by name (the
clock tree and repair buffers, about 9% of the power, are not placed yet, so the landing
currents were scaled to the release run's 119.0 mW). Its landing currents then drew on the
release run's top grid, as ``make ir-landings`` does. On the release layout this estimate reads
VDD within 0.01% of the release run's landing-current figures at every partition, and VSS
within 0.05% in the south and 0.15% high in the north, where it puts more current on the
landings over the inner column.

Attempts
--------

Columns are given from the partition's south edge. The window between the bump rows is 28.04
to 170.68 um. Setup is the partition's worst at global route (the flow stops beyond -35 ps).

.. list-table::
   :header-rows: 1

   * - attempt
     - outer column
     - inner column
     - setup at global route
     - top, worst VDD / VSS
     - kept
   * - release layout
     - 0 to 180.48 um, centred on port bands
     - 21.6 to 197.76 um, centred on port bands
     - -8.8 ps
     - 1.54% / 1.80% (1.54% / 1.84% from the release run's currents)
     - before
   * - both columns 3 um apart, in the window
     - 28.08 to 171.84 um
     - 25.92 to 169.68 um
     - -141.5 ps, horizontal congestion across the inner column
     - 1.51% / 1.49%
     - no, setup
   * - both 7.4 um apart
     - 21.60 to 178.32 um
     - 19.44 to 176.16 um
     - -566.5 ps (a one-input cell left on 27 fF)
     - not run
     - no, setup
   * - both 9.6 um apart
     - 17.28 to 180.48 um
     - 15.12 to 178.32 um
     - -3.7 ps
     - 1.65% / 1.59%
     - no, drop
   * - both 7.4 um apart, north clear
     - 12.96 to 169.68 um
     - 10.80 to 167.52 um
     - -37.0 ps
     - not run
     - no, setup
   * - both 5.3 um apart
     - 19.44 to 169.68 um
     - 17.28 to 167.52 um
     - -203.5 ps
     - not run
     - no, setup
   * - outer 3 um apart in the window, inner 9.6 um apart
     - 28.08 to 171.84 um
     - 6.48 to 169.68 um
     - -18.5 ps
     - 1.53% / 1.51%
     - yes
   * - the same, inner 7.4 um apart
     - 28.08 to 171.84 um
     - 12.96 to 169.68 um
     - -24.0 ps
     - 1.51% / 1.56%
     - no, drop
   * - kept floorplan, inner column 15.3 um east, under the bump column
     - 28.08 to 171.84 um
     - 6.48 to 169.68 um
     - -308.4 ps (-222.2 ps with a repair after the last route)
     - 1.62% / 1.22%
     - no, setup
   * - inner column 6.9 um east
     - 28.08 to 171.84 um
     - 6.48 to 169.68 um
     - -348.2 ps
     - not run
     - no, setup
   * - inner column under the bump column, 7.4 um and 9.6 um apart, north of the outer
     - 28.08 to 171.84 um
     - 30.24 to 186.96 and 193.44 um
     - -301.7 and -261.3 ps
     - not run
     - no, setup

Compressing a column moves the worst place with it but does not remove it. Four memories 3 um
apart draw about 56 mA a rail over a strip 8.4 um wide, and the top's mesh, at its widest straps
and with the bumps 50 um apart, drops about 1.5% under such a strip wherever it stands: with both
columns in the window the worst places moved from the bands to the middle of the columns
(``u_part0`` VDD at (26.96, 74.36), VSS at (53.06, 53.58)). The inner column stands between bump
columns, 15 um from the one at 68.26 um. Under that bump column its VSS drop fell to 1.22%, but
every such move, by 6.9 um or 15.3 um, put the wires that cross the column into congestion and
missed setup at global route by 260 to 350 ps, and a second repair after the last route did not
recover it.

Weighting the corner bands
--------------------------

Review row C2 gives the far rail two of every three M8 straps within 75 um of each corner in
the 28 um bands. Estimated with the same currents: on the release layout VSS in the south fell
from 1.80% to 1.68%, but VSS in the north, which loses straps, rose from 1.67% to 2.05%. On the
kept floorplan the south VDD, whose straps go to VSS there, rose from 1.53% to 1.86%, with VSS
unchanged at 1.51%, because the inner column now reaches into the south band, where VDD is the
rail that is short of bumps. It was not kept.

Kept floorplan, routed
----------------------

The kept floorplan was routed at both levels with the flow of commit a57813e, the partition's
landings written from the new top grid (``make partition-sources``), and each level run through
``signoff run CONFIG --only power,ir`` with an output folder of its own. ``make ir-share`` then
read those runs (``IR_PARTITION_RUN``, ``IR_TOP_RUN`` and ``IR_DIR`` set to them)::

    partition share: 0.594% against 0.90%: ok
    top share: 1.469% against 1.40%: over
    partition plus top over the partitions plus reserve at workload: 2.164% against 2.4%: ok
    worst partition cell with the top around it plus reserve at 1.25 times: 2.578% against 3.0%: ok
    FAIL ir share: top 1.469% over its 1.40%

.. list-table::
   :header-rows: 1

   * - place, VDD / VSS
     - release run of 1.0 (commit c3c9261)
     - kept floorplan (commit a57813e)
   * - partition, its own run
     - 0.58% / 0.59%
     - 0.57% / 0.59%
   * - top over the spine
     - 1.29% / 1.59%
     - 1.09% / 1.30%
   * - top over ``u_part0``
     - 1.25% / 1.84%
     - 1.47% / 1.38%
   * - top over ``u_part1``
     - 1.48% / 1.49%
     - 1.42% / 1.36%
   * - top over ``u_part2``
     - 1.23% / 1.75%
     - 1.44% / 1.35%
   * - top over ``u_part3``
     - 1.54% / 1.52%
     - 1.44% / 1.33%
   * - sum of both levels' worst places and the reserve
     - 2.53%
     - 2.16%
   * - worst partition cell with the top around it, and the reserve
     - 2.35% (2.93% at 1.25 times)
     - 2.06% (2.58% at 1.25 times)
   * - partition setup / hold, flow's routed report
     - +3.8 ps / +10.2 ps
     - +6.2 ps / +10.4 ps
   * - flat timing setup / hold, crossings
     - +0.8 / +9.4 ps, +20.6 / +21.3 ps
     - +6.2 / +8.0 ps, +26.9 / +12.4 ps

The partition's power is 118.7 mW. The top's VSS now meets its share, and VDD reads 1.47% at
``u_part0``'s landing (53.96, 15.03), above the inner column's south end, and 1.42% to 1.44%
above the middle of the outer column on the other copies. The top's share therefore stays open
in ``signoff/pending`` at 1.47%. The flat timing figures are those of ``make flat-timing`` on
the same layouts; the release run's own figures are in its record.

Not done: the floorplans that failed global route were not analysed for drop, and no attempt
was routed but the kept one. The estimates of the table of attempts are not sign-off figures.
