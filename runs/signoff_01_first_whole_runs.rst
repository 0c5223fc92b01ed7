First whole sign-off runs of both levels
========================================

Levels ``genil_cmu`` (commit ae1efb2, layout of that commit) and ``cmu_partition`` (commit
5383921, same layout), 2026-12-26. Both runs were whole runs with ``--record``, four cores each,
side by side while a mutant run of the testbench shared the machine.

Top
---

The top took 87 minutes and ended ``SIGNOFF FAIL``: 21 checks passed (slack, clocks,
electrical, gatesim, lvs, routing and the rest), and these did not::

    FAIL  structure  constant_output: 66 constant outputs not listed: thr_data[100] ... and 61 more
    FAIL  crossings  unlisted/func: 65 crossings with no [[crossing]] entry: scan_in[63] (asynchronous)
                       to u_part3.scan_in[15] (clk_core), scan_lockup_67_end (tck) to scan_out[67] (clk_core)
                     other/rst_core_n: matches no crossing that an earlier entry has not taken
    FAIL  drc        rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (6.05, 72.54)
                       in genil_cmu, (6.08, 72.54) ... and 3 more; stock blocks have none
    OPEN  mutants    25 of 30 caught (the bench before its last strengthening)
    OPEN  levels     cmu_partition: no run of its own has judged this GDS

Power and IR passed only under rows that had been left in the pending list, and the power was
not what it should be: the partitions counted 0 mW each, because no run of the partition had
judged that GDS yet. The top's own figures were 30.4 mW (23.3 mW of it in its three memories) and
1.68% of drop.

- ``thr_data[127:62]`` is 0 by the message format, so it is listed under ``[[allow]]``.
- The scan inputs of the partition chains are asynchronous to the sign-off command, since they
  carry a maximum delay. Outside shift nothing crosses there, because the first flop of each
  chain takes D. Chain 67 now ends in a tck lockup latch before ``scan_out[67]``, which is timed on
  clk_core. Both are listed with their reasons for the four modes outside shift. The entry for
  the resets in shift and capture matched nothing, since test_mode holds the synchronizers out
  there, and it was removed.
- The six M4 markers stand where three top wires end 27 nm short of a partition pin on the
  partition's west edge (local y 48.2 and 72.5 um). This is not yet mended. The deck ran on 279
  of 1,394 windows, so there may be more.

Partition
---------

The partition took 62 minutes and passed 23 checks. Power passed at 106.1 mW, of which 90.5 mW
is in its ten memories: a histogram register file draws 7.7 mW by the kit's Liberty, and the
specification's 2.0 mW is added to that. The drop failed badly::

    fail drop/VDD: 3.8054 % (at most 0.4), 26.6 mV at g_port[0].u_port.u_histogram.u_ram.u_macro (20.596, 16.944)
    fail drop/VSS: 4.3596 % (at most 0.4), 30.5 mV at g_port[0].u_port.u_histogram.u_ram.u_macro (20.596, 16.56)

The eight histogram memories carried the worst drops (14 to 30 mV), and the standard cells 2 to
8 mV. :doc:`layout_08_partition_grid` has the cause and the fix. Mutants were open at 22 of 30,
since that run's checkout predated the stronger bench.

Not judged in these runs
------------------------

- The top's power and drop with the partitions' own power.
- The top's DRC outside the sampled windows.
