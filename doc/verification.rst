Derwent-PCF testbench
=====================

The top-level testbench ``pcf_tb`` checks ``pcf_top`` at its ports against the
Derwent-PCF specification and the interface specification. It instantiates the
design once, as ``dut``, with no parameter override, and never looks inside it.
Expected verdicts come from the reference model's test cases in
``tests/cases``. Everything else that a record, a counter or a register
response must hold is predicted by the bench from the specification. For the
packets and programs that the bench builds itself, its own window walk and
filter lane, written from the specification, give the window and the verdict.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/pcf_tb.sv``
     - clocks and resets, register port master, ingress MAC model, egress DMA model, scoreboard, time counter model, window walk and filter lane, and the runs
   * - ``tb/pcf_tb_pkg.sv``
     - constants, types and the record class

The bench files in ``tb/`` stay as they are. The build copies ``tb/``,
``model/`` and ``tests/`` to ``build/src`` (``build/1ghz/src`` for the 1 GHz
grade) and applies ``eco/count_held_tests.patch`` and then
``eco/top_repairs_tests.patch``, and the sign-off configurations read the
bench from that copy. This document describes the bench with both patches
applied.

The runs are methods of a class declared inside the module, so that the
simulator compiles each sequence once instead of once for every call. They set
the design's inputs through one process of the module, because a write from a
class method to a design input does not reach the design's combinational logic
in every simulator.

Running the bench
-----------------

The bench is compiled with ``rtl/pcf_pkg.sv``, the other ``rtl/*.sv`` files,
``model/fakeram_256x128.v``, ``model/fakeram7_64x28.v``, the clock gate cell
model in ``model/cells``, and the patched ``tb/pcf_tb_pkg.sv`` and
``tb/pcf_tb.sv`` of the build's copy. The bench
files set their own time unit of 1 ns and precision of 1 ps. It runs from the
repository's root.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, from the table below
   * - ``+seed=N``
     - 1
     - seed of every random choice, the ``clk_time`` phase included
   * - ``+period_ns=P``
     - 1.111
     - ``clk_core`` period in ns
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the test cases

Each failed check prints a line with ``ERROR``. A run stops after 20 of them,
at its watchdog, or at a register access that gets no ready or no response
within 1,000 ``clk_lite`` cycles. Its last lines then raise ``$error`` with the
first failure and print ``BENCH FAIL``. A run that finishes every check with no
failure prints ``BENCH PASS`` last. The watchdog is 80 us of simulated time,
40 us for ``limits``, 160 us for ``opcodes`` and ``random`` and 200 us for
``capture_stop``.

Clocks and resets
-----------------

``clk_core`` runs at ``+period_ns``. ``clk_lite`` toggles at every rising edge
of ``clk_core``, so it has twice the period and rising edges aligned with it.
``clk_time`` runs at 4 ns with a phase drawn from the seed. ``scan_en`` and
``scan_in`` are held at 0, and so is ``test_mode`` except in one step of
``registers``.

All three resets are asserted from time 0 and released in a random order,
except in ``reset_lite``, which powers on with the resets apart. There every
reset port is high for the first 12 cycles of ``clk_core``, then
``rst_core_n`` and ``rst_time_n`` are low for 20 cycles and released together
at a rising edge of ``clk_lite``, and 40 cycles later ``rst_lite_n`` is low
for 11 edges of ``clk_lite`` and released at an edge of ``clk_lite``.
Egress stays not ready and no output is judged until ``rst_core_n`` falls. In
every run ``rst_core_n`` is asserted no later than the first release of
``rst_lite_n``. A reset in mid-traffic is asserted at a random point of a
cycle. ``rst_core_n`` and ``rst_lite_n`` are released at a rising edge of
``clk_lite``, in the same cycle as the register access that must follow them,
and ``rst_time_n`` is released at a random time with the access at the next
edge of ``clk_lite``.
Reset lengths are drawn from 1 to 20 cycles of the reset's own clock.

Edges after a reset port falls are counted as 1, 2, 3 and so on, edge 1
being the first edge of the domain's clock after the fall. In every run the
bench follows ``rst_core_n`` and ``rst_lite_n`` through a model of the
synchronizer and the two flip-flops behind it, which puts the domain in reset
from edge 3 to the fourth edge after the port rises. At each of those edges
``s_axis_tready`` must be low, and so must ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid``. This check is left out while ``test_mode`` is high. In
addition, from the fifth cycle of a held ``rst_core_n`` ``s_axis_tready`` and
``m_axis_tvalid`` must be low, and from the fifth cycle of a held
``rst_lite_n`` the register port must raise no ready and no valid, with
``test_mode`` high or low. Control outputs must never be unknown once the
resets have acted. The egress model takes every beat that moves while
``rst_core_n`` is high and, once the port has been released after a reset,
at edges 1 to 3 after it falls, since the egress register takes the domain
reset only at edge 3.

Models
------

Register port master
~~~~~~~~~~~~~~~~~~~~

The master makes one access at a time, or a write and a read in the same
cycle. A write presents address and data together, or one of them up to three
cycles ahead, and fails if the slave takes them in different cycles or takes
one alone. ``s_axil_bready`` and ``s_axil_rready`` rise once the address is
taken, at once or up to three cycles later, and a response must stay unchanged
while it is held. Every
answered write updates the bench's mirror of the registers, the program store
and the time counter model, as the outcome table of the interface
specification gives.

Ingress MAC model
~~~~~~~~~~~~~~~~~

Packets are taken from the case in the order queued by the run. Each is sent
in 32-byte beats, byte 0 first, with ``s_axis_tkeep`` all ones except on the
last beat, where the ones are contiguous from bit 0, and ``s_axis_tuser`` set
to the packet's port on every beat. Bytes that ``s_axis_tkeep`` leaves out are
random. At line rate ``s_axis_tvalid`` is never low between beats or packets.
Otherwise a share of cycles drawn by the run is left idle, and a run can also
queue a set number of idle cycles before a packet. A beat is held until
``s_axis_tready`` takes it, and the bench fails if ingress takes packet starts
in two consecutive cycles.

In the bursts that the runs' table names as checked for start spacing, the
ring and the queue always have room, so ingress may hold only a packet start,
and only in the cycle after the previous start. A start still waiting two
cycles or more after the previous one fails, and so does any other beat that
waits. Cycles of such a burst are counted from its first packet start (edge
n). ``COUNT_HELD`` must read the same after the burst as before it.

Egress DMA model
~~~~~~~~~~~~~~~~

``m_axis_tready`` is always high, high in a percentage of cycles, held low, or
held low for a set number of cycles.
The model walks the byte stream of each ring by record header and checks:

* ``m_axis_tkeep`` contiguous from byte 0, a partial beat only with
  ``m_axis_tlast``, and a full beat never with it.
* ``m_axis_tlast`` only at a record boundary.
* A beat held unchanged while ``m_axis_tready`` is low.
* After a core reset, four markers with ``m_axis_tkeep`` and ``m_axis_tdata``
  zero and ``m_axis_tlast`` set, in ring order and before any other beat of
  the new epoch. A marker at any other time fails.
* A flush no sooner than ``FLUSH_CYCLES`` after the last beat of the newest
  packet in it and, while egress has not stalled, no sooner than
  ``FLUSH_CYCLES`` - 8 cycles after the ring's previous beat.

A marker discards the ring's bytes since its last flush, as the DMA engine
does. Every completed record goes to the scoreboard. The model also counts
egress beats, so that a run can compare the beats between two packet starts
with the cycles between them.

Scoreboard
----------

Each packet that the MAC model starts is admitted, discarded, or lost in a
core reset. The bench knows which from the times of its own capture enable
writes, resets and ``STATUS`` polls. A change of admission that the bench
cannot time to the cycle (a capture disable or lite reset under traffic, the
recovery after a core reset) opens an uncertain window: the packets whose first
beat lies within 6 cycles of it are admitted as a prefix (stop) or a suffix
(start) of the window, and ``COUNT_ADMITTED`` read at the next idle point
gives how many. Sequence numbers follow admission from 0 after each core reset,
and a record whose sequence number falls beyond an open window waits until the
window is resolved.

For each admitted packet with capture length ``c`` = verdict[15:0] and stored
length ``s`` = min(wire length, 9,600), the bench expects no record when ``c``
is 0, and otherwise a record on ring verdict[17:16] with:

* record length 16 + min(``c``, ``s``)
* stored length ``s``, the packet's port, and the cut flag set when the wire
  length is above 9,600
* the packet's first min(``c``, ``s``) bytes
* its sequence number, with the records of each ring in sequence order and none
  missing
* a stamp that the time counter held at some point from 16 ns plus two
  ``clk_core`` cycles before the packet's first beat was taken to three
  cycles after it
* unless the first beat was taken during a time reset or within 64 ns and
  four cycles after its release, a stamp that equals the value held at one of
  the two latest time edges that are followed by at least four core edges up
  to the one that took the first beat, as the specification's description of
  the time crossing gives (see "Stamp timing")

Stamps must not fall in admission order, except across a time reset or a
counter set.

The bench keeps its own ``COUNT_HELD``, as the reference model counts it. It
adds one for every ``clk_core`` cycle with ``s_axis_tvalid`` high and
``s_axis_tready`` low, and clears the count in every cycle in which the core's
reset is in force, which is when ``rst_core_n`` was low in any of the two to
four cycles before, or with ``test_mode`` high when the port is low. A
``COUNT_HELD`` read must give the count of some cycle from the one before the
address is taken to the data, because the register is two cycles behind the
port.

Time counter model
~~~~~~~~~~~~~~~~~~

The bench keeps the counter as a list of epochs: one starts at each time
reset, ``TIME_SET_HI`` write and ``TIME_INC`` write. Since the cycle in which
the time unit takes a change cannot be seen at the ports, each epoch starts at
some ``clk_time`` edge within a known range, from the access to its response
for a write and from the release to 8 edges later for a reset. A value is
accepted if some epoch could have held it in the allowed window, exactly for
epochs that start from a known value and within bounds for an increment change
whose starting value depends on the edge. During a time reset, and for 48 ns
after its release, the core's copy may keep a value from before the reset, so
the window then reaches back to the assertion. ``TIME_LO`` and ``TIME_HI``
reads are checked the same way, from the ``TIME_LO`` address to its data.

Stamp timing
~~~~~~~~~~~~

``clk_core`` edges fall on whole periods from time 0 and ``clk_time`` edges on
the run's phase plus whole periods, so the bench knows for every beat which
time edges the core can have loaded. It cannot see which edges move the
toggle, because that follows from the time reset's release, so it accepts the
two latest edges that qualify, and a third where a time edge meets a core edge
in the same picosecond. A stamp that matches also narrows the range of edges at
which its epoch can have started, and a later stamp that the narrowed range
does not allow fails. After a few stamps the range is a single edge, so a copy
loaded one cycle early or late shows as a stamp from the wrong edge.

Own packets and programs
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the two cases of a run, the bench keeps packets that it builds itself.
Each has chosen header layers (0 to 2 VLAN tags, 0 to 4 MPLS labels of either
type, then IPv4 with a chosen header length and fragment field, IPv6 with no
or one extension header, or a non-IP type), a chosen byte 0 and random bytes
elsewhere. Its window comes from the bench's walk, which follows the steps of
"Normalized header window". Its verdict for the program loaded comes from the
bench's lane, which follows "Filter instruction set" and "Lockstep execution",
the indexed load's X from the cycle before included. The walk and the lane are
held to ``windows.hex`` and to the verdicts of ``index.hex`` for every packet
of every case that a run loads, and any difference fails the run.

Checkpoints
~~~~~~~~~~~

A run stops its traffic at intervals and waits for ``STATUS.IDLE``. It then
resolves the open window, reads the six counters and checks them against the
packets sent since the last core reset and the bench's ``COUNT_HELD``, checks
that every expected record has
arrived whole, and checks the order of stamps. ``COUNT_DISCARDED`` is taken
within one of the bench's count at the first checkpoint after a core reset,
and exactly from then on (see "What is not covered").

Runs
----

Every run starts with a power-on reset, the four markers, and one packet with
capture disabled, which absorbs the parser's discard up to the first end of
packet after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Run
     - Case
     - Content
     - Specification sections and design review rows
   * - ``+test=workload``
     - workload
     - 64-instruction program, 4,000 minimum-size packets at line rate, egress never stalled. Prints ``FIGURE packets_per_kcycle N`` from the packet starts of the middle half of the run, and fails below 500, and prints that half's bounds as ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns`` for the power window. Start spacing is checked over the burst. Then, with the same program, 240 of the bench's own packets at line rate with start spacing checked, of 64 bytes except every fifth, which has 3 to 7 beats or an idle span of 1 to 6 cycles before it, so that the later starts shift by one cycle at each odd count (odd start spacing)
     - Pass schedule and throughput, Record format, Admission and ingress flow control, and the lane count row (figure)
   * - ``+test=headers``
     - headers
     - every segment at line rate, window digest programs. The first, fifth and seventh digests also run on 300 of the bench's own packets: IPv4 and IPv6 at each of the seven network header starts that tags and labels give, with each bit of both fragment offsets, IPv4 header lengths 4 to 6, every IPv6 extension header and a non-IP type, and both MPLS types behind 0 to 2 tags
     - Normalized header window, and the window bus row
   * - ``+test=opcodes``
     - opcodes
     - every segment at line rate, directed programs. Each program then runs in every lane (see "Lanes"), and so does the bench's own program of word and halfword loads whose last byte lies in the next 8-byte group
     - Filter instruction set, Lockstep execution, and the rows on X at instruction 0 and on the program counter
   * - ``+test=proglen``
     - proglen
     - segments of 1, 2, 3, 63 and 64 instructions at line rate, each at least 500 packets per 1,000 cycles, with start spacing checked in every segment of 64 packets or more. Then two bursts of 400 of the bench's own 64-byte packets on ring 0 under a 4-instruction program, with records of 56 and 72 bytes in turn and then of 49 and 79 bytes, and start spacing checked. Between the starts of packets 100 and 300 of each burst egress must move no fewer beats than there are cycles, less 4
     - Pass schedule and throughput, Admission and ingress flow control, and the odd program length row
   * - ``+test=limits``
     - limits
     - packets of 1 to 12,000 bytes, capture lengths 0 to 0xffff, at line rate, then the packets of 9,599 bytes and more with 30% idle cycles between beats, and those above 9,600 bytes again with capture disabled, where they are discarded and not counted as cut
     - Admission and ingress flow control (cut at 9,600) and Record format
   * - ``+test=backpressure``
     - mixed, workload
     - egress held until ingress stops for 400 cycles, first with mixed packets (the ring fills) and then with minimum-size packets (the queue fills), released, every record checked, with ``COUNT_HELD`` at least 400 while ingress is held. Then the workload's program and packets at line rate in five bursts, each with one egress stall after 300 to 324 packets and 400 packets behind it: four of 64 cycles at four phases of the pass, where ``s_axis_tready`` must never fall from the stall to the end of the burst, and one of 500 cycles, which must hold ingress. ``COUNT_HELD`` is read before each of these bursts, at its stall and after it, and must not rise over a 64-cycle stall and must rise over the 500-cycle one. Each burst is followed by a checkpoint. Then three bursts of the bench's own 64-byte packets at line rate with egress never stalled, under a 7-instruction program that takes the ring from byte 4 and the capture length from byte 5: 2,000 packets on ring 1 with capture lengths in pairs of c and 96 - c, c drawn from 32 to 64 for each pair, 1,000 such packets on random rings, and 1,000 with capture lengths of 56 and 40 in turn on random rings. Records are 48 to 80 bytes long and 64 on average. Start spacing is checked, ``COUNT_HELD`` must not rise over a burst, and between the starts of the packets at a quarter and at three quarters of each burst egress must move no fewer beats than there are cycles, less 4. Last, random egress stalls at line rate
     - Pass schedule and throughput, Admission and ingress flow control, Payload buffer and compactor (queue depth), and the ingress overrun row
   * - ``+test=reset_core``
     - mixed
     - four core resets at random points of line-rate traffic with random egress stalls, capture left enabled, the third held while core state is accessed. Then ingress held for 200 cycles by an egress stall and a core reset with records in flight and the MAC between packets, after which ``COUNT_HELD`` reads 0, and a core reset while ingress is held and the MAC is in mid-packet. Last, four core resets of 1 to 20 cycles at line rate with egress always ready, each of which must find a beat offered at edge 3. A ``COUNT_ADMITTED`` or ``COUNT_HELD`` read, in turn, comes in the first cycle after each reset, and registers and program store are checked afterwards
     - Reset table (``rst_core_n``), Clocks, resets and modes (no transfer in reset), the rows on cut records, accesses in reset and the first stamp, and the first and third rows of the second reading
   * - ``+test=reset_lite``
     - mixed
     - power-on with the resets apart (see "Clocks and resets"). The register port is idle, with ``s_axil_bready`` and ``s_axil_rready`` low until the release of ``rst_lite_n`` and high for 40 edges of ``clk_lite`` after it, at which neither ``s_axil_bvalid`` nor ``s_axil_rvalid`` may be high, since no access was taken. An ``ID`` read must then answer OKAY with the ID. Then four lite resets in traffic after one or two increment and set writes, a ``CONTROL`` or ``COUNT_HELD`` read, in turn, in the first cycle after each, register defaults, the drain of the packets in flight, time read across the reset. In two rounds capture is enabled again before the drain ends and the next packets run with ``PROG_LEN`` 1
     - Reset table (``rst_lite_n``), Program length, the outcome table, the rows on crossing resets and ``PROG_LEN``, and the second and third rows of the second reading
   * - ``+test=reset_time``
     - mixed
     - five time resets in traffic after one or two increment and set writes, a ``TIME_SET_HI`` write or ``TIME_LO`` read in the first cycle after each of the first four and a ``COUNT_HELD`` read after the fifth, one held reset with time accesses inside it, one that comes while a ``TIME_INC`` write waits, and the writes again afterwards
     - Reset table (``rst_time_n``), Crossings, the rows on crossing resets and accesses in reset, and the second row of the second reading
   * - ``+test=capture_stop``
     - workload, proglen
     - nine stops of a 64-instruction program at line rate, aimed at pass cycles 0, 20 and 63: by capture disable with egress running, by capture disable with egress held for 10,000 cycles, and by ``rst_lite_n`` alone with a 63-instruction program whose word 63 accepts all. Program reads and writes and ``PROG_LEN`` writes during capture expect SLVERR, and a new program after each stop expects OKAY
     - Pass schedule, Program length, the outcome table, and the rows on capture stop, ``PROG_LEN`` and program reads
   * - ``+test=registers``
     - workload
     - reset values, ignored address bits, unmapped offsets, writes to read-only registers, write strobes, ``PROG_LEN`` limits, time reads across the low half's wrap and with a fractional increment, a write and a read in the same cycle, skewed address and data, slow ready, program store write and read-back, the held low word, refusals with capture enabled and with the pipeline busy (with ``STATUS`` showing the stale program length copy), ``COUNT_ADMITTED`` while counting, held core, time and lite resets, a program write and a program read with a core reset asserted as their address is taken, and a core, a time and a lite reset with ``test_mode`` high, each with an access in the first cycle after it (``COUNT_HELD`` after the held time reset). With capture disabled and the pipeline idle, 64-byte packets back to back with one idle cycle after every 40, which turns the stream's phase against ``clk_lite``, and at random moments of the stream 40 ``PROG_LEN`` and ``PROG_HI[5]`` writes, 20 ``STATUS`` reads and 10 ``PROG_HI[5]`` reads, which must answer OKAY, with ``STATUS`` 0x01 under mask 0x1f and the stored word. Eight accesses across a lite reset released at edge 6 to 22, ``TIME_SET_LO`` writes and ``ID`` reads in turn: four raised after edge 1, which must be taken after the reset and answered, and four raised before the fall and taken by edge 2, whose response the host holds back until the release. These must get SLVERR (read data 0) at the fifth or sixth edge after the release, before an ``ID`` read raised at the release is taken, and the write may or may not have taken effect
     - Register map (edges of a lite reset), the outcome table, the accesses in reset row, and the reset rows of Clocks, resets and modes
   * - ``+test=random +seed=N``
     - mixed
     - ten steps, each a burst with random idle cycles and egress stalls and one of: core reset, lite reset, time reset with writes after it, capture stop, time read, ``STATUS`` read
     - all of the above, in random order

Pass cycles
~~~~~~~~~~~

Pass cycles cannot be seen at the ports. ``capture_stop`` times each stop from
the cycle in which the first packet's first beat is taken at line rate, with
an idle pipeline before it: the ``CONTROL`` write or the lite reset is issued
3 cycles before cycle 256 + 0, 20 or 63 after that beat. Passes follow each
other without a gap under line-rate traffic, so the stop lands at a fixed pass
cycle, but that cycle is the aimed one shifted by the design's latency from a
first beat to the first pass start, modulo 64, and by up to one cycle of
``clk_lite`` alignment. The three stops of each kind therefore fall at three
pass cycles that are 20, 43 and 1 cycles apart, not exactly at 0, 20 and 63.

Lanes
~~~~~

A pass of ``P`` cycles fills lanes 0 to ``P / 2 - 1``, and a window reaches
lane ``l`` only when ``l`` windows went before it in its pass. The opcodes
case's programs are mostly shorter than 63 words and its packets mostly longer
than 64 bytes, which arrive more slowly than the window bus takes them, so the
upper lanes would never run them. After each segment of ``opcodes``, the
program is therefore moved to the end of the store behind a ``ja`` from word 0,
which changes none of its results, and run with ``PROG_LEN`` 64 on 64-byte
packets of the bench at line rate. Packet ``k`` of the sweep has byte 0 equal
to selector ``(k mod 32 + k / 32) mod n``, the selectors being the byte 0
values of the segment's ``n`` packets. Most passes then carry 32 windows, and
lane ``l`` of the sweep's pass ``q`` takes selector ``(l + q) mod n``. A sweep
has up to five passes, and eight for the bench's own load program. Programs of
63 and 64 words run as loaded. Over the run, each of lanes 0 to 29 executes
about 200 to 330 programs and lanes 30 and 31 about 150 and 60, where the case
segments alone reach lanes 0 to 19.

Queue depth
~~~~~~~~~~~

The bursts of ``backpressure`` with one egress stall each check the depth that
the specification derives for the metadata queue. The queue's count cannot be
seen at the ports, so its peaks below were read in separate simulations of the
workload, program length and backpressure runs (seed 1) with a monitor bound to
the queue, outside sign-off. The cycles without ready are the bench's own
figures. The runs at the 1.111 ns and the 1.000 ns core period gave the same
counts and the same cycles. The last column is the same run
at a depth of 105, where the check fails as it should.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Peak queue count
     - Cycles without ``s_axis_tready``
     - Same, with 105 entries
   * - line rate, egress never stalled (``workload``, ``proglen``)
     - 71
     - not counted
     - not counted (peak count 71)
   * - 64-cycle stall after 300, 308, 316 and 324 packets
     - 104, 102, 103, 104 (71 before each stall)
     - none
     - 1, 0, 0 and 1
   * - 500-cycle stall
     - 106 (full)
     - 435
     - 437

After each 64-cycle stall the count stays about 32 above its line-rate level
until the burst ends, because the compactor then takes exactly 32 packets
every 64 cycles, as many as arrive. In the first and last bursts the count is
101 when egress resumes and peaks at 104, one above 71 + 32, 206 and 128 cycles
after the stall ends. In the other two it peaks within 5 cycles of the end.

Interpretations
~~~~~~~~~~~~~~~

Where the specifications leave a choice, the bench accepts each reading:

* The value of ``TIME_INC`` after a write answered SLVERR because the time
  domain entered reset first may be the old or the new one.
* An access in the first cycle after a reset ends may find the domain still in
  its synchronizer. It may answer SLVERR (with read data 0) or OKAY, and an
  OKAY must have taken effect.
* A program write or read whose address is taken just before ``rst_core_n``
  is asserted may answer SLVERR or OKAY. After SLVERR the word may hold the
  old or the new value, because the store can take the write before the reset
  reaches the register port. The design answers SLVERR and keeps the new word.

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks run the twelve runs on the
RTL, for ``pcf_top`` and for ``pcf_tile`` where it stands as ``u_tile_w0``.
The table gives the partial sign-off runs of lock, design, bench, coverage and
mutants at each level on the RTL without ``COUNT_HELD`` and the four repairs
(105-entry queue), with the bench before both patches
(``runs/top-09-queue-depth-and-stamp-timing.rst``). Coverage and mutants have
not been run on the current RTL with the patched bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants over all modules
     - Mutants in control logic
   * - ``pcf_top``
     - 1,384 of 1,384
     - 611 of 611
     - 30 of 30
     - 20 of 20, and one more proved equivalent
   * - ``pcf_tile``
     - 1,384 of 1,384
     - 611 of 611
     - 29 of 30
     - 20 of 20

At the top, ``u_time_to_core.toggle_seen`` inverted is caught only by the
stamp timing check (see "Stamp timing"). It makes the core load the held time
in every cycle except the one after the synchronized toggle moves, so the copy
changes one or two cycles early. The mutant check's run caught it
(``test=reset_lite`` failed), and each of the twelve runs fails on it in a
simulation of a scratch copy outside sign-off.

In release 1.5's top one drawn mutant of the control logic survives (run
``top-18``, 19 of 20): ``u_compactor.idle`` of a ring is not cleared when a
chunk or tail of that ring issues. The ring then flushes its partial beat
``FLUSH_CYCLES`` after the previous clear instead of after the last chunk.
The bench checks a flush only against the last beat of the ring and the end
of the packet that it closes, with 8 cycles of slack. Why no run caught it was
not analysed, and no test was added for it.

One drawn mutant survives in the tile, and no input at the ports can reveal
it:

* ``u_decode.store_a`` stuck at 1 where it forms ``scratch_access``. Every
  instruction then selects a scratch word for reading, but the read data
  reaches A or X only for ``ld M[k]`` and ``ldx M[k]``, which select that word
  anyway, and scratch writes are enabled by ``store_a`` and ``store_x``
  themselves. No output changes. The mutant check's proof ended undecided at
  its frame bound.

``scratch_access`` is a power-saving enable. It holds the scratch word select
(``ex_scratch_select``, shared by the tile's four lanes) at zero for
instructions that use no scratch word, so that the select register and each
lane's 16-to-1 read multiplexer of 32 bits stay still. The power it saves is
estimated from the power check of the tile's last whole sign-off run
(``tile-06c``), which takes the workload's activity at ``u_tile_w0`` at the
typical corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - select bit toggles a 64-cycle pass, with the enable
     - 40
     - the workload program, 20 of whose 64 instructions use a scratch word (that run's activity gives the same, 5.6e8 a second)
   * - the same, with the select always open
     - 88
     - the low four bits of k of every instruction
   * - switching power of the select register
     - 0.79 uW at 40 toggles a pass
     - power check, instance table
   * - energy of one output toggle of the tile's AND, OR, AO and OA cells
     - 1.1 fJ
     - power check, their power over their output toggle rate (6,722 cells)
   * - multiplexer node toggles a select toggle
     - about 62
     - workload run with and without the enable, in a separate simulation with a monitor bound to each lane's scratch words: per tile 6,049 more select toggles gave 112,946 more toggles of the AND terms and 36,554 more of the read data, and the three OR levels between them are taken at the mean of the two

The 48 extra select toggles a pass come to 6.75e8 a second, which cost about
1 uW in the select register and about 46 uW in the multiplexers, so the enable
saves about 0.05 mW a tile, 1.1% of the 4.2 mW that the power check gives the
tile, and 0.4 mW over the eight tiles. The OR levels are the weakest figure,
because their toggles were not counted.

What is not covered
-------------------

* Scan: ``scan_en`` stays low. ``test_mode`` is high only for the resets of
  one step of ``registers``, with no traffic.
* The header window is checked only through the verdicts of programs, the
  cases' and the bench's own. Lane and tile ports, window halves and swaps are
  not seen.
* Exact pass cycles, and the internal assertions that the design review asks
  for (window written by the end of the next pass, no beat written into a full
  ring, each shadow half written once between swaps).
* The upper bound on flush time (``FLUSH_CYCLES`` + 8) is not measured. A
  ring that never flushes fails at the next idle point.
* ``TIME_INC`` and program writes without all four strobes.
* The discard after a core reset, counted as one packet in
  ``COUNT_DISCARDED``. The bench takes the first count after a core reset
  within one of its own.
* The cycle in which a packet is counted in ``COUNT_ADMITTED`` or
  ``COUNT_DISCARDED``. A ``COUNT_ADMITTED`` read while counting must include
  every packet whose first beat was taken 16 cycles or more before the read
  address, and none taken after the read data.
* Counter wrap at 2^32, and stamps near 2^64 ns.
* Scratch words kept across passes, which depend on the lane a packet lands
  in.
* Any ``clk_lite`` other than ``clk_core`` divided by two, which the bench
  always derives from it.
* The cycle of the time copy's load for first beats taken during a time reset
  or within 64 ns and four cycles after its release, whose stamps are held
  only to the window. Which time edges move the toggle, which the bench cannot
  tell apart.
* The queue's occupancy. The bench sees only whether ingress is held, and the
  peak counts in "Queue depth" were read in a separate simulation.
* Start spacing outside the bursts named in the runs' table. The odd start
  spacing burst follows one fixed pattern of idle spans and packet lengths.
* Egress capacity for record lengths other than those of the program length
  and backpressure runs. The check allows 4 beats fewer than cycles over 400
  to 2,000 cycles, so a loss below 1% (0.2% in the longest burst) passes.
* A stray register response after power-up that depends on the state at
  power-up. The power-on with the resets apart finds one only when the start
  state holds it. The sign-off command's RTL runs start every register at 0,
  and its gate-level runs start from three random states and from all ones.
* Program and ``PROG_LEN`` writes under traffic with capture disabled use
  64-byte packets only, and write and read word 5 alone. ``PROG_LO`` is
  written before the stream, not during it.
* A domain reset that lasts beyond the fourth edge after the release. The
  ready check ends at that edge, so a port that stays silent longer passes
  it. The check is not made while ``test_mode`` is high.
* A response across a lite reset raised one edge late, because SLVERR is
  accepted at the fifth or the sixth edge after the release.
* An early access across a lite reset taken at edge 2. Every early access of
  the recorded runs was taken at edge 1.
* An access across a lite reset while the core domain is also in reset, which
  gets no response.
* A lite reset's fall within the synchronizer's setup time before an edge,
  which moves edges 2 and 3 by one and cannot arise in RTL simulation.
* Across a lite reset only ``TIME_SET_LO`` writes and ``ID`` reads.
