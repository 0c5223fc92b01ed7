First synthesis and the sizing parameter
========================================

Both levels, stage synthesis, 2026-12-25, with ``QUEUES_PER_PORT`` at 8.

We synthesized the full RTL at 709 ps with LVT and SLVT cells and counted cells before any layout,
to set ``QUEUES_PER_PORT`` and to check the partition against the roughly 110,000 synthesized cells
that sign-off fits on this machine.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SLVT share
     - cell area
   * - ``cmu_partition``
     - 61,292
     - 8,014
     - 611
     - 18.9 %
     - 8,288 um2
   * - ``genil_cmu`` (partitions as black boxes)
     - 9,600
     - 3,031
     - 189
     - 4.8 %
     - 1,534 um2

- The block comes to about 4 x 61,300 + 9,600 = 255,000 cells against the 320,000 estimated.
  Eight queues a port is the top of the accepted range, so the parameter stays at 8. No logic
  was added to reach the estimate.
- A trial synthesis of the partition alone at 3 queues, with a plain 200 ps budget on every
  port, gave 34,157 cells against 65,928 at 8 under the same settings, so the queue-dependent
  logic is about half of the partition.
- The partition is well under the machine's limit for a sign-off run, and the top's own logic
  is about a third of its estimate of 32,000 cells.
- Synthesis reports -101 ps of setup at the partition on its own ideal-clock estimate. Placement
  took the partition to -14.5 ps and routing to +5.8 ps (see *Both levels routed*).
