Genil-CMU design review
=======================

The plan was reviewed against the requirements before any RTL was written. Concrete cases were worked through it and its budgets recomputed, and each fault below comes with its failing case. Rows R1 to R11 were fixed in the plan. Rows S1 to S4 were found by a second reading. Each held for the plan as written and is fixed in the design. Row I1 is an interface change that followed from the review. Rows P1 to P5 come from a review of the power budget against the measured grids after the first full pass, rows B1 to B3 from a review of that budget against the closure run, and rows C1 to C4 from a review of the worst places of the release run of 1.0. Rows E1 and E2 come from a review of the frozen RTL against the interface after release 1.1. E1 is fixed in release 1.2 by an ECO of the top, and E2 by a correction of the interface note. Rows T1 and T2 come from a review of scan readiness before the scan patterns of release 1.3. The design stays frozen for both. T1 is handled by the pattern generator's model of the memories and T2 by the clock procedures of the patterns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The register crossing used toggles. After a request, a core reset alone leaves the core copy of the toggle at 0 against 1 on the ring side. The access is replayed at release, and the next read returns the data of the previous one. A ring reset alone is the mirror case.
     - high
     - Four-phase request and acknowledge, idle at 0 after either reset. Each side sees the reset of the other, the ring side answers error while the core is in reset, and the core takes a request only after seeing it low since its reset.
     - ``test=ring_resets``
   * - R2
     - BIST start crossed from ``tck`` as a toggle. A later core or test-port reset alone showed the synchronizer an edge and started March C- on all 43 macros under traffic, losing histogram writes and sending March data on the throttle stream.
     - high
     - The start is a level cleared by ``trst_n`` and Test-Logic-Reset, and the edge detector is loaded from the synchronizer during reset. While BIST runs the functional units behave as in reset.
     - ``test=bist``
   * - R3
     - No reset reached the SRAM contents. The first decision on a source read an unwritten entry, the hold-off compare was unknown and ``thr_valid`` went X. Histogram words started unknown and stayed so.
     - high
     - Valid flops on the histogram words, cleared by reset, clear and the end of BIST. A 2,048-cycle source-table walk after each core reset and after BIST, with no report taken before it ends.
     - four-state reset check (``make reset-check``)
   * - R4
     - The first limits gave every port 9 ns in ``shift``. A partition chain ends in a lockup latch that opens at 5 ns and crosses up to 430 um to the south pins. All 64 partition ``scan_out`` ports and ``tap_tdo`` failed by about 4 ns.
     - high
     - Scan pins, and ``tap_tdo`` in ``shift``, get 4 ns. The 9 ns figure stays with the test port on the 20 ns ``tck``.
     - sign-off timing in ``shift`` at both levels, and flat timing
   * - R5
     - With ``thr_ready`` held low, the stop reached the aggregator only at the grant. Decisions already past their table read wrote lowered rates and then found no queue entry. Their sources were not told, and the hold-off blocked the next decision.
     - high
     - A free-entry count reserves a queue entry at the decision and releases it when the message leaves. The aggregator and the sweep take nothing while the count is zero.
     - ``test=throttle_full``
   * - R6
     - A partition offering one report a cycle round-robin and a top taking one every two cycles round-robin beat together. With two congested ports in a partition only one was ever taken, and with all 32 congested only four ports reached the table.
     - high
     - ``sum_rpt_ready`` with a 2-entry skid per partition. The partition holds its report and moves its pointer only when the report is taken.
     - ``test=reports``
   * - R7
     - Under sustained traffic a histogram clear never got a write slot and a readout with three interleaved classes never got a read slot. Because the register bus carries one access at a time, all ring accesses waited behind it.
     - high
     - Clear through the valid flops with no write slot. Readout in a free read slot, with a retry answer after 64 cycles without one.
     - ``test=hist_readout``
   * - R8
     - An average kept in whole entries stops up to 2^w short of a steady sample. With w = 4, an on threshold of 100 and a steady depth of 110, it stopped at 95 and the queue was never flagged.
     - medium
     - Keep w fraction bits in the accumulator and compare acc >> w.
     - ``test=estimator``
   * - R9
     - The plan claimed the credit word changes at the next cycle after the bucket is clamped. At a rate below one unit a cycle the first changed word can come about 24 edges after the sample.
     - medium
     - The figure is the edge at which the new rate is in force in the pacer. The bench checks each word against the model and measures from a rate of at least one unit a cycle.
     - ``test=credit_latency``
   * - R10
     - Eight 33.6 um histogram macros need 269 um beside their ports, against a 210 um edge.
     - high
     - Two staggered columns of four, each macro within about one band of its port, pins facing the histogram logic.
     - floorplan script check and placed timing of the accumulate loop
   * - R11
     - The locked partition ceiling of 144,000 cells admits a partition that sign-off on this machine cannot run (about 110,000 synthesized cells).
     - medium
     - No change to the ceiling, which is twice the estimate. The plan states the machine limit, and a partition over it at 3 queues takes ``QUEUES_PER_PORT`` below its range.
     - synthesis cell count in runs/
   * - S1
     - A report suppressed by the hold-off kept its reserved throttle-queue entry. After 256 suppressed reports no report was ever taken again.
     - high
     - The entry is returned when the hold-off suppresses the message.
     - ``test=throttle_full``, more than 256 suppressed reports followed by a message
   * - S2
     - A two-word read response was inserted into a one-word idle gap on the ring and corrupted the packet of another node.
     - high
     - A two-word buffer in the forwarding path. A response starts only when the buffer is empty and the input slot is idle.
     - ``test=ring_resets`` and its ring traffic
   * - S3
     - With reports three cycles apart, a source-table read and a write-back met on one single-port bank.
     - high
     - Reads start only in even cycles and write-backs only in odd cycles, with an odd read-to-write distance, for decisions and the sweep alike.
     - ``test=reports`` with varied gaps
   * - S4
     - A histogram clear under back-to-back hits on one bin was undone by the forwarded total of the events before it.
     - medium
     - A clear cancels the writes of events already in the pipeline, and forwarded values from them count as zero.
     - ``test=hist_readout``, clears during back-to-back hits
   * - I1
     - The partition register bus returned only data, so a retry or error answer could not be told apart from a read value.
     - medium
     - ``reg_rsp_status[1:0]`` added to the partition register bus (ok, retry, error).
     - ``test=hist_readout`` and ``test=ring_resets``
   * - P1
     - The top's grid could not be widened to its share. M7 at its widest (0.544 um) spanned 50 um between M8 feeds, about 16.5 mV, and each 1.6 um M8 segment between bumps dropped about 26 mV, with 2.0 um the M8 maximum. The whole run read 7.6% against 2.0% once the partitions drew their power.
     - high
     - M8 and M9 are a mesh of 2.0 um straps, the rails alternating at the 1.0 um wide-metal spacing, 6 um a rail (1.2 ohm/sq a rail). M7 straps alternate every 2.7 um and meet an M8 strap of their rail every 6 um. The plan derives the mesh from the current per bump.
     - sign-off power and drop runs of the top (run record *Top supply mesh and bumps*)
   * - P2
     - The bump array was off centre, 49 um of overhang on the east for VDD and 44 um on the north for VSS, and the worst drops stood at ``u_part0`` and ``u_part3``.
     - medium
     - Bump sites and strap offsets follow from the die size: 7 columns and 8 rows on 50 um, centred, with the mesh centred on the die.
     - ``flow/bumps.py`` and the same runs
   * - P3
     - Each rail had its own 50 um grid, offset by 25 um, so 104 bumps stood 35 um apart, twice the density that bumps on a 50 um pitch allow.
     - medium
     - One 50 um grid over the whole block, VDD and VSS alternating as a chessboard, 28 bumps a rail.
     - the same runs
   * - P4
     - The drops of the two levels did not add as planned. The top drew each partition's current evenly over its pins, the histogram columns draw about 2.5 times the average density, and the M6 between the top's M7 landings was counted by neither level.
     - high
     - The partition's own analysis is fed at point sources where the top's M7 lands on its M6 pins (``make partition-sources``). The M7 straps are symmetric about the die's centre line, so the upright and the mirrored copies have the same landings, and the script fails where they differ. The 0.3% reserve stays for the current crowding.
     - partition power and drop runs with those sources
   * - P5
     - The partition's 0.47% rested on a grid with no whole run of its own, and its second M5 set was suspected of the top's 3,552 M4.W.3 markers.
     - medium
     - The partition's DRC on that grid finds no M4.W.3. The markers are the partition's via pads on its memories' M4 supply rails, which the top's DRC leaves empty, since it fills only the top's own memories with their LEF pins. ``make drc-nested`` holds every such marker to a memory supply pin, and the item stays listed as a fault of the sign-off command. The partition's power is taken from its own whole run.
     - partition DRC run (run record *Partition DRC and the top's M4.W.3 markers*) and ``make drc-nested``
   * - B1
     - The top drew each partition's 168.7 mA evenly over its 428 VDD landings (0.39 mA each), while the three landings nearest an inner-column histogram memory carry about half of its 13.9 mA. No check measured the extra drop in the top's M7, M8 and mesh, which the 0.3% reserve was meant to cover. The sign-off command's analysis in fact ties every supply pin shape of a block to one node through 1 mOhm, so a partition's current goes wherever the top's grid is strongest.
     - high
     - ``make ir-landings`` takes the current through each landing from the partition's own run and analyses the top again, with the partitions taken out and each landing drawing its current, by the solver that the sign-off command runs. The abstract cannot steer that node, so this own check holds the top's share. The reserve drops to 0.1%. M7 now lands every 1.8 um a rail at its maximum width (0.64 um). The check read 2.38% on the closure layout and 1.84% in the release run, against 1.4%, so the item stays open. The worst partition cell with the top's drop around it reads 2.25% there, 2.35% with the reserve.
     - landing-current runs (run record *Top drop with the partitions drawn at their landings*), release run (run record *Release run of 1.0*)
   * - B2
     - BIST was chosen as the heavier workload against a traffic figure averaged over the whole ``test=workload`` run, of which the all-port phase was at most a sixth.
     - high
     - The all-port phase lasts 10,000 cycles between ``traffic_start_ns`` and ``traffic_end_ns``, and BIST is measured over the cycles in which all 43 engines run (``bist_all_start_ns`` to ``bist_all_end_ns``). BIST stays the heavier: 119.0 mW against 113.9 mW in the partition, and 31.5 mW against 32.8 mW in the top's own cells, so 507.5 mW against 488.2 mW with four partitions. Both levels sign off on BIST.
     - power runs of both workloads at both levels (run record *Power of both workloads over their windows*)
   * - B3
     - The top's 1.12% was read at a spine clock buffer, and the plan's hand estimate took the die's mean of 26 mA a bump, where a bump over a partition carries about 37 mA.
     - medium
     - ``make ir-share`` reports the top's worst drop over each partition apart from the spine's, from the landing-current analysis, and the plan's estimate is redone with the current over a partition.
     - release run, ``build/ir/share.txt``
   * - C1
     - The floorplan centred each histogram memory on its port band, so the column packing put port 0's macro on the core's bottom edge and port 7's on its top edge. Placed four times, the outer column's end macros stood in the die's corners, in the 28 um bands beyond the first and last bump rows, where the top read 1.84% (VSS, ``u_part0``) and 1.54% (VDD, ``u_part3``) against 1.4%.
     - high
     - The outer column stands between the bump rows (28.08 to 171.84 um, the window being 28.04 to 170.68 um), its macros 3 um apart. The inner column keeps 9.6 um gaps for the wires that cross it and reaches 21.6 um into the south band. The window is derived from the bump pitch and pad, the middle channel and the partition's height, and the floorplan check bounds each macro's distance from its port band by it (34.6 um). The top's worst places moved to the middle of the columns and stay near 1.5%, since four memories 3 um apart draw about 56 mA a rail over an 8.4 um strip. The item stays open.
     - run record *Histogram columns between the bump rows*, release run of 1.1
   * - C2
     - Giving the far rail two of every three M8 and M9 straps in the corner bands takes straps from the other rail, which is short there too wherever the memories do not stand next to the corner bump.
     - medium
     - Built and measured with the column floorplans, not kept. On the kept floorplan it raised the south VDD from 1.53% to 1.86%, since the inner column's south end sits under a VSS bump, and on the release layout it raised the north VSS from 1.67% to 2.05%. An earlier probe that moved whole M8 straps left the old rail's 0.04 um pin boxes at the die's east and west edges unconnected, since the power grid generator gives every strap that reaches the die edge a pin box on the net's terminal. The script that was measured moved those with the strap.
     - run record *Histogram columns between the bump rows*
   * - C3
     - More M6 straps over the memories would add M5-to-M6 vias at the partition's worst place, but cost 34 to 43 ps at global route in earlier runs, where the wires that cross the columns climb to M6.
     - low
     - Left out. The partition reads 0.59% against 0.9%, and no failing figure depends on it.
     - release run of 1.1
   * - C4
     - Moving every histogram memory, the end ones by 28 um, could cost setup, as an earlier column move of 7.8 um took global route from -1.7 to -17.4 ps.
     - high
     - Each floorplan was judged at global route before its drop counted. The kept one reads -18.5 ps there and +6.2 ps routed in the partition, and flat timing across the hierarchy reads +6.2 ps setup and +8.0 ps hold. Every floorplan that moved the inner column east failed global route by 260 to 350 ps.
     - run record *Histogram columns between the bump rows*, ``make flat-timing``
   * - E1
     - The core side of the register crossing sets its orphan flag while an access runs and the core sees the ring in reset, and only a later response clears it. When a ring reset cuts an access, the access completes while the core still sees the ring in reset (about 34 core cycles, longer than any access), so the flag outlives it. The next access then gets no acknowledge, busy drops, and the core takes the same held request again. Write ``HOLDOFF`` (0x0002), hold ``rst_ring_n`` low for 16 ns from 0.2 ns after the core's request, and about 100 ns later write 0x01 to ``HIST_CLEAR`` of partition 0 (0x1000). The core executes that write twice, 6.4 ns apart, and it is answered after 12 ring cycles instead of 10. A histogram read answered RETRY under traffic is executed twice and answered after 34 ring cycles instead of 22. No wrong value reaches the pins with the present register map, but a register with a side effect on access would be corrupted.
     - high
     - The flag is cleared when a response arrives or no access runs, and set only while an access runs and the core sees the ring in reset, with no new flop. The R1 cases are kept. A response that arrives during the ring reset still finds the flag set or the ring down, so no acknowledge is raised and the response is dropped. After a ring reset shorter than the access the flag stays set until the response, which is dropped as before. A core reset alone, or with the ring reset, still clears the flag, busy and the acknowledge. Only the response that arrives while the ring is still down now clears the flag, where before it left the flag set for the next access. Release 1.2 applies the change as an ECO of the top (one OR4 added, three gates rewired, one removed).
     - ``test=ring_resets,access_once`` on the RTL and both netlists of the ECO, ``make eco-test-frozen``
   * - E2
     - The ring node clears ``ring_out_valid`` at the first ``clk_ring`` edge of a ring reset, because its flops reset synchronously behind the reset synchronizer. A word sent at the edge before the reset's assertion therefore stays at the pins for up to one ring cycle into the reset, where the interface note said the output is low while ``rst_ring_n`` is asserted. ``test=access_once`` found it when a reset starts while ``clk_ring`` is high behind a response word.
     - low
     - The interface note now says that ``ring_out_valid`` is low from the first ``clk_ring`` edge of the reset. The RTL is unchanged. The sweep of ``test=access_once`` starts such resets 0.2 ns after the falling ring edge, which the ring side sees at the same rising edge.
     - The bench's ring monitor checks the output at every falling ``clk_ring`` edge in reset, in ``test=ring_resets`` and ``test=access_once``. Resets that would start while ``clk_ring`` is high behind a response word are moved, so the word's last half cycle is not checked against the corrected note.
   * - T1
     - The four memory wrappers pass each macro's read data straight to the logic and have no path for test mode, and ``cmu_partition`` takes ``test_mode`` and leaves it unconnected. The partition's capture constraints nevertheless said that capture runs with the test bypasses selected. A pattern generator that has only the macros' LEF takes their 2,766 read-data bits as unknown (X) in capture, and the 3,394 macro inputs that logic drives (the BIST multiplexers and the port enables) are observed by nothing. The read-data masks, the 43 BIST comparators and the readout paths fed by memory data capture X. The histogram adders can still be reached through forwarding or a clear valid flag. The counts come from the routed netlists of release 1.2, at 640 read-data bits and 788 driven inputs a partition and 206 and 242 at the top. The 75 clock pins and the 2,048 write-mask pins tied to 1 are left out.
     - medium
     - The layouts and the frozen RTL are kept. The generator models each macro as an X source whose inputs are unobserved, and the release reports the faults lost at the macros by memory and by class. The comments of both capture constraints now say what capture does. For a later release, read data taken from the write data in test mode would recover the read side and the 2,766 write-data pins, and the 628 address and enable pins would need observation flops of their own. The cost of that path was measured in the sign-off timing of release 1.2 at the slow corner and 709 ps, with the multiplexer's delay added to the macro's read arc. The histogram's read-add path has 8.3 ps. An AO22x1 that drives only the first gate (1 fF) adds 22 to 26 ps and leaves -14 to -18 ps at 29 to 38 endpoints, and an AO22x2 at the macro pin driving the whole net gives -55.2 ps at 115 endpoints. With the AO22x2 the log banks keep 50.4 ps and the top's macros 25.0 ps. In launch-on-capture the bypass itself starts at the write-data pins, which settle up to about 100 ps after the read data, so those endpoints would need masking there. Observation flops on all 3,394 inputs cost no read-path time, but they add 3,394 scan flops (1,237 um2 of ``SDFHx1``, chains about 10% longer) and leave the read data unknown. The bypass of the read data is therefore the path to add in a later release, and the histogram's read-add path must first gain at least 18 ps.
     - The generator's report on release 1.2's netlists (run record *First scan test patterns of both levels*): 12,683 stuck-at faults lost at the macros in each partition (1,250 to 1,420 a histogram macro, 980 and 1,130 at the log banks) and 2,924 at the top, 3.1% of the block's, by memory and by class in its report. Stuck-at test coverage 85.7% in the partition and 95.4% at the top. The second release run of 1.3 (commit 12e827a, run record *Release runs of 1.3, not completed*) wrote the same patterns and figures.
   * - T2
     - The plan and the test notes ran ``clk_core``, ``clk_ring`` and ``tck`` at their functional periods in one capture. Outside shift the three are asynchronous, their trees are built apart, and the paths between them are bounded only by a maximum delay, with hold cut. In a capture where a ``clk_ring`` or ``tck`` edge lands beside a ``clk_core`` edge, 132 flops of the top take their values in an order that nothing fixes, so they would miscompare from die to die. These are the crossing's held buses (49 flops of ``core_req_write``, ``core_req_addr`` and ``core_req_wdata`` and 34 of ``ring_rsp_status`` and ``ring_rsp_rdata``), the six first-stage flops of the synchronizers between domains, and the 43 flops of the TAP's data register that capture the BIST fail flags. The count is that of the sign-off crossing check of release 1.2 in the capture mode, and it matches the flops of the routed netlist and the RTL.
     - high
     - One clock per capture, with no change to the hardware. Stuck-at patterns pulse ``clk_core``, ``clk_ring`` or ``tck`` alone, and launch-on-capture transition patterns pulse ``clk_core`` twice at 709 ps with the other clocks held at 0. A flop whose data comes from another domain then captures a value that shift loaded and no capture edge moves.
     - The generator models exactly one clock a capture, and ``make atpg-check`` pulses that clock alone in gate-level simulation of the routed netlists. In the second release run of 1.3 (commit 12e827a, run record *Release runs of 1.3, not completed*) the partition's 224 sampled patterns matched with no miscompare, and the top's 73 sampled patterns matched with no miscompare in a run of their own on the same files, each procedure pulsing its one clock.

The review found no fault in the pin counts against the edge length (648 port pins use about 15% of the M4 tracks of a 210 um edge), in the width of the spine, in the two latency tables (9 of 12 and 6 of 16 cycles) or in the histogram read-add path. The slack of that path (about 120 ps) is an estimate from SS cell delays and the typical-only macro model. The IR split could not be checked by reading, because the technology LEF has no layer resistance. It was checked on the first power grids and revised (P1 to P5, B1 to B3).
