Genil-CMU integration notes
===========================

Genil-CMU is delivered as one hard block (``genil_cmu``) that contains four copies of the hardened partition ``cmu_partition``. The chip connects it to the 32 switch ports, the throttle receiver on the management port, the register ring and the chip test controller. The ports, registers and formats are specified in *Genil-CMU interface*, and the port budgets are in *Genil-CMU plan*, section "Timing".

Instantiation
-------------

The block has two parameters. Both are fixed when the top is synthesized, so the delivered netlist and GDS carry the values that the build was given. We need the chip values before the final build.

.. list-table::
   :header-rows: 1

   * - parameter
     - width
     - default
     - meaning
   * - ``RING_NODE``
     - 6
     - 5
     - node number of the block on the register ring
   * - ``IDCODE_MANUFACTURER``
     - 11
     - 0
     - JEDEC manufacturer code placed in IDCODE bits 11:1 (continuation count in the upper four bits, identity code without parity in the lower seven)

``RING_NODE`` must differ from every other node on the ring. The default ``IDCODE_MANUFACTURER`` of 0 is a placeholder and must be replaced with the code of the chip vendor. IEEE 1149.1 does not allow 0x7F in the lower seven bits.

.. code-block:: systemverilog

   genil_cmu #(
     .RING_NODE           (6'd5),
     .IDCODE_MANUFACTURER (11'h000)
   ) u_cmu (
     .clk_core       (core_clock),
     .rst_core_n     (core_reset_n),
     .clk_ring       (ring_clock),
     .rst_ring_n     (ring_reset_n),
     .port_evt_valid (port_event_valid),
     .port_evt_data  (port_event_data),
     .port_credit    (port_credit),
     .thr_valid      (throttle_valid),
     .thr_ready      (throttle_ready),
     .thr_data       (throttle_data),
     .ring_in_valid  (ring_upstream_valid),
     .ring_in_head   (ring_upstream_head),
     .ring_in_data   (ring_upstream_data),
     .ring_out_valid (ring_downstream_valid),
     .ring_out_head  (ring_downstream_head),
     .ring_out_data  (ring_downstream_data),
     .tck            (tap_clock),
     .trst_n         (tap_reset_n),
     .tap_tms        (tap_mode_select),
     .tap_tdi        (tap_data_in),
     .tap_tdo        (tap_data_out),
     .scan_in        (scan_in),
     .scan_out       (scan_out),
     .scan_en        (scan_enable),
     .test_mode      (test_mode)
   );

In functional operation ``scan_en`` and ``test_mode`` must be held low. The event bus has no back-pressure, and ``thr_ready`` may be held low for any time without a message being lost.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
   * - ``clk_core``
     - 709 ps
     - ``rst_core_n``
   * - ``clk_ring``
     - 4 ns
     - ``rst_ring_n``
   * - ``tck``
     - 20 ns
     - ``trst_n``

The three clocks need no phase or frequency relation to each other. The clock and reset pins of ``clk_core`` and ``clk_ring`` are on the north edge at the spine, and ``tck`` and ``trst_n`` are on the south edge with the test port.

The resets are asserted asynchronously and released inside the block through synchronizers. They may therefore come from any source. Logic behind the synchronizers resets synchronously. The clocks must therefore run while a reset is asserted, and each reset must stay asserted for at least its minimum length (*Genil-CMU interface*, section "Resets"). We use this order at power-up:

#. Assert all three resets and start the clocks.
#. Hold the resets for at least their minimum lengths, counted with the clocks running.
#. Release them in any order. The crossings inside the block do not depend on the order.
#. Wait for the source-table initialization to end (bit 0 of ``STATUS``) before expecting throttle messages.
#. Configure thresholds, rates and the log over the ring. A register access may be sent at once after ``rst_core_n`` rises, and from the third ``clk_ring`` edge after ``rst_ring_n`` rises (*Genil-CMU interface*, section "Resets").

Each reset may also be applied alone at any later time, with the effects given in the interface. Note that a core reset also clears the configuration registers, and software must configure the block again afterwards.

Clock insertion and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's clock trees start at its clock pins, and the chip times its ports against the mean arrival at the block's registers. On the closure run's layout ``clk_core`` reaches the top's registers 452.5 ps after its pin at SS (347.3 ps at TT, 285.6 ps at FF), within 19.8 ps of each other at SS, and ``clk_ring`` reaches its registers after 99.0 ps at SS. Inside a partition ``clk_core`` takes 270.7 ps at SS from the partition's pin (203.9 ps at TT, 166.3 ps at FF), and the top's tree is balanced so that the partitions' registers meet its own. Every input and output is budgeted as an external delay counted from that mean arrival, with a BUFx4 driving each input and 5 fF on each output:

.. list-table::
   :header-rows: 1

   * - ports
     - external delay, in and out
   * - ``port_*``
     - 355 ps
   * - ``thr_*``
     - 284 ps
   * - ``ring_*``
     - 1.6 ns
   * - ``tap_*``
     - 9 ns (4 ns in scan shift)
   * - ``scan_*``
     - 4 ns in scan shift, 71 ps otherwise

Scan and test
-------------

``scan_in[71:0]`` and ``scan_out[71:0]`` carry 72 chains. Chains 16p to 16p+15 run through partition p and chains 64 to 71 through the top. Partition chains hold 500 or 501 flops and top chains 378 or 379. The table of all 72 chains, with their clock domains and lockup latches, and the BIST and test-port sequences are in *Genil-CMU test notes*.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk_core``, ``clk_ring`` and ``tck`` driven from one tester clock at 10 ns
   * - stuck-at capture
     - 1
     - 0
     - one pulse of ``clk_core``, ``clk_ring`` or ``tck``, the other two held at 0
   * - launch-on-capture
     - 1
     - 0
     - two ``clk_core`` pulses 709 ps apart, ``clk_ring`` and ``tck`` held at 0
   * - functional, BIST, test port
     - 0
     - 0
     - functional clocks

In shift the scan pins are timed with 4 ns of input and output delay, and the tester should strobe ``scan_out`` late in the 10 ns cycle. Every chain ends in a lockup latch, and ``tap_tdo`` also changes on the falling edge. ``test_mode`` holds the asynchronous reset of every reset synchronizer and of the test port inactive. The synchronizer flops are on the chains, so scan controls the internal resets during test.

Memory BIST runs March C- on all 43 macros and is started and read through the test port with the ``BIST_CTRL`` and ``BIST_STATUS`` instructions. The block holds no boundary-scan cells, which belong to the pads of the chip. Its TAP is connected into the chip test controller like any other IEEE 1149.1 TAP.

Physical integration
--------------------

The block is 336.528 x 406.080 um, and each partition 114.912 x 198.720 um. The partitions take the corners, ``u_part0`` and ``u_part1`` upright at x = 6.048 um and ``u_part2`` and ``u_part3`` mirrored at x = 215.568 um, with the north pair at y = 207.36 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ports 0 to 15, south to north
   * - east
     - ports 16 to 31, south to north
   * - north
     - throttle stream, register ring, ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
   * - south
     - test port, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``

Port pins of the event and credit buses sit in front of the partition that serves them, on M4. Port buffers stand in a narrow strip between the block edge and the partition, and the chip should bring each port bus straight to its pins.

The block routes signals on M1 to M7. M8 and M9 carry only power. Over each partition a third of the M6 tracks, in evenly spaced horizontal bands, are left free for the switch crossbar wiring that crosses the block. The partition LEF abstract shows the bands free, and their positions are read from it. The chip may route over the block in these bands and nowhere else on M1 to M7.

Supply
~~~~~~

The supply pins are the M9 straps: 2.0 um wide, VDD and VSS alternating every 3 um, centred on the die. The block expects bumps on one 50 um grid centred on it, 7 columns from x = 18.264 um and 8 rows from y = 28.04 um, VDD and VSS alternating as on a chessboard with VDD at the south-west site (28 of each). Each bump pad of 16 um joins the M9 straps of its rail under it. The supply is the kit's nominal 0.7 V, signed off at 0.63 V for setup and 0.77 V for hold.

Static drop is budgeted at 0.9% inside a partition, from the places where the top's M7 lands on its M6 supply straps, and 1.4% in the top from the bumps to those places, with 0.1% held in reserve. The two add at a partition cell. The top's M7 lands on every partition strap every 1.8 um a rail, at places fixed in the partition's coordinates (``flow/bands.tcl``). The partition's own analysis is fed at those landings and gives the current through each, and the top's share is measured with each landing drawing that current (``make ir-landings``), since the sign-off command's analysis of the top ties all pins of a partition to one node. In the release run of 1.1 (commit a57813e, BIST with all engines running, 118.7 mW a partition and 506.0 mW in all) the partition read 0.57% (VDD) and 0.59% (VSS). With the partitions drawn at their landings the top read 1.47% (VDD) and 1.38% (VSS) at worst, 1.09% and 1.30% over the spine, and over ``u_part0`` to ``u_part3`` 1.47%, 1.42%, 1.44% and 1.44% on VDD and 1.38%, 1.36%, 1.35% and 1.33% on VSS. The worst VDD lies above the inner histogram column's south end in ``u_part0``, and on the other copies above the middle of the outer column. The worst partition cell sees 1.96% of both levels together (2.06% with the reserve, 2.58% at 1.25 times the power), within the whole budget of 2.4% and the specification's 3%, while the top's own share of 1.4% is missed by 0.07% on VDD. The IR analysis treats the bumps as ideal sources, so any drop in the package and in the bumps themselves is outside the budget of the block.

Hand-off views
--------------

``make handoff`` builds these views from the routed databases into ``build/handoff``, and reads each one back (``scripts/check_views.py``): the LEF in the router, the Liberty in a timing session, the GDS in KLayout, the netlists and SPEF with their views, and each SDC against its netlist. It fails on a view that is missing or empty, or whose outline or pins differ from the routed database. The README records whether that build signed off.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - use
   * - GDS
     - top, with the partitions merged in, and the partition alone
     - chip layout
   * - LEF abstract
     - both levels
     - placement and routing over the block. The partition's shows the reserved M6 bands free and its supply pins on M6, each strap given as pieces of 1.8 um centred on the top's landings. The top's has its M9 supply straps as pins.
   * - Liberty
     - each level, one per sign-off corner, each written with that corner alone
     - chip timing
   * - netlist
     - each level, routed, with scan
     - gate-level simulation and equivalence
   * - SPEF
     - each level, one per corner
     - flat timing across the hierarchy
   * - SDC
     - each level, one per mode
     - constraints behind the Liberty views and for flat timing
   * - scan patterns, STIL (IEEE 1450)
     - two sets at the top's pins: the partition's set, which loads all four copies alike, and the top's set
     - production scan test (*Genil-CMU test notes*, section "Scan patterns")

Each STIL file is read back (``scripts/check_stil.py``): its signals must equal the top's ports, every chain's length the flow's chain report, and its pattern count and every load, unload, forced and strobed bit the generator's run. In the partition's set the top's own chains are loaded with 0 and not compared, and the top's functional inputs are held at 0. Scan data is written in shift order, and a chain shorter than the longest (501) takes its data in the last cycles of a load and gives its unload in the first cycles.

The kit has one extraction rule set, so the SPEF files of the three corners hold the same parasitics. The SDC files take their port budgets from the mean clock arrival with a helper of the sign-off installation (``/opt/signoff/sdc.tcl``), which the receiving flow needs too. The SRAM models in the kit are typical only, so the timing of paths through a macro in the Liberty views is an estimate at every corner. The top's timing model leaves out exceptions given with ``-through`` or ``-to``.

Release 1.2
-----------

Release 1.2 is release 1.1 with one change of the top's logic, in the core side of the register crossing (*Genil-CMU design review*, row E1). The partitions are unchanged. The change was made as an ECO on release 1.1's final database of the top (``make eco``), and the ports, pin shapes and order, outline, clock tree, scan chains and supply grid of the top are unchanged. The released top has no spare cells, so the ECO adds one standard cell (an OR4, placed on filler sites beside the crossing's logic), rewires three gates in place and removes one. It therefore changes the base layers and is not a metal-only change, so the chip needs new masks from the front-end layers up. Only the nets that gained or lost a pin were routed again. ``make handoff`` takes the top's views from the ECO's database, and the partition's from its own flow as before.


Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with one clock net of the top routed again, ``clknet_5_1_0_clk_core``, which joins a BUFx24 to two clock buffers 103 um to either side of it. Routed on M5, its far load, ``clkbuf_6_2_0_clk_core/A``, read 62.4 ps of slew at SS with the sign-off command's parasitics, against the 60 ps that the SDC sets on clock paths; the ECO stage now routes the net on M6 and M7, which gives 58.1 ps. Cells, their places, fill, pins and the supply grid are those of release 1.2, and only signal wires and vias from M2 and V2 up change, on 24 nets: the clock net, twenty neighbouring nets whose wires the router moved to make room for it, and three of the crossing's nets, routed again beside it. Against release 1.2 this is a metal-only change. The clock of ``clkbuf_6_2_0_clk_core``'s branch comes 2.2 ps earlier at SS, so the top's worst setup path, from ``u_part2`` into ``u_aggregator.count_east[4][4]``, reads +40.0 ps where it read +42.2 ps. The partitions are unchanged.

The hand-off SPEF comes from the router's extraction, which cuts a long wire into many short segments where the sign-off command's extraction lumps it into a few, and so reads less slew at the far end of a long wire: 51.8 ps at ``clkbuf_6_2_0_clk_core/A`` on release 1.2's top, where the sign-off command read 62.4 ps.
