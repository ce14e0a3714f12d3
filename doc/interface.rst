Derwent-PCF interface specification
===================================

This document gives what is seen at the ports and registers of ``pcf_top``
and ``pcf_tile``. Behaviour inside the block is in the Derwent-PCF
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``clk_lite``
     - in
     - 1
     -
     - west
     - AXI4-Lite clock, ``clk_core`` divided by 2, rising edges aligned
   * - ``rst_lite_n``
     - in
     - 1
     - async
     - west
     - lite reset, active low
   * - ``clk_time``
     - in
     - 1
     -
     - west
     - time clock, 250 MHz, asynchronous
   * - ``rst_time_n``
     - in
     - 1
     - async
     - west
     - time reset, active low
   * - ``s_axil_*``
     - 
     - 
     - ``clk_lite``
     - west
     - AXI4-Lite slave, 12-bit address, 32-bit data, no AWPROT or ARPROT
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk_core``
     - south
     - ingress data, byte ``n`` in bits ``8n+7:8n``, byte 0 first on the wire
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk_core``
     - south
     - bytes present; all ones except on the last beat, where the ones are contiguous from bit 0
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - south
     - MAC port of the packet, taken from its first beat
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - south
     - last beat of a packet, beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - south
     - registered ready
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk_core``
     - south
     - egress data, byte ``n`` in bits ``8n+7:8n``
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk_core``
     - south
     - bytes present, contiguous from bit 0; all zero only on a reset marker
   * - ``m_axis_tdest``
     - out
     - 2
     - ``clk_core``
     - south
     - host ring
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - south
     - last beat of a flush, or a reset marker
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - south
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - south
     - DMA engine ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - shift
     - west
     - chains 0 to 31 through the tiles, 32 to 39 the top's own

Every interface port is registered at the boundary, and no path runs from one
port to another. Beats follow the AXI4-Stream handshake: a beat moves in a
cycle where valid and ready are both high, and a valid beat holds until it
moves. Every beat of ingress must have at least one ``s_axis_tkeep`` bit set.

The south edge carries the ingress ports in the west half and the egress ports
in the east half, each in the order of the port list above, bit 0 first from
west to east.

Tile ports
----------

All tile ports lie on the tile's east edge, on M4 and M6, in the order below
from south to north, bit 0 first within a bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's core reset, active low
   * - ``win_valid``
     - in
     - 1
     - a window half for this tile
   * - ``win_lane``
     - in
     - 3
     - lane in the tile
   * - ``win_half``
     - in
     - 1
     - 0 for bytes 0-31, 1 for bytes 32-63
   * - ``win_data``
     - in
     - 256
     - window half, byte ``n`` in bits ``8n+7:8n``
   * - ``win_length``
     - in
     - 14
     - stored packet length, valid with half 0
   * - ``win_port``
     - in
     - 1
     - MAC port, valid with half 0
   * - ``insn_valid``
     - in
     - 1
     - an instruction is issued in this pass cycle
   * - ``insn_first``
     - in
     - 1
     - pass cycle 0; the window buffers swap
   * - ``insn_last``
     - in
     - 1
     - last cycle of the pass
   * - ``insn_index``
     - in
     - 6
     - pass cycle, the index of the instruction
   * - ``insn_word``
     - in
     - 56
     - the instruction
   * - ``vrd_valid``
     - out
     - ``TILE_LANES``
     - one lane's verdict, for one cycle
   * - ``vrd_value``
     - out
     - 18 x ``TILE_LANES``
     - verdicts, lane ``l`` in bits ``18l+17:18l``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Every input is registered in the tile before use. The tile raises
``vrd_valid`` for each lane that executed in the pass exactly 3 cycles after
``insn_last`` is at its port, with that lane's verdict, and never at another
time. ``insn_index``, ``insn_word`` and the flags are meaningful only in pass
cycles. A pass lasts at least 2 cycles, so ``insn_first`` and ``insn_last`` are
never high together.

Register map
------------

The AXI4-Lite slave serves one transaction at a time on ``clk_lite``. A write
is ready to serve when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high;
the slave then takes both in one cycle. When the slave is idle and a write and
a read are both ready at the same ``clk_lite`` edge, the write is served first
and the read returns the value after it. Address bits [1:0] are ignored.
Responses are OKAY (0) or SLVERR (2).

Count the rising edges of ``clk_lite`` after ``rst_lite_n`` falls as 1, 2, 3
and so on. A handshake on any channel can still complete at edges 1 and 2.
From edge 3 until the lite domain leaves reset, the slave takes nothing and
holds ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` low. A fall within the synchronizer's
setup time before an edge may be seen one edge later, which moves edges 2 and
3 by one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50434601
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] capture enable
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] idle, [1] admitting: capture enabled and the program length copy not stale (the discard after a core reset is not shown), [2] core in reset, [3] time in reset, [4] program length copy stale
   * - 0x00C
     - ``PROG_LEN``
     - RW
     - 1
     - [6:0] program length, 1 to 64
   * - 0x010
     - ``TIME_INC``
     - RW
     - 0x04000000
     - nanoseconds a ``clk_time`` cycle, 8 integer and 24 fraction bits
   * - 0x014
     - ``TIME_SET_LO``
     - RW
     - 0
     - low half of a new counter value
   * - 0x018
     - ``TIME_SET_HI``
     - RW
     - 0
     - high half; a write loads the counter with {HI, LO} and fraction 0
   * - 0x020
     - ``TIME_LO``
     - RO
     -
     - low half of the core's time copy; a read latches the high half
   * - 0x024
     - ``TIME_HI``
     - RO
     -
     - high half latched by the last ``TIME_LO`` read
   * - 0x030
     - ``COUNT_ADMITTED``
     - RO
     - 0
     - packets admitted, each counted three cycles after the cycle in which its first beat is accepted
   * - 0x034
     - ``COUNT_DISCARDED``
     - RO
     - 0
     - packets not admitted, each counted three cycles after the cycle in which its first beat is accepted
   * - 0x038
     - ``COUNT_CAPTURED``
     - RO
     - 0
     - records written
   * - 0x03C
     - ``COUNT_DROPPED``
     - RO
     - 0
     - packets with a capture length of 0
   * - 0x040
     - ``COUNT_CUT``
     - RO
     - 0
     - admitted packets cut at 9,600 bytes
   * - 0x044
     - ``COUNT_HELD``
     - RO
     - 0
     - ``clk_core`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low, each counted two cycles after it occurs; from release 1.1
   * - 0x400 + 8i
     - ``PROG_LO[i]``
     - RW
     -
     - k of instruction ``i``, 0 to 63
   * - 0x404 + 8i
     - ``PROG_HI[i]``
     - RW
     -
     - [23:16] opcode, [15:8] jt, [7:0] jf of instruction ``i``

Bytes of ``CONTROL``, ``PROG_LEN``, ``TIME_SET_LO`` and ``TIME_SET_HI`` with
``s_axil_wstrb`` low are not written. Bits outside a register's fields read 0,
and writes to them are ignored, apart from the ``PROG_LEN`` range check in the
outcome table. Counters are 32 bits, wrap, and are cleared by the core reset
alone.

Outcomes of each access
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Condition
     - Outcome
   * - any access to an unmapped offset, or a write to a RO register
     -
     - SLVERR, read data 0, nothing changes
   * - ``TIME_INC``, ``PROG_LO[i]`` or ``PROG_HI[i]`` write
     - without all four strobes
     - SLVERR, nothing changes, the held low word included
   * - ``PROG_LEN`` write
     - capture enabled, pipeline not idle, core in reset, or the written word, merged with the register under ``s_axil_wstrb``, is 0 or above 64 (all 32 bits are compared)
     - SLVERR, nothing changes
   * - ``PROG_LO[i]`` write
     - capture enabled, pipeline not idle, or core in reset
     - SLVERR, nothing changes
   * - ``PROG_LO[i]`` write
     - otherwise
     - OKAY; the word is held for the next ``PROG_HI`` write and for every later one, until the next ``PROG_LO`` write
   * - ``PROG_HI[i]`` write
     - capture enabled, pipeline not idle, or core in reset
     - SLVERR, nothing changes
   * - ``PROG_HI[i]`` write
     - otherwise
     - OKAY; instruction ``i`` becomes {opcode, jt, jf, the held low word}
   * - ``PROG_LO[i]``, ``PROG_HI[i]`` read
     - capture enabled, pipeline not idle, or core in reset
     - SLVERR, read data 0
   * - ``PROG_LO[i]``, ``PROG_HI[i]`` read
     - otherwise
     - OKAY with the stored word
   * - ``TIME_*`` access
     - time domain in reset (``STATUS[3]``)
     - SLVERR, nothing changes
   * - ``TIME_INC``, ``TIME_SET_HI`` write
     - otherwise
     - the response waits until the time domain has taken the value, then OKAY; SLVERR if the time domain enters reset first, and the counter then follows the reset table
   * - ``TIME_LO``, ``TIME_HI``, ``COUNT_*`` read
     - core in reset (``STATUS[2]``)
     - SLVERR, read data 0
   * - ``COUNT_*`` read
     - while counting
     - the count at some cycle between the read address being taken and the read data being valid
   * - ``PROG_HI[i]`` write
     - ``rst_core_n`` asserted while the write is under way
     - SLVERR; the instruction may hold the old or the new word, so software writes it again after the reset
   * - ``CONTROL`` write
     - any time
     - OKAY; capture enable changes admission at the next packet start
   * - any access
     - address taken at edge 2 of a lite reset or earlier, response not taken by edge 2
     - SLVERR, read data 0, raised at the first edge after the lite domain leaves reset and before any new access is taken; a write may or may not have taken effect. If the core domain is in reset at some ``clk_lite`` edge between the address being taken and the lite domain leaving reset, no response is given. At power-up the resets must follow the order given in the integration notes (Resets)

``CONTROL``, ``PROG_LEN`` and the program store are only read by the core. A
program write while capture runs can never change the instructions of a pass.
The core reads the capture enable directly, since the lite clock is the core
clock divided by two.

Power-up and reset
------------------

The program store holds no defined value until it is written. Software loads
the program and ``PROG_LEN`` while capture is disabled and the pipeline idle,
then sets capture enable.
