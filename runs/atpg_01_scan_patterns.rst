First scan test patterns of both levels
=======================================

Levels ``cmu_partition`` and ``genil_cmu`` (the ECO's top of release 1.2), final netlists of release 1.2's build (commit e822458), 2026-12-27.

What we ran
-----------

The generator (``scripts/atpg/atpg.py``) on release 1.2's final netlists, as ``make atpg`` runs it: the partition with its inputs at X and its outputs unobserved (``--boundary x``, one stuck-at procedure on ``clk_core`` and launch on capture), 8 processes, at commit 788c483; the top with the four partitions' netlists in place, its own cells targeted, the resets held at 1, stuck-at procedures on each of the three clocks and launch on capture on ``clk_core``, 6 processes, at commit 07d6c7b. Seed 1, SAT conflict limit 2,000, no retry of aborted faults. The two commits differ only in the label of transition faults fed by held inputs alone, which the partition (inputs at X) does not have. Both runs shared the machine with a gate-level simulation of 12 processes, so their times are long.

Both levels traced their chains from ``scan_in`` to ``scan_out`` and matched the flow's reports on all chains (16 and 72). The six small circuits (``make atpg-cases``) give every fault exactly its class worked out by hand, and the planted wrong class fails.

Results
-------

Collapsed faults by class (uncollapsed in the summaries):

==========  =================  ====================  =================  ====================
class       partition stuck    partition transition  top stuck          top transition
==========  =================  ====================  =================  ====================
DS          279,886            28,917                47,905             43,178
DI          62,837             0                     22,915             0
PT          4,317              56,441                124                19
UU, TI, BL  696                1,112                 163                210
RE          7,349              307                   3,788              2,513
AX          19,073             370,636               1,575              3,270
AP          7,848              64,639                1,511              31,197
AB          28,584             874                   250                2,877
all         410,590            522,926               78,231             83,264
==========  =================  ====================  =================  ====================

``make atpg-targets`` on the two summaries:

::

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

The partition's set has 7,545 stuck-at and 2,059 launch-on-capture patterns, the top's 86, 50 and 58 stuck-at patterns on ``clk_core``, ``clk_ring`` and ``tck`` and 1,868 launch-on-capture patterns. The partition took 73 minutes and the top 41.

Where the faults are lost
-------------------------

- **The partition's inputs at X.** 12,996 stuck-at and 361,118 transition faults of the partition are blocked by an input at X. The largest is ``rst_core_n``, which resets much of the partition synchronously. A probe of 64 random patterns on the partition's model gave known values at 83.5% of the flops after a stuck-at capture and 52.8% after launch on capture with every input at X, 92.4% and 78.2% with ``rst_core_n`` alone held at 1, and 99.1% and 97.6% with every input forced. In launch on capture an X captured in the first frame spreads through the second, which is why the transition faults lose most.
- **Aborted faults.** 28,584 stuck-at faults of the partition (7.0%) and 2,877 transition faults of the top (3.5%) ended at the conflict limit. A retry at 20,000 conflicts was tried on the top and had not finished 3,560 faults in 20 minutes, so it was stopped and is off by default.
- **The memories (review row T1).** Faults whose test needs a macro's read data (AX) or only reaches a macro's inputs (AP), attributed to the nearest macro: in the partition 6,066 AX and 6,617 AP stuck-at faults, 1,250 to 1,420 a histogram macro and 980 and 1,130 at the two log banks, and 9,461 AX and 8,128 AP transition faults; at the top 1,545 AX and 1,379 AP stuck-at faults (732 and 669 at the source-table banks, 1,523 at the throttle queue) and 3,181 AX and 1,756 AP transition faults. Over the block that is 53,656 stuck-at faults, 3.1% of them.
- **Launch on capture.** At the top, 10,350 transition faults lie on paths fed only by held inputs (chiefly the port event buffers into the partitions) and 1,788 reach only outputs, which are not strobed; 11,071 more (35,377 in the partition) cannot be launched and captured in two ``clk_core`` cycles from any loaded state. Transition faults on the clock trees (20,622 in the partition, 6,232 at the top) are not launched by the capture pulses.
- **Redundancy.** 3,788 stuck-at faults of the top and 7,349 of the partition are proven redundant, most of them on AO32 cells whose A2 and A3 are one net.

What failed or went unchecked
-----------------------------

- Every coverage target is missed, at each level and for the block.
- The gate-level check (``make atpg-check``) was not run on these pattern sets. It passed on an earlier pattern set of the partition from a development version of the generator (1,767 patterns, 67 sampled, 47 minutes at 12 processes on the loaded machine, about 1.2 cycles a second a process). The injection of the drawn faults (``injection.txt``, 100 a level in two groups) and the top's set were not simulated.
- The STIL files were not written from these sets, and ``make handoff`` was not run.
