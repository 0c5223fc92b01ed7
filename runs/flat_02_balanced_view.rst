Flat timing on the balanced view and the top ECO
================================================

Levels ``genil_cmu`` and ``cmu_partition`` at u_part0 to u_part3, stage final, 2026-12-26, both
from one flow run: the partition of :doc:`layout_08_partition_grid` and the top of
:doc:`layout_09_top_balance_and_eco` (commit 114022a).

We ran ``make -j3 flat-timing`` (scripts/flat_timing.tcl) as in :doc:`flat_01_first`. All
fifteen sessions passed, in 17 to 23 s each.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - hold TT
     - hold FF
     - crossing setup SS
     - crossing hold FF
   * - func, capture, mbist, tap
     - +0.8
     - +71.9
     - +16.5
     - +10.4
     - +3.2
     - +16.0
   * - shift
     - +474.6
     - 
     - +16.5
     - +10.4
     - +474.6
     - +16.0

All figures are in ps. The scan_in failure of the first run is gone, since the scan inputs now
carry one shift period as their bound outside shift. The worst crossing is the credit word out
of a partition, ``u_part3/g_port[7].u_port.u_credit.credit[8]`` to ``port_credit[504]``, at
+3.2 ps (the top alone reads +0.8 ps on the same pin).

Clock latency at the partition's registers (SS), from the ``.latency`` file:

.. list-table::
   :header-rows: 1

   * - copy
     - entry
     - flat mean
     - view max
     - entry plus flat mean
   * - u_part0
     - 171.6
     - 223.2
     - 244.0
     - 394.8
   * - u_part3
     - 170.0
     - 223.1
     - 243.9
     - 393.1

The view now states the latest flop (about 21 ps over the mean, by design), and the partitions'
registers sit at 389 to 395 ps against 392.8 ps for the top's reference register, so the two
levels are balanced to within 4 ps.

Not checked: corner-specific parasitics (one SPEF per level), crosstalk, and slew and load limits
in flat.

Rerun on the final layouts
--------------------------

The same ``make -j2 flat-timing`` on the layouts of commit 56891a3 (the partition's second M5
set and the top's edge keep-outs) passed in all fifteen sessions. Setup at SS is +6.0 ps
(crossing +16.8 ps), hold at FF +9.5 ps (crossing +22.4 ps), and setup at TT +102.0 ps, in every
mode but shift, whose setup is +439.3 ps at SS. The partitions' registers sit at 398 to 412 ps at
SS (entry plus flat mean), around the top's reference register.
