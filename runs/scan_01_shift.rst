First scan shift through every chain
====================================

Levels ``genil_cmu`` with ``cmu_partition`` at u_part0 to u_part3, final netlists, 2026-12-25.

What we ran
-----------

``make scan-shift``: tests/scan_shift/run.sh in Icarus, four-state, on the top's final.v (21:31)
linked to the partition's final.v (21:46), 340,000 cells once fill and tap cells are left out. Cell
models are the kit's, renamed for the L and SL cells, with 10 ps on every storage cell's output so
that the zero-delay clock trees cannot race. The macros take the models that the reset check uses,
without their specify blocks. Shift mode: scan_en and test_mode high, the three resets inactive,
clk_core, clk_ring and tck on one tester clock of 10 ns, every other input low.

All 72 chains shift at once: 565 cycles of random bits, then 509 of zeros, 509 of ones and 509
of zeros, 2,092 cycles in all. Each cycle applies scan_in and strobes scan_out in the low half,
before the rising edge, so a chain's delay in cycles is its count of flops; this also holds for
chain 71, which starts on the test port's falling-edge flop. For each chain the checker wants
every strobe from its reported length on to repeat scan_in, uninverted, with no unknown, and it
measures the delay by itself as the smallest one at which scan_out repeats scan_in to the end.
Partition chain i stands for top chains i, 16+i, 32+i and 48+i.

Result
------

==========  ========  ==========  =======  ======================================
chains      report    measured    unknown  result
==========  ========  ==========  =======  ======================================
0 to 63     500, 501  as report   0        pass, all four partitions
64 to 71    378, 379  as report   0        pass against a fresh report, see below
==========  ========  ==========  =======  ======================================

Chains 4, 8, 20, 24, 36, 40, 52 and 56 are 500 long, chain 70 is 378, and all others 501 in
the partitions and 379 at the top.

The first check failed chains 67 and 70: measured 379 and 378 against a report of 378 and 379.
The top's final.chains dated from 20:14, before its placement was rerun at 21:30 and its chains
stitched anew. A report made from the top's final.odb of 21:31 gives 379 for chain 67 and 378
for chain 70, and the same trace checked against it passes on all 72 chains. The target now fails
at once when a level's final.chains is older than its final.v; ``make reports`` brings them up
to date.

The case tests/cases/scan_shift_broken.v, five chains with a skipped flop, a missing end
inverter and an open scan input, fails as it should on chains 2 to 4 and passes chains 0 and 1,
one of them led by a falling-edge flop.

Compilation took 39 s and the shift 20 min 4 s, with 4.7 GB, while sign-off runs shared the
machine; the case takes a second.

Not checked
-----------

Capture, and any timing: cells run without delays, so hold across the lockup latches and scan_en
settling are left to the timing runs of the shift mode. That top chain 16p+i enters u_partp at
its own chain i is taken from the plan; the partitions' chains are alike, so a swap between
partitions would go unseen. The macros' contents are not on any chain.
