Release run of 1.2
==================

Both levels and the ECO, ``make signoff`` from a clean checkout of commit e822458 with an empty
build folder, 2026-12-27, from 00:58 to 03:49 (171 minutes), beside a CI run of a later commit
with the same sources and a partial sign-off run of the ECO's configuration in another build
folder. The flow rebuilt release 1.1's databases (the partition's sign-off figures came out equal
to release 1.1's), and the ECO stage applied the change to the top's final database
(run record *ECO of the register crossing*). The partition's whole run went side by side with the
own checks that need no sign-off run and ended at 02:18. The ECO's whole run of the top followed
and ended at 03:39, most of it the DRC (81 minutes). runs/signoff.csv was committed as the whole
runs wrote it (commit 77d10ed, the partition's rows unchanged) before the release runs
(``signoff run signoff/NAME.toml --release``) ran on the same GDS, each with its own output
folder. ``make handoff`` and ``make pictures`` ran on the same databases and GDS.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cmu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN genil_cmu (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The top's one open item is the pending row of the sign-off command's fault, run again with
signoff 1.6d, with the same markers as in release 1.1:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4840 s
           fail rule/M4.W.3: 3870 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 153.41) in genil_cmu, (53.50, 153.41) in genil_cmu, (54.99, 153.41) in genil_cmu and 3867 more; stock blocks have none

The release runs on the same GDS printed, unchanged:

.. code-block:: text

   SIGNOFF PASS cmu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL genil_cmu (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

At a release a pending row does not hold, so the top's DRC row of the sign-off command's fault
fails there, with the same 3,870 M4.W.3 markers. The [frozen] check, the goals, the levels and
the record of runs/signoff.csv pass in the top's release run. The partition's release run took 69
minutes beside the top's whole run, and the top's release run 70 minutes after it.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4172 s
           fail rule/M4.W.3: 3870 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 153.41) in genil_cmu, (53.50, 153.41) in genil_cmu, (54.99, 153.41) in genil_cmu and 3867 more; stock blocks have none

.. list-table::
   :header-rows: 1

   * - figure
     - cmu_partition
     - genil_cmu (ECO)
   * - setup at SS, hold at FF
     - +8.3 ps, +10.0 ps
     - +42.2 ps, +6.7 ps
   * - power, BIST with all engines running
     - 118.7 mW
     - 506.0 mW, four partitions included
   * - static drop, VDD and VSS, sign-off command
     - 0.57%, 0.59% (limit 0.9%)
     - 0.94%, 0.92% (limit 1.4%)
   * - DRC
     - 0 markers
     - 3,870 of M4.W.3 (279 of 1,394 windows)
   * - frozen against release 1.1
     -
     - pass: 1 cell added, 1 removed (listed), 0 moved, 11 nets changed
   * - coverage, lines and branches
     - 98.5%, 99.1%
     - 98.3%, 97.1%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - gate-level simulation, every run from four starts
     - 24 of 24
     - 24 of 24, ``ring_resets,access_once`` included

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-test-frozen``
     - pass: ``access_once`` fails on the frozen RTL, first with ``write 0x1000 after a ring reset 0.2 ns after the core took write 0x0002 (1705.378 ns): answered OK after 12 ring cycles, at most 11 for one execution``
   * - ``make reset-check``
     - pass on the patched RTL, the partition netlist and both netlists, and the unreset case fails
   * - ``make equiv``
     - pass: the partition's and the ECO's routed netlists against their RTL
   * - ``make check-floorplan``
     - pass at both levels (the ECO's routed DEF at the top), chains 500-501 and 378-379 flops
   * - ``make flat-timing``
     - pass in all 15 sessions: setup +6.2 ps (SS), hold +8.0 ps (FF), crossings +27.2 / +12.0 ps, partition outputs' slew 72.5 ps of 320 ps
   * - ``make clock-slew``
     - pass in all 27 runs: partition 52.6 ps, top 51.8 ps (SS), against 60 ps
   * - ``make scan-shift``
     - pass: all 72 chains of the ECO's top with its four partitions, on the final netlists (compile 59 s, shift 1,821 s), and the broken case fails on 3 of its 5 chains
   * - ``make vt-count``
     - pass: SLVT 23.6% in the partition and 9.2% at the top, against 35%
   * - ``make drc-nested``
     - pass: all 3,870 M4.W.3 markers on supply pins of the memories inside the partitions
   * - ``make ir-share``
     - fail on the top's share alone: 1.469% against 1.4%, as in release 1.1 (below)

``make signoff`` ended with exit status 1 for the drop share alone.

.. code-block:: text

   top, partitions drawn at their landings: 1.469%, over the partitions 1.469% (from build/ir/top/drop.json)
   partition share: 0.594% against 0.90%: ok
   top share: 1.469% against 1.40%: over
   partition plus top over the partitions plus reserve at workload: 2.164% against 2.4%: ok
   partition plus top over the partitions plus reserve at 1.25 times: 2.705% against 3.0%: ok
   worst partition cell with the top around it plus reserve at workload: 2.062% against 2.4%: ok
   worst partition cell with the top around it plus reserve at 1.25 times: 2.578% against 3.0%: ok
   FAIL ir share: top 1.469% over its 1.40%

Every drop figure equals release 1.1's: VDD 1.469% over ``u_part0`` at its landing (53.96, 15.03)
and 1.09% over the spine, VSS 1.379% and 1.30%.

Hand-off
--------

``make handoff`` rebuilt the top's views from the ECO's database and read back all 27 views of
both levels (``check views: PASS, 27 views``).
