Derwent-PCF specification
=========================

Derwent-PCF is the packet capture filter engine of a dual-100GbE capture card.
It takes the MAC's merged 256-bit AXI4-Stream, stamps and parses every packet,
runs a classic BPF filter program on a 64-byte normalized header window in one
of 32 lanes, and sends the packets that pass, truncated and behind a 16-byte
record header, to the DMA engine as one packed stream for each of four host
rings.

The engine is built in ASAP7 at 900 MHz as two hardened levels. ``pcf_tile``
holds ``TILE_LANES`` filter lanes and is placed eight times. ``pcf_top`` holds
the rest of the logic and all six SRAMs. The ports and registers are given in
the interface specification.

A second speed grade (release 1.2) runs ``clk_core`` at 1.000 ns and
``clk_lite`` at 2.000 ns, with the same function, outline, pins and bumps as
release 1.1, the same port delays at the stream and AXI4-Lite ports, and 500
Mpps at 0.5 packet a cycle. This specification gives the 900 MHz figures; the
grade's clocks, latencies, power and IR drop are in the integration notes
(Release 1.2, the 1 GHz grade).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Content
   * - Ingress and parser
     - top
     - core
     - boundary registers, admission, header walk, window assembly, start-of-packet stamp
   * - Timestamp unit
     - top
     - time
     - 64-bit nanosecond counter with a fractional increment, crossings to and from it
   * - Register file and program store
     - top
     - lite, core
     - AXI4-Lite slave, control, counters, two ``fakeram7_64x28``
   * - Pass sequencer and spine
     - top
     - core
     - instruction fetch, window distribution, verdict collection, pipeline registers
   * - Payload buffer
     - top
     - core
     - four ``fakeram_256x128`` as one ring of 512 beats
   * - Metadata queue
     - top
     - core
     - stamp, length, port, flags and verdict of each packet in flight, 106 entries
   * - Compactor
     - top
     - core
     - truncation, record header, byte packing, four ring accumulators
   * - Filter tile
     - tile
     - core
     - ``TILE_LANES`` lanes, window input, instruction decode, verdict registers

``TILE_LANES`` is a localparam of the package ``pcf_pkg`` and is 4. The tile is
instantiated without parameter overrides, so the package is the only place
where the lane count is set. Eight tiles of four lanes give 32 windows a pass,
the least that meets the rate, and an elaboration check requires
``8 * TILE_LANES >= 32``.

Sizes
~~~~~

The planned size of each level is twice its own cell count at the first
synthesis, so that the metadata queue is sized by the traffic it must absorb
and not by a cell count. Synthesis may give up to 1.5 times the planned size.
About 224,000 instances are placed in all, eight tiles and the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Placed instances
     - Routed instances
   * - ``pcf_tile``
     - 36,000
     - 17,871
     - 19,358
     - 20,702
   * - ``pcf_top``
     - 100,000
     - 52,165
     - 60,269
     - 79,089
   * - Total, eight tiles and the top
     -
     -
     - 215,133
     - 244,705

The routed counts include the clock trees, the scan lockup latches and the
hold delay cells. The figures come from the layouts of runs ``tile-09`` and
``top-14``.

Filter instruction set
----------------------

An instruction is 56 bits: opcode [55:48], jt [47:40], jf [39:32] and k [31:0].
The opcode is the classic BPF code. Each lane has the accumulator A, the index
register X, 16 scratch words M[0..15], a program counter, two 512-bit window
buffers, and a 14-bit length and 1-bit port beside each buffer. A, X and the
scratch words are 32 bits. Window loads are big-endian: byte ``o`` of the
window is the first byte of a halfword or word loaded at ``o``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Mnemonic
     - Operation
   * - 0x00
     - ``ld #k``
     - A = k
   * - 0x20, 0x28, 0x30
     - ``ld [k]``, ``ldh [k]``, ``ldb [k]``
     - A = word, halfword or byte of the window at k
   * - 0x20 with k = 0xfffff008
     - ``ld #ifindex``
     - A = MAC port of the packet (0 or 1), as in the Linux ancillary load of the interface index
   * - 0x40, 0x48, 0x50
     - ``ld [x+k]``, ``ldh [x+k]``, ``ldb [x+k]``
     - A = word, halfword or byte of the window at X+k
   * - 0x60
     - ``ld M[k]``
     - A = M[k mod 16]
   * - 0x80
     - ``ld len``
     - A = packet length
   * - 0x01
     - ``ldx #k``
     - X = k
   * - 0x61
     - ``ldx M[k]``
     - X = M[k mod 16]
   * - 0x81
     - ``ldx len``
     - X = packet length
   * - 0xb1
     - ``ldxb 4*([k]&0xf)``
     - X = 4 times the low nibble of window byte k
   * - 0x02, 0x03
     - ``st M[k]``, ``stx M[k]``
     - M[k mod 16] = A, or X
   * - 0x04, 0x0c
     - ``add``
     - A = A + k, or A + X
   * - 0x14, 0x1c
     - ``sub``
     - A = A - k, or A - X
   * - 0x44, 0x4c
     - ``or``
     - A = A | k, or A | X
   * - 0x54, 0x5c
     - ``and``
     - A = A & k, or A & X
   * - 0x64, 0x6c
     - ``lsh``
     - A = A << k, or A << X; 0 if the amount is 32 or more
   * - 0x74, 0x7c
     - ``rsh``
     - A = A >> k, or A >> X (logical); 0 if the amount is 32 or more
   * - 0x84
     - ``neg``
     - A = -A
   * - 0xa4, 0xac
     - ``xor``
     - A = A ^ k, or A ^ X
   * - 0x05
     - ``ja``
     - pc = pc + 1 + k
   * - 0x15, 0x1d
     - ``jeq``
     - pc = pc + 1 + (A == k, or X ? jt : jf)
   * - 0x25, 0x2d
     - ``jgt``
     - as ``jeq`` with A > operand, unsigned
   * - 0x35, 0x3d
     - ``jge``
     - as ``jeq`` with A >= operand, unsigned
   * - 0x45, 0x4d
     - ``jset``
     - as ``jeq`` with (A & operand) != 0
   * - 0x06
     - ``ret #k``
     - the lane ends with k
   * - 0x16
     - ``ret a``
     - the lane ends with A
   * - 0x07
     - ``tax``
     - X = A
   * - 0x87
     - ``txa``
     - A = X

Arithmetic wraps at 32 bits. Every other opcode, multiply, divide and modulo
among them, ends the lane with 0.

Apart from ``ld #ifindex``, a load of ``n`` bytes at offset ``o`` reads the
window only when ``o + n <= 64``, with ``o`` formed at full width (X + k as a
33-bit sum). Otherwise the lane ends with 0. ``ldxb`` follows the same rule
with ``n`` = 1.

Jump targets are formed at full width: pc + 1 + jt, pc + 1 + jf, or pc + 1 + k
for ``ja``. A lane whose target is at or beyond the program length, or whose
program counter passes the last instruction without a return, ends with 0.

The value a lane ends with is its verdict. Bits [15:0] are the capture length
in bytes and bits [17:16] the host ring. A capture length of 0 drops the
packet. The other bits are ignored.

Lockstep execution
~~~~~~~~~~~~~~~~~~

The sequencer issues instruction ``i`` in pass cycle ``i``, and every lane sees
it in the same cycle. A lane executes the instruction when its program counter
equals ``i`` and it has not ended. A, X, M and the program counter are updated
in that cycle, so the next instruction reads the new values. At the start of
every pass, A, X and the program counter are 0 and the lane has not ended. The
scratch words keep their values from the previous pass and must be written
before they are read. After a core reset they hold no defined value.

The offset X + k of an indexed load at instruction ``i`` is formed one cycle
ahead, in pass cycle ``i - 1``, from X as it stood before instruction ``i - 1``
executed. For ``i`` = 0 it is formed with X = 0. The program compiler never
places an indexed load right after an instruction that writes X. A program
that does so gets the older X, and the reference model gives the same result.

Normalized header window
------------------------

The parser reads the first 128 bytes of each packet and builds a 64-byte
window. Multi-byte fields are in network order. Bytes past the end of the
packet read as 0 during the walk.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-5
     - destination MAC address
   * - 6-11
     - source MAC address
   * - 12-13
     - network EtherType (see below), 0 when an MPLS stack hides it
   * - 14-15
     - TCI of the outer VLAN tag, 0 if absent
   * - 16-17
     - TCI of the inner VLAN tag, 0 if absent
   * - 18-21
     - first MPLS label stack entry, 0 if absent
   * - 22
     - flags (see below)
   * - 23
     - transport protocol: the IPv4 protocol or the IPv6 next header after the extension headers, else 0
   * - 24-39
     - IPv6 source address, or IPv4 source address in 24-27 with 28-39 zero
   * - 40-55
     - IPv6 destination address, or IPv4 destination address in 40-43 with 44-55 zero
   * - 56-63
     - first 8 bytes of the transport header, 0 if not found

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 0
     - outer VLAN tag present
   * - 1
     - inner VLAN tag present
   * - 2
     - MPLS present
   * - 3
     - IPv4
   * - 4
     - IPv6
   * - 5
     - transport header found, bytes 56-63 valid
   * - 6
     - later fragment (fragment offset not 0); no transport header
   * - 7
     - walk incomplete: a byte it needed lies at or beyond the end of the packet or byte 128, or a limit below was reached

The walk, with ``b(i)`` the byte at ``i`` (0 at or beyond the packet's length or
byte 128), ``b16`` and ``b32`` big-endian, and ``need(i)`` setting flag 7 when
``i`` is at or beyond the packet length or 128 (the walk goes on with the zero
bytes until a step ends it):

#. ``type = b16(12)``, ``need(13)``, ``p = 14``.
#. If ``type`` is 0x8100 or 0x88a8: the outer TCI is ``b16(p)``, flag 0 is
   set, ``type = b16(p + 2)``, ``need(p + 3)`` and ``p = p + 4``. Then once
   more for the inner tag and flag 1. After two tags the next type is taken as
   it is.
#. If ``type`` is 0x8847 or 0x8848: flag 2 is set and bytes 18-21 take
   ``b32(p)``. Up to four label stack entries are walked: each calls
   ``need(p + 3)``, and ``p = p + 4``; the walk leaves the stack after the entry
   whose bit 8 (bottom of stack) is set. With no bottom in four entries, flag 7
   is set and the walk ends. After the stack, ``need(p)``; a first nibble
   ``b(p) >> 4`` of 4 makes ``type`` 0x0800, of 6 makes it 0x86dd, and any other
   ends the walk.
#. Bytes 12-13 take ``type``. ``l3 = p``. A walk that ended in the MPLS step
   leaves bytes 12-13 zero.
#. IPv4 (``type`` 0x0800): flag 3 is set, ``need(l3 + 19)``, byte 23 takes
   ``b(l3 + 9)``, and the addresses ``b32(l3 + 12)`` and ``b32(l3 + 16)``. With
   IHL ``b(l3) & 0xf`` below 5, flag 7 is set and the walk ends. With fragment
   offset ``b16(l3 + 6) & 0x1fff`` not 0, flag 6 is set and the walk ends.
   Otherwise ``l4 = l3 + 4 * IHL``.
#. IPv6 (``type`` 0x86dd): flag 4 is set, ``need(l3 + 39)``, the addresses are
   the 16 bytes at ``l3 + 8`` and ``l3 + 24``, ``nh = b(l3 + 6)`` and
   ``l4 = l3 + 40``. Up to three extension headers are walked, each with
   ``need(l4 + 1)``:

   * 0, 43 and 60: ``nh = b(l4)``, ``l4 = l4 + 8 * (b(l4 + 1) + 1)``.
   * 44: ``need(l4 + 3)``; with ``b16(l4 + 2) >> 3`` not 0, byte 23 takes
     ``b(l4)``, flag 6 is set and the walk ends; otherwise ``nh = b(l4)``,
     ``l4 = l4 + 8``.
   * 51: ``nh = b(l4)``, ``l4 = l4 + 4 * (b(l4 + 1) + 2)``.

   Byte 23 takes the final ``nh``. If it is still 0, 43, 44, 51 or 60 after
   three headers, flag 7 is set and the walk ends. With ``nh`` = 59 the walk
   ends.
#. Any other ``type`` ends the walk.
#. Transport: with ``l4 + 8 <= min(length, 128)``, flag 5 is set and bytes
   56-63 take ``b(l4)`` to ``b(l4 + 7)``. Otherwise flag 7 is set.

The window keeps the packet's stored length (at most 9,600, see below) and
port beside it, for ``ld len`` and ``ld #ifindex``.

Pass schedule and throughput
----------------------------

A pass lasts ``PROG_LEN`` cycles rounded up to an even number, and at least 2.
An added cycle issues no instruction. The next pass starts in the following
cycle. Passes run whenever a window is waiting or executing, whether capture
is enabled or not, and never wait for a full batch.

Windows for the next pass are written into the lanes' shadow buffers during
the current one. A window takes two cycles of the window bus (half 0, then half
1), starting on an even pass cycle. A pass of ``P`` cycles therefore carries
``P / 2`` windows, into lanes 0 to ``P / 2 - 1`` in arrival order, which gives
0.5 packet a cycle for every program length. Lane numbers count by row, west
before east: tile ``u_tile_w0`` holds lanes 0 to 3, ``u_tile_e0`` lanes 4 to 7,
``u_tile_w1`` lanes 8 to 11, and so on to ``u_tile_e3``.

The buffers swap with instruction 0 (``insn_first``). A window half written in
the cycle of the swap goes to the new shadow buffer. A lane whose shadow
buffer was not written in both halves since the last swap is idle for the pass
and gives no verdict.

The window bus and the instruction broadcast run up the spine as one bus,
with the same register stages to every tile, so a window half sent in pass
cycle ``c`` is written in pass cycle ``c`` at every tile.

.. list-table::
   :header-rows: 1

   * - Stage
     - Capacity at 900 MHz
     - Line rate of minimum-size packets
   * - Ingress
     - 1 beat a cycle
     - 2 beats a packet, 0.5 packet a cycle
   * - Parser
     - 1 packet every 2 cycles
     - 0.5
   * - Window bus
     - 2 cycles a window
     - 0.5, fully used
   * - Filter
     - 32 windows a 64-cycle pass
     - 0.5
   * - Payload buffer
     - one 512-bit write and one 512-bit read every 2 cycles
     - 1 beat a cycle each way
   * - Egress
     - 32 bytes a cycle
     - 16 bytes plus the capture length a packet

Egress keeps up at 0.5 packet a cycle while the mean record is at most 64
bytes, that is a mean capture length of 48 bytes. Above that, the compactor
stalls and the payload buffer applies backpressure at ingress.

Program length
~~~~~~~~~~~~~~

The core keeps its own copy of ``PROG_LEN``. The copy is marked stale by a core
reset and by capture disable. While capture is enabled and the copy is stale,
no packet is admitted. Once the pipeline is idle, the copy is loaded from the
register and is no longer stale. A lite reset or a register write therefore
never changes a pass in progress, and packets admitted after a stop always run
with the length that software set.

The pipeline is idle when no admitted packet is being received, no window
waits or executes, the payload ring and the metadata queue are empty, and every
ring accumulator has been flushed. A packet that is not admitted is discarded
as it arrives and never makes the pipeline busy. ``STATUS.IDLE`` shows it.

Floorplan
---------

The tile stands north-south at twice its width, so that all its ports fit on
its east edge, which faces the spine. Its core is sized from the synthesized
cells, with flip-flops counted as the scan cells that replace them, at the
starting utilization of 52%. The first synthesis gave 17,859 cells, and the
core came to 61.452 by 123.120 um inside a 1.08 um margin, for a die of
63.612 by 125.280 um. With taps and placement repair the placed tile holds
54.3% of its core, and 56.4% after the clock tree and hold repair (run
``tile-07``). Ports lie on M4 and M6, alternating, in the order of the
interface specification from south to north. Signals use M1 to M6.

The top's die is a whole number of 40 um bump pitches each way, so that every
bump lands inside it: 160 by 720 um, four pitches by eighteen. Two columns of
four tiles stand either side of the 12 um spine, 4 um apart, over a hub of 200
um at the south. The width is two tiles, the spine and two 4 um margins
(2 x 63.6 + 12 + 8 = 147 um, within four pitches). The height is the hub, four
rows of 125.3 um and three 4 um gaps (200 + 501 + 12 = 713 um, within eighteen
pitches). West tiles are placed R0 and east tiles MY, so every tile's ports
face the spine in the same bit order. The 1 GHz grade's spine is 16 um wide,
which misses the 12 um bound on channels between tiles, because its top's
global route did not close at 12 um; its columns each stand 2 um further out,
inside the same die.

The hub is sized by its SRAMs and its cells. The four payload SRAMs, 16.7 by
84 um each, stand as two facing pairs one above the other at the east of the
hub, near the egress pins, with a shared 18 um channel for their datapath,
the lower pair 14 um above the core's edge. The program store's two SRAMs sit
at the spine's root and face each other across a 14 um channel. The parser and ingress lie in the west of the hub near the ingress
pins, and the register file and time unit by the west edge. The top's own
cells cover about 15,200 um2 after routing, 35% of the core that the tiles
and SRAMs leave free (the hub, the spine and the margins), and about 31% at
placement (release 1.3). The floorplan check holds the placed top to 25 to 40%, and every
channel between two facing tiles, across the spine or within a column, to at
most 12 um. Signals use M1 to M7, and M7 also runs over the tiles.

Power
-----

The package feeds VDD and VSS at bumps on a 40 um checkerboard, at
x = 20 + 40i and y = 20 + 40j um from the die's lower-left corner, VDD where
i + j is even. Each bump lands on M9 over a 16 um square. M9 runs north-south
and M8 east-west, 1.6 um straps every 4 um, VDD and VSS in turn. A bump's
square spans two straps of each rail, and only its own rail's pair is joined
to it (for a bump at x, VDD's at x - 6 and x + 2 um, VSS's at x - 2 and
x + 6 um, and the same in y on M8). M7
runs north-south over the whole cluster, a pair of 0.544 um straps every
5.4 um, and lands on the tiles' M6 straps and on the hub's M6 straps. Inside
the tile and the hub, M6 feeds M5 straps every 5.4 um, which feed the M1 and
M2 rails. The tile's supply pins are its M6 straps, so the top's M7 lands on
them in any row and in either orientation. The program store's SRAMs have a
denser mesh of their own, because their current density is about ten times
the hub's.

The limit is 3% of the supply at 1.25 times the peak power of the workload
run. Static drop scales with current, so that is 2.4% at the workload's power,
shared as 1.8% for the top, from the bumps to each tile's pins and its own
cells, and 0.6% inside the tile. Each tile copy is analysed against the feed
points that its position and orientation give, and its drop is the top's drop
at its pins plus its own. SRAM power is 8 mW per ``fakeram_256x128`` and 1.5 mW
per ``fakeram7_64x28``, since their models carry none.

Spine
-----

The spine runs north from the hub between the two tile columns and carries
the instruction broadcast, the window bus and the verdict return. The
instruction broadcast and the window bus leave the hub as one bus, the trunk,
from a root register at the hub's top edge beside the program store. A word on
the trunk holds the instruction with its pass flags, a window half with its
lane, length and port, and a window valid for each tile. The sequencer sends
both halves of a window straight from the head of the ingress window queue,
which is registered, into the root register.

Rows 0 and 1 take a register stage beside their own row, and rows 2 and 3
share one stage on the trunk between rows 1 and 2. The west and east tile of
a row share their row's stage. Every tile port is therefore two registers from
the program store's read data, and no stage drives more than 300 um of wire.
The stages of different rows hold the same values and are kept as separate
registers in synthesis, so that each can be placed beside its row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Place
     - Feeds
     - Longest wire driven
   * - root
     - ``u_spine.root_*``
     - hub's top edge, at the spine's root
     - the trunk
     - about 260 um, to the upper stage
   * - row 0
     - ``u_spine.row0_*``
     - beside row 0
     - ``u_tile_w0``, ``u_tile_e0``
     - about 65 um
   * - row 1
     - ``u_spine.row1_*``
     - beside row 1
     - ``u_tile_w1``, ``u_tile_e1``
     - about 65 um
   * - upper
     - ``u_spine.upper_*``
     - between rows 1 and 2
     - ``u_tile_w2``, ``u_tile_e2``, ``u_tile_w3``, ``u_tile_e3``
     - about 260 um, to the north end of row 3

Between neighbouring rows the spine carries the trunk or the upper stage's
outputs, about 350 wires, and the verdict chain's 19. The 12 um channel has
about 540 vertical tracks on M3, M5 and M7 once the power straps and the
router's reserve are taken out.

Verdict return
~~~~~~~~~~~~~~

Every tile reports the verdicts of the lanes that executed 3 cycles after
``insn_last`` is at its port, and all tiles report in the same cycle. Each row
loads the verdicts of its eight lanes into hold registers beside it
(``u_spine.row0_chain`` to ``u_spine.row3_chain``). The hold registers of all
rows form one chain in lane order, lane 0 of ``u_tile_w0`` nearest the hub,
which shifts one lane a cycle toward the hub. Verdicts therefore reach the
metadata queue in lane order, which is admission order, at most one a cycle,
and only the chain's valid bit and 18-bit value pass between neighbouring
rows. A pass of ``P`` cycles has at most ``P / 2`` verdicts, which leave the
chain in as many cycles, so the chain is empty when the next pass's verdicts
load.

The chain is cleared by its row's reset, which reaches the spine two cycles
after the core reset. A verdict that leaves the chain when none is due, such
as one of a pass cut by the reset, is dropped.

Pass timeline
~~~~~~~~~~~~~

Cycles count from the program store read of a pass cycle's instruction.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the sequencer reads the instruction from the program store
   * - 1
     - the read data, the pass flags and the window half sent with them enter the root register
   * - 2
     - the row and upper stages take them from the trunk
   * - 3
     - they are at every tile port, and the tiles' port registers take them
   * - 6
     - for the pass's last cycle, every tile reports its verdicts, 3 cycles after ``insn_last`` at its port
   * - 7
     - lane 0's verdict is at the head of the chain
   * - 8 + ``k``
     - lane ``k``'s verdict reaches the metadata queue

Admission and ingress flow control
----------------------------------

A packet is admitted when, at its first beat, capture is enabled, the core's
copy of ``PROG_LEN`` is not stale, and the core is not recovering from a reset.
A packet that is not admitted is accepted and discarded, and counted.

Ingress accepts at most one packet start in any two consecutive cycles, and
takes the ready signal low for one cycle after a one-beat packet when needed.
It also stops when the free space in the payload ring or the metadata queue is
no more than the transfers that its boundary registers can still accept, so
that no accepted beat is ever lost.

Packets longer than 9,600 bytes are cut at 9,600 and flagged; the remaining
beats are accepted and discarded. A packet therefore needs at most 300 beats of
the 512-beat ring. The length kept for a packet, and given by ``ld len`` and in
the record header, is the stored length, at most 9,600.

Each admitted packet is stamped with the core's copy of the time in the cycle
its first beat is accepted. Its window is dispatched with its length after its
last beat, or for a cut packet after the beat that completes 9,600 bytes, so
that its verdict and record may leave before the rest is discarded.

From release 1.1, ``COUNT_HELD`` counts the cycles in which ingress holds back
a valid beat. Release 1.0 answers a read of its offset, 0x044, with SLVERR.

Payload buffer and compactor
----------------------------

Beats are packed into the ring in arrival order, two to a row, without
aligning packets to rows. Even beats go to the SRAM pair 0 and 1, odd beats to
2 and 3, and a half row is written to its own pair. Writes take even cycles
and reads take odd cycles.

The metadata of each admitted packet (stamp, stored length, port, cut flag,
sequence number and, once known, its verdict) waits in a queue until the
compactor takes it. The queue must absorb an egress stall of 64 cycles at line
rate with minimum-size packets (0.5 packet a cycle) without holding ingress.
Its depth follows from that stall:

.. list-table::
   :header-rows: 1

   * - Entries
     - For
   * - 71
     - packets in flight at line rate with egress keeping up: two batches of 32 and those being parsed (the queue's peak count in the workload and program length runs, and before the stall in each burst of the backpressure run)
   * - 32
     - packets that arrive during the 64-cycle stall
   * - 1
     - the packet that stays in flight a cycle longer after the stall at two of the four phases of the pass, because a line-rate stream does not fall into step with the pass at the start of a burst (peak count 104 against 71 + 32)
   * - 2
     - what the ingress stop rule keeps back: one start in the boundary registers or being opened (starts are two cycles apart, so never both), and the start that the next ready can admit
   * - 106
     - depth (``META_ENTRIES``)

With captured minimum-size packets the compactor takes no more than one packet
every 2 cycles, which is the line rate (32 every 64 cycles after a stall in the
backpressure run), so the packets of a stall stay queued until ingress
pauses. The stalls within one burst of line-rate traffic therefore add
up, and 64 stall cycles in all are absorbed. A longer stall holds ingress and
loses no packet. The depth has no margin at the two phases that reach a count
of 104, and 1 or 2 entries at the other two. At 105 entries the same stall
holds ingress for one cycle at those two phases. The counts are the same at
both speed grades. The payload ring is not the limit here, because 104 packets
of two beats fill 208 of its 512 beats. Each entry costs about 150 cells. The
top synthesized to 47,862 cells with 76 entries and to 52,165 with 105 (run
``top-14``), about 148 cells an entry. With 106 entries and the repairs of
release 1.3 it synthesized to 54,954 cells (run ``top-16``), and with release
1.5's compactor output queue and single egress stage to 56,114 (run ``top-18``).

The compactor takes packets in arrival order. It skips a dropped packet
without reading its beats. For a captured packet it reads the first
``ceil(min(capture length, stored length) / 32)`` beats, prepends the record
header and packs the record into its ring's accumulator at that ring's fill
offset.

Each chunk of 32 record bytes takes one cycle and one payload beat. A
record's last chunk that holds only the upper half of a beat already read
needs no beat of its own, so it shares the cycle of the next record's first
chunk. Such a cycle can complete two egress beats. An output queue of four
beats holds them while egress takes one a cycle, and the compactor stops only
when the queue has no room for what it offers. The cycles that follow, which
complete one beat or none, drain the queue, so the second beat costs the
compactor no cycle.

Record format
~~~~~~~~~~~~~

A record is the 16-byte header followed by the first
``min(capture length, stored length)`` bytes of the packet. Header fields are
little-endian, byte 0 first in the stream.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - record length in bytes, header included
   * - 2-3
     - bits [13:0] stored packet length, bit 14 port, bit 15 cut at 9,600
   * - 4-7
     - sequence number: admitted packets since the core reset, counting from 0, dropped ones included
   * - 8-15
     - stamp in nanoseconds

Records of one ring follow each other without gaps. Byte ``n`` of a ring's
stream since its last flush lies in byte lane ``n mod 32`` of a beat. A full
accumulator leaves as one egress beat with ``m_axis_tdest`` set to its ring,
``m_axis_tkeep`` all ones and ``m_axis_tlast`` low. An accumulator that holds
bytes and has taken none for ``FLUSH_CYCLES`` (32) cycles is flushed within 8
more cycles, as a beat with ``m_axis_tkeep`` marking its bytes from byte 0 and
``m_axis_tlast`` set. The ring's next record then starts at byte 0 of a beat.
Beats of one ring leave in order. The order between rings is free.

After a core reset, the first beat of each ring has ``m_axis_tkeep`` all zero,
``m_axis_tdata`` zero and ``m_axis_tlast`` set. These four marker beats leave in
ring order before any other beat. The DMA engine discards the bytes of a ring
since its last ``m_axis_tlast`` when such a marker arrives, because the reset
cut the record in progress.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Relation
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - reference
   * - ``clk_lite``
     - 2.222 ns
     - 10 ns
     - divided by 2 from ``clk_core`` outside the block, rising edges aligned at the ports, timed as synchronous
   * - ``clk_time``
     - 4.000 ns
     - 10 ns
     - asynchronous to both

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock in both
modes. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and the three clocks run at 100 MHz.

Each domain has its own reset, ``rst_core_n``, ``rst_lite_n`` and
``rst_time_n``. Each is asserted asynchronously into a two-stage synchronizer
in its domain and then passes two more flip-flops without asynchronous reset.
Only that last output is the domain's synchronous reset, because an
asynchronous edge into ordinary logic would have no setup relation to the
clock. The reset status that other domains take through synchronizers of their
own is the synchronizer's output, two cycles ahead of the domain reset, so that
a receiver blocks its loads before the sender's toggle clears. With ``test_mode``
high the reset port drives the domain reset directly, through an AND-OR kit
cell (``AO22x1``) that synthesis keeps, so that with ``test_mode`` low the port
reaches nothing beyond the synchronizer. All other registers use
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - All packet state is cleared, the record in progress is cut, counters and the core's time copy are cleared, and the ``PROG_LEN`` copy is marked stale. Ingress is not ready during the reset, and after it until the first time value has crossed from the time domain. The parser then discards beats up to the next end of packet, because the MAC may be mid-packet. They are counted as one packet in ``COUNT_DISCARDED``, and if the MAC was between packets they are the whole next packet. Lite registers and the program store keep their contents. AXI4-Lite accesses to core state get SLVERR during the reset. An access that a lite reset cut and that has not been answered gets no response.
   * - ``rst_lite_n``
     - Registers return to their defaults, which clears capture enable. The core admits no new packet and drains those in flight. The time unit keeps its increment and value. AXI4-Lite takes nothing and raises no valid while the domain is in reset.
   * - ``rst_time_n``
     - The counter restarts at 0 with the default increment until software writes the increment again. Stamps restart from 0, which breaks their monotonic order. AXI4-Lite accesses to time registers get SLVERR during the reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - time to core, 64-bit time
     - held value qualified by a toggle through a synchronizer
   * - lite to time, increment and set value
     - held value qualified by a toggle through a synchronizer, acknowledged by a toggle back
   * - core and lite
     - synchronous, timed by STA
   * - reset status of each domain to the others
     - synchronizer
   * - resets
     - reset synchronizers

The time unit moves its toggle at every second ``clk_time`` edge and takes the
counter's new value into the held register at the same edge. The toggle passes
two synchronizer flip-flops in the core domain, and the core loads the held
value in the cycle after the synchronized toggle moves. The core's copy
therefore changes at the third rising edge of ``clk_core`` after the time edge,
counting the first edge that follows it, and never between. A packet is
stamped with the copy of the cycle that ends with the edge that accepts its
first beat. That is the value held at the latest toggle edge that is followed
by at least four core edges up to and including the accepting one.

A receiver never loads a held value while the sender is in reset, as its
synchronized reset status shows, or while it is itself in reset. In those
cycles its last-seen flip-flop follows the synchronized toggle, so that a
toggle cleared by either reset neither creates nor loses an update. The
sender's reset status reaches the receiver through a shorter path than its
cleared toggle, because the toggle clears only after the two extra reset
flip-flops. A value that the core loads is always one that the counter held,
and it lags the counter by at most 16 ns.

Clock tree
~~~~~~~~~~

One tree of ``clk_core`` clocks the top's registers, the clock pins of the
eight tiles and the six SRAMs. Each tile's pin is balanced by the insertion
delay of the tile's timing view (about 230 ps at the slow corner), so it is
reached that much ahead of the top's registers. The SRAMs' clock pins are held
off the net while the tree is built, and each then gets a buffer of its own on
the net that feeds the nearest leaf of ungated registers. ``clk_lite`` has few
registers, and a chain of buffers at its root delays it to the mean arrival of
``clk_core`` at the slow corner.

The sinks of ``clk_core`` span the die's height. Of its 19,828 register clock
pins, 18,174 lie in the hub and the rest in the spine up to row 3, and the
tiles' clock pins stand at the south end of each row. The tree builder places
the root of the tree in the spine between rows 0 and 1, about midway along
that extent. ``clk_core`` therefore enters the west edge in the 4 um gap
between rows 0 and 1 (at y = 331.8 um), level with the root, and its wire runs
east along the gap to the root buffer. The other clock ports stay beside the
hub, so the chip's clock tree must align the rising edges of ``clk_core`` and
``clk_lite`` at two pins about 330 um apart.

The trunk from the pin to the root is common to every ``clk_core`` path.
Between registers it costs no slack, because the timer removes the clock
reconvergence pessimism of the common part. On one placement, moving the pin
left the unshared clock path of the 1,000 worst setup ends at a median of
241 ps (run top-10). The trunk does count in the insertion delay, and in the
input ports, whose budgets count from a register's clock arrival with no common
path credited, so that OCV applies to the whole insertion delay. It also adds
to the delay that ``clk_lite`` must be given. With the pin beside the hub the
trunk took four buffers and 161 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pin beside the hub (run top-08)
     - Pin between rows 0 and 1 (run top-10)
   * - Mean register clock arrival, SS and FF (sign-off)
     - 573 ps, 355 ps
     - 422 ps, 252 ps
   * - Buffers in ``clk_lite``'s delay chain
     - 24
     - 15
   * - Worst setup at SS (sign-off)
     - +119.3 ps, from ``m_axis_tready``
     - +152.4 ps, between registers
   * - Clock network power at TT, input activity 0.1
     - 4.70 mW
     - 4.43 mW

A trunk up the spine with a tap for each row was not built. Fed from the hub,
it would reach the row 3 tile pins (at y = 593 um) after about 490 um of
trunk, about 200 ps at the 0.4 ps/um that the old trunk gave. Those pins must
still lead the registers by the tile's 230 ps, so the registers could not be
clocked before about 430 ps at the slow corner, even before the branches below
the taps are counted, against 422 ps with the pin at the root's height. The
paths on which OCV costs most lie inside the hub, whose sinks the tree parts
below its root, and a spine trunk would leave that part of the tree as it is.

Test
----

Full scan uses SDFH flip-flops, which have only QN. Every chain stays in one
clock domain. The tile has four chains, the top eight of its own, and the
top's scan ports carry the tiles' chains directly: ``scan_in[4t+3:4t]`` and
``scan_out[4t+3:4t]`` belong to tile ``t`` in the order ``u_tile_w0``,
``u_tile_e0``, ``u_tile_w1``, ... ``u_tile_e3``, and bits 32 to 39 to the top's
own chains. Every clock gate is an ICG cell behind a wrapper, with SE driven by
``scan_en``. Synchronizer first stages never end a chain. Reset synchronizers
are outside the chains and are bypassed by ``test_mode``.

The chains are stitched after the first global placement. In each chain the
flip-flops behind one clock gate follow each other, and the flip-flops that
the domain's root clocks directly count as one more group. A domain's groups
are taken in the order of their place, by the centre of their flip-flops, and
the domain is then cut into chains that differ in length by one flip-flop at
most. Inside a group the order runs in bands across the area that its
flip-flops cover.

A link between two groups crosses from one branch of the clock tree to
another. The two clock paths then share only the upper tree, and the skew and
the 5% derate on the unshared parts bring the hold need at the fast corner
close to the flip-flop's clock-to-output (26 against 30 ps in the tile). Each
such link therefore passes through a lockup latch (``DLLx1``), which is open
while the clock is low and takes the clock of the launching flip-flop. It
hands the bit on at the falling edge, half a shift cycle ahead of the next
rising edge, and adds no cycle. The latch does not invert, so the inversion of
a chain still follows its number of flip-flops. The tile holds 80 lockup
latches and the top 271 (runs ``tile-09`` and ``top-14``).

Hold that is still short after the tree is padded with the kit's ``HB4xp67``
delay cell, and with buffers where the delay cell leaves an end short.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops a chain
     - Lockup latches
   * - ``pcf_tile``
     - 4 on ``clk_core``
     - 1,799 or 1,800
     - 80
   * - ``pcf_top``, own chains
     - 6 on ``clk_core``, 1 on ``clk_lite``, 1 on ``clk_time``
     - 3,772 or 3,773 on ``clk_core``, 342 on ``clk_lite``, 193 on ``clk_time``
     - 271

Timing budget
-------------

At the slow corner a stage has 1,111 ps, less 35 ps of uncertainty, about 105
ps of clock-to-output and setup of an LVT SDFH flip-flop, and 5% OCV, which
leaves about 920 ps of logic and wire. Flip-flops stay out of SLVT, which is
kept for the lane loops and crossbars. The single-cycle loops are the lane's A
and program counter update, the compactor's fill offset and the timestamp
adder. Everything else is pipelined. The spine takes at most 300 um of wire a
stage.

Every tile input and output is registered at the tile's edge. The tile's port
budgets are:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget inside the tile
     - Outside delay in the tile's SDC
   * - inputs (windows, instructions, ``rst_n``)
     - 40% of the period to the first flip-flop
     - 60% of the period, hold 0
   * - outputs (verdicts)
     - 40% of the period from the last flip-flop
     - 60% of the period, hold 0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in shift mode
     - 30% of the shift period
     - 70% of the shift period

The tile's clock insertion delay at the slow corner is 250 ps with a tolerance
of 40 ps. The top balances the spine registers that face a tile to that
latency.

The payload SRAM's clock-to-output of 218 ps rests on a typical-only model and
carries a 10% derate. Figures that depend on it are estimates.
