Top clock balance against the partition view, and a routed ECO
===============================================================

Level ``genil_cmu`` on the partition of :doc:`layout_08_partition_grid`, stages floorplan to
final, 2026-12-26.

Before these runs the layout-only sign-off of the top missed output hold in shift into
``scan_out[67]`` by 11.3 ps at FF, from a chain that ended on a tck flop (0.14 ns earlier than
the clk_core registers that the budget counts from), and ``trst_n`` reached logic with no port
buffer. Every chain now ends in a lockup latch, and placement puts a buffer back on any input
port that timing repair has stripped (``trst_n`` at the top, ``scan_en`` in the partition).

Partition view
--------------

The first flat timing (:doc:`flat_01_first`) found that the partition's view stated its
insertion delay about 30 ps later than the flops' mean. The model's ``max_clock_tree_path`` is the
latest of all clock sinks, and the memories' clock pins come up to about 20 ps after the latest
flop. We tried three settings of that table at a zero slew, each with the top rerun on it:

.. list-table::
   :header-rows: 1

   * - view states (SS)
     - top registers, mean at SS (final.clocks)
     - top setup at SS (flow, routed)
   * - latest sink, less 16 ps (earlier flow)
     - 397.4 ps
     - +23.5 ps
   * - flops' mean, 221.6 ps
     - 360.7 ps
     - -17.2 ps
   * - latest flop, 237.9 ps
     - 393.6 ps
     - -5.1 ps

With the mean, the tree builder left the top's registers ahead of the partitions' flops. Placement
and global route estimate the top's deep register tree 48 ps later than it routes (SS, late),
and the partitions' shallower branches 29 ps later, so a tree balanced on estimates comes out
unbalanced once routed. Moving each partition's clock pin up its branch, on a buffer of its
own, gained only 5 ps, since the buffer and its longer wire took most of what the higher tap
saved, and that step was dropped. Repeaters on all wires over 60 um gained under 1 ps and were
dropped too. The view now states the latest flop, which is what the Liberty table means.

The path that missed was ``u_part1/port_credit[110]`` to ``port_credit[238]``. Two hold buffers
stood behind its port buffer and added 40 ps, while its hold slack at FF was +106.7 ps. Hold
repair had placed them on estimates that put the reference registers late.

Routed ECO
----------

``flow/top/eco.tcl`` now runs after detailed routing at the top, in place. It extracts the
routed wires and, on every path within 15 ps of missing setup, removes hold buffers while the
path's hold slack at FF keeps twice the flow's hold margin (20 ps) beyond an assumed 15 ps for
each buffer. Their nets are routed again incrementally, and hold is repaired again if any
endpoint misses.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after
   * - hold buffers taken out
     - -
     - 581
   * - setup at SS
     - -5.1 ps
     - +0.8 ps
   * - hold at FF
     - +10.4 ps
     - +10.4 ps
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

The worst path is now ``u_part3/port_credit[120]`` to ``port_credit[504]``, limited by 24 fF of
top wire on the partition's output pin (161 ps of slew). Flat timing on these layouts passes in
every mode and corner (:doc:`flat_02_balanced_view`).
