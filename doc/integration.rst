Integration notes
=================

These notes are for the chip that places ``pcf_top``. The ports, registers and
their outcomes are in the interface specification. The floorplan, clocking and
power are in the Derwent-PCF specification.

Clocks
------

``clk_lite`` must be ``clk_core`` divided by two, with the rising edges of both
aligned at the block's ports within the skew that the chip's clock tree
allows for synchronous clocks. The block times every path between the two
domains as synchronous and has no synchronizer between them. ``clk_time`` is
asynchronous to both and needs no relation.

In shift mode the three clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` must be low in functional operation, because
it bypasses the reset synchronizers.

Resets
------

Each reset is asserted asynchronously and released into its own synchronizer,
so the chip can release the three in any order. A reset pulse only needs the
minimum pulse width of the synchronizer's flip-flops. The domain reset is taken
two flip-flops behind the synchronizer, so it lasts at least two cycles of the
domain's clock after the release. A reset of one domain alone
has the effects that the specification's reset table gives, and software must
follow them:

* After ``rst_core_n`` the counters read 0 and the program length copy is
  stale until the pipeline is idle. The program store keeps its contents.
* After ``rst_lite_n`` capture is disabled and ``PROG_LEN`` is 1. The time
  unit keeps counting with its increment.
* After ``rst_time_n`` the counter restarts at 0 with a 4 ns increment.
  Software writes ``TIME_INC`` and ``TIME_SET_HI`` again once ``STATUS[3]``
  reads 0.

DMA engine
----------

Egress carries four record streams, one per ring, told apart by
``m_axis_tdest``. The DMA engine keeps a write position for each ring and
walks records by their length field. A beat with ``m_axis_tkeep`` all zero and
``m_axis_tlast`` set is a reset marker: the engine must discard the bytes that
it holds for that ring since the last beat with ``m_axis_tlast``, because a
core reset cut the record in progress. The first beat of every ring after a
core reset is such a marker.

``m_axis_tready`` may stay low for any time. While it is low, the payload ring
and the metadata queue fill and ingress applies backpressure through
``s_axis_tready``. No accepted beat is lost.

Ingress
-------

The MAC may drive ``s_axis_tvalid`` in every cycle. The block accepts one
packet start in two cycles, so a stream of one-beat packets runs at half rate.
Packets longer than 9,600 bytes are cut and flagged in the record header.

Pins and floorplan
------------------

Ingress ports lie on the south edge in its west half and egress ports in its
east half, each in the order of the interface specification's port table with
bit 0 westmost. The AXI4-Lite, clock, reset, time and test ports lie on the
west edge. Signals use M1 to M7. M8 and M9 carry power from the package bumps
at the pitch and pattern that the specification's power section gives, so the
die must be placed with its lower-left corner on the bump grid.

Hardened tile
-------------

``pcf_tile`` is delivered as GDS, LEF and Liberty for the slow, typical and
fast corners, with its netlist and SPEF. Its ports lie on its east edge on M4
and M6. West copies are placed R0 and east copies MY. The Liberty views are
written from an SDC without a driving cell on the clock port, one corner a
session, so the fast view keeps the fast clock-to-output.

Hand-off views
--------------

``make handoff`` builds both levels from the checkout and gathers their views
in ``build/handoff``. ``manifest.tsv`` there lists each file with its size,
sha256, level, corner or mode, and the commit that it was built from, marked
``+dirty`` where the tree held changes.

.. list-table::
   :header-rows: 1

   * - View
     - ``pcf_tile``
     - ``pcf_top``
   * - GDS
     - ``pcf_tile.gds``
     - ``pcf_top.gds``, with the tile's layout in its eight places and the
       SRAMs as empty cells
   * - LEF
     - ``pcf_tile.lef``
     - ``pcf_top.lef``
   * - Liberty
     - ``pcf_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``pcf_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist
     - ``pcf_tile.v``
     - ``pcf_top.v``, with the tiles and SRAMs as cells
   * - SPEF
     - ``pcf_tile.spef``
     - ``pcf_top.spef``, the top's own nets
   * - SDC
     - ``pcf_tile.func.sdc``, ``pcf_tile.shift.sdc``
     - ``pcf_top.func.sdc``, ``pcf_top.shift.sdc``

The SPEF comes from the extraction that sign-off runs, with the kit's rules
and via resistances. The kit's rules hold one process corner, so one file
serves the SS, TT and FF corners. Each SDC is the mode's constraints as
OpenSTA wrote them after reading them on the extracted layout at the slow
corner, so it sources no other file and names the register at the mean clock
arrival for each port budget. Read alone, each gives the same worst slack as
the project's constraints. Times are in ps and capacitances in fF.

The top's Liberty models its ports as write_timing_model gives them, with the
tile's view and the SRAMs' typical views inside. The tool leaves out every
path exception given with ``-to`` or ``-through``. In the top's constraints
those are the crossings between the core, lite and time domains, which start
at the top's own registers; their effect on the port arcs has not been checked.

Scan
----

``scan_in`` and ``scan_out`` carry 40 chains. Chains 0 to 31 run through the
tiles, four a tile in the order ``u_tile_w0``, ``u_tile_e0``, ``u_tile_w1``,
``u_tile_e1`` and so on, and chains 32 to 39 through the top's own logic. Each
chain stays in one clock domain. The flip-flops have only an inverted output,
so a chain may invert the shifted data.
