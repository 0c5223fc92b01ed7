Top wires at the partitions' edges, and the slew of partition outputs
=====================================================================

Level ``genil_cmu``, stages floorplan to final, 2026-12-26, on the partition of
:doc:`layout_08_partition_grid` with its second M5 set.

M4 at the partition edges
-------------------------

The first whole run of the top found six M4.S.2 markers (40 nm horizontal spacing) in its DRC
sample, at (6.05, 72.54) and (6.05, 48.24) um and their copies in u_part1. Each lay where a top M4
wire ended 27 nm short of u_part0's west edge, on a track that carries no partition pin. Inside
the edge the partition's layout has wires on such tracks, and its abstract blocks them, but the
router keeps only the LEF's end-of-line spacing to a blockage. A probe of the DEF found four such
wire ends (1 to 59 nm short of a partition edge) in the layout of commit 114022a.

The top's floorplan now blocks every M4 track without a partition pin for 60 nm outside each
partition's east and west edges. Our first try merged the blocked tracks into wide strips. Those
drew wide-metal spacing from the pins' own wires, and the router left 3,443 violations. Blocked
one track at a time, the top routed with 0 violations, and the probe found no wire end short of
an edge.

Slew on partition outputs
-------------------------

The second whole run (commit 56891a3) failed electrical at SS::

    fail slew/func/SS: 2 pins over; worst load_slew11868/A 0.3308 ns (at most 0.32),
      u_part0/reg_rsp_rdata[24] 0.3308 ns (at most 0.32)

The partition's output drives its top wire through the view's output resistance, and the flow's
repairs stopped at the library's 320 ps. The flow's SDC for the top now sets a maximum transition
of 290 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 114022a
     - keep-outs (56891a3)
     - keep-outs and 290 ps (c540152)
   * - setup at SS (flow, routed)
     - +0.8 ps
     - +13.3 ps
     - +1.5 ps
   * - hold at FF (flow, routed)
     - +10.4 ps
     - +9.5 ps
     - +4.0 ps
   * - hold buffers taken out by the ECO
     - 581
     - 1
     - 1
   * - router violations
     - 0
     - 0
     - 0
   * - cell area, utilization
     - 2,742 um2, 74.8 %
     - 2,892 um2, 74.9 %
     - 2,767 um2, 74.8 %

Second whole run of the top
---------------------------

The whole run on the layout of commit 56891a3 (about 75 minutes, six cores) ended ``SIGNOFF FAIL``
with 26 checks passed: setup +10.4 ps at SS, hold +8.2 ps at FF, gatesim 22 of 22, mutants 27 of
30, coverage 97.7% and 95.5%, crossings, lvs, routing and clocks. It failed on::

    FAIL  electrical  slew/func/SS: 2 pins over; worst load_slew11868/A 0.3308 ns (at most 0.32),
                      u_part0/reg_rsp_rdata[24] 0.3308 ns (at most 0.32)
    FAIL  drc         rule/M4.W.3: 3552 of 'M4 vertical width may not be an even integer multiple
                      of its minimum width' at (53.19, 151.34) in genil_cmu ... and 3549 more
    OPEN  levels      cmu_partition: no run of its own has judged this GDS

The M4.S.2 markers at the partitions' edges are gone. The M4.W.3 markers all lie inside the
partitions' area, spread over the M5 pitch rather than at the straps, and the first whole run,
on the partition before its second M5 set, had none. We have not found their cause. The
partition's own whole run on this grid, which would show them at that level, was not run.

The run counted the partitions at 0 mW and read 1.80% of drop. A power and drop run on the same
grid, with each partition stated at its measured 105.5 mW, read 7.6% on VDD and 5.0% on VSS
against 2.0%, at u_part0 and u_part3. That run was on the layout with the 290 ps limit, which
has the same grid.
