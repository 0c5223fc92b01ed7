Both levels routed
==================

Levels ``cmu_partition`` and ``genil_cmu``, stage final, 2026-12-25.

With the inner histogram column mirrored, the abstract built from obstructions, the mean
register latency as the partition's insertion delay and the table banks parted, both levels
route with no violation and meet setup at SS and hold at FF on extracted wires. The partition
runs from synthesis to its stream in about five minutes on 8 threads, and the top in about two.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cmu_partition``
     - ``genil_cmu``
   * - setup at global route (SS)
     - -19.5 ps
     - -7.3 ps
   * - setup after routing (SS)
     - +5.8 ps
     - +2.3 ps
   * - hold after routing (FF)
     - +8.6 ps
     - +8.5 ps
   * - global route overflow
     - 0 (627 edges over the adjusted capacity, all with free tracks)
     - 0
   * - router violations, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells, cell area, utilization
     - 80,169, 10,681 um2, 62.8 %
     - 20,522, 2,703 um2, 74.8 % (partitions counted as macros)
   * - SLVT share of cells
     - 24.6 %
     - 7.7 %
   * - hold buffers (tree and global route)
     - 6,830
     - 3,112
   * - scan chains, flops, spread
     - 16 of 500 and 501, 0.20 %
     - 8 of 378 and 379, 0.26 %

The partition's tree came out at 252 to 263 ps before repair, with 10.9 ps of skew and 32 ps
of slew at the worst register. Lines from the checks at the top (``route.checks``)::

    routed                 pass  0 nets without wires
    drc                    pass  0 router violations
    setup                  pass  worst setup slack 2.3 ps at SS
    hold                   pass  worst hold slack 8.5 ps at FF

Clock latency by the flow's own report (``final.clocks``), mean register latency at SS:

.. list-table::
   :header-rows: 1

   * - registers
     - SS min, mean, max
     - FF min, mean, max
   * - partition, from its clock pin
     - 231.1, 243.2, 290.6 ps
     - 136.9, 143.1, 164.5 ps
   * - top, ``clk_core``
     - 398.2, 415.7, 441.7 ps
     - 241.1, 249.2, 262.6 ps
   * - top with the partitions' registers
     - 394.1, 415.7, 471.9 ps
     - 238.5, 249.2, 276.3 ps

Hold repair adds about one buffer for each scan flop. A shift path from QN to the next SI has no
logic, and at FF the clock-to-output of SDFH does not cover the SI hold time, the 8 ps of
uncertainty and the 10 ps margin, whatever the order of the chain.

The memories hang on the leaf nearest their clock pin. At the top the latest of them is clocked
33 ps after the mean of the top's registers at SS (448.6 ps against 415.7 ps), since the leaf is
chosen by distance alone. When the distance was taken from the macro's left edge instead of its
pin, the mirrored bank came 68 ps after the mean.

Not checked here: sign-off itself, flat timing across both levels and the shift simulation
through the chains. The memories' slack rests on their typical-only models and is an estimate.
