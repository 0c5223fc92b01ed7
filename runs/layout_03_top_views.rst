Top on the partition's placed views
===================================

Level ``genil_cmu``, stages place to global route, 2026-12-25.

The top was first taken through the clock tree on the partition views written from the placed
database. Before the partition has a tree, its clock pin carries the whole clock net, and the SS
view gave ``clk_core`` a capacitance of 3,130 fF with a clock tree path of 0 ps. The top's tree
builder then had to drive four such pins. It built 107 levels, with a latency of 1,697 to 2,114
ps, 416 ps of skew and a slew of 3,923 ps at the worst register.

Setup was -930 ps after the tree. The views are now written from the partition's final database,
with extracted wires and no driving cell on any port. The clock pin then reads 13.7 fF and a
clock tree path of 283 ps at SS, and the top's tree has 14 levels.

Two further causes showed at the same time:

- The scan_en tree took the partitions' ``scan_en`` pins as leaves. Their 280 ps budget leaves no
  room for four levels of buffers, and placement ended at -225 ps on ``scan_en`` to
  ``u_part0/scan_en``. Partition pins now stay on the root net and are buffered by the repairs.
- The view states the partition's latest register as its insertion delay, 44 ps after the mean.
  The top's registers were balanced to it and came 65 ps after the partition's mean at SS. At FF
  the outputs that leave a partition for a top port then arrived before the top's reference
  register, and hold repair put seven buffers on each such path. Setup on them was -30 ps after
  routing. The views now state the mean register latency as the insertion delay (a shift of -46
  ps at SS, -27 ps at TT, -23 ps at FF), and the top's registers come 22 ps before the
  partition's mean.

.. list-table::
   :header-rows: 1

   * - views
     - setup after the tree
     - setup after routing
     - hold after routing
   * - from placement
     - -930 ps
     - not routed
     - not routed
   * - routed, latest register as insertion delay
     - -113 ps
     - -30.2 ps
     - +8.9 ps
   * - routed, mean register as insertion delay
     - -44 ps
     - +10.4 ps
     - +7.4 ps

The -44 ps after the tree is on ``scan_en`` into the partitions and is repaired on global routes.
