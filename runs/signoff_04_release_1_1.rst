Release run of 1.1
==================

Both levels, ``make signoff`` from a clean checkout of commit a57813e with an empty build folder,
2026-12-26, from 20:01 to 22:39 (158 minutes), beside a CI run of the same commit and other runs
of the machine. The partition's whole run ended at 20:57, the top's at 22:02, and the project's
own checks took the rest, most of it the scan shift (21 minutes). runs/signoff.csv was committed
from the whole runs (commits fcf96fb and 8af672f) before the release runs
(``signoff run signoff/NAME.toml --release``) of both levels ran on the same GDS, each with its
own output folder, and ``make handoff`` ran on the same databases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cmu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN genil_cmu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is its pending row of the sign-off command's fault, run again with
signoff 1.6d:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3881 s
           fail rule/M4.W.3: 3870 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 153.41) in genil_cmu, (53.50, 153.41) in genil_cmu, (54.99, 153.41) in genil_cmu and 3867 more; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128
           note: the deck ran on 279 of the die's 1394 windows; --seed draws others

The release runs on the same GDS printed, unchanged:

.. code-block:: text

   SIGNOFF PASS cmu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL genil_cmu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

At a release a pending row does not hold, so the top's DRC row of the sign-off command's fault
fails there, with the same 3,870 M4.W.3 markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3845 s
           fail rule/M4.W.3: 3870 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 153.41) in genil_cmu, (53.50, 153.41) in genil_cmu, (54.99, 153.41) in genil_cmu and 3867 more; stock blocks have none

.. list-table::
   :header-rows: 1

   * - figure
     - cmu_partition
     - genil_cmu
   * - setup at SS, hold at FF
     - +8.3 ps, +10.0 ps
     - +42.2 ps, +6.7 ps
   * - power, BIST with all engines running
     - 118.7 mW, 90.8 mW of it in memories
     - 506.0 mW, four partitions included
   * - static drop, VDD and VSS, sign-off command
     - 0.57%, 0.59% (limit 0.9%)
     - 0.94%, 0.92% (limit 1.4%)
   * - DRC
     - 0 markers
     - 3,870 of M4.W.3 (279 of 1,394 windows)
   * - port registers from the mean clock at SS
     - 24.1 ps
     - 4.2 ps (``clk_core``)
   * - coverage, lines and branches
     - 98.5%, 99.1%
     - 98.3%, 97.1%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - die, utilization
     - 22,835 um2, 62.7%
     - 136,657 um2, 75.1%

The top's hold at FF fell from +9.2 ps to +6.7 ps, on a scan path inside the aggregator
(``u_aggregator.count_west[2][2]`` to ``count_west[1][3]``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make drc-nested``
     - pass: all 3,870 M4.W.3 markers on supply pins of the memories inside the partitions
   * - ``make reset-check``, ``make equiv``
     - pass at both levels
   * - ``make check-floorplan``
     - pass at both levels, histogram macros within 34.6 um of their port bands, chains 500-501 and 378-379 flops, none inverted at ``scan_out``
   * - ``make flat-timing``
     - pass in all 15 sessions: setup +6.2 ps (SS), hold +8.0 ps (FF), crossings +26.9 / +12.4 ps, partition outputs' slew 72.5 ps of 320 ps
   * - ``make clock-slew``
     - pass in all 27 runs: partition 52.6 ps, top 51.8 ps (SS), against 60 ps
   * - ``make scan-shift``
     - pass: all 72 chains of the top with its four partitions, on the final netlists (compile 44 s, shift 1,271 s), and the broken case fails on 3 of its 5 chains
   * - ``make ir-share``
     - fail on the top's share alone: 1.469% against 1.4% (below)
   * - ``make vt-count``
     - pass: SLVT 23.6% in the partition and 9.2% at the top, against 35%

Drop at both levels
-------------------

.. code-block:: text

   top, partitions drawn at their landings: 1.469%, over the partitions 1.469% (from build/ir/top/drop.json)
   partition share: 0.594% against 0.90%: ok
   top share: 1.469% against 1.40%: over
   partition plus top over the partitions plus reserve at workload: 2.164% against 2.4%: ok
   partition plus top over the partitions plus reserve at 1.25 times: 2.705% against 3.0%: ok
   worst partition cell with the top around it plus reserve at workload: 2.062% against 2.4%: ok
   worst partition cell with the top around it plus reserve at 1.25 times: 2.578% against 3.0%: ok
   FAIL ir share: top 1.469% over its 1.40%

.. list-table::
   :header-rows: 1

   * - place, VDD / VSS
     - release run of 1.0 (c3c9261)
     - release run of 1.1 (a57813e)
   * - partition
     - 0.58% / 0.59%
     - 0.57% / 0.59%
   * - top, sign-off command
     - 1.06% / 1.08%
     - 0.94% / 0.92%
   * - top at the landings (``make ir-landings``)
     - 1.54% / 1.84%
     - 1.47% / 1.38%
   * - top's spine
     - 1.29% / 1.59%
     - 1.09% / 1.30%
   * - over ``u_part0``
     - 1.25% / 1.84%
     - 1.47% / 1.38%
   * - over ``u_part1``
     - 1.48% / 1.49%
     - 1.42% / 1.36%
   * - over ``u_part2``
     - 1.23% / 1.75%
     - 1.44% / 1.35%
   * - over ``u_part3``
     - 1.54% / 1.52%
     - 1.44% / 1.33%
   * - worst partition cell with the top around it
     - 1.82% / 2.25%
     - 1.96% / 1.90%

The release 1.0 figures at the landings are those of ``make ir-share`` run again on that run's
outputs at commit 9c91d23. The worst VDD place now lies above the inner histogram column's south
end in ``u_part0`` (53.96, 15.03), and above the middle of the outer column on the other copies,
so the top's share stays in signoff/pending (row ``ir-share``) with the attempts of run record
*Histogram columns between the bump rows*.

Hand-off
--------

``make handoff`` on the release run's databases built the views of both levels and read every
view back in 79 s:

.. code-block:: text

   PASS lef          cmu_partition: 114.912 x 198.720 um, class BLOCK, 878 pins, obstructions on 10 layers
   PASS lef          genil_cmu: 336.528 x 406.080 um, class BLOCK, 2947 pins, obstructions on 13 layers
   PASS lib ss       genil_cmu: library genil_cmu_ss, cell genil_cmu, 2945 signal pins, 5776 arc sets
   PASS netlist      genil_cmu: 23459 nets, 2945 ports, 1008637 instances
   check views: PASS, 27 views

``make pictures`` ran within ``make signoff`` on the run's GDS, and its two pictures are committed
(doc/layout_cmu_partition.png, doc/layout_genil_cmu.png).

Not run: the DRC sample of another seed (the deck ran on 279 of the top's 1,394 windows).
