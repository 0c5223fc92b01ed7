Release run of 1.0
==================

Both levels, ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of commit c3c9261 with an empty
build folder, 2026-12-26, from 12:00 to 14:01 (121 minutes). Synthesis and the flow of both
levels took about 5 minutes, the partition's whole sign-off run about 41 minutes and the top's
about 54, each at ``-j 8`` beside other runs of the machine, and the project's own checks the
remaining 21 minutes, most of it the scan shift. The release runs (``signoff run --release``) of both levels
ran on the same GDS, each with its own output folder, and ``make handoff`` on the same databases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cmu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN genil_cmu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is its pending row of the sign-off command's fault:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3089 s
           fail rule/M4.W.3: 3845 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 151.34) in genil_cmu, (53.50, 151.34) in genil_cmu, (57.10, 151.34) in genil_cmu and 3842 more; stock blocks have none [open: tool: ...]
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128
   PASS  levels       1 of 1 items passed, 0 s

The release runs (``signoff run signoff/NAME.toml --release``) on the same GDS printed, unchanged:

.. code-block:: text

   SIGNOFF PASS cmu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL genil_cmu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

At a release a pending row does not hold, so the top's DRC row of the sign-off command's fault
fails there, with the same 3,845 M4.W.3 markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4440 s
           fail rule/M4.W.3: 3845 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (53.19, 151.34) in genil_cmu, (53.50, 151.34) in genil_cmu, (57.10, 151.34) in genil_cmu and 3842 more; stock blocks have none [open: tool: the top's DRC fills only the top's own memories with their LEF pins (note "black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128") and leaves the memories inside the partition's GDS empty, so the partition's M4-M5 via pads on its memories' M4 supply rails stand alone as 0.312 x 0.096 um shapes and break M4.W.3 (3,695 markers in the closure run's sample, all inside the partitions); the partition's own DRC, which fills its memories, finds none, and make drc-nested holds every such marker to a memory supply pin; run again with signoff 1.6d on the closure layout, the same 3,695 markers]

.. list-table::
   :header-rows: 1

   * - figure
     - cmu_partition
     - genil_cmu
   * - setup at SS, hold at FF
     - +5.3 ps, +9.6 ps
     - +30.8 ps, +9.2 ps
   * - power, BIST with all engines running
     - 119.0 mW, 90.8 mW of it in memories
     - 507.6 mW, four partitions included
   * - static drop, VDD and VSS, sign-off command
     - 0.58%, 0.59% (limit 0.9%)
     - 1.06%, 1.08% (limit 1.4%)
   * - DRC
     - 0 markers (48 of 240 windows)
     - 3,845 of M4.W.3 (279 of 1,394 windows)
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - port registers from the mean clock at SS
     - 21.7 ps
     - 3.3 ps (``clk_core``)
   * - coverage, lines and branches
     - 98.5%, 99.1%
     - 98.3%, 97.1%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - die, utilization
     - 22,835 um2, 62.2%
     - 136,657 um2, 75.1%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make drc-nested``
     - pass: all 3,845 M4.W.3 markers on supply pins of the memories inside the partitions
   * - ``make reset-check``, ``make equiv``
     - pass at both levels (7,172 samples known)
   * - ``make check-floorplan``
     - pass at both levels, chains 500-501 and 378-379 flops, none inverted at ``scan_out``
   * - ``make flat-timing``
     - pass in all 15 sessions: setup +0.8 ps (SS), hold +9.4 ps, crossings +20.6 / +21.3 ps, partition outputs' slew 78.4 ps of 320 ps
   * - ``make clock-slew``
     - pass in all 27 runs: partition 55.8 ps, top 48.3 ps (SS), against 60 ps
   * - ``make scan-shift``
     - pass: all 72 chains of the top with its four partitions, on the final netlists (compile 33 s, shift 1,123 s), and the broken case fails on 3 of its 5 chains
   * - ``make ir-share``
     - fail in the run: the landing currents added up to 190.29 mA on VSS against the partition run's 170.01 mA (below). Run again at commit 9c91d23 on the run's outputs: fail, top 1.840% against 1.4%, sum of the two worst places 2.532% against 2.4%; worst partition cell with the top around it 2.347% with the reserve, 2.934% at 1.25 times, within 2.4% and 3%
   * - ``make vt-count``
     - pass: SLVT 32.3% in the partition and 8.8% at the top, against 35%

Drop at both levels
-------------------

.. list-table::
   :header-rows: 1

   * - place
     - closure run (4520da9)
     - release run (c3c9261)
   * - partition, VDD / VSS
     - 0.87% / 0.83%
     - 0.58% / 0.59%
   * - top, sign-off command, VDD / VSS
     - 1.12% / 1.11%
     - 1.06% / 1.08%
   * - top at the landings, VDD / VSS (``make ir-landings``)
     - 1.86% / 2.38%
     - 1.54% / 1.84%
   * - top's spine, VDD / VSS
     - 1.59% / 1.91%
     - 1.29% / 1.59%
   * - over ``u_part0``, VDD / VSS
     - 1.55% / 2.38%
     - 1.25% / 1.84%
   * - over ``u_part1``, VDD / VSS
     - 1.81% / 2.09%
     - 1.48% / 1.49%
   * - over ``u_part2``, VDD / VSS
     - 1.52% / 2.30%
     - 1.23% / 1.75%
   * - over ``u_part3``, VDD / VSS
     - 1.86% / 2.13%
     - 1.54% / 1.52%
   * - worst partition cell with the top around it, VDD / VSS
     - -
     - 1.82% / 2.25%

The closure run's landing figures come from ``make ir-landings`` run later on its outputs with
the scripts of commit 959820a, whose landing currents added up within 0.11% of the run's power
there (run record *Top drop with the partitions drawn at their landings*); its partition power
was 118.1 mW against 119.0 mW now. The last row needs the per-cell sum of commit 9c91d23, which
was not run on the closure outputs.

The sign-off command's own worst place at the top is still the clock buffer
``clkbuf_2_0_0_clk_core`` at (144.72, 191.43) beside a source-table memory on the spine:
7.42 mV on VDD and 7.59 mV on VSS, against 7.81 mV in the closure run, the denser M7 having
lowered it. Its grid there was not read further or changed: with the partitions drawn at their
landings the spine's worst lies in the port strip along the west edge, near the north and south
corners (1.29% on VDD, 1.59% on VSS), below the
top's worst over the partitions, and a change would have needed another release run.

What failed in the run
----------------------

``make signoff`` ended with one failed check, the drop shares:

.. code-block:: text

   === ir-share
   FAIL landing currents: VSS: the sources' currents add up to 190.29 mA, not 170.01 mA
   === ir-share: FAIL

With landings 1.8 um apart, the script's window of 0.4 um around a source held a node that the
source does not feed, and a current passing through that node was counted twice, since the
current files give no direction. The script now takes only the nodes that the source feeds,
those within half a strap width of its point or else the nearest one, as the drop analysis
places its feed (commit 07dc568). The currents of the closure and release runs then add up to
their runs' power within 0.01%. The check was run again on the same outputs with the scripts of
commit 9c91d23, which also add each partition cell's own drop to the top's drop at the landings
around it:

.. code-block:: text

   top, partitions drawn at their landings: 1.840%, over the partitions 1.840%
   partition share: 0.592% against 0.90%: ok
   top share: 1.840% against 1.40%: over
   partition plus top over the partitions plus reserve at workload: 2.532% against 2.4%: over
   worst partition cell with the top around it plus reserve at workload: 2.347% against 2.4%: ok
   worst partition cell with the top around it plus reserve at 1.25 times: 2.934% against 3.0%: ok

The top's miss is listed in signoff/pending (row ``ir-share``) with its attempts.

runs/signoff.csv was committed after the release runs (commit b078226), as the whole runs had
written it; the release runs' record check read that file.

Hand-off
--------

``make handoff`` on the release run's databases built the partition's SPEF, the top's abstract,
timing views and SPEF, and read every view back in 58 s:

.. code-block:: text

   PASS lef          cmu_partition: 114.912 x 198.720 um, class BLOCK, 878 pins, obstructions on 10 layers
   PASS lib ss       genil_cmu: library genil_cmu_ss, cell genil_cmu, 2945 signal pins, 5776 arc sets
   PASS netlist      genil_cmu: 24626 nets, 2945 ports, 1009201 instances
   check views: PASS, 27 views
