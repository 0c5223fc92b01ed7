Closure run: both levels from a clean build
===========================================

Both levels, ``make signoff`` from a clean checkout of commit 4520da9 with an empty build folder,
2026-12-26, started 07:55 and at the top's verdict by 09:19. Synthesis and the flow of both
levels took about 9 minutes, the partition's whole sign-off run 37 minutes and the top's 38
minutes, each at ``-j 8``. The project's own checks followed in the same ``make signoff``.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN cmu_partition (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL genil_cmu (not signed off): 25 passed; failed: ir, electrical; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top failed only on two rows of signoff/pending that no longer had a miss to hold:

.. code-block:: text

   FAIL  electrical   31 of 32 items passed, 719 s
           fail pending/*: nothing fails under the pending row genil_cmu:electrical: remove the row
   FAIL  ir           2 of 3 items passed, 1162 s
           fail pending/*: nothing fails under the pending row genil_cmu:ir: remove the row

Both rows were removed (commit f6e772d), and the top's whole run was repeated on the same GDS
with the corrected list, from 09:19 to 10:01, with the same figures:

.. code-block:: text

   SIGNOFF OPEN genil_cmu (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cmu_partition
     - genil_cmu
   * - setup at SS, hold at FF
     - +5.3 ps, +9.6 ps
     - +14.2 ps, +10.1 ps
   * - power, BIST workload
     - 118.1 mW, 90.5 mW of it in memories
     - 503.9 mW, four partitions included
   * - static drop, VDD and VSS
     - 0.87%, 0.83% (limit 0.6%)
     - 1.12%, 1.11% (limit 1.5%)
   * - DRC
     - 0 markers (48 of 240 windows)
     - 3,695 of M4.W.3 (279 of 1,394 windows)
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - port registers from the mean clock at SS
     - 21.7 ps
     - 1.9 ps (``clk_core``)
   * - coverage, lines and branches
     - 98.5%, 99.1%
     - 98.3%, 97.1%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - die area
     - 22,835 um2 (62.2%)
     - 136,657 um2 (75.1%)

The partition's drop stands at its histogram memories:

.. code-block:: text

   fail drop/VDD: 0.87 % (at most 0.6), 6.09 mV at g_port[3].u_port.u_histogram.u_ram.u_macro (47.38, 88.224)
   fail drop/VSS: 0.82529 % (at most 0.6), 5.78 mV at g_port[7].u_port.u_histogram.u_ram.u_macro (47.38, 180.72)

Each 128x64 memory counts about 9.7 mW (its Liberty power and the locked 2.0 mW), where the
specification gives 2.0 mW for IR analysis. The top's worst drop, 7.81 mV, is at a clock buffer
beside a source-table memory in the spine. All 3,695 M4.W.3 markers lie on the supply pins of the
memories inside the partitions, which the top's DRC leaves empty (run record *Partition DRC and
the top's M4.W.3 markers*).

Own checks on the same layouts
------------------------------

.. code-block:: text

   PASS nested drc: all 3695 markers lie on supply pins of memories inside the partitions
   reset check: PASS, 7172 samples known
   Verdict: EQUIVALENT (both levels)
   PASS floorplan partition: 0 items failed
   PASS floorplan top: 0 items failed
   func-ss: setup_worst_slack_ps 0.8 ... output_slew_worst_ps 70.8 of 320.0 verdict slew pass verdict setup pass
   func-ff: ... hold_worst_slack_ps 10.1 ... hold_crossing_worst_slack_ps 17.9 verdict hold pass
   clock slew: cmu_partition-func-ss, 10689 clock pins, worst 55.8 ps against 60.00 at clkbuf_leaf_30_clk_core/A, pass
   clock slew: genil_cmu-func-ss, 3631 clock pins, worst 46.9 ps against 60.00 at clkbuf_5_0_0_clk_core/A, pass
   check views: PASS, 27 views
   chain table: doc/scan_chains.rst written, 72 chains

Flat timing passed in all 15 mode and corner sessions, and the clock slew in all 27 runs. The scan
shift failed to start in this run: the memory models' fault code used a string method that the
scan shift's simulator does not have (129 elaboration errors). With the models of commit fcea1a2,
which read the characters by index and change nothing else, it passed on this run's netlists:

.. code-block:: text

   scan shift: compile 37 s, shift 1105 s
   scan shift: PASS 72 chains of genil_cmu
   scan shift: the case failed as it should

The drop shares fail on the partition's share, as signoff/pending lists (ir-share):

.. code-block:: text

   partition share: 0.870% against 0.60%: over
   top share: 1.116% against 1.50%: ok
   partition plus top plus reserve at workload: 2.286% against 2.4%: ok
   partition plus top plus reserve at 1.25 times: 2.857% against 3.0%: ok

``make signoff`` therefore ended with signoff-top, scan-shift and ir-share failed. The figures of
the README come from this run, and runs/signoff.csv holds those of the repeated top run.

Not done: ``signoff run --release``, since neither level passed.
