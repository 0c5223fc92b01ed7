Genil-CMU plan
==============

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, built in ASAP7 for a 1.41 GHz core clock. Every core cycle each port may hand us a 64-bit event. We bin its latency into a per-port histogram, track the depth of its queues with moving averages and hysteresis detectors, and pace the port with a 16-bit credit word. Partitions report congested sources to the top, which adds up congestion across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them. Software configures and reads the block over the register ring of the chip, and production test uses full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port.

Ports, registers, formats and the outcomes seen at the pins are specified in *Genil-CMU interface*.

Partition
---------

The block is four copies of one hardened partition (``cmu_partition``, instances ``u_part0`` to ``u_part3``) around a top-level spine (``genil_cmu``). Partition p serves ports 8p to 8p+7 and runs on ``clk_core`` alone. Sizes that depend on the number of tracked queues per port come from ``QUEUES_PER_PORT`` in ``cmu_pkg``.

Partition units
~~~~~~~~~~~~~~~

The units below are listed from the port side inwards. Each is a module of its own, and each SRAM, clock gate and synchronizer sits behind a wrapper. The SRAM wrapper also holds the BIST engine's multiplexer.

- **Ingest.** Registers each port's event at the pin and fans its fields out to the histogram, the estimators and the report logic. Events that arrive in reset or during BIST are dropped here.
- **Histogram**, one per port, beside a 128x64 two-port SRAM (``fakeregfile_128x64``). It is a three-stage read-modify-write pipeline:

  1. Compute the bin and compare the address with the two words in flight.
  2. Read the SRAM, select the SRAM word or a forwarded one, and add one to the count and the latency to the sum.
  3. Write the word back.

  The adder output feeds back to the adder input, which lets back-to-back hits on one bin take one cycle each. Each word has a valid flop (128 per port). Reset, a clear and the end of BIST clear the flops, and a word whose flop is clear reads as zero. Neither initialization nor a clear needs a write slot. A clear also cancels the writes of events already in the pipeline, and a forwarded value from such an event counts as zero (S4). Register readout borrows the read port in a cycle that the pipeline does not need, and answers retry after 64 cycles without one.
- **Depth estimators and detectors**, ``QUEUES_PER_PORT`` per port. Each sample updates the average of the queue that its class maps to. The accumulator keeps w fraction bits, because an average kept in whole entries stops up to 2^w short of a steady sample (R8). The detector compares the average with separate on and off thresholds for each of its two levels.
- **Credit pacers**, one token bucket per tracked queue. The refill rate is looked up from the level of the queue and the global level of the classes mapped to it. The bucket is clamped in the same cycle, and a new rate is in force at the next edge.
- **Summary and reports.** A weighted count of congested queues per class goes to the top each cycle from an output register. The partition offers one report at a time, holds it until ``sum_rpt_ready``, and moves its round-robin pointer over ports only when the report is taken. Two round-robins beating against each other would otherwise starve ports (R6).
- **Occupancy log.** Two 256x64 single-port SRAMs (``fakeram_256x64``) filled alternately, with the frozen bank kept for readout until software releases it.
- **Registers** on the partition's register bus from the top. One access is outstanding at a time, and each request is answered once.
- **Memory BIST** engines for the ten macros of the partition, both ports of the two-port ones, started by ``bist_run``.

Top units
~~~~~~~~~

- **Ring node** on ``clk_ring``. It takes packets addressed to it and forwards the rest with one cycle of delay. A read response is two words, and the ring may have only a one-word gap. Forwarded words therefore pass through a two-word buffer. A response starts only when that buffer is empty and the input slot is idle (S2).
- **Register crossing** between ``clk_ring`` and ``clk_core``. It uses a four-phase request and acknowledge, each through a two-flop synchronizer, with address, data and status held stable while their strobe is high. Both sides are idle at 0 after either reset. Each side also sees the reset of the other side through a synchronizer. The ring side drops its request and answers error while the core is in reset, and the core takes a request only after it has seen the request low since its reset ended. We do not use a toggle scheme, because a reset of one side alone would replay or invent a transfer (R1).
- **Register fabric** on ``clk_core``. It decodes the top registers and drives the four partitions' register buses through one pipeline stage. Responses carry ``reg_rsp_status`` (ok, retry, error), since a retry or error could not otherwise be told apart from data.
- **Aggregator.** It adds the four partitions' per-class counts, applies the three threshold pairs and returns the global level to all four partitions. Each partition has a 2-entry skid for its reports. The aggregator takes at most one report every two cycles, round-robin over partitions, and only while a throttle-queue entry is free. Taking a report is the congestion decision, and it reserves a queue entry at once (R5).
- **Source table.** 4,096 entries of 39 bits in two single-port 2048x39 SRAMs (``fakeram7_2048x39``), banked by source ID bit 0. Decisions, register reads and the sweep share one read-modify-write pipeline. An entry still in flight is forwarded to a later operation on the same source. Reads start only in even cycles and write-backs only in odd cycles, and the read-to-write distance is odd. A read and a write-back then cannot meet on one bank (S3). When the hold-off suppresses a decision, its reserved queue entry is returned at once (S1). After each core reset and after BIST an initialization walk writes both banks in parallel for 2,048 cycles, and no report is taken and the sweep does not run until it ends.
- **Throttle queue.** A 256x128 single-port SRAM (``fakeram_256x128``) used as a FIFO. Write and read take alternate cycles, with a flop stage on each side. A message bypasses the SRAM when the queue is empty. A 2-entry output buffer keeps ``thr_ready`` on a few flops. The free-entry count is decremented at the decision and incremented when a message leaves or a suppressed decision returns its entry. A decision past its table read therefore holds an entry, and holding ``thr_ready`` low drops no message.
- **Test port.** An IEEE 1149.1 TAP on ``tck`` with instruction, bypass, IDCODE, BIST control and BIST status registers. Boundary-scan cells belong to the pads of the chip and are not in this block.
- **BIST sequencer** on ``clk_core``. It starts all engines at once, including those of the three top macros, and gathers done and fail flags. The start is a level in a test-port data register, synchronized into ``clk_core``. The sequencer starts on its rising edge, and the edge detector is loaded from the synchronizer during reset. No reset alone can then start BIST (R2). While BIST runs, the functional units behave as in reset. The end of BIST clears the histogram valid flops, empties the log banks and the throttle queue, and starts the source-table walk.
- **Reset synchronizers**, one per reset, with asynchronous assertion and synchronous release. ``test_mode`` holds their asynchronous reset inactive, and their flops are on the scan chains, so scan controls the resets in test. The core reset reaches the partitions through registered stages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 709 ps (1.4104 GHz, the nearest picosecond at or above 1.41 GHz)
     - partitions, register fabric, aggregator, source table, throttle queue, BIST
   * - ``clk_ring``
     - 4 ns
     - ring node and the ring side of the register crossing
   * - ``tck``
     - 20 ns
     - test port

The three clocks are asynchronous to each other in every mode except ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - both
     - all at their own periods
     - 0
     - 0
   * - ``shift``
     - both
     - all three at 10 ns from one tester clock
     - 1
     - 1
   * - ``capture``, stuck-at
     - both
     - one pulse on one of ``clk_core``, ``clk_ring`` and ``tck``, with the other two held at 0
     - 0
     - 1
   * - ``capture``, launch-on-capture
     - both
     - two ``clk_core`` pulses 709 ps apart, with ``clk_ring`` and ``tck`` held at 0
     - 0
     - 1
   * - ``mbist``
     - both
     - functional periods, March C- running on every macro
     - 0
     - 0
   * - ``tap``
     - top
     - functional periods, test-port accesses to the BIST registers
     - 0
     - 0

Because all clocks share one source in ``shift``, the lockup paths between domains are timed there. A capture pulses one clock, because the crossings hold no order between edges of different clocks, and 132 flops of the top would otherwise capture differently from die to die (review row T2). Both capture procedures are timed in the ``capture`` mode, whose constraints keep each clock at its functional period.

Resets
------

There are three resets, one per clock domain: ``rst_core_n``, ``rst_ring_n`` and ``trst_n``. All are active low and asynchronous at the top pins. All logic after the synchronizers uses synchronous reset, because the ASAP7 scan flops have no asynchronous one. The clocks must therefore run while a reset is asserted. A reset of one domain leaves the other two running, and the crossings keep every transfer whole.

- **Core reset alone.** Every core-side unit returns to its reset state, including the configuration registers, the four partitions and the BIST sequencer. Histogram valid flops are cleared, the throttle queue is emptied and the credit words are 0. Events are dropped and no report is taken. The ring side sees the reset through its synchronizer, drops a request in flight and answers error until the core is out of reset. After release the source table runs its 2,048-cycle walk, and the first report is taken only after it ends.
- **Ring reset alone.** The ring node and the ring side of the crossing go idle. A request that the core has already taken completes once on the core side, and its response is discarded. The core sees the ring reset through its synchronizer and takes no new request until the ring side has been idle since. Core function continues.
- **Test-port reset alone.** The TAP goes to Test-Logic-Reset and the BIST start level is cleared. A BIST run in progress completes, and its status is cleared because the start level is then low. Core and ring function continue.

No port accepts a transfer while the logic behind it is in reset. The event ports drop events, the throttle stream holds ``thr_valid`` low, the ring side answers error for core registers, and the partition register buses are idle because the fabric is in the same reset.

Each reset's minimum length is counted in the slowest clock that must see it:

.. list-table::
   :header-rows: 1

   * - reset
     - slowest affected clock
     - what must be cleared
     - minimum
   * - ``rst_core_n``
     - ``clk_ring``
     - the ring side's two-flop synchronizer of the core reset (up to 3 cycles to be seen), plus one cycle so a pulse cannot fall between two samples. The core synchronizer and the registered stages to the partitions take a few core cycles, well inside this.
     - 4 ``clk_ring`` cycles (16 ns)
   * - ``rst_ring_n``
     - ``clk_ring``
     - the ring synchronizer, the node's two-word buffer and the ring side of the handshake. The core synchronizer sees it within 3 core cycles.
     - 4 ``clk_ring`` cycles (16 ns)
   * - ``trst_n``
     - ``tck``
     - the TAP flops (cleared at once) and its release synchronizer. The core sees the start level fall within 3 core cycles.
     - 2 ``tck`` cycles (40 ns)

The test port reads BIST done through a level synchronizer, which needs no pulse, so ``tck`` does not set the length of the core reset. The resets may be released in any order. The testbench applies each reset at these lengths alone and together, from a random start state, in each cycle of a register transfer and in mid-traffic, followed by an access in the first cycle after release.

Latency budgets
---------------

A depth sample must change the credit pacing within 12 core cycles. We count clock edges from the sample at the partition pin to the edge at which the new rate is in force in the pacer. At a rate below one unit a cycle the word itself may change only later (R9). The bench therefore measures from a rate of at least one unit a cycle, where the word changes at the same edge.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 1
     - partition
     - ingest register
   * - 2
     - partition
     - average updated
   * - 3
     - partition
     - detector level
   * - 4
     - partition
     - per-class count, output register
   * - 5
     - top
     - input register
   * - 6
     - top
     - sum and compare, global level output register
   * - 7
     - partition
     - global level input register
   * - 8
     - partition
     - rate chosen, bucket clamped
   * - 9
     - partition
     - credit word output register

The pipeline uses 9 of the 12 cycles, which leaves three for wire stages across the spine. The loop crosses the partition boundary twice, and both crossings are registered on each side.

A congestion decision must reach the pins as a throttle message within 16 cycles, with the queue empty and ``thr_ready`` high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - grant in the aggregator
   * - 2
     - address at the table macro
   * - 3
     - read data registered beside the macro
   * - 4
     - hold-off and new rate computed
   * - 5
     - write-back and message register
   * - 6
     - queue bypass to the output buffer

This uses 6 of the 16 cycles. The remaining ten are for wire stages beside the 167 um tall table macros. The bench figure is counted from the report's first cycle at the partition boundary, so the top's input stage and any wait for the next even read cycle also fall inside the 16. Both figures are measured by the testbench (``depth_to_credit_cycles`` and ``decision_to_message_cycles``). So is the throughput of 32 events a cycle, one per port, in the sustained-workload run (``events_per_cycle``).

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition outline is estimated as follows.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 72,000 cells at about 0.15 um2
     - 10,800 um2
   * - plus 15% for the clock tree and repair
     - 12,420 um2
   * - eight 128x64 macros (8.36 x 33.6 um) and two 256x64 macros (16.72 x 42.0 um)
     - 3,650 um2
   * - placed area
     - 16,070 um2
   * - outline at 62% utilization
     - about 26,000 um2

At 1.7:1 that gives about 124 x 210 um, with the long edges vertical. These figures were the first estimate.

The floorplan script now sizes the core from the synthesized cell area and the scan flops, at 62% utilization. That gives the measured outline below, and the routed layouts of commit 56891a3 fill it as shown.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
     - cell area after routing
     - utilization after routing
   * - ``cmu_partition``
     - 114.912 x 198.720 um (1.73:1)
     - 22,835 um2
     - 10,459 um2, with 3,652 um2 of memories
     - 61.8%
   * - ``genil_cmu``
     - 336.528 x 406.080 um
     - 136,657 um2
     - 2,892 um2 in the spine, with 99,520 um2 of partitions and memories
     - 74.9%

Partition layout
~~~~~~~~~~~~~~~~

The partition is drawn as placed on the west, with the long edges vertical:

- Port buses are on the west (outer) long edge, local port 0 at the south end, about 26 um a port. The 648 port pins use about 15% of the M4 tracks of a 210 um edge.
- Eight 33.6 um histogram macros need 269 um and do not fit in one 210 um column (R10). They stand in two staggered columns of four. The outer column lies between the first and last bump rows (see *Corner bands* under Power), and the inner column keeps about 9.6 um between its macros for the wires that cross it, so each macro stands within 34.6 um of the middle of its port's band. The outer column's pins (all on the macro's left edge, M4) face the histogram logic in the channel to its west. The inner column is mirrored, so its pins face east to the logic between the columns. With its pins facing west that column's pin edge met the back of the outer column's logic and routed with over 1,100 violations (run record *Inner histogram column and its pins*).
- The estimators and pacers fill the middle. The two log SRAMs and the register block are near the inner edge.
- The east (inner) long edge carries the summaries, global level, register bus, BIST and test signals, with the clock at its middle.

The partition routes on M1 to M6. A third of its M6 tracks, in evenly spaced horizontal bands, are kept free for the switch crossbar wiring that crosses the block, and the abstract of the partition shows them free. The band positions are set by the floorplan script.

Top layout
~~~~~~~~~~

- The partitions take the corners: ``u_part0`` south-west and ``u_part1`` north-west, placed R0, and ``u_part2`` south-east and ``u_part3`` north-east, placed MY so that their port edge faces east.
- The spine between them holds the top logic and its three macros. The throttle queue and ring node are at the north end, the aggregator and source table at the centre, and the test port, BIST sequencer and scan pins at the south end.
- Channels are plain and at most 12 um wide. Port buffers stand in a narrow strip between the die edge and each partition's outer edge.
- Ports 0 to 15 enter on the west edge and 16 to 31 on the east, south to north. Each of these edges carries 1,296 port pins, about 15% of the M4 tracks of 430 um. The throttle stream, ring, clocks and resets are on the north edge, and the test port and scan pins on the south edge.
- The top routes on M1 to M7 and never uses the reserved M6 bands over a partition. M8 and M9 carry power only.

The die was first estimated at about 320 x 430 um. Two partition heights and one channel give the height, and two partition widths, the spine, the channels and the port-buffer strips give the width. With the measured partition that is 336.528 x 406.080 um.

Power
-----

The block is fed from bumps on one 50 um grid over its whole area, VDD and VSS alternating as on a chessboard, and these bumps are the sign-off sources on M9. M8 and M9 carry only power. The partition grid is M1 and M2 rails, two sets of M5 straps 2.7 um apart, wide M5 straps over each memory, and a pair of M6 straps beside each side of every reserved band. Those M6 straps are the partition's supply pins, and the top's M7 lands on them.

The limit is 3% static drop per rail at 1.25 times the power of the heavier workload. Static drop scales with current, which makes this 2.4% at the workload's own power (16.8 mV of the 0.7 V supply). A partition cell sees the top's drop at the landing above it plus the partition's own drop from there, so the budget is split:

.. list-table::
   :header-rows: 1

   * - part
     - share
     - at 0.7 V
   * - partition, fed at the points where the top's M7 lands on its pins
     - 0.9%
     - 6.3 mV
   * - top, with each partition drawing at each landing the current that its own run puts through it
     - 1.4%
     - 9.8 mV
   * - reserve, for the rounding of that current map
     - 0.1%
     - 0.7 mV

The split was 0.6%, 1.5% and a 0.3% reserve for the crowding of a partition's current under the landings until the closure run. That crowding is now measured at the top instead (review row B1).

Workload
~~~~~~~~

The specification asks for the heavier of the sustained 32-port traffic and all 43 memories under BIST at once. The SRAM powers of the specification are added to each macro (2.0 mW per 128x64, 2.5 mW per 256x64, 3.5 mW per 256x128 and 4.0 mW per 2048x39). Note that the sign-off command adds them to the memory models' own Liberty power, so a 128x64 memory counts about 9.7 mW, and the memories carry about 90 of a partition's 119 mW. We keep that conservative basis.

Each workload is measured over its own window: traffic over the 10,000 cycles in which every port is valid (``traffic_start_ns`` to ``traffic_end_ns``), and BIST over the cycles in which all 43 engines run (``bist_all_start_ns`` to ``bist_all_end_ns``).

.. list-table::
   :header-rows: 1

   * - workload
     - partition
     - top's own cells
     - top, with four partitions
   * - traffic, all-port phase
     - 113.9 mW
     - 32.8 mW
     - 488.2 mW
   * - BIST, all engines running
     - 119.0 mW
     - 31.5 mW
     - 507.5 mW

These are sign-off power runs on the closure run's layouts (run record *Power of both workloads over their windows*). The memories draw the same in both, and the partition's logic and clock tree draw more under BIST, so BIST is the heavier at both levels and on both rails. Both configurations take it, in the ``mbist`` mode.

Current map
~~~~~~~~~~~

The sign-off command's drop analysis of the top joins every supply pin shape of a partition to one node, so a partition's current goes wherever the top's grid is strongest, and the top's figure says little about the drop above the partitions. We therefore hold the top's share with our own analysis (``make ir-landings``). The partition's own run, fed at the landings, gives the current through each landing, and the landings above the histogram memories carry up to seven times the mean. The top is then analysed again by the same solver, with the partitions taken out and each landing of each copy drawing its current. ``make ir-share`` holds the partition's run, this analysis and the sum of the partition's drop and the top's drop over the partitions, with the reserve, to the budget.

The release run of 1.1 (commit a57813e) read:

.. list-table::
   :header-rows: 1

   * - place
     - VDD
     - VSS
     - share
   * - partition, its own run fed at the landings
     - 0.57%
     - 0.59%
     - 0.9%
   * - top, sign-off command (each partition tied to one node)
     - 0.94%
     - 0.92%
     - 1.4%
   * - top, each partition drawn at its landings, worst
     - 1.47%
     - 1.38%
     - 1.4%
   * - the same over the spine alone
     - 1.09%
     - 1.30%
     - -
   * - the same over ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 1.47, 1.42, 1.44, 1.44%
     - 1.38, 1.36, 1.35, 1.33%
     - -
   * - worst partition cell, its own drop and the top's at the landings around it
     - 1.96%
     - 1.90%
     - 2.3%, with the reserve 2.4%

The partition meets its share, and the top misses its own on VDD by 0.07%. In release 1.0 the top's worst places stood in the bands along the die's north and south edges, beyond the first and last bump rows, above the ends of the histogram columns (1.84% on VSS, 1.54% on VDD). With the outer column between the bump rows (*Corner bands*) they stand over the columns themselves: four memories a few microns apart draw about 56 mA a rail over an 8.4 um strip, and the top's mesh drops about 1.4 to 1.5% under it wherever it stands. Every partition cell sees at most 2.06% with the reserve, or 2.58% at 1.25 times the power, within the specification's 3%.

Top grid
~~~~~~~~

The top draws about 0.73 A a rail in the BIST workload. The die holds 7 columns and 8 rows of bump sites on 50 um, centred (the first at 18.264 um and 28.04 um), so each rail has 28 bumps. The sign-off command takes 0.401 ohm/sq for M7, M8 and M9. The first grid, 1.6 um straps on M8 and M9 50 um apart a rail, gave each rail 12.5 ohm/sq, and M7 spanned 50 um between M8 feeds. It read 7.6% (review row P1).

M8 and M9 are now a mesh of 2.0 um straps (the M8 maximum), the rails alternating at the 1.0 um wide-metal spacing, which is 6 um a rail, or 1.2 ohm/sq a rail in each direction. M7 straps of 0.64 um (the M7 maximum) alternate every 0.9 um, so each rail has one every 1.8 um (1.1 ohm/sq a rail, upright), and they land on every partition strap they cross. Their places are fixed in the partition's coordinates (``flow/bands.tcl``), the same on the upright and the mirrored copies, which holds because the partitions stand symmetrically on the die.

We estimate the spread from a bump as a disc of the area that it serves (radius R = 39.4 um) fed at its 16 um pad (r0 = 8 um). Over a partition a bump carries about 37 mA in the BIST workload, where the die's mean is 26 mA::

    dV = I Rs / (2 pi) x [ln(R / r0) - (R^2 - r0^2) / (2 R^2)] = 37 mA x 1.2 ohm / (2 pi) x 1.12 = 7.9 mV, or 1.13%.

M7 lowers the upright sheet resistance to about 0.58 ohm/sq a rail, which gives about 0.83 ohm/sq for both directions together and 5.5 mV (0.78%). The histogram columns draw about 2.5 times the partition's mean density, and the bands along the die's north and south edges lie 28 um beyond the last bump rows, so the drop there is higher than this estimate.

Corner bands
~~~~~~~~~~~~

The die is two partitions and the 8.64 um middle channel high, 406.08 um. With every 16 um pad inside the die, (406.08 - 16) / 50 rounded down plus one gives 8 rows of bumps, and the grid is centred, so the first row lies at (406.08 - 7 x 50) / 2 = 28.04 um and the last at 378.04 um. Along the north and south edges a band 28.04 um deep has no bump above it. Across the 336.528 um width 7 columns fit, the first at 18.264 um. The south-west site is VDD and the rails alternate, so both south corner sites are VDD and both north corner sites, in row 7, are VSS. In a corner band the far rail, whose nearest bump stands a column along the edge or a row further in, is therefore VSS at the south corners and VDD at the north corners.

In the partition's own coordinates a south copy has the first bump row at 28.04 um, and a north copy, placed at 198.72 + 8.64 = 207.36 um, has the last row at 378.04 - 207.36 = 170.68 um. A histogram macro between those heights stands between bump rows on every copy. The window is 142.64 um. Four 33.6 um macros 3 um apart on the 2.16 um macro grid take 143.76 um, so the outer column, which stands in the die's corners, starts at 28.08 um and ends 1.16 um past the window. The inner column crosses the wires that run from the port edge into the block, and with 3 um or 7.4 um between its macros global routing detoured them and missed setup by 140 ps and 37 ps. It keeps 9.6 um gaps (163.2 um in all) and ends one grid step below the outer column, so the columns still alternate, and it reaches 21.6 um into the south band. The floorplan script derives the window from ``BUMP_PITCH``, ``BUMP_PAD`` and ``MIDDLE_CHANNEL`` and the partition's height, and the floorplan check bounds each macro's distance from its port band by the same window.

Partition grid
~~~~~~~~~~~~~~

The partition's sign-off analysis is fed at the landings themselves (``make partition-sources``, written from the top's routed grid), so the M6 between landings is counted once, at this level.

Timing
------

- Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 21 ps uncertainty. Hold is closed at FF (0.77 V, 0 C) and TT with 8 ps uncertainty.
- The SRAM models are typical only, so the slack of any path through a macro is an estimate at the slow and fast corners, sign-off included.
- Top-level figures taken with the partition abstract and its timing model are estimates until flat timing with the extracted parasitics of both levels confirms them.
- SLVT cells are at most 35% of the cells of each level, and LVT is free. The flow counts the share after each stage.
- Full clock gating uses ``ICGx1`` wrappers, whose test enable is ``scan_en``.
- The release run of 1.1 (commit a57813e) closed setup at +8.3 ps and hold at +10.0 ps in the partition and +42.2 ps and +6.7 ps at the top, and flat timing across the hierarchy at +6.2 ps setup and +8.0 ps hold, with the crossings at +26.9 and +12.4 ps.

Top port budgets are input and output delays against the mean clock arrival, with minimum delay 0, a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - port events and credit pacing
     - ``clk_core``
     - 355 ps (the ports sit across the die)
   * - throttle stream
     - ``clk_core``
     - 284 ps (management port adjacent)
   * - register ring
     - ``clk_ring``
     - 1.6 ns
   * - test port
     - ``tck``
     - 9 ns
   * - scan pins, and ``tap_tdo`` in ``shift``
     - shift clock
     - 4 ns

The scan pins get 4 ns rather than the 9 ns of the test port because every chain ends in a lockup latch that opens at the falling edge (5 ns), and a partition chain then crosses up to 430 um to the south pins (R4). The port budgets of a partition are derived from the top budgets and the wire delay of the spine, so that flat timing closes. They are set in the partition's configuration after the first top placement measures that delay.

Every crossing between asynchronous clocks uses one of these schemes:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - register request, ``clk_ring`` to ``clk_core``
     - four-phase request through a two-flop synchronizer, with address and write data held while it is high
     - held data reaches the core flops within one ``clk_core`` period
   * - register acknowledge, ``clk_core`` to ``clk_ring``
     - acknowledge through a two-flop synchronizer, with read data and status held while it is high
     - held data reaches the ring flops within one ``clk_ring`` period
   * - each side's view of the other's reset
     - two-flop synchronizer
     - one period of the receiving clock
   * - BIST start, ``tck`` to ``clk_core``
     - level through a two-flop synchronizer and edge detector
     - one ``clk_core`` period
   * - BIST status, ``clk_core`` to ``tck``
     - done through a two-flop synchronizer, with fail flags held once done is set
     - one ``tck`` period
   * - reset release, each domain
     - reset synchronizer, asynchronous assert and synchronous release
     - one period of its clock

Each bound is a maximum delay on the crossing path with the clock skew left out. A synchronizer takes at least one full receiving period before its output changes, so held data settles first.

Test
----

Scan
~~~~

The design is fully scanned. The reset synchronizers and the asynchronous-reset flops of the TAP get a scan multiplexer in front of a plain flop, with their reset held inactive by ``test_mode``.

- Each partition has 16 chains and the top has 8, 72 in all. Chains 16p to 16p+15 belong to partition p and chains 64 to 71 to the top.
- Chains are ordered by placement after the first global placement, and their lengths at each level differ by at most 2%. The lengths are to be measured when the chains are stitched.
- Every chain ends in a lockup latch before its ``scan_out``, and a top chain also gets one at each change of clock domain. At the top the end latch is needed for hold: a chain that ends on a ``tck`` flop launches 0.14 ns earlier than the ``clk_core`` registers that the output budget counts from, and missed output hold in ``shift`` by 11 ps at FF without it.
- A shift simulation passes a pattern through every chain of the final netlist.
- Scan test targets: stuck-at test coverage of at least 99% at each level and for the block, and transition test coverage of at least 90% for the ``clk_core`` domain, launch on capture. Test coverage counts detected faults and half of the possibly detected ones over all faults less those proven untestable by structure.
- Patterns come from our own generator from release 1.3 on. Stuck-at patterns pulse ``clk_core``, ``clk_ring`` or ``tck`` alone, and launch-on-capture transition patterns pulse ``clk_core`` twice at 709 ps with the other clocks held (T2). The macros are X sources whose inputs are not observed, and the faults lost there are reported by memory and by class (T1).

Memory BIST
~~~~~~~~~~~

March C- runs on all 43 macros at once: 32 histogram macros (both ports), 8 log macros, the two source-table banks and the throttle queue. It is started and read through the test port. The engines of each partition are started by ``bist_run`` and return ``bist_done`` and ten fail flags, which the sequencer gathers into the 43 flags of the status register. The BIST simulation runs on the final netlists. The test port has four instructions (``IDCODE``, ``BIST_CTRL``, ``BIST_STATUS`` and ``BYPASS``), whose codes and the status layout are given in *Genil-CMU interface*, section "Test port".

Size
----

The requirements give about 72,000 cells per partition and about 32,000 for the logic of the top, 320,000 in all. ``QUEUES_PER_PORT`` is planned at 8 and accepted from 3 to 8. At 3 the total drops by about a third and event throughput is unchanged. The locked cell ceilings are twice the estimates (144,000 per partition and 64,000 for the top).

The planned size is corrected to what synthesis measured at 8 queues, with no logic added or cut to meet the estimate:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - routed, with tree, buffers and repair
   * - ``cmu_partition``
     - 72,000
     - 61,292
     - 77,789
   * - ``genil_cmu`` logic
     - 32,000
     - 10,883
     - 20,363
   * - block, four partitions and the top
     - 320,000
     - 256,051
     - 331,519

The synthesized figures are the sign-off size check's. The routed figures are the flow's final stage in the closure run (run record *Closure run: both levels from a clean build*), physical cells aside. Eight queues a port is the top of the accepted range, so the parameter stays at 8.

Sign-off on this machine fits about 110,000 synthesized cells in one ASAP7 level, which is below the partition ceiling (R11). The first synthesis measures the cell count, recorded in runs/, and we set ``QUEUES_PER_PORT`` within 3 to 8 to come nearest to the estimate. A partition still above 110,000 cells at 3 queues takes the parameter below its range, as the requirements allow. The value in use is readable in the ``ID`` register.

RTL freeze
----------

The RTL is frozen at commit 0a47c93, the last change to rtl/. The first whole sign-off runs at both levels found no fault in it: equivalence, the gate-level bench and coverage pass at both levels, and the crossings pass once the scan paths outside shift are listed. From here on a change to the RTL needs a reason from a report, a review or a failing test, and is made as an ECO: a patch in eco/ that make applies to a copy, with a sign-off configuration of its own under the same limits.
