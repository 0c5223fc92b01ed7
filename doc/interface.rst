Genil-CMU interface
===================

Genil-CMU watches the 32 ports of the switch. Every core cycle each port may hand us one 64-bit event, and every core cycle we hand each port a 16-bit credit-pacing word. The top sends throttle messages back to traffic sources on a 128-bit stream. Software configures and reads the block over the chip's register ring. This note gives everything that is seen at the ports and in the registers, with the outcome wherever two requests meet on one address or resource. Cycle counts are core clock (``clk_core``) edges unless another clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock, 709 ps, and its reset (active low, asynchronous assert)
   * - ``clk_ring``, ``rst_ring_n``
     - in
     -
     - register ring clock, 4 ns, and its reset
   * - ``port_evt_valid[31:0]``, ``port_evt_data[2047:0]``
     - in
     - core
     - one event per port and cycle, port k at bits 64k+63:64k; valid-only, never stalled
   * - ``port_credit[511:0]``
     - out
     - core
     - credit-pacing word of port k at bits 16k+15:16k
   * - ``thr_valid``, ``thr_data[127:0]``
     - out
     - core
     - throttle message stream
   * - ``thr_ready``
     - in
     - core
     - the receiver takes the message when ``thr_valid`` and ``thr_ready`` are both high
   * - ``ring_in_valid``, ``ring_in_head``, ``ring_in_data[31:0]``
     - in
     - ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_head``, ``ring_out_data[31:0]``
     - out
     - ring
     - register ring output
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in/out
     - tck
     - IEEE 1149.1 test port, 20 ns; ``tap_tdo`` changes on the falling edge of ``tck``
   * - ``scan_in[71:0]``, ``scan_out[71:0]``, ``scan_en``, ``test_mode``
     - in/out
     -
     - scan; chains 16p to 16p+15 belong to partition p, chains 64 to 71 to the top

``scan_en`` and ``test_mode`` must be low in functional operation. ``scan_out`` is valid only in scan shift, where the tester strobes it late in the 10 ns cycle, and is not sampled in any other mode. ``test_mode`` holds the asynchronous reset of the reset synchronizers and of the test port inactive, so the internal resets come from the scan chains.

Parameters of ``genil_cmu``: ``RING_NODE`` (6 bits, node number on the ring, default 5) and ``IDCODE_MANUFACTURER`` (11 bits, default 0), both set at integration.

Event format
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - source ID
   * - 14:12
     - traffic class
   * - 38:15
     - ingress-to-egress latency, core cycles
   * - 58:39
     - queue depth sample, entries, of this port's queue for the traffic class
   * - 63:59
     - ingress port of the packet

An event is taken in the cycle in which its valid bit is high. Events are never refused, and every event is absorbed in its cycle, including events that hit one histogram word in consecutive cycles. An event that arrives while the core logic is in reset, or while memory BIST runs, is ignored.

Per-port function
-----------------

Each port has a latency histogram, ``QUEUES_PER_PORT`` tracked queues (Q below, 3 to 8, 8 in this build), each with a depth estimator, a detector and a pacer, and a report candidate. Ports are numbered k = 8p + l, where p is the partition and l the local port.

Histogram
~~~~~~~~~

The histogram has 128 words, addressed by ``{class[2:0], bin[3:0]}``. A word holds a 32-bit event count and a 32-bit latency sum, both wrapping modulo 2^32. The bin of latency L is 0 for L = 0, b for 2^(b-1) <= L < 2^b (b = 1 to 14), and 15 for L >= 2^14. Each event adds one to the count and L to the sum of its word. After reset, after a clear and after BIST every word reads as zero.

A clear of a port (``HIST_CLEAR``) empties all 128 words. It takes effect in one cycle: events whose update is still in the pipeline at the clear are discarded with the old contents, and the words count the events that follow. Events that arrive at the pins during the eight cycles before the clear takes effect may be counted or discarded, and the order is free. An event is never counted twice, and no count from before the clear survives it.

Depth estimator and detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Class c of a port maps to tracked queue ``QMAP[c]`` of that port. A map entry at or above Q selects queue Q-1. Each event updates the accumulator of queue q = ``QMAP[class]`` of its port::

    acc = acc + sample - (acc >> w)        w = WEIGHT[q], 0 to 7
    average = acc >> w                     20 bits

The accumulator is 27 bits and starts at 0. Keeping the w fraction bits lets the average reach a steady sample exactly. A change of w takes effect at the next sample. Until that sample the average and the level keep their values. The change does not rescale the accumulator, so at that sample the average steps by a power of two and settles again.

The average is the low 20 bits of ``acc >> w``, so it steps by a power of two only while the stepped value still fits in 20 bits. When w is lowered under a deep queue, ``acc >> w`` exceeds 2^20 - 1 and the average wraps until the accumulator has settled. For a steady depth of 45,000 at w = 7 (acc = 5,760,000) and w then set to 2, the first sample gives acc = 4,365,000 and an average of 1,091,250 modulo 2^20, which reads 42,674, and the level follows that value. Software must therefore lower ``WEIGHT[q]`` by d steps only while the average of every queue that uses index q is below 2^(20 - d) (524,288 for one step), and otherwise wait for the queues to drain below that bound. Raising w never wraps.

Every cycle the detector updates the queue's level (0 clear, 1 congested, 2 severe) from the average a and the thresholds of queue index q::

    level = 2   if a >= L2_ON
          = 2   if level == 2 and a >= L2_OFF
          = 1   if a >= L1_ON
          = 1   if level >= 1 and a >= L1_OFF
          = 0   otherwise

Pacer and credit word
~~~~~~~~~~~~~~~~~~~~~

Each tracked queue has a token bucket ``B`` (8 fraction bits, below one unit) and a refill rate ``R`` (10 bits, 2 integer and 8 fraction bits, in units per cycle). Every cycle::

    R = RATE[level][g]        g = highest global level among the classes that map to the queue (0 if none)
    s = B + R
    units = min(3, s >> 8)
    B = min(s - 256 * units, 255)

The credit word holds eight 2-bit fields, field c (bits 2c+1:2c) for class c. The units of queue q go to one of the classes that map to q, round-robin: the class that receives them is the first class at or after the queue's pointer (counting upwards, wrapping from 7 to 0) whose map entry selects q, and after a cycle with units above zero the pointer moves to the class after the one served. Every other field is 0. A queue to which no class maps gives its units to no field, and its pointer stays. After reset the pointers are 0, B is 0, and the word is 0 while the core is in reset or BIST runs.

Reports
~~~~~~~

An event whose queue was at level 1 or 2 in the cycle before its sample is applied makes its source a candidate of its port. A newer candidate replaces an older one of the same port. A partition offers one report at a time to the top. It chooses among ports with a candidate round-robin and moves its pointer past the reported port only when the top takes the report, so no port with a candidate waits for more than seven other reports of its partition. After a core reset or a BIST run the pointer is at local port 0, so of ports that become candidates in the same cycle the lowest-numbered is reported first.

.. list-table:: Report (``sum_rpt_data``, 25 bits)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - source ID
   * - 14:12
     - traffic class
   * - 19:15
     - ingress port of the packet
   * - 22:20
     - local port
   * - 24:23
     - queue level (1 or 2)

Occupancy log
~~~~~~~~~~~~~

Every ``LOG_PERIOD`` cycles a partition writes one record of one queue, round-robin over its ports and queues (queue 0 to Q-1 of local port 0, then of port 1, and so on), into one of two 256-record banks. The period count runs on when ``LOG_PERIOD`` changes, so the first record after a write comes within the new period, and the records follow every ``LOG_PERIOD`` cycles. Writing fills bank 0 first. When a bank is full it is frozen for readout, and writing moves to the other bank if that one is empty. A record that finds both banks full is dropped and counted in ``LOG_DROPPED``, and the round-robin moves on. Writing ``LOG_RELEASE`` empties a frozen bank, and writing restarts in it at record 0 if the other bank is also full. A release of a bank that is not frozen has no effect.

.. list-table:: Log record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - average
   * - 21:20
     - level
   * - 24:22
     - local port
   * - 27:25
     - queue index
   * - 63:28
     - core cycles since the partition's reset or the end of BIST (36 bits)

Top function
------------

Aggregation and global level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition sends, every cycle, a 7-bit count per class (``sum_tc_count``, class c at bits 7c+6:7c): the sum over its eight ports of the weight of the level of the queue that class c maps to, with weight 0, 1 and 8 for levels 0, 1 and 2 (range 0 to 64). The top adds the four counts of each class (range 0 to 256) and keeps a global level of 0 to 3 per class with three pairs of thresholds::

    g = 3  if sum >= L3_ON,  or g == 3 and sum >= L3_OFF
      = 2  if sum >= L2_ON,  or g >= 2 and sum >= L2_OFF
      = 1  if sum >= L1_ON,  or g >= 1 and sum >= L1_OFF
      = 0  otherwise

The global level of every class goes back to every partition (``glb_level``, class c at bits 2c+1:2c).

Congestion decisions and the source table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds up to two reports from each partition and takes each partition's reports in the order it offered them. It takes at most one report every two cycles, round-robin over partitions, and only while a throttle-queue entry is free, the source table is initialized and BIST is not running. Taking a report is the congestion decision. It reserves a throttle-queue entry at once.

The source table has one 39-bit entry per source ID:

.. list-table:: Source-table entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - rate, 255 for an unthrottled source
   * - 22:8
     - tick of the last throttle message
   * - 37:23
     - tick of the last report or raise
   * - 38
     - held: a throttle message has been sent since initialization

A tick is 16 core cycles. The tick counter is 15 bits, starts at 0 when the core reset or a BIST run ends and wraps, and ages are taken modulo 2^15, so an entry older than 524,288 cycles may look young. For a decision on source s at tick t, with report level v:

- If the entry is held and (t - last throttle) mod 2^15 < ``HOLDOFF``, the decision is suppressed: the entry's report tick becomes t, no message is sent, and the reserved queue entry is returned.
- Otherwise the rate becomes max(``RATE_MIN``, rate - ``STEP[v]``) (no wrap below 0), both ticks become t, held is set, and a throttle message is queued.

In cycles that no decision and no register read need, a sweep walks the table in address order. An entry with rate below 255 whose report tick is at least ``QUIET`` ticks old is raised to min(255, rate + ``RATE_UP``), its report tick becomes t, and a release message is queued. The sweep reserves a queue entry for each message. While none is free it waits at that entry. A pass takes 8,192 cycles (512 ticks) when no decision or read takes a slot, and longer when they do or when the sweep waits. An entry counts as quiet for only 2^15 - ``QUIET`` ticks in every 2^15, so with ``QUIET`` above 32,256 a pass can miss that window every time and leave the entry unraised. Decisions, register reads and the sweep share one read-modify-write pipeline. Two operations on one source take effect in the order in which they entered the pipeline, and the later sees the result of the earlier.

After each core reset and after each BIST run the table is initialized to rate 255, ticks 0 and held 0, which takes 2,048 cycles. No report is taken, and the sweep does not run, until it ends.

Throttle stream
~~~~~~~~~~~~~~~

Messages leave in the order of their decisions and sweep raises. The queue holds 256 messages. Because every message has a queue entry reserved before its table read, no message is ever dropped when ``thr_ready`` is held low: the top stops taking reports instead. ``thr_data`` is stable while ``thr_valid`` is high and ``thr_ready`` low. Once high, ``thr_valid`` stays high until the message is taken, except that a core reset or the start of BIST empties the queue.

.. list-table:: Throttle message (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - source ID
   * - 14:12
     - traffic class (0 for a release)
   * - 15
     - kind: 0 throttle, 1 release
   * - 23:16
     - new rate
   * - 31:24
     - previous rate
   * - 33:32
     - report level (0 for a release)
   * - 38:34
     - ingress port of the packet (0 for a release)
   * - 53:39
     - tick of the decision
   * - 61:54
     - sequence number, counting every message from 0 after reset or BIST, wrapping
   * - 127:62
     - 0

Latency
~~~~~~~

With the queue empty and ``thr_ready`` high, the first cycle of a throttle message at the pins comes at most 16 cycles after the decision. The benchmark figure ``decision_to_message_cycles`` counts edges from the report's first cycle at the partition boundary (the event's sampling edge plus 2) to the message's first cycle with ``thr_valid`` high.

A depth sample that changes a queue's level changes the pacer's rate at most 12 edges after the edge that samples the event at the pins. The pipeline below takes 9. Edge 1 samples the event. At edge 2 the average, at edge 3 the level and at edge 4 the partition's count is updated. The top registers the counts at edge 5 and the global levels at edge 6. The partition registers the global levels at edge 7 and chooses the new rate at edge 8. The credit word at edge 9 is the first that is paced by the new rate. For a change of the queue's own level the rate is chosen at edge 4, and the credit word at edge 5 is the first that it paces. ``depth_to_credit_cycles`` is measured at a rate of at least one unit a cycle, where the word changes at edge 9.

Register ring
-------------

Packets
~~~~~~~

A packet is a head word with ``ring_in_head`` high, followed in the next cycle by a data word for a write request or a read response. A packet's words are never separated.

.. list-table:: Head word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - response
   * - 30:25
     - node
   * - 24
     - write
   * - 23:22
     - status in a response: 0 OK, 1 RETRY, 2 ERROR
   * - 21:16
     - tag, returned in the response
   * - 15:0
     - word address

A request with node equal to ``RING_NODE`` and response 0 is taken, and every other word is forwarded. The node answers each request it takes exactly once, with a head word that copies node, write, tag and address, sets response and status, and is followed by a data word for a read. The data word of a read answered RETRY or ERROR is 0. It holds one request at a time: a request for the node that arrives while an earlier one is not yet answered (up to and including the ``clk_ring`` edge that sends the last word of the response) is forwarded unchanged, so the requester sees it return and may send it again. Forwarded words are delayed by one ``clk_ring`` cycle, or by up to three while the node's two-word buffer holds words. The node starts a response only in a cycle in which the buffer is empty and the input slot is idle, so a response never splits or overwrites another packet.

Register accesses cross into ``clk_core`` through a four-phase request and acknowledge. An access answers OK, RETRY (the resource found no free cycle within 64 cycles, so software should repeat it) or ERROR (an unmapped address, a write to a read-only register, the core in reset, or BIST running). The response leaves the node at most 40 ``clk_ring`` cycles after the request's head word arrived, as long as the input has an idle cycle after each packet. A response waits for idle input cycles, so words that arrive back to back delay it. From the first ``clk_ring`` edge after ``rst_ring_n`` is asserted until the node leaves reset, ``ring_out_valid`` is low and words at the input are dropped. A word sent at the edge before the assertion stays at the pins until that first edge.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word address
     - what
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 to 0x4FFF
     - partition p at 0x1000 (p+1), its own 12-bit address below
   * - 0x8000 to 0x9FFF
     - source table, entry s at 0x8000 + 2s (bits 31:0) and 0x8000 + 2s + 1 (bits 38:32), read only
   * - others
     - ERROR

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x434D01nn
     - 31:8 0x434D01, 7:0 Q
   * - 0x001
     - ``STATUS``
     - RO
     -
     - 0 table initialized, 1 0, 2 BIST done, 11:3 free throttle-queue entries (the sweep holds up to three while it runs)
   * - 0x002
     - ``HOLDOFF``
     - RW
     - 64
     - 14:0 hold-off in ticks
   * - 0x003
     - ``QUIET``
     - RW
     - 1024
     - 14:0 quiet time in ticks
   * - 0x004
     - ``SWEEP``
     - RW
     - 1
     - 0 sweep enable
   * - 0x005
     - ``RATE_STEP``
     - RW
     - 0x104020
     - 7:0 step for level 1, 15:8 step for level 2, 23:16 ``RATE_MIN``
   * - 0x006
     - ``RATE_UP``
     - RW
     - 0x20
     - 7:0 raise per sweep
   * - 0x010 + c
     - ``GLB_L1[c]``
     - RW
     - 0x01FF01FF
     - 8:0 on, 24:16 off
   * - 0x018 + c
     - ``GLB_L2[c]``
     - RW
     - 0x01FF01FF
     - as ``GLB_L1``
   * - 0x020 + c
     - ``GLB_L3[c]``
     - RW
     - 0x01FF01FF
     - as ``GLB_L1``
   * - 0x030
     - ``GLB_LEVEL``
     - RO
     - 0
     - 2c+1:2c global level of class c
   * - 0x038 + c
     - ``GLB_SUM[c]``
     - RO
     - 0
     - 8:0 summed count of class c
   * - 0x040
     - ``DECISIONS``
     - RO
     - 0
     - reports taken, wrapping
   * - 0x041
     - ``MESSAGES``
     - RO
     - 0
     - messages taken (``thr_valid`` and ``thr_ready`` high), wrapping
   * - 0x042
     - ``SUPPRESSED``
     - RO
     - 0
     - decisions suppressed by the hold-off, wrapping

Bits outside a register's listed fields read 0 and are ignored on a write, in this table and in the partition's below.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``HIST_CLEAR``
     - WO
     -
     - 7:0 one bit per local port, 1 clears that histogram; reads 0
   * - 0x001
     - ``QMAP``
     - RW
     - class c to min(c, Q-1)
     - 3c+2:3c queue of class c
   * - 0x002
     - ``LOG_PERIOD``
     - RW
     - 0
     - 15:0 cycles between records, 0 stops the log
   * - 0x003
     - ``LOG_STATUS``
     - RO
     - 0
     - 0 bank 0 frozen, 1 bank 1 frozen, 2 bank being written, 11:3 records in that bank; with both banks frozen, bit 2 is the bank filled last and the count is 256
   * - 0x004
     - ``LOG_RELEASE``
     - WO
     -
     - 0 release bank 0, 1 release bank 1; reads 0
   * - 0x005
     - ``LOG_DROPPED``
     - RO
     - 0
     - records dropped, wrapping
   * - 0x010 + 8q
     - ``L1_ON[q]``
     - RW
     - 0xFFFFF
     - 19:0
   * - 0x011 + 8q
     - ``L1_OFF[q]``
     - RW
     - 0xFFFFF
     - 19:0
   * - 0x012 + 8q
     - ``L2_ON[q]``
     - RW
     - 0xFFFFF
     - 19:0
   * - 0x013 + 8q
     - ``L2_OFF[q]``
     - RW
     - 0xFFFFF
     - 19:0
   * - 0x014 + 8q
     - ``WEIGHT[q]``
     - RW
     - 4
     - 2:0
   * - 0x050 + 4v + g
     - ``RATE[v][g]``
     - RW
     - 0x300
     - 9:0, for queue level v (0 to 2) and global level g (0 to 3)
   * - 0x070 + l
     - ``LEVELS[l]``
     - RO
     - 0
     - 2q+1:2q level of queue q of local port l
   * - 0x080 + 8l + q
     - ``AVERAGE[l][q]``
     - RO
     - 0
     - 19:0 average of queue q of local port l
   * - 0x400 to 0x7FF
     - log
     - RO
     -
     - bank at bit 9, record at 8:1, half at bit 0 (0 is bits 31:0)
   * - 0x800 to 0xFFF
     - histograms
     - RO
     -
     - local port at 10:8, word at 7:1, half at bit 0 (0 count, 1 sum)

Thresholds, weights and rates of queue index q are shared by the eight ports of a partition, and so is ``QMAP``. Registers of a queue index at or above Q read 0 and ignore writes. A BIST run clears the status counters (``LOG_DROPPED`` and the top's ``DECISIONS``, ``MESSAGES`` and ``SUPPRESSED``) and keeps the configuration. Unlisted addresses answer ERROR.

Readout
~~~~~~~

A histogram or log read uses its memory's read port in a cycle that the function does not need. For a histogram that is a cycle with no event on the port, or one whose event is forwarded from an update in flight. A read that finds no such cycle within 64 cycles answers RETRY. Under traffic that never idles and never repeats a bin within three cycles a histogram read keeps answering RETRY. A read returns the word as it was in some cycle between the request and the answer, so updates still in the pipeline may be missing. A read of a log record that the bank has not yet been written with since it was emptied returns 0. A log bank is read once for each granted log read and is not read while no log read is pending. A read of the source table uses a free read slot in the same way and answers RETRY during initialization.

Writes to configuration
~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect in the cycle after the partition or the top has taken it, and units use the new value from then on: a threshold, weight, map or rate at the next cycle's update, ``HOLDOFF``, ``QUIET``, ``RATE_STEP`` and ``RATE_UP`` at the next decision or raise that reads them. No state is rescaled or moved when a map entry changes: the queue's average continues with the classes that now map to it.

Partition ports
---------------

The partition (``cmu_partition``, instances ``u_part0`` to ``u_part3``) serves ports 8p to 8p+7 and runs on ``clk_core`` alone.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``port_evt_valid[7:0]``, ``port_evt_data[511:0]``, ``port_credit[127:0]``
     - in, in, out
     - the eight ports' events and credit words, local port l at the same bits as at the top
   * - ``sum_tc_count[55:0]``
     - out
     - per-class count of congested queues, registered
   * - ``sum_rpt_valid``, ``sum_rpt_data[24:0]``
     - out
     - the report offered to the top, registered and held until taken
   * - ``sum_rpt_ready``
     - in
     - the top takes the report in a cycle in which valid and ready are high
   * - ``glb_level[15:0]``
     - in
     - global level per class, registered at the partition's input
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr[11:0]``, ``reg_req_wdata[31:0]``
     - in
     - one register access, a one-cycle request; the next request comes only after the response
   * - ``reg_rsp_valid``, ``reg_rsp_status[1:0]``, ``reg_rsp_rdata[31:0]``
     - out
     - the one-cycle response: status 0 OK, 1 RETRY, 2 ERROR, and read data (0 for a write or an error)
   * - ``bist_run``
     - in
     - level from the top's BIST sequencer; a rising edge starts March C- on the partition's ten macros, and while it is high the partition's functional logic is held as in reset. The top keeps it high until every engine is done, takes the flags and then drops it.
   * - ``bist_done``, ``bist_fail[9:0]``
     - out
     - done and one fail flag per macro, held while ``bist_run`` stays high and cleared when it falls
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - scan
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and synchronous reset from the top

A partition answers every request exactly once, within 70 cycles.

Test port
---------

The TAP has a 4-bit instruction register (capture value 0101) and these instructions. Every other code selects BYPASS.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits: 31:28 version 1, 27:12 part number 0x4A10, 11:1 ``IDCODE_MANUFACTURER``, 0 one. Selected by Test-Logic-Reset.
   * - 1000
     - ``BIST_CTRL``
     - 1 bit: the BIST start level. Capture loads the current level, Update-DR writes it.
   * - 1001
     - ``BIST_STATUS``
     - 44 bits: bit 0 done, bit 1 + m fail flag of macro m. Capture loads them.
   * - 1111
     - ``BYPASS``
     - 1 bit

``trst_n`` and Test-Logic-Reset clear the start level. A rising start level, seen in ``clk_core``, starts March C- on all 43 macros at once. The level that the core sees when its reset ends is taken as already seen, so no reset alone starts BIST. While BIST runs, every functional unit is held as in reset except the configuration registers: events are not counted, credit words are 0, no report is taken, ``thr_valid`` is low and register accesses answer ERROR. At the end, done is set, the fail flags are held, the histograms and log banks are empty, the throttle queue is empty and the source table is initialized again. A run takes at most 24,000 core cycles, set by the 2,048-word macros, and the table initialization follows it. Done and the fail flags are cleared when the start level falls or the core is reset.

Each engine runs March C- in six elements, one operation per core cycle: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, where up runs from address 0 and down from the last address. A read and the write that follows it take separate cycles, and read data is compared only for read cycles. A single-port macro whose output shows the written word during a write cycle is therefore not flagged. The engine of a histogram macro reads through the read port and writes through the write port, and a fault on either port sets that macro's one fail flag. Macro m is, in order: for partition p, m = 10p + l for the histogram of local port l and m = 10p + 8 + b for log bank b; then m = 40 and 41 for source-table banks 0 and 1 (even and odd source IDs) and m = 42 for the throttle queue.

Resets
------

Each reset is asserted asynchronously and released through its own synchronizer, except that ``trst_n`` clears and releases the TAP controller, its instruction register and the BIST start level directly, as IEEE 1149.1 has it (TMS is held high while ``trst_n`` is released). The rest of the ``tck`` logic uses the synchronized reset. All three clocks must run while a reset is asserted. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 16 ns (4 ``clk_ring`` cycles)
     - Clears all core state and configuration, the credit words, the throttle stream, the partitions and the BIST sequencer. The ring side sees it within 3 ``clk_ring`` cycles, drops a request in flight and answers it ERROR, and answers ERROR until the core is out of reset. The source table is initialized after release. Events sampled from the sixth ``clk_core`` edge after ``rst_core_n`` rises are counted, and the credit word registered at the seventh is the first that is paced, each one edge later when the rise falls close to an edge.
   * - ``rst_ring_n``
     - 16 ns (4 ``clk_ring`` cycles)
     - Clears the ring node and the ring side of the crossing. A request already taken by the core completes there once, and its response is lost. The core sees the ring reset and takes no new request until the ring side has been idle since.
   * - ``trst_n``
     - 40 ns (2 ``tck`` cycles)
     - Resets the TAP to Test-Logic-Reset and clears the BIST start level. A BIST run in progress completes, and its status is cleared when it ends because the start level is then low.

The ring node leaves reset at the third ``clk_ring`` edge after ``rst_ring_n`` rises, because the release passes its synchronizer, and takes words from that edge on. After ``rst_core_n`` ends, a register access may be sent at once. It is answered ERROR while the ring side still sees the core in reset, and never replayed, lost or answered twice.
