Partition supply grid for the drop limit
========================================

Level ``cmu_partition``, stages floorplan to final, then a whole sign-off run, 2026-12-26.

The first whole run read 3.8% of static drop on VDD and 4.4% on VSS against the partition's
0.4% (:doc:`signoff_01_first_whole_runs`). The partition draws 106 mW in 22,835 um2, 90 mW of it
in its ten memories. The grid then had one VDD/VSS pair of M6 straps midway between the reserved
bands, about 19.8 um apart, and 0.12 um M5 straps every 5.4 um. A uniformly loaded M5 strap fed
from both ends over that span drops about 6.6 mV, which matches the 4 to 8 mV seen under the
standard cells. The memories drew their current through the one or two M5 straps that crossed
each of them, and dropped 14 to 30 mV.

We tried five grids before one routed clean, and then added a second set of M5 straps:

.. list-table::
   :header-rows: 1

   * - grid
     - outcome
   * - three M6 pairs between bands, M5 0.216 um, memory straps over the whole memory
     - global route -43.4 ps, stopped by the flow's gate (horizontal congestion near the bands)
   * - two M6 pairs (one beside each band), M5 0.216 um at 0.3 um
     - routed with 1,247 violations, 1,179 of them at the west memory column's pin edge
   * - as above, M5 at 1.2 um
     - 754 violations, again at that pin edge
   * - two M6 pairs, M5 back at 0.12 um, memory straps from 3.3 um inside each memory
     - 734 violations at that pin edge
   * - as above, with a narrow pair over the west column's pin edge
     - 0 violations, setup +0.8 ps at SS, hold +10.4 ps at FF

A memory's own grid takes the core's M5 straps off the memory and its halo. The core grid used to
leave a narrow pair right over the west column's pin edge, and without it the router put vias on
those pins and broke end-of-line and spacing rules there. The west column's grid now draws that
pair itself.

The final grid has a VDD/VSS pair of M6 straps 0.4 um outside each side of every reserved band,
so that no M5 strap runs more than about 10 um from a feed, and each memory has its own 0.312 um
M5 straps every 1.8 um, joined to M4 below and M6 above.

Result
------

The whole sign-off run on this layout (commit 257c0dd):

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - this grid
   * - drop on VDD
     - 3.81% (26.6 mV)
     - 0.75% (5.26 mV)
   * - drop on VSS
     - 4.36% (30.5 mV)
     - 0.77% (5.39 mV)
   * - pins over 2.8 mV (0.4%), VDD
     - most of the die
     - 181 of 310,953
   * - setup at SS, hold at FF (flow, routed)
     - +2.9 ps, +8.2 ps
     - +0.8 ps, +10.4 ps

On that grid all of the worst pins lay in a strip about 3 um wide west of the west memory
column, where each memory's clock buffer (a BUFx12f) stands. The rails there end at the memory's
halo and reached an M5 strap on their west side only.

Second M5 set
-------------

A second set of 0.12 um M5 pairs now stands half a pitch (2.7 um) from the first, which puts one
in that strip and halves the M5 run between straps everywhere. We ran the flow into a separate
build folder and the sign-off command's power and drop checks on it, with a copy of the
partition's configuration that points at that folder (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - figure
     - one M5 set
     - two M5 sets
   * - drop on VDD
     - 0.75% (5.26 mV)
     - 0.435% (3.05 mV), at ``g_port[3]``'s histogram memory
   * - drop on VSS
     - 0.77% (5.39 mV)
     - 0.472% (3.31 mV), at ``g_port[7]``'s histogram memory
   * - power of the workload
     - 105.1 mW
     - 105.5 mW
   * - setup at SS, hold at FF (flow, routed)
     - +0.8 ps, +10.4 ps
     - +6.6 ps, +9.8 ps
   * - router violations, utilization
     - 0, 63.1%
     - 0, 61.8%

The limit is still missed by 0.07 points. The worst pins are now the east column's histogram
memories, each of which draws about 9.7 mW (7.7 mW by the kit's Liberty and the specification's
2.0 mW on top) through three 0.312 um M5 straps. Wider or more of those straps are the next
step; on the east column they must stay clear of the pin edge, which faces east there. That was
not run.
