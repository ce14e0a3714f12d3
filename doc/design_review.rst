Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it. Each finding below gives the failing case, its
severity, the fix now in the specification, and the testbench run, assertion or
flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A program of 1 instruction never lets a window be written, because windows take two bus cycles and never straddle a swap; 3 or 63 instructions give 0.333 or 0.492 packet a cycle.
     - serious
     - A pass lasts ``PROG_LEN`` rounded up to an even number, at least 2 cycles. The added cycle issues no instruction.
     - ``test=proglen`` (1, 2, 3, 63 and 64 instructions at line rate, each checked against the model and at least 500 packets per 1,000 cycles); assertion that a waiting window is written by the end of the next pass.
   * - Clearing capture enable mid-pass strands up to 64 windows, the pipeline never becomes idle, and every program write gets SLVERR until a core reset. A lite reset does the same.
     - serious
     - Passes run whenever a window waits or executes. Capture enable only gates admission at a packet start. ``STATUS.IDLE`` is defined.
     - ``test=capture_stop`` (stops near pass cycles 0, 20 and 63 with egress running and stalled, idle, a new program load with OKAY, every record checked, and the same after ``rst_lite_n`` alone).
   * - With only the instruction broadcast equalized, the nearest row takes lane 0's next window before its swap, or the farthest takes lane 31's second half after it.
     - serious
     - The window bus has the same register stages to every row as the instruction broadcast.
     - Lane assertion that each shadow half is written once between swaps; ``test=headers`` with window digest programs that read every byte; ``test=workload``.
   * - A registered ``s_axis_tready`` accepts beats for a cycle or two after the ring or the metadata queue fills, and a beat is lost or overwrites a waiting packet.
     - serious
     - Ingress stops when the free space is no more than the transfers its boundary registers can still accept.
     - ``test=backpressure`` (egress held until the ring fills, then the metadata queue with minimum-size packets); assertions that no beat is written into a full ring and no entry opened in a full queue.
   * - Toggle flip-flops of a handshake crossing cleared by one domain's reset create or lose an update: the time domain loads a default increment after a lite reset, or the core reads a torn 64-bit time.
     - serious
     - A receiver never loads while the sender or itself is in reset, and its last-seen flip-flop follows the synchronized toggle meanwhile. The sender's reset status leads its cleared toggle.
     - ``test=reset_lite`` and ``test=reset_time`` (each alone in mid-traffic, after one and after two increment and set writes, random ``clk_time`` phase); stamp checks in every run.
   * - A lite reset or a host write changes ``PROG_LEN`` during a pass, so lanes run stale words past the program's end.
     - serious
     - The core keeps its own copy, marked stale by a core reset or a capture disable and loaded only when the pipeline is idle. ``PROG_LEN`` writes get SLVERR unless capture is disabled and the pipeline idle.
     - ``test=capture_stop`` and ``test=reset_lite`` (words past the program's end hold an accept-all program; a ``PROG_LEN`` write during capture expects SLVERR).
   * - After a core reset the fill offsets restart at 0 while the host has taken the head of a record, so the host misparses every later record of that ring.
     - serious
     - After a core reset each ring's first beat has ``m_axis_tkeep`` all zero and ``m_axis_tlast`` set. The integration notes require the DMA engine to discard the cut record.
     - ``test=reset_core`` (core reset alone, 1 to 20 cycles, at random points, four rings, a DMA model that walks every ring by header).
   * - The metadata queue for every packet in flight does not fit the top's first estimate or hub.
     - serious
     - The queue has a row of its own in the hub, and the top's estimate is raised. Its depth of 106 entries holds the 71 packets in flight at line rate, the 32 that arrive in a 64-cycle egress stall, one more that stays in flight at two stall phases, and the 2 that the ingress stop rule keeps back (specification, Payload buffer and compactor).
     - First synthesis of ``pcf_top`` with cell counts per unit, and the placed hub's density and overflow (run records).
   * - Choosing the lane count nearest 224,000 placed instances can pick 3 lanes, which give 24 windows a pass.
     - serious
     - ``TILE_LANES`` is 4 in the package, with an elaboration check that 8 x ``TILE_LANES`` >= 32.
     - The elaboration check; ``FIGURE packets_per_kcycle`` of ``test=workload``.
   * - The offset of an indexed load at instruction 0 is formed from the previous packet's X and reads past the window.
     - minor
     - The offset for instruction 0 uses X = 0. A, X and the program counter are 0 at every pass start.
     - ``test=opcodes`` (an indexed load at instruction 0 after a pass that left X large).
   * - Program store reads have no SRAM cycle during capture, since both SRAMs are read every pass cycle.
     - minor
     - Program store reads get SLVERR unless capture is disabled and the pipeline idle.
     - ``test=capture_stop`` (a read during the line-rate run expects SLVERR and unchanged verdicts).
   * - A program write during a core reset returns OKAY but is lost, and time writes during a time reset likewise.
     - minor
     - Accesses to core or time state get SLVERR while that domain is in reset.
     - ``test=reset_core`` and ``test=reset_time`` (accesses during each reset and in the first cycle after it ends).
   * - The first packet after a core reset is stamped 0, because the core's time copy refills a few cycles later.
     - minor
     - Ingress stays not ready after a core reset until the first time value has crossed.
     - ``test=reset_core`` (a packet pending at release, its stamp checked against the bench's counter).
   * - A 6-bit program counter wraps a jump target past the end onto an early instruction.
     - minor
     - Targets are formed at full width, and a target at or beyond the program length ends the lane with 0.
     - ``test=opcodes`` (out-of-range ``jt``, ``jf`` and ``ja``).
   * - The outer bump column lands past the east edge of a 144 um die, so east tiles lose bumps that west tiles have.
     - minor
     - The die is a whole number of 40 um bump pitches each way.
     - The floorplan check (every shape inside the die) and the IR run of every tile copy.
   * - The stage budget assumed SLVT flip-flops, which would use 27% of the tile's instances against the 35% cap.
     - minor
     - The budget uses LVT SDFH flip-flops at about 105 ps, and flip-flops stay out of SLVT.
     - Slow-corner path reports of the lane loop and a spine stage after placement; the SLVT share check.

Second reading
--------------

A second reading of the plan and the requirements found the cases below.
Nothing was run for it; each case was worked against the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The reset synchronizer's asynchronous assertion drives synchronous resets with no setup relation to the clock, so some flip-flops of a program write clear and others do not, and instruction 0 is overwritten.
     - serious
     - Each reset synchronizer's output passes two more flip-flops without asynchronous reset. Only that output is the domain's synchronous reset and the status that related domains read.
     - The reset synchronizer wrapper; ``test=reset_core`` with program store contents checked after the reset.
   * - Clearing crossing toggles on one domain's reset makes the receiver load a value that the reset is returning to its default, or sample a changing 64-bit time.
     - serious
     - Receivers block loads while the sender's synchronized reset status or their own reset is active, and track the toggle meanwhile. The status leads the cleared toggle by the two extra reset flip-flops.
     - ``test=reset_lite`` and ``test=reset_time`` after an odd and an even number of set writes.
   * - A core reset clears the ``PROG_LEN`` copy while capture stays enabled, or a lite reset followed by a quick re-enable changes the copy while windows are in the lanes.
     - serious
     - The copy is marked stale by a core reset or a capture disable. With a stale copy and capture enabled, no packet is admitted until the pipeline is idle, and then the copy is loaded.
     - ``test=reset_core`` (capture left enabled through the reset) and ``test=reset_lite`` (re-enable before the drain ends).
   * - Tile ports have no budget and the tile clock no latency target, so each level closes alone and the paths fail when the tile is timed in the top.
     - serious
     - Every tile input and output is registered. The tile keeps 40% of the period at each edge and the top 60%, and the tile's insertion delay is 250 ps within 40 ps. Both levels are constrained with these figures.
     - The tile's SDC and port entries in its sign-off configuration; flat timing across the hierarchy.

Architecture changes
--------------------

Changes to the architecture after design work began are reviewed against the
requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At the first placement of the top, the spine between rows 0 and 1 carried the instruction and window buses twice, to a stage for rows 0 and 1 in the hub and on to a stage for rows 2 and 3 between rows 1 and 2, and the verdicts of 32 lanes in parallel. That is about 1,100 vertical wires against about 540 usable tracks in the 12 um channel, and the global route overflowed there.
     - serious
     - One trunk leaves a root register at the hub's top edge. Rows 0 and 1 take a stage beside their row and rows 2 and 3 share one between rows 1 and 2, so every tile port stays two registers from the program store. Verdicts load into hold registers beside each row and shift to the hub one lane a cycle in lane order. About 370 wires then pass between rows.
     - The top's global route overflow; ``test=workload``; assertions that the instruction reaches every tile port in the same cycle and two cycles after the sequencer, and that the verdict chain is empty when a pass's verdicts load.
