Scan enable tree at placement
=============================

Level ``cmu_partition``, stage place, 2026-12-25.

The chains are stitched after global placement, and ``scan_en`` then gets a tree of its own. The
first tree had two levels: 375 leaf buffers over clusters of 24 loads, and 25 trunk buffers over
96 um squares, all 25 driven by the port buffer. The port buffer's net crossed the whole block,
and the placement repair read its slow edge at 8,571 enable pins. It judged the clock out of
reach after its first steps, made no sizing pass and stopped at -87 ps with 758 endpoints
failing, after 2,502 buffers and no resized cell.

A second repair call from that state did nothing, and a lower price on area alone changed little
(-89 ps). We then built the trunk in levels of at most six buffers each, until four drive the
root net (375, 68, 12 and 2 buffers at that netlist). The same repair then sized in full and met
the period at placement.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS at placement
     - TNS
     - cells resized
   * - leaves and one level of 25 trunks
     - -89.8 ps
     - -23,632 ps
     - 0
   * - leaves and trunks of at most six
     - +0.8 ps
     - 0
     - 20,891

The synthesized netlist changed between these runs and the routed ones, so later placements read
-12 ps to -47 ps before the clock tree. Every one of them was met after the tree.
