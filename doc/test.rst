Genil-CMU test notes
====================

Genil-CMU is tested with memory BIST on all 43 macros, started and read through the IEEE 1149.1 test port, and with full scan over 72 chains. Ports and registers are specified in *Genil-CMU interface*, sections "Test port" and "Resets". The figures below come from the RTL or from a named testbench run (``tb/run.sh`` on the RTL).

Memory BIST
-----------

Each macro has its own engine (``cmu_mbist``), so all 43 engines start in the same cycle and run in parallel. The engines of a partition are started by its ``bist_run`` input, and those of the two source-table banks and the throttle queue by the BIST sequencer at the top. While BIST runs the functional logic is held as in reset, and at the end the histograms, log banks and throttle queue are empty and the source table runs its 2,048-cycle initialization.

March C-
~~~~~~~~

Each engine runs March C- in six elements, one memory operation per core cycle. Up means addresses 0 to N-1 and down means N-1 to 0, for a macro of N words. Every word is written with all zeros or all ones.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each word
     - cycles
   * - 0
     - up
     - write 0
     - N
   * - 1
     - up
     - read 0, write 1
     - 2N
   * - 2
     - up
     - read 1, write 0
     - 2N
   * - 3
     - down
     - read 0, write 1
     - 2N
   * - 4
     - down
     - read 1, write 0
     - 2N
   * - 5
     - up
     - read 0
     - N

A read and the write that follows it take separate cycles. The read data is compared with the expected word in the next cycle, and any mismatching bit sets the engine's fail flag, which stays set until ``bist_run`` falls. Data at a single-port macro's output during a write cycle is never compared. There are no idle cycles between elements, so an engine takes 10N cycles of operations, plus one cycle to start and one to raise done.

Engines and their cycles
~~~~~~~~~~~~~~~~~~~~~~~~

The histogram macros are two-port register files. Their engine reads through the read port and writes through the write port, so one run covers both ports. The other macros are single-port SRAMs with one port to cover.

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - words x bits
     - ports covered
     - operation cycles
     - time at 709 ps
   * - histograms (``fakeregfile_128x64``)
     - 32
     - 128 x 64
     - read port (reads), write port (writes)
     - 1,280
     - 0.91 us
   * - log banks (``fakeram_256x64``)
     - 8
     - 256 x 64
     - the single port
     - 2,560
     - 1.82 us
   * - throttle queue (``fakeram_256x128``)
     - 1
     - 256 x 128
     - the single port
     - 2,560
     - 1.82 us
   * - source-table banks (``fakeram7_2048x39``)
     - 2
     - 2,048 x 39
     - the single port
     - 20,480
     - 14.52 us

An engine raises done 10N + 2 cycles after its ``bist_run`` rises, which is 1,282 cycles for a histogram, 2,562 for a log bank or the throttle queue and 20,482 for a source-table bank. The partition engines start one cycle after the top's, because ``bist_run`` is registered at the partition input, and they are done long before the table banks. The two source-table banks therefore set the length of a run. From the rising start level to done at the sequencer a run takes about 20,486 core cycles (two for the start synchronizer and 20,484 in the sequencer), which is 14.52 us at 709 ps. We measured this in the ``bist_faults`` run with a probe on the sequencer, and the ``bist`` run reports 20,491 cycles from Update-DR to the first credit word after the run.

Fail flags
~~~~~~~~~~

There is one fail flag per macro, so a fault on either port of a histogram macro shows on that macro's flag. The flags are read in the ``BIST_STATUS`` register, where flag m is at bit 1 + m and bit 0 is done. They read as 0 until done is set, are held while the start level stays high, and clear when it falls or the core is reset.

.. list-table::
   :header-rows: 1

   * - flag m
     - macro
     - instance
   * - 10p + l (p = 0 to 3, l = 0 to 7)
     - histogram of local port l in partition p (port 8p + l)
     - ``u_part<p>.g_port[l].u_port.u_histogram.u_ram.u_macro``
   * - 10p + 8 + b (b = 0, 1)
     - log bank b of partition p
     - ``u_part<p>.u_log.g_bank[b].u_ram.u_macro``
   * - 40, 41
     - source-table bank 0 (even source IDs) and bank 1 (odd)
     - ``u_table.g_bank[0].u_ram.u_macro``, ``u_table.g_bank[1].u_ram.u_macro``
   * - 42
     - throttle queue
     - ``u_queue.u_ram.u_macro``

Injected faults
~~~~~~~~~~~~~~~

The memory models in ``rtl/models`` take faults from the plusarg ``+ram_faults=M:KIND:WORD:BIT`` (a comma-separated list, one fault per macro), where M is the flag number above. The model finds its own number from its instance path, which also works in the flattened synthesis and routed netlists. With no such plusarg the models behave as before.

.. list-table::
   :header-rows: 1

   * - kind
     - fault
     - BIST result
   * - ``stuck0``, ``stuck1``
     - one cell stuck at 0 or 1
     - flag M set
   * - ``read``
     - reads of the word return the bit inverted (the read port of a histogram macro)
     - flag M set
   * - ``write``
     - writes of the word store the bit inverted (the write port of a histogram macro)
     - flag M set
   * - ``through``
     - the output shows the written word during a write cycle (single-port macros)
     - no flag
   * - ``disturb``
     - the cell flips at the fourth read of its word since the word was last written (single-port macros)
     - no flag

The testbench run ``bist_faults`` places eleven faults at once: a read-port fault in histogram 2, a write-port fault in histogram 13, stuck cells in histogram 25, log bank 39, source-table bank 40 and the throttle queue (42), a write-through output in log bank 19 and read-disturbed cells in log bank 0 of every partition (8, 18, 28 and 38). It checks that BIST sets exactly flags 2, 13, 25, 39, 40 and 42, that the disturbed log records do not change when they are read three times over the registers, and that done and the flags clear when the start level falls. ``tb/run.sh --faults`` runs one fault at a time for each macro kind and port, including source-table bank 1. The run also passes in sign-off's gate-level simulation on the synthesized and routed netlists of the partition and the top, from random and all-ones starts, with every fault placed in its macro.

Test port
---------

The TAP (``cmu_tap``) runs on ``tck`` and follows IEEE 1149.1. ``trst_n`` resets it asynchronously to Test-Logic-Reset, and ``test_mode`` holds that reset off. TDI and TMS are sampled on the rising edge of ``tck`` and TDO changes on the falling edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instruction register
     - 4 bits, captures 0101
   * - instruction after Test-Logic-Reset
     - ``IDCODE``
   * - IDCODE
     - 0x14A10001 with the default ``IDCODE_MANUFACTURER`` of 0 (bits 31:28 version 1, 27:12 part 0x4A10, 11:1 manufacturer, 0 one)

.. list-table::
   :header-rows: 1

   * - opcode
     - instruction
     - data register
     - captured
     - updated
   * - 0001
     - ``IDCODE``
     - 32 bits
     - IDCODE
     - nothing
   * - 1000
     - ``BIST_CTRL``
     - 1 bit
     - the current start level
     - the start level, at Update-DR
   * - 1001
     - ``BIST_STATUS``
     - 44 bits
     - bit 0 done, bit 1 + m fail flag of macro m
     - nothing
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit
     - 0
     - nothing

Sequences
~~~~~~~~~

The sequences below start and end in Run-Test/Idle. Each value is one ``tck`` cycle, shifting is least significant bit first, and x is a don't-care TDI bit. The testbench uses exactly these sequences (tasks ``tap_logic_reset``, ``tap_ir``, ``tap_dr``, ``bist_level``, ``bist_wait_done`` and ``bist_status`` in ``tb/genil_cmu_tb.sv``), and it changes TMS and TDI on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - operation
     - TMS
     - TDI
     - tck cycles
   * - reset to Run-Test/Idle
     - 1 1 1 1 1 0
     - x x x x x x
     - 6
   * - instruction scan of opcode i3 i2 i1 i0
     - 1 1 0 0 0 0 0 1 1 0
     - x x x x i0 i1 i2 i3 x x
     - 10
   * - data scan of n bits d0 to dn-1
     - 1 0 0, then n - 1 zeros and a one, then 1 0
     - x x x, then d0 to dn-1, then x x
     - n + 5
   * - start BIST: instruction scan of 1000, data scan of 1 bit
     - 1 1 0 0 0 0 0 1 1 0, then 1 0 0 1 1 0
     - x x x x 0 0 0 1 x x, then x x x 1 x x
     - 16
   * - read BIST status: instruction scan of 1001, data scan of 44 bits
     - 1 1 0 0 0 0 0 1 1 0, then 1 0 0, 43 zeros and a one, 1 0
     - x x x x 1 0 0 1 x x, then x x x, 44 zeros, x x
     - 59
   * - poll done, with ``BIST_STATUS`` already selected: data scan of 1 bit
     - 1 0 0 1 1 0
     - x x x 0 x x
     - 6
   * - end BIST: instruction scan of 1000, data scan of 1 bit
     - as for the start
     - x x x x 0 0 0 1 x x, then x x x 0 x x
     - 16

The instruction register shifts out its capture value 0101 (1, 0, 1, 0 in shift order) during an instruction scan. In a data scan the captured bit k appears at TDO after the falling edge of the cycle that shifts in dk, so it is strobed at the rising edge that ends that cycle. For ``BIST_STATUS`` that gives done first and then the fail flags of macros 0 to 42.

BIST starts at the rising ``tck`` edge that leaves Update-DR, the last cycle of the start sequence. The start level passes a two-flop synchronizer into ``clk_core``, and the sequencer starts the engines on its rising edge. To wait for the end, ``BIST_STATUS`` is selected once and then scanned one bit at a time, since each data scan captures done afresh, until done is 1. The whole register is read after that. Instead of polling, a pattern can stay in Run-Test/Idle for at least 730 ``tck`` cycles at 20 ns (the 14.52 us run and two ``tck`` cycles for the done synchronizer) and read the status once. The testbench polls. In the ``bist`` run it prints the time at which the start sequence ended and the time of the first poll that read done (``FIGURE bist_start_ns 10653`` and ``FIGURE bist_end_ns 25373``). They are 14.72 us apart, because the simulated core period is 710 ps (the 709 ps halves are rounded to the picosecond) and a poll takes six ``tck`` cycles. A run with no faults reads done 1 and all 43 flags 0. Ending BIST clears done and the flags, and a new rising start level runs BIST again.

Power windows
-------------

Sign-off power is measured over a window of one testbench run, and two runs print the bounds of their windows as figures. We count both in the testbench's own core cycles and read nothing inside the design, so the same bounds serve the RTL and the gate netlists. Each bound is ``$time`` in ns, rounded to the nanosecond.

The ``workload`` run sets up pacing on every partition and then drives every port valid in every cycle for 10,000 core cycles (``+cycles=`` sets another length). The ports take turns at runs on one word, two and three words interleaved and random words, and one source per partition is hot. The ports are released at a rising edge, where no driver runs, and the run fails unless the phase has exactly the given number of cycles.

In the ``bist`` run the window lies inside the cycles in which all 43 engines run, and it is counted from the end of the start sequence (``bist_start_ns``). The engines start after the two-flop synchronizer, the sequencer's rising edge and the partition input register, which is well inside 16 core cycles. The histogram engines end first, 1,280 operation cycles after their start, because their macros have 128 words. The window therefore opens 16 core cycles and closes 1,200 core cycles after the start sequence, which leaves 80 cycles of margin at the end. The whole run (``bist_start_ns`` to ``bist_end_ns``) is much longer, and once the log-bank and throttle-queue engines are done, some 2,560 cycles in, only the two source-table engines are left. We checked the window once with a probe on the engines in a separate build of the testbench. In the ``bist`` run all 43 engines ran from 10,657 ns to 11,566 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - marks
     - value
   * - ``traffic_start_ns``
     - ``workload``
     - the first rising edge that samples every port valid
     - 4087
   * - ``traffic_end_ns``
     - ``workload``
     - the last such edge, 9,999 core cycles later, before the ports are released
     - 11186
   * - ``bist_all_start_ns``
     - ``bist``
     - 16 core cycles after the start sequence ends
     - 10664
   * - ``bist_all_end_ns``
     - ``bist``
     - 1,200 core cycles after the start sequence ends
     - 11505

Register accesses across resets
-------------------------------

The register crossing hands each ring request to the core with a four-phase request and acknowledge, and *Genil-CMU interface*, section "Resets", requires that an access is never replayed, lost or answered twice when ``rst_ring_n`` or ``rst_core_n`` cuts it. Release 1.2 adds the testbench run ``access_once`` for this (review row E1). The testbench of release 1.2 is the frozen one with the patch ``eco/genil_cmu_tb.patch``, which ``make eco`` applies to a copy. ``+test`` now takes a comma-separated list of tests that run in turn with one result at the end, so the sign-off list keeps twelve runs with ``+test=ring_resets,access_once`` in place of ``+test=ring_resets``.

The run observes the top's pins alone. Every request must get exactly one answer, counted per tag at ``ring_out_*``. Executions are counted by the answer time, in ``clk_ring`` cycles from the head to the answer's last word, because an access that the core executes twice is answered one whole core-side access later. At its start the run times each access that later follows a reset, eight times at different phases of the two clocks, and takes the latest. An access after a reset fails if it is answered OK or RETRY later than that plus one ring cycle. The two-flop synchronizer into the core can move a single answer by at most one ring edge, while a second execution of a partition access adds 9 core cycles (6.4 ns).

.. list-table::
   :header-rows: 1

   * - access after the reset
     - one execution
     - two executions (frozen RTL)
   * - write 0x01 to ``HIST_CLEAR`` of partition 0 (0x1000)
     - 10 ring cycles
     - 12
   * - read of ``LOG_PERIOD`` of partition 0 (0x1002)
     - 10
     - 12
   * - write 0x01 to ``LOG_RELEASE`` of partition 0 (0x1004), both banks frozen
     - 10
     - 12
   * - histogram read 0x1864 under traffic, answered RETRY
     - 22
     - 34

The cases are these:

- Held request. A ``HOLDOFF`` write (0x0002) is cut by ``rst_ring_n`` low for 16 ns from 0.2 ns after the core raised its request, and each of the three accesses above except the ``LOG_PERIOD`` read follows 100 ns after the release. The crossing's request is not seen at any port, so its edge is counted from the clocks. A write's head is taken at ring edge h, the ring side raises its request level at h+3, and the core raises its request at the third ``clk_core`` edge after that. This was checked once with a probe in a separate build (request at 1705.178 ns, reset at 1705.378 ns). After the ``LOG_RELEASE`` write bank 0 must be empty and bank 1 still frozen. A second execution of the release changes nothing, so the status catches only a lost release.
- Ring reset alone, 16 ns, starting 0.20, 0.35 or 0.50 ns (in turn) after each core edge 0 to 52 of a partition access (51 core cycles to the answer), for a ``LOG_PERIOD`` write and a ``QMAP`` read of partition 1 (106 cases).
- Core reset alone, and both resets together, at every fourth of those edges, for the same write and read (56 cases).
- In every sweep case the next access goes to partition 0 in the first cycle that the ring side takes. A response that arrives during the reset must never reach it, so the next read must return ``LOG_PERIOD`` of partition 0 and not the cut read's ``QMAP``.

A cut access may be answered once or, when a ring reset loses it, not at all. It may be answered ERROR only with a core reset, and ERROR answers are not timed because the ring side gives them without the core. On the frozen RTL ``make eco-test-frozen`` fails the run in the three held-request cases and at 8 write and 9 read offsets of the ring-reset sweep, with 20 errors, and ``+test=ring_resets,access_once`` fails with the same errors:

.. code-block:: text

   ERROR [access_once] cycle 2644: write 0x1000 after a ring reset 0.2 ns after the core took write 0x0002 (1705.378 ns): answered OK after 12 ring cycles, at most 11 for one execution
   ERROR [access_once] cycle 2909: write 0x1004 after a ring reset 0.2 ns after the core took write 0x0002 (1897.078 ns): answered OK after 12 ring cycles, at most 11 for one execution
   ERROR [access_once] cycle 3360: read 0x1864 after a ring reset 0.2 ns after the core took write 0x0002 (2129.248 ns): answered RETRY after 34 ring cycles, at most 23 for one execution
   ERROR [access_once] cycle 5562: write 0x1000 after a ring reset at core cycle 17 (+0.50 ns): answered OK after 12 ring cycles, at most 11 for one execution

On the patched RTL all twelve runs pass, ``access_once`` alone in 3.0 s of wall time, and it adds 2.6 s to the twelve runs. The limits of the run are these:

- A second execution of the cut access itself cannot be seen at the pins, and top registers have no effect there that counts executions.
- One execution is told from two by a single ring cycle for a partition access. The eight timed sends all gave 10 ring cycles, so the phase spread was not seen directly.
- The RETRY answer is timed in the held-request case only. Core resets and combined resets are swept at every fourth core edge, every reset lasts 16 ns, and the phase of the two clocks at each cut is whatever the run gives. The TAP reset is not part of the run.
- A ring reset that would start while ``clk_ring`` is high behind a response word starts 0.2 ns after the falling edge instead (9 of 162 sweep cases on the patched RTL), because the node clears ``ring_out_valid`` only at the first ring edge of the reset and the bench's ring monitor checks the output at every falling edge in reset (review row E2). The ring side sees both resets at the same rising edge.

Mutants
-------

The sign-off mutant check changes one operator, condition, constant or reset of the RTL at a time, and a mutant counts as caught when a testbench run fails or hangs. Six mutants survived the release run (run record *Release run of 1.0*), two drawn in the partition and four in the top. The numbers below are those of each configuration's draw, which depends on the RTL alone. Three of the six change what a user sees at the ports and registers, and the testbench now checks that behaviour. The other three change nothing at any pin.

The ECO's configuration of release 1.2 draws its mutants from the patched RTL. In the release run of 1.2 it caught 29 of 30 and 18 of 20, and the three survivors were top 24, 96 and 99 below, as for release 1.1.

.. list-table::
   :header-rows: 1

   * - draw
     - place
     - signal
     - change
     - caught by
   * - partition 92
     - ``rtl/cmu_credit.sv:50``
     - ``g_port[6].u_port.u_credit.pointer``
     - ``units[q] != 2'd0`` stuck at 1, so the pointer of queue 6 also moves in cycles without units
     - ``credit_latency``
   * - partition 96
     - ``rtl/cmu_log.sv:112``
     - ``u_log.target_addr``
     - ``frozen[1]`` stuck at 0 in ``if (frozen[1-b])``, so a release of bank 0 while bank 1 is full leaves writing in the old bank
     - ``hist_readout``
   * - top 105
     - ``rtl/cmu_credit.sv:23``
     - ``u_part3.g_port[0].u_port.u_credit.found``
     - the class mask term three places past the pointer of queue 1 stuck at 0, so a class alone in that place is never served
     - ``credit_latency``
   * - top 24
     - ``rtl/cmu_reset_sync.sv:18``
     - ``u_tap_reset.stage``
     - the second flop of the ``trst_n`` synchronizer loses its reset
     - not reachable
   * - top 96
     - ``rtl/cmu_histogram.sv:123``
     - ``u_part2.g_port[4].u_port.u_histogram.write_valid``
     - ``write_valid`` is not cleared by the functional reset
     - not reachable
   * - top 99
     - ``rtl/cmu_source_table.sv:231``
     - ``u_table.bank_rdata_q``
     - ``stage_valid[3]`` stuck at 1, so the read data register of bank 1 also loads in cycles with no operation in stage 3
     - not reachable

Checks added
~~~~~~~~~~~~

The ``credit_latency`` run ends with a core reset and two steps without traffic, in which the credit model checks every word of every port:

- After the reset every class has a queue of its own at three units a cycle, so each pointer rests just past its class. A lone class then lies 7 places past its queue's pointer. Seven writes of ``QMAP`` to every partition turn the classes against the queues, so that the one class of each queue lies 0, 1 and so on up to 6 places past the pointer, and the search finds a lone class in every place. Mutant top 105 leaves class 3 of port 24 without units under the fourth map.
- Every partition then maps two classes to each of queues 4 to 7 and sets ``RATE[0][0]`` below one unit, so the pointers wait through cycles without units. Mutant partition 92 gives the units of queue 6 on local port 6 to the wrong class within a few cycles.

The ``hist_readout`` run fills bank 0 of every partition's log while bank 1 is still frozen. It expects ``LOG_STATUS`` to read both banks frozen with 256 records in bank 0 (0x803), releases bank 0 alone and expects writing to restart there at record 0 (0x002), as *Genil-CMU interface*, section "Occupancy log", requires. Mutant partition 96 reads 0x802.

The two checks add about 0.5 s to the twelve runs.

Not reachable
~~~~~~~~~~~~~

- **Top 24.** ``u_tap_reset`` releases ``trst_n`` into ``tck``, and its output resets only the two-flop synchronizer of BIST done in the TAP. Without its reset, the second flop still takes the first flop's 0 at the first ``tck`` edge of a reset, so the done synchronizer is cleared one edge later, while ``trst_n`` is still low. A reset lasts at least two ``tck`` cycles. After it the TAP is in Test-Logic-Reset with ``IDCODE`` selected, and ``BIST_STATUS`` can be captured only after an instruction scan, by which time the synchronizer holds the current done level in both versions. Before the first reset the flop differs only in its unknown start value, and no output is judged before reset.
- **Top 96.** ``write_valid`` follows ``update_valid`` for one cycle into the functional reset, so an update in flight is written to the histogram macro. At the start of BIST the macro's ports already belong to the BIST engine and the write is lost. In a core reset the write reaches the macro, but the same reset clears every word-valid flag, and a word whose flag is clear reads as zero and counts from zero at its next event. BIST writes every word before it reads one. The stray word is therefore never seen.
- **Top 99.** The read data register is used only in stage 4 of a valid operation, and that operation loaded it from its own stage 3 at the edge before. An extra load happens only at an edge with no operation in stage 3, so the value it loads is used by none and is replaced before the next operation reaches stage 4. What remains is the write data at the bank's pins in cycles without a write.

Scan
----

The block has 72 scan chains from ``scan_in[71:0]`` to ``scan_out[71:0]``. Chains 0 to 63 are the 16 chains of each partition (``u_part<p>`` has chains 16p to 16p + 15), and chains 64 to 71 are the top's. The chains are stitched by the layout flow, so the RTL has no scan path and ``scan_out`` is 0 there.

Two pins control test. ``test_mode`` is held at 1 for every scan pattern. It holds off the asynchronous reset of the three reset synchronizers and of the TAP, so the resets that the logic sees come from the synchronizer flops, which are on the chains. ``scan_en`` selects the scan input of every flop when 1. It also enables every clock gate through its test pin, and it disables every macro port, so shifting never writes a memory.

.. list-table::
   :header-rows: 1

   * - procedure
     - ``scan_en``
     - ``test_mode``
     - clocks pulsed
     - clocks held at 0
   * - shift
     - 1
     - 1
     - ``clk_core``, ``clk_ring`` and ``tck`` together, 10 ns (100 MHz) from one tester clock
     - none
   * - stuck-at capture
     - 0
     - 1
     - one pulse on exactly one of ``clk_core``, ``clk_ring`` and ``tck``
     - the other two
   * - launch-on-capture
     - 0
     - 1
     - ``clk_core``, two pulses 709 ps apart
     - ``clk_ring`` and ``tck``

In shift one tester clock drives all three clock pins, and the paths between the three domains, lockup latches included, are timed for it (``constraints/genil_cmu_shift.sdc``). The tester strobes ``scan_out`` late in the 10 ns cycle, because a partition chain ends in a lockup latch that opens on the falling edge.

A capture pulses one clock. Outside shift the three clocks are asynchronous, their trees are built apart, and the paths between them are bounded only by a maximum delay with hold cut. If two clocks were pulsed in one capture, the crossing's held buses, the first stages of the synchronizers between domains and the TAP's capture of the BIST fail flags (132 flops, review row T2) could take their values in either order from die to die. With one clock, a flop fed from another domain captures the value that shift loaded into its source. With ``scan_en`` at 0 the clock gates follow their functional enables and the macros can be read and written. The memory wrappers have no test path, so the pattern generator treats each macro as an X source whose inputs are not observed (review row T1). Capture is timed at the functional periods (``constraints/genil_cmu_capture.sdc``), which covers the 709 ps launch-on-capture pair. The partition alone is timed the same way with ``clk_core`` at 10 ns in shift and 709 ps in capture (``constraints/cmu_partition_shift.sdc`` and ``cmu_partition_capture.sdc``).

In a stuck-at capture the functional inputs are forced to the pattern's values after the load and before the pulse, and the outputs are strobed once they have settled, also before the pulse. In a launch-on-capture pattern the inputs are forced before the first pulse and held through both, and the outputs are not strobed, because a tester cannot time them at 709 ps. Only the flops carry the result there. ``scan_in`` is held at 0 in every capture.

``rst_core_n``, ``rst_ring_n`` and ``trst_n`` reach nothing but the gates through which ``test_mode`` holds their asynchronous effect off. They are held at 1 in every procedure, and scan does not test them. Among the outputs, ``thr_data[127:62]`` is tied to 0 in every mode, and a stuck-at pattern expects 0 there.

Scan chains
-----------

.. include:: scan_chains.rst

Scan patterns
-------------

The scan patterns come from our own generator (``scripts/atpg``), because no pattern generator is installed. It reads the final netlists with every cell's function from the kit's Liberty, traces the 72 chains through the netlist, holds them to the flow's chain reports, and writes the patterns, a list of every fault with its class, and the figures below. ``make atpg`` runs it on both levels, ``make atpg-targets`` holds the coverage to the targets of *Genil-CMU plan*, section "Scan", and ``make handoff`` writes both sets in STIL (IEEE 1450) at the top's pins and reads them back.

Procedures
~~~~~~~~~~

Every pattern loads all chains, runs one capture procedure of the table above and unloads while the next pattern loads, with the inputs and strobes described there. Flops of a clock that is not pulsed keep their loaded value, and the generator expects exactly that at the unload. The test port's falling-edge flop is not compared after a ``tck`` capture, because it takes its value at the falling edge of that pulse.

The partition's set is generated with every functional input of the partition at X and none of its outputs observed, as they are at the top, so that it applies unchanged to all four copies at once on chains 16p to 16p + 15. At the top's pins the top's own chains are loaded with 0 and not compared in that set. The top's set targets the faults of the top's own cells, with the four partitions' netlists in place, so that the paths into and out of the partitions are tested through the partitions' flops.

Fault models
~~~~~~~~~~~~

Stuck-at 0 and 1 are placed on every pin of every cell of the final netlists, the partition's and the ECO's top, macros included. Faults are collapsed by equivalence: within a cell, faults whose faulty functions are equal, and across a net with a single load, its driver's output and that load's input. Slow-to-rise and slow-to-fall faults are placed on the same pins for the ``clk_core`` domain: every cell launched from or captured by a ``clk_core`` flop or macro, and every cell tied to no clock at all. A transition fault is detected when the launch frame holds its initial value as a known 0 or 1 and the capture frame shows it as stuck at that value. Faults are counted once, each level's own, and the block counts the partition's four times.

The memories have no test path (review row T1). Each macro is modelled as an X source, and its inputs observe nothing. A clock gate passes a capture pulse when its enable or test enable is 1, sampled before the pulse.

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - code
     - meaning
   * - detected
     - DS
     - a pattern shows a known value opposite to the good one at a strobe
   * - detected by implication
     - DI
     - stuck-at faults on the scan path (scan outputs that feed the next scan input, scan inputs, buffers and lockup latches between chain elements), on the scan enables of the scan flops and their buffers at the value that stops shift, on the asynchronous set and reset pins of the reset synchronizers at their active value, and on the clock trees of the scan cells. The chain test of ``make scan-shift`` sees each of them.
   * - possibly detected
     - PT
     - the good value is known and the faulty value is X at a strobe, in some pattern, and no pattern detects the fault
   * - untestable by structure, proven
     - UU, TI, BL, RE
     - unused (reaches no strobe, output or macro), tied (held at the stuck value by a tie cell or ``test_mode``), blocked by such a constant, or redundant (no test even with every input, X source and procedure constant free)
   * - untestable for the generator
     - AX, AP
     - no test exists under the procedures, proven by SAT or by the reachable values of the nodes, and one would with the X sources free (AX) or only with the procedure's constants free and the macro inputs and outputs observed (AP)
   * - not detected
     - ND, AB
     - not detected, or aborted at the SAT conflict limit

Test coverage is detected plus half of possibly detected, over all faults less those proven untestable by structure. Fault coverage is detected over all. An aborted fault is never counted as untestable.

The generator first fault-simulates random patterns, 64 at a time with fault dropping, and keeps those that detect a new fault or possibly detect one that nothing has. Every fault left is then screened by the values that each node can reach, and those that pass are given to a SAT solver (python-sat, MiniSat) on the fault's cone with a limit of 2,000 conflicts. Each test cube is merged into an open pattern of its procedure where they agree, the open patterns are filled at random and fault-simulated against all faults left, and at the end the patterns are compacted by fault simulation in reverse order. The seed is fixed, and the results do not depend on the number of processes.

Coverage
~~~~~~~~

These figures come from the first runs of the generator on release 1.2's final netlists (run record *First scan test patterns of both levels*). The second release run of 1.3 (commit 12e827a, run record *Release runs of 1.3, not completed*) rebuilt final netlists identical to release 1.2's and wrote the same patterns, byte for byte, with the same classes and coverage.

.. list-table::
   :header-rows: 1

   * - level
     - model
     - faults, collapsed
     - test coverage
     - fault coverage
     - target
   * - ``cmu_partition``, inputs at X
     - stuck-at
     - 410,590
     - 85.68%
     - 83.47%
     - 99%, missed
   * - ``cmu_partition``, inputs at X
     - transition
     - 522,926
     - 10.96%
     - 5.53%
     - 90%, missed
   * - ``genil_cmu``, own cells
     - stuck-at
     - 78,231
     - 95.43%
     - 90.53%
     - 99%, missed
   * - ``genil_cmu``, own cells
     - transition
     - 83,264
     - 53.62%
     - 51.86%
     - 90%, missed
   * - block, four partitions and the top
     - stuck-at
     - 1,720,591
     - 86.11%
     - 83.79%
     - 99%, missed
   * - block, four partitions and the top
     - transition
     - 2,174,968
     - 12.54%
     - 7.30%
     - 90%, missed

The partition's set has 9,604 patterns and the top's 2,062. Every pattern is shifted at the top's pins through 501 cycles, so the block takes 58.8 ms at 100 MHz and 1,572 Mbit of scan data. The losses, largest first:

- The partition's functional inputs at X, above all the synchronous reset ``rst_core_n``, block 12,996 stuck-at and 361,118 transition faults of the partition. An X that a flop captures in the launch frame spreads through the capture frame, so launch on capture loses most. Generating the partition's set with the inputs that the top drives from its own flops held at known values (``rst_core_n`` from ``part_rst_n``) would recover most of them, but then the set would depend on the top's chains.
- The SAT solver gave up at its conflict limit on 28,584 stuck-at faults of the partition and 2,877 transition faults of the top.
- The memories (review row T1) take 12,683 stuck-at faults of each partition and 2,924 of the top, about 1,300 a histogram macro and 1,500 at the throttle queue.
- Launch on capture holds the inputs and strobes no output, so at the top 10,350 transition faults on paths from the inputs alone and 1,788 that reach only outputs are lost, and faults on the clock trees are not launched by the capture pulses.

The classes of each fault are in the run's ``faults.txt`` and ``faults_all.txt``, and the losses by memory and by cause in its ``report.txt``.

Checks of the generator and the patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Small circuits** (``make atpg-cases``, in CI). Six circuits written for the project (``tests/cases/atpg_*.v``), each with every fault's class worked out by hand in its ``.expect`` file: a redundant consensus term, faults behind a macro (an X source), faults blocked by a constant, gated registers, a transition fault that needs both frames of launch on capture, and inputs at X. The generator must give every fault exactly its listed class, and a planted copy with one class changed must fail.
- **Gate-level sample** (``make atpg-check``, ``tests/atpg_check``). The first 32 patterns of each set and every 50th after are applied serially through the real chains of the final netlists in Icarus, with the cell and macro models of ``make scan-shift``: each pattern is loaded in 501 shift cycles (``scan_in`` applied 1 ns into each 10 ns cycle, ``scan_out`` strobed at 4 ns, the clocks rising at 5 ns), its capture procedure runs as in the table above (the pattern's forced inputs, then one pulse of its clock, or two ``clk_core`` pulses 709 ps apart), and it is unloaded while the next pattern loads. Every unload and output bit that the generator does not mark X is compared with its expected value. A copy of the set with one expected bit flipped must fail on that bit alone. The partition's set runs on the partition's netlist, and its first 32 patterns also run at the top's pins in all four copies at once, with the top's own chains loaded with 0 and not compared. The whole sample at the top would take several hours more, so it was not run there. The top's set runs on the top with the four partitions' netlists.
- **Fault injection** (same target). The generator draws 100 faults a level with a fixed seed into one group whose fan-out cones are disjoint: 50 that it calls detected by a sampled pattern and 50 that it classes as untestable or not detected, never DI or PT, and none on a node that shift uses. The check forces them all in one more simulation of the sample, a stuck-at fault from time 0 and a transition fault by holding its pin at its initial value from just before the launch edge through the capture edge when it holds that value there. Each detected fault must miscompare on its pattern, every miscompare must lie on a strobe that an injected fault reaches, and no other fault may miscompare on any sampled pattern. The check fails if the list holds fewer than 100 faults or fewer than 50 of either kind. Its hand case (``tests/cases/atpg_check_case``) passes, and its flipped copy, a wrong fault list (a missing strobe, a tied fault called detected, a detected fault called not detected) and the same list held to 100 faults fail, in CI.
- **STIL read-back** (``make handoff``). Both sets are written in STIL at the top's pins and read back by an independent reader, which holds the signals, the chain lengths and the pattern count to the final netlists and the run; wrong chain lengths, a missing pattern, an unparsed statement and a missing file fail (``scripts/test_checks.sh``, in CI).

What ran: in the second release run of 1.3 (commit 12e827a, run record *Release runs of 1.3, not completed*) the small circuits and the check's hand case passed, and the partition's sample of 224 patterns matched with no miscompare, its flipped bit failed, and its 100 injected faults (50 detected) miscompared exactly as stated, in 3.2 hours at 9 processes (1.8 to 2.9 cycles a second a process). The top's check could not finish beside the rest of that run and was stopped. Its 73 sampled patterns then matched with no miscompare in a run of their own on the same files, with the flipped bit failing, in 2.0 hours at 14 processes (0.5 cycles a second a process). A run of its 100 injected faults alone was stopped unfinished, so the top's injection has not been checked. The partition's first 32 patterns at the top were not run. The STIL files were not written from a release run's sets.
