Memory clock pins on buffers of their own
=========================================

Level ``cmu_partition``, stages clock tree to final, 2026-12-25.

Sign-off's clocks check failed on the routed partition in two items. At TT, 59 of 8,030 register
clock pins had a slew over 60 ps, and at SS 18 of 1,869 port registers stood more than 35.45 ps
(5 % of 709 ps) from the mean register arrival::

    fail slew/func/TT: 94.747 ps (at most 60), u_ingest.evt_data[470]$_DFF_P_/CLK; 59 of 8030 pins over
    fail port_skew/func/SS/clk_core: 0.042921 ns (at most 0.03545), u_ingest.evt_data[470]$_DFF_P_/CLK
      at 0.2866, mean 0.2436; 18 of 1869 port registers over

The failing pins were first thought to lie behind clock gates that the tree builder had left
unbuffered. They do not. Every pin over the limit sat on one of eight leaf nets, and each of those
leaves also drove the ``rclk`` and ``wclk`` pins of a histogram register file. The clock tree step
takes the memory clock pins off before the tree is built and used to hang them on the nearest
leaf afterwards. Each register file pin is 25 fF, so one leaf buffer (``clkbuf_leaf_150``, a
BUFx6f with 14 registers) went from about 6 fF to 61 fF of load. Its output slew rose to 91 ps at
TT, and the 14 registers were clocked 43 ps late at SS. The first sign-off run, on the layout
before the last RTL change, failed in the same way on six such leaves.

Registers behind clock gates are not the cause. Of 611 gates, 84 drive three to five registers
directly, and the worst slew among those registers is 22.7 ps at TT. A buffer there would only add
latency to those registers, so none was added.

Each memory now gets a BUFx12f of its own after the tree is built. The buffer is fed from the net
above the nearest register leaf and is placed outside the memory's halo on its pin side, so the
register leaves keep the load that the tree builder sized them for. The new buffers are joined to
the supply by ``global_connect`` in the same step, because the check at the route stage found
their supply pins open on the first try.

.. list-table::
   :header-rows: 1

   * - figure (``final.clocks``)
     - memories on register leaves
     - memories on own buffers
   * - worst clock-pin slew at TT
     - 95.1 ps, 59 pins over 60 ps
     - 22.8 ps, none over
   * - worst clock-pin slew at SS, FF
     - 138.2 ps, 72.7 ps
     - 33.3 ps, 17.9 ps
   * - port registers from the mean at SS
     - 43.5 ps, 18 over 35.45 ps
     - 15.9 ps, none over
   * - port registers from the mean at TT, FF
     - 27.9 ps, 21.4 ps
     - 12.3 ps, 9.8 ps
   * - register latency at SS (min, mean, max)
     - 231.1, 243.2, 290.6 ps
     - 230.7, 242.5, 258.4 ps
   * - setup at global route (SS)
     - -19.5 ps
     - -8.1 ps
   * - setup and hold after routing
     - +5.8 ps, +8.6 ps
     - +7.5 ps, +6.4 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - cells, cell area, SLVT share
     - 80,169, 10,681 um2, 24.6 %
     - 79,911, 10,675 um2, 25.7 %

The before column is read from the previous final database with the new report. It agrees with
sign-off to within 0.6 ps on both items and finds the same 59 and 18 pins.

The memories themselves now sit between 198 and 277 ps at SS, against a register mean of 242.5 ps.
The two log memories are fed from third-level buffers and come about 40 ps early, and the register
files come 20 to 30 ps late with 48 ps of slew at their pins. Sign-off does not hold macro pins to
either limit, and timing closes with the memories where they are. Choosing the feeding net by its
arrival instead of its distance would bring them closer to the registers.

``make reports`` now prints the worst clock-pin slew at SS, TT and FF and the port registers'
distance from the mean at each corner, timed in the functional mode so that ``scan_en`` picks no
registers.

Sign-off with ``--only slack,electrical,clocks,placement,routing,grid`` passes every item of the
six checks on this layout. Its clocks check reads within 1.1 ps of ``final.clocks``::

    pass slew/func/TT: 21.689 ps (at most 60), u_regs.rate_table[22]$_SDFFE_PP0P_/CLK; 0 of 8030 pins over
    pass port_skew/func/SS/clk_core: 0.014856 ns (at most 0.03545), u_regs.g_queue[3].queue_weight[1]$_SDFFE_PP0P_/CLK
      at 0.2577, mean 0.2429; 0 of 1869 port registers over

The clocks check still fails as a whole, only because ``signoff/pending`` lists it and nothing
under that row fails now. Setup at SS is +9.6 ps and hold at FF +6.4 ps there.

Not checked here: the other sign-off checks on this layout, and flat timing across both levels.
