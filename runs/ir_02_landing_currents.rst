Top drop with the partitions drawn at their landings
====================================================

Both levels, drop analyses of the closure run's layouts (commit 4520da9) and of experiment grids
on them, 2026-12-26, with OpenROAD's ``analyze_power_grid``, the solver that the sign-off command
runs, at the sheet and via resistances that the command gives (M8 and M9 at M7's 0.401 ohm/sq).
Power is BIST: the closure run's instance powers plus the specification's memory figures.

How the command draws a partition
---------------------------------

A grid netlist written by the solver for the closure top with only ``u_part0`` drawing current
holds one node for the instance (``ITermNode_M1_63294_99348``, its centre), joined to a node at
the centre of every supply pin shape of its abstract through 1 mOhm each::

    R96631 ITermNode_M1_63294_99348 Node_M6_8856_6352 R=1.000000e-03
    R96632 ITermNode_M1_63294_99348 Node_M6_8856_15032 R=1.000000e-03

The partition therefore shorts all of its landings together, and its current goes wherever the
top's grid is strongest. Slicing the abstract's pins by count or by area cannot steer that, so
the top's share is held by an own check (review row B1): ``make ir-landings`` takes the current
through each landing from the partition's own run (``scripts/landing_currents.py``, from its
``ir/NET.current.csv``), takes the partitions out of the top, places a sink cell at every
landing of every copy in the copy's orientation, and analyses the top again. On the closure top
with the partitions kept as blocks, the script's session reads 1.12% (VDD) and 1.11% (VSS), the
sign-off run's figures, so sources, resistances and powers match. The router's own drop analysis
read 1.49% and 1.54% on the same inputs, which is why the check runs in OpenROAD.

Landing currents
----------------

The partition's run puts 168.7 mA through its landings on each rail. At 5.4 um a rail the mean
landing carried 0.40 mA and the largest 2.70 mA (VDD, inner histogram column) and 3.51 mA (VSS).
A whole column of VSS landings above the outer histogram memories carried about 3.15 mA each.

Attempts
--------

Each grid was built by the top's power grid script on the closure top, its landings read by
``flow/landings.py``, the partition analysed with those sources, and the top with the resulting
currents. The last grid was also routed (0 violations, +7.3 ps setup at SS, +9.4 ps hold at FF).

.. list-table::
   :header-rows: 1

   * - top's M7
     - landings a rail
     - partition VDD / VSS
     - top VDD / VSS, landing currents
     - worst
   * - 0.544 um every 5.4 um a rail (closure)
     - 424 / 444
     - 0.87% / 0.83% (closure run)
     - 1.86% / 2.38%
     - VSS, ``u_part0`` bottom landing (27.86, 5.35)
   * - 0.544 um every 2.7 um
     - 867 / 868
     - 0.59% / 0.65% (sign-off ``--only power,ir``, BIST all engines, 119.0 mW)
     - 1.87% / 2.16%
     - the same landing
   * - 0.64 um every 2.7 um
     - 867 / 868
     - 0.59% / 0.66%
     - 1.76% / 1.99%
     - the same landing
   * - 0.64 um every 1.8 um (kept)
     - 1,291 / 1,291
     - 0.58% / 0.52%
     - 1.53% / 1.79%
     - VSS, ``u_part0`` bottom landing (26.06, 5.35)

Partition figures without a note come from a session of the same solver on the partition with those sources, at the closure run's 118.1 mW. That session is not part of the project; the release run's sign-off figures replace it. A grid of 0.544 um every
1.35 um a rail was tried too, but the partition's VDD pins then took M7 vias in one column only,
so it gave no figure. A probe that handed two M8 straps in each edge band to the rail with no bump at the nearest corner left a grid that the solver found not connected, and was not pursued.

Where the top's drop stands
---------------------------

Probe cells on the VSS M7, M8 and M9 straps around the worst landing, at 0.544 um every 2.7 um,
read within 0.3 mV of each other at every point, and the landing itself read about 3 mV above the
M8 beneath it. The drop is therefore the spread through the M8 and M9 mesh, 11 to 12.5 mV at the
die's south-west corner against 0 at the VSS bumps at (68.3, 28.0) and (18.3, 78.0). On the kept
grid every 21 x 25 um cell of the die stays within 9.8 mV (1.4%) except the bands along the
north and south edges above the histogram columns, outside the first and last bump rows, which
stand 28 um inside the die's edge: 11.4 to 12.5 mV on VSS at the south corners and the north edge,
10.3 to 10.7 mV on VDD at the north corners. M8 and M9 already carry their widest straps (2.0 um)
at the 1.0 um spacing that the deck asks beside long edges, and the bump grid is fixed, so the top
stays over its 1.4% share. The item is listed in ``signoff/pending`` (row ``ir-share``).

Partition's worst memory
------------------------

On the kept grid the partition's worst is the inner histogram memory of ``g_port[3]`` on VDD
(4.0 mV, 0.57%) and that of ``g_port[7]`` on VSS. Probe cells on the VDD shapes around
``g_port[3]``'s memory read:

.. list-table::
   :header-rows: 1

   * - place
     - drop
   * - M6 straps over the memory, at the landings and between them
     - 0 to 1.3 mV
   * - M5 strap over the rails' centre line (x = 47.3 um), along its whole length
     - 4.0 mV
   * - the other two VDD M5 straps over the memory (x = 49.1 and 50.9 um)
     - 0.7 to 0.9 mV
   * - M4 via pads under the centre-line strap, and the memory's node
     - 4.0 mV

The drop analysis draws a memory's current at the centre of each of its M4 rails, which lies
under one M5 strap of the memory grid. That strap meets the M6 straps three times, each through
one via array of 1 x 5 cuts (``via5_6_312_288_1_5_58_322``), so about 2.7 of the 4.0 mV stand in
those M5 to M6 vias, 1.3 mV in M6 from the landings, and the M4 rails carry little. More M6
straps over the memories would add vias there. This was not done, since the partition stands at
0.58% against its 0.9% share, and a new partition grid would have meant a new layout of the
partition before the release run.

Also run
--------

The top's DRC of the closure GDS was run again with signoff 1.6d (``--only drc``): the same
3,695 M4.W.3 markers, all on the partitions' nested memory supply pins, with the note that the
top's own memories are taken as their LEF pins.
