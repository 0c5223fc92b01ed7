Release runs of 1.3, not completed
==================================

``make signoff`` from clean checkouts with an empty build folder, 2026-12-27, twice: the first run
failed at once on a race between the side-by-side makes and was stopped, and the second rebuilt
release 1.2's layouts, ran both sign-off configurations, every own check and the scan pattern
generator, but the gate-level check of the top's pattern set could not finish beside the rest of
the run and was stopped. Release 1.3 is therefore not released, the ``--release`` runs and
``make handoff`` were not made on it, and release 1.2 (commit e822458) stays the released design.

First run, commit 491c811
-------------------------

Started at 14:54. The flow rebuilt both levels and the ECO by 15:07, and the scan pattern branch
of the top stopped at once on the partition's content stamp, which a make beside it was writing
at the same moment:

.. code-block:: text

   === atpg, genil_cmu
   mv: cannot stat 'build/flow/cmu_partition/final.stamp.next': No such file or directory
   make[3]: *** [Makefile:131: build/flow/cmu_partition/final.stamp] Error 1

Commit 491c811 was the first to run the scan patterns beside the sign-off runs, so three makes
read the same stamps at once. The run was stopped at 15:15. Commit 12e827a writes each stamp to a
next file of its own and renames it in one step, compiles the generator's engine to a file of
its own per process, and writes the check's models before the levels fork. CI passed on a clean
clone of 12e827a (``ci: 17 passed, 0 failed``, 38 minutes beside the second run).

Second run, commit 12e827a
--------------------------

Started at 15:16. The flow rebuilt release 1.1's databases and applied the ECO by 15:26. The
final netlists of both levels are identical to release 1.2's, the sign-off figures below equal
release 1.2's, and runs/signoff.csv came out unchanged. The partition's whole run went beside the
own checks and the scan patterns and ended at 16:17, the ECO top's whole run followed and ended at
17:16.

.. code-block:: text

   SIGNOFF PASS cmu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN genil_cmu (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The top's one open item is the pending row of the sign-off command's fault, run again with
signoff 1.6d: the same 3,870 M4.W.3 markers, all on memory supply pins inside the partitions
(``make drc-nested`` passes). Setup +8.3 and +42.2 ps, hold +10.0 and +6.7 ps, 118.7 and 506.0 mW,
as in release 1.2.

Own checks on the ECO's top, all as in release 1.2: eco-test-frozen (the new test fails on the
frozen RTL with its 20 errors), the four-state reset check (RTL, partition, top, and its failing
case), equivalence of both routed netlists, the floorplan and scan check, flat timing in 15
sessions (+6.2 / +8.0 ps, crossings +27.2 / +12.0 ps), clock slew in 27 runs (52.6 / 51.8 ps), scan
shift through all 72 chains (its broken case fails) and the Vt count (23.6% / 9.2%) pass. ir-share
fails on the top's share alone (1.469% VDD, 1.379% VSS against 1.4%, every figure equal to 1.2's).

Scan patterns
~~~~~~~~~~~~~

The generator ran on both levels side by side at 8 processes each: the partition in 2,552 s and
the top in 1,335 s. Both wrote patterns identical to those of the first runs (run record *First
scan test patterns of both levels*), byte for byte, with the same fault classes and coverage; only
the memory named for a few thousand of the partition's transition faults changed, as the label
code did. ``make atpg-targets`` misses every target with the same figures:

.. code-block:: text

   partition                            stuck         410590    85.68%    83.47% 99% MISSED
   partition                            transition    522926    10.96%     5.53% 90% MISSED
   top                                  stuck          78231    95.43%    90.53% 99% MISSED
   top                                  transition     83264    53.62%    51.86% 90% MISSED
   block (4 partitions and the top)     stuck        1720591    86.11%    83.79% 99% MISSED
   block (4 partitions and the top)     transition   2174968    12.54%     7.30% 90% MISSED

   set         patterns  volume, Mbit  time at 100 MHz, ms
   partition       9604       1289.68               48.409
   top             2062        282.66               10.397
   block          11666       1572.34               58.807

Gate-level check, partition's set on the partition (224 of 9,604 patterns sampled, 9 processes):

.. code-block:: text

   atpg check: cmu_partition: 9604 patterns, 224 sampled, 9 processes
   atpg check: compiled in 8 s, 100 injection points, shift 501 cycles
   atpg check: negative case: pattern 9250 chain 0 position 501 flipped from 0 in build/atpg_check/partition/negative/patterns.txt
   atpg check: 18 simulations of at most 13051 cycles, 9 at a time
   atpg check: good machine: 224 patterns, 0 miscompares
   atpg check: negative case: failed as it should, with pattern 9250 chain 0 position 501 expected 1 got 0
   atpg check: group 0: 100 faults, 50 DS, 1735 miscompares, 0 problems
   atpg check: wall time 11625 s
   atpg check: PASS build/atpg/partition/patterns.txt

It ran from 16:10 to 19:24: the good machine at 2.7 to 2.9 cycles a second a process beside the
ECO top's whole run, the injection at 1.8 to 1.9 beside the top's separate run below and a CI run. Every detected fault
miscompared on its pattern, every miscompare lay on a strobe of an injected fault, and none of the
50 others miscompared.

Gate-level check, top's set on the top (73 of 2,062 patterns sampled, 5 processes): stopped by
hand at 16:48, after 58 minutes. Each process had shifted 2,108 of its 8,031 cycles (4 of its 14 or
15 patterns) at 0.45 cycles a second, beside the partition's check at 9 processes, the ECO top's
whole run and the partition's generator. At that rate the sample and its injection would have
needed about five more hours, so the top's check was stopped to let the rest of the run end.
Its branch therefore fails in this run:

.. code-block:: text

   make[3]: *** [Makefile:862: build/atpg_check/top.pass] Error 1
   make[2]: *** [Makefile:950: atpg-signoff-top] Error 2

The partition's first 32 patterns at the top in all four copies (``partition_top.pass``) started
at 19:23, when the partition's branch ended, and were stopped by hand at once, so that the top's
separate run below kept the machine: at 12 processes of the top beside it the memory would not
have held both. make signoff ended at 19:24 (247 minutes), failing on the top's check, on the
partition's set at the top and on the targets; ``make atpg-check-case`` passed in it.

The top's set outside the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build's files (the release run's final netlists and the top's patterns), the check's
good machine and flipped bit ran in 14 processes from 17:30, beside the partition's injection,
with ``tests/atpg_check/run.py`` of commit 12e827a and no fault list:

.. code-block:: text

   atpg check: genil_cmu: 2062 patterns, 73 sampled, 14 processes
   atpg check: compiled in 36 s, 0 injection points, shift 501 cycles
   atpg check: 14 simulations of at most 3513 cycles, 14 at a time
   atpg check: good machine: 73 patterns, 0 miscompares
   atpg check: negative case: failed as it should, with pattern 1950 chain 0 position 501 expected 1 got 0
   atpg check: speed: 0.47 to 0.50 cycles/s per process, longest process 7059 s
   atpg check: wall time 7104 s
   atpg check: PASS build/atpg/top/patterns.txt

The injected faults alone (``--injected-only`` of commit 572c41f) were started in 14 processes at 19:30 on the otherwise idle machine and stopped at 19:54, unfinished: each process had simulated about 1,100 of its 3,513 cycles, at 0.8 cycles a second. The top's injection has therefore not been checked.

What failed or went unchecked
-----------------------------

- The first run failed on the stamp race above and was stopped.
- The second run's gate-level check of the top's set was stopped, so ``make signoff`` fails on it.
  The top's sample passed its good machine in a separate run on the same files; its injection was started in a run of its own and stopped unfinished.
  The partition's first 32 patterns at the top were stopped at their start and not run.
- Every coverage target is missed (signoff/pending, row atpg-targets), and ir-share fails on the
  top's share as in release 1.2.
- ``signoff run --release``, ``make handoff`` with the STIL files and ``make pictures`` were not
  run on this build.
