Integration notes
=================

``pcf_top`` is delivered as a hard block of 160 by 720 um, four by eighteen
bump pitches of 40 um, with eight copies of ``pcf_tile`` and all six SRAMs
inside it. The chip places the block whole. Ports lie on its south and west
edges, power comes in on M9 from the package bumps, and signals inside use M1
to M7. The ports, registers and their outcomes are in the Derwent-PCF
interface specification, and the floorplan, clocking and power are derived in
the Derwent-PCF specification.

Release 1.5 runs ``clk_core`` at 900 MHz. Release 1.4 runs it at 1.0 GHz,
from the RTL of release 1.3, which lacks release 1.5's compactor output queue
and its power-up rule for the resets. Both replace releases 1.0.1, 1.1 and 1.2
and drop in where release 1.1 stood, since ``make check-drop-in-1.1`` found the
outline and all 781 pins of the top, and the outline and all 431 pins of the
tile, equal to release 1.1's in direction, shape and place along the edge.

The figures below that name the runs ``tile-11`` and ``top-16`` are those of
release 1.3's layout, which has release 1.5's floorplan, pins, grid, clocks and
constraints. Release 1.5's own sign-off figures are in the README, and the last
section gives those of release 1.4 that differ.

Placement
---------

The block's lower-left corner must sit on the package's bump grid, so that the
bumps fall at x = 20 + 40i and y = 20 + 40j um in the block's own coordinates
(i from 0 to 3, j from 0 to 17), VDD where i + j is even and VSS where it is
odd. The block is laid out and analysed in R0. MX or MY would exchange its VDD
and VSS bumps.

No placement, routing or fill of the chip may enter the block. M8 and M9 over
the block belong to its supply grid, and the chip's routing reaches the block
only at its pins. Inside the block the tiles stand in two mirrored columns of
four, 12 um apart across the spine, above the hub that holds the SRAMs.

Pins
----

Every signal pin is a rectangle 0.4 um deep from the die edge and as wide as
its layer's default wire (24 nm on M4 and M5, 32 nm on M6 and M7). On each edge
segment the pins are spread evenly in the order given, bit 0 of a bus first,
and alternate between the segment's two layers, the first pin on the lower
layer. Positions are pin centres along the edge from the block's lower-left
corner.

The MAC's stream enters on the west half of the south edge and the DMA
engine's stream leaves on its east half, both in their interface's order from
west to east:

.. list-table::
   :header-rows: 1

   * - Pins, in order from west to east
     - Direction
     - From (um)
     - To (um)
     - Layers
   * - ``s_axis_tdata[0:255]``
     - in
     - 0.156
     - 70.032
     - M5, M7
   * - ``s_axis_tkeep[0:31]``
     - in
     - 70.284
     - 78.736
     - M5, M7
   * - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 79.020
     - 79.596
     - M5, M7, M5
   * - ``s_axis_tready``
     - out
     - 79.888
     - 79.888
     - M7
   * - ``m_axis_tdata[0:255]``
     - out
     - 80.124
     - 149.776
     - M5, M7
   * - ``m_axis_tkeep[0:31]``
     - out
     - 150.012
     - 158.480
     - M5, M7
   * - ``m_axis_tdest[0:1]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 158.748
     - 159.568
     - M5, M7, M5, M7
   * - ``m_axis_tready``
     - in
     - 159.852
     - 159.852
     - M5

The 292 ingress pins stand about 0.274 um apart and the 293 egress pins about
0.273 um apart.

The resets, ``clk_lite``, ``clk_time``, the AXI4-Lite slave, the test
controls and the top's own scan chains lie on the west edge beside the hub,
from south to north, about 1.50 um apart on M4 and M6. ``clk_core`` enters the
same edge on its own, between tile rows 0 and 1:

.. list-table::
   :header-rows: 1

   * - Pins, in order from south to north
     - Direction
     - From (um)
     - To (um)
   * - ``rst_core_n``, ``clk_lite``, ``rst_lite_n``, ``clk_time``, ``rst_time_n``
     - in
     - 0.732
     - 6.780
   * - ``s_axil_awaddr[0:11]``, ``s_axil_awvalid``
     - in
     - 8.272
     - 26.384
   * - ``s_axil_awready``
     - out
     - 27.900
     - 27.900
   * - ``s_axil_wdata[0:31]``, ``s_axil_wstrb[0:3]``, ``s_axil_wvalid``
     - in
     - 29.392
     - 83.664
   * - ``s_axil_wready``, ``s_axil_bresp[0:1]``, ``s_axil_bvalid``
     - out
     - 85.164
     - 89.680
   * - ``s_axil_bready``, ``s_axil_araddr[0:11]``, ``s_axil_arvalid``
     - in
     - 91.164
     - 110.736
   * - ``s_axil_arready``, ``s_axil_rdata[0:31]``, ``s_axil_rresp[0:1]``, ``s_axil_rvalid``
     - out
     - 112.284
     - 165.008
   * - ``s_axil_rready``, ``scan_en``, ``test_mode``
     - in
     - 166.524
     - 169.548
   * - ``scan_in[32:39]``
     - in
     - 171.024
     - 181.596
   * - ``scan_out[32:39]``
     - out
     - 183.120
     - 193.644
   * - ``clk_core``
     - in
     - 331.788
     - 331.788

``rst_core_n`` is on M4 and ``clk_lite`` on M6, and the layers alternate from
there. ``clk_core`` is on M4.

The tiles' scan chains come out at the north end of each tile row, so their
ports sit on the west edge level with that end, each tile's inputs beside its
outputs, about 0.94 um apart on M4 and M6:

.. list-table::
   :header-rows: 1

   * - Tile row
     - Pins, in order from south to north
     - From (um)
     - To (um)
   * - 0
     - ``scan_in[0:3]``, ``scan_out[0:3]``, ``scan_in[4:7]``, ``scan_out[4:7]``
     - 315.180
     - 329.296
   * - 1
     - ``scan_in[8:11]``, ``scan_out[8:11]``, ``scan_in[12:15]``, ``scan_out[12:15]``
     - 444.588
     - 458.704
   * - 2
     - ``scan_in[16:19]``, ``scan_out[16:19]``, ``scan_in[20:23]``, ``scan_out[20:23]``
     - 573.996
     - 588.112
   * - 3
     - ``scan_in[24:27]``, ``scan_out[24:27]``, ``scan_in[28:31]``, ``scan_out[28:31]``
     - 703.404
     - 717.520

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Latency SS
     - Latency TT
     - Latency FF
     - Relation
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 470 ps
     - 342 ps
     - 271 ps
     - reference
   * - ``clk_lite``
     - 2.222 ns
     - 10 ns
     - 482 ps
     - 357 ps
     - 284 ps
     - ``clk_core`` divided by 2, synchronous
   * - ``clk_time``
     - 4.000 ns
     - 10 ns
     - 175 ps
     - 134 ps
     - 110 ps
     - asynchronous to both

The latency is the mean clock arrival at the top's own registers, from the
clock pin, in ``top-16``. The chip's clock tree should treat each clock pin as
a sink with that insertion delay. In the functional mode the skew at the top's
port registers is at most 9.8 ps on ``clk_core`` at every corner.

``clk_core`` enters the west edge between tile rows 0 and 1 (y = 331.8 um),
level with the root of the block's tree, and ``clk_lite`` lies beside the hub
near the south-west corner, about 330 um away. ``clk_lite`` must be divided
from ``clk_core`` outside the block, and both must reach their pins with
rising edges aligned: every rising edge of ``clk_lite`` falls on a rising edge
of ``clk_core``, and ``clk_lite`` is high for the first core period of its
own. Paths between the two domains are timed as synchronous, with no
synchronizer, and the block's constraints count no skew between the two pins
beyond the 35 ps setup and 8 ps hold uncertainty. The top delays the root of
its ``clk_lite`` tree to the core tree's mean arrival, so the two latencies
above differ by 12 ps at SS. Any skew that the chip leaves between the two
pins comes out of the margins of the paths that cross between the domains.
``clk_time`` needs no relation to the other two.

Each tile has its own clock tree behind its ``clk_core`` pin. Its insertion
delay target is 250 ps with a tolerance of 40 ps at SS, and ``tile-11``
measured 214 ps at SS, 159 ps at TT and 128 ps at FF. The top's tree balances
the tiles' clock pins against its own registers by that delay, which the chip
need not see.

Port budgets
------------

Input and output delays count from the mean arrival of the port's clock at
the block's own port registers, not from the clock pin. A chip register whose
clock arrives with the latency above therefore sees the budgets as written.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, functional
     - Delay outside the block, shift
   * - ingress stream (``s_axis_*``)
     - ``clk_core``
     - 500 ps, inputs and ``s_axis_tready``
     - 3,000 ps
   * - egress stream (``m_axis_*``)
     - ``clk_core``
     - 555 ps, outputs and ``m_axis_tready``
     - 3,000 ps
   * - AXI4-Lite (``s_axil_*``)
     - ``clk_lite``
     - 890 ps
     - 3,000 ps
   * - ``scan_en``, ``test_mode``, chains 0 to 37
     - ``clk_core``
     - 445 ps
     - 3,000 ps
   * - chain 38
     - ``clk_lite``
     - 889 ps
     - 3,000 ps
   * - chain 39
     - ``clk_time``
     - 1,600 ps
     - 3,000 ps
   * - ``rst_core_n``, ``rst_lite_n``, ``rst_time_n``
     - own domain
     - released within one period of the domain's clock
     - 3,000 ps

The minimum delay outside is 0 at every port in both modes, so the block's
hold checks assume that the chip's data changes no earlier than the clock edge
at the block's port registers. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load.

Resets
------

Each domain has its own active-low reset: ``rst_core_n`` for ``clk_core``,
``rst_lite_n`` for ``clk_lite`` and ``rst_time_n`` for ``clk_time``. Each
reset port drives only its domain's reset synchronizer, so after power-up it
may be asserted and released at any time and in any order with respect to the
others.

At power-up, ``rst_core_n`` must be asserted no later than ``rst_lite_n`` is
first released, and the AXI4-Lite master must present no request until the
lite domain has left that first reset. The slave keeps a record of the access
that a lite reset cut, so that it can answer it after the reset, and only a
core reset clears that record. Without this order the record can hold its
power-up value, and the slave then answers an access that it never took.
Asserting all three resets together meets the rule.

Assertion is asynchronous into the synchronizer, and the domain reset follows
at the second rising edge, through two plain flip-flops. The last of these
also gates ``s_axis_tready`` and the AXI4-Lite slave's ready and valid outputs,
so from the third rising edge neither port takes a transfer until the domain
leaves reset. An egress beat offered before the reset may still move at that
edge. Release passes the two-stage
synchronizer and then those two flip-flops, so the domain leaves reset four
rising edges after the release. The clock must therefore run while a reset is
applied. A pulse of any width above the synchronizer flip-flops' minimum then
holds the domain in reset for at least two cycles.

The block needs no other sequence between the three resets, but the chip
should know of three dependencies:

* Ingress is not ready after a core reset until the first time value has
  crossed from the time domain, so ``clk_time`` must run and ``rst_time_n`` be
  released before packets are accepted.
* The program store holds no defined value after power-up. Software waits
  until ``STATUS[2]`` and ``STATUS[3]`` (core and time domain in reset) read
  0, loads the program and ``PROG_LEN`` while capture is disabled, writes the
  time increment, and only then sets capture enable.
* After a core reset the first beat of each ring is a marker, with
  ``m_axis_tkeep`` all zero and ``m_axis_tlast`` set. The DMA engine must
  discard the bytes of that ring since its last ``m_axis_tlast``, because the
  reset cut the record in progress.

What a reset of one domain alone does to the others, and what software must
redo after it, is given in the specification's reset table. No port accepts a
transfer while the logic behind it is in reset.

Power
-----

The package's bumps stand on a 40 um checkerboard of VDD and VSS, as given
under Placement, 36 of each rail on the block. M9 runs north-south over the
whole height of the block, 1.6 um straps with VDD at x = 6 + 8k um (20 straps)
and VSS at x = 10 + 8k um (19 straps), and these are the block's supply pins.
M8 runs east-west below them. Each bump's 16 um square spans two straps of
each rail and must connect only to the two of its own rail, as the sign-off's
feed points do. M7 carries the supply down to the tiles' and the hub's M6
straps.

The specification's limit is a static drop of 3% of the supply at 1.25 times
the peak power, which is 2.4% at the power of the workload run. It is shared
out between the levels because their drops add: 1.8% for the top, from the
bumps to each tile's pins and to the top's own cells, and 0.6% inside a tile.
The chip's own drop, from the package to the bumps, is outside both shares.

.. list-table::
   :header-rows: 1

   * - Drop
     - Limit
     - VDD
     - VSS
     - Run
   * - Top, at workload power (109.3 mW)
     - 1.8%
     - 1.09%
     - 1.46%
     - ``top-16``
   * - Tile alone, at workload power (4.20 mW)
     - 0.6%
     - 0.16%
     - 0.16%
     - ``tile-11``
   * - Worst tile copy at 1.25 times peak, the top's drop at its pins included
     - 3%
     - 0.50% (``u_tile_e0``)
     - 0.46% (``u_tile_e0``)
     - ``make check-ir`` on ``tile-11`` and ``top-16``
   * - Top's own cells at 1.25 times peak
     - 3%
     - 0.92%
     - 0.90%
     - ``make check-ir`` on ``tile-11`` and ``top-16``
   * - Top's SRAMs at 1.25 times peak
     - 3%
     - 1.28%
     - 1.54%
     - ``make check-ir`` on ``tile-11`` and ``top-16``

In ``top-16`` the top's worst drop at workload power lies at the program store's
SRAMs on both rails. The IR check analyses each tile copy against the feed
points of its own position and orientation.

The power of both levels is averaged over the workload run's steady window, from
3,800 to 8,244 ns of its 11,657 ns in ``tile-11`` and ``top-16``, and the top
counts each tile copy at the tile's own 4.20 mW. Percentages are of the 0.7 V
typical supply. The power of the workload run includes 8 mW for each payload
SRAM and 1.5 mW for each program store SRAM, the figures that the specification
states, because the SRAM models carry no power.

Scan and test
-------------

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains 0 to 31 run through the tiles, four to a tile, and chains 32 to 39
through the top's own flip-flops. Every chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Instance
     - Domain
     - Length
     - Run
   * - 0 to 3
     - ``u_tile_w0``
     - ``clk_core``
     - 1,799, 1,799, 1,799, 1,800
     - ``tile-11``
   * - 4 to 7
     - ``u_tile_e0``
     - ``clk_core``
     - the same
     - ``tile-11``
   * - 8 to 15
     - ``u_tile_w1``, ``u_tile_e1``
     - ``clk_core``
     - the same, four to a tile
     - ``tile-11``
   * - 16 to 23
     - ``u_tile_w2``, ``u_tile_e2``
     - ``clk_core``
     - the same, four to a tile
     - ``tile-11``
   * - 24 to 31
     - ``u_tile_w3``, ``u_tile_e3``
     - ``clk_core``
     - the same, four to a tile
     - ``tile-11``
   * - 32 to 37
     - top
     - ``clk_core``
     - 3,927 each
     - ``top-16``
   * - 38
     - top
     - ``clk_lite``
     - 344
     - ``top-16``
   * - 39
     - top
     - ``clk_time``
     - 193
     - ``top-16``

The chains are stitched after the first global placement, so their order
changes with every layout. The rule that holds is this: the flip-flops behind
one clock gate are consecutive, the gate groups follow one another in order of
place, and each domain is cut into that domain's chains, of equal length within
one flip-flop. Where a chain passes from one gate group to the next, a
``DLLx1`` lockup latch, clocked with the launching flip-flop and open while its
clock is low, hands the bit on (80 in each tile in ``tile-11``, 278 in the top
in ``top-16``). The reset synchronizers are left out, since ``test_mode``
bypasses them, and no chain ends on a synchronizer's first stage. Test patterns
must take the order from the delivered netlist. The build's
``reports/scan_chains.txt``, from which the lengths above are read, names each
chain's domain, length, lockup latches and end flip-flops. The scan flip-flops
(SDFH) have only an inverted output, so the data may come out inverted, by the
number of inversions along the chain.

``scan_en`` high selects the scan input of every flip-flop and opens every
clock gate. ``test_mode`` high makes each reset port drive its domain reset
directly, past the synchronizer. In shift mode both are high and the three
clocks run at 100 MHz. In functional operation both must be held low, since
``test_mode`` would otherwise put the reset ports straight onto the domains.
Only the functional and shift modes are timed. Capture with ``test_mode`` high
and ``scan_en`` low is not timed as a mode of its own.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Checked
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - setup and hold, power and IR drop
   * - FF
     - 0.77 V, 0 C
     - setup and hold

Both levels are signed off in the functional and shift modes at all three
corners, with 5% on-chip variation on cells and wires, 35 ps setup and 8 ps
hold uncertainty, and parasitics from one extraction corner, since the kit's
rules hold one. The thinnest margins are +129.6 ps of setup at SS and
+7.4 ps of hold at FF in ``top-16``, and +53.9 ps of setup at SS and
+8.2 ps of hold at FF in ``tile-11``.

Estimates
---------

The SRAM models (``fakeram_256x128`` and ``fakeram7_64x28``) hold the typical
corner alone, at 0.7 V and 25 C. Their delays carry a 10% derate at every
corner, and the payload SRAM's clock-to-output of 218 ps rests on them. Every
slack on a path into or out of an SRAM is therefore an estimate. Their power is
the stated 8 mW and 1.5 mW, not a model's figure, so the block's power and the
IR drops above are estimates too. The kit has no layout of the SRAMs, so the
block's GDS holds them as empty cells, which the chip must fill with the real
memories.

Views
-----

``make handoff`` builds every view of release 1.5 from a clean checkout into
``build/handoff/1.5``, rebuilding both levels where they are not built, and
writes ``manifest.tsv`` with the release, each file's size, sha256, level,
corner or mode and the commit.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - tile layout and abstract
     - ``pcf_tile.gds``, ``pcf_tile.lef``
     - the tile's final layout (``make tile-gds``, ``make tile-views``)
   * - tile timing, functional
     - ``pcf_tile_slow.lib``, ``pcf_tile_typical.lib``, ``pcf_tile_fast.lib``
     - the final layout as sign-off extracts it, one corner a session
   * - tile timing, shift
     - ``pcf_tile_shift_slow.lib``, ``pcf_tile_shift_typical.lib``, ``pcf_tile_shift_fast.lib``
     - the same, on the shift constraints
   * - tile netlist and parasitics
     - ``pcf_tile.v``, ``pcf_tile.spef``
     - the final layout, extracted with the kit's rules
   * - tile constraints
     - ``pcf_tile.func.slow.sdc``, ``pcf_tile.func.fast.sdc``, ``pcf_tile.shift.slow.sdc``, ``pcf_tile.shift.fast.sdc``
     - each mode's constraints at each corner, written out on the extracted layout
   * - top layout and abstract
     - ``pcf_top.gds``, ``pcf_top.lef``
     - the top's final layout, with the tile's GDS in its eight places
   * - top timing, functional
     - ``pcf_top_slow.lib``, ``pcf_top_typical.lib``, ``pcf_top_fast.lib``
     - the top's final layout as sign-off extracts it, with the tile's view of the
       same corner
   * - top timing, shift
     - ``pcf_top_shift_slow.lib``, ``pcf_top_shift_typical.lib``, ``pcf_top_shift_fast.lib``
     - the same, on the shift constraints, with the tile's shift view of the same
       corner
   * - top netlist and parasitics
     - ``pcf_top.v``, ``pcf_top.spef``
     - the final layout, extracted with the kit's rules
   * - top constraints
     - ``pcf_top.func.slow.sdc``, ``pcf_top.func.fast.sdc``, ``pcf_top.shift.slow.sdc``, ``pcf_top.shift.fast.sdc``
     - each mode's constraints at each corner, written out on the extracted layout

Each level's Liberty views are written on the level's final layout as sign-off
extracts it (the same extraction as the hand-off SPEF), from constraints without
a driving cell, one corner a session, so the fast view keeps the fast
clock-to-output. A view is timed with its level's own clock tree in it, so the
top's Liberty arcs include the latencies given under Clocks. The functional
views hold ``scan_en`` and ``test_mode`` at 0, so these ports have no arcs
there. The shift views hold both at 1 and time the three clocks at 10 ns, so
the chip can time either level's shift mode with them or with the level's
netlist, SPEF and shift SDC.

Against flat timing, in which the tile's netlist and parasitics stand in every
copy and both are timed against the same port budget reference, the tile's
views read from 0.4 ps less to 0.2 ps more slack on the worst path of every
group of the tile's ports, each way, at setup and hold at the slow and fast
corners, in both modes (``make check-tile-model`` on the layouts of ``tile-11``
and ``top-16``, 48 rows).

The top's Liberty leaves out the path exceptions given with ``-to`` or
``-through``, as the timing tool warns: in the functional constraints these are
the 18 bounds and hold false paths of the crossings between the core, lite and
time domains. None of them covers a path from or to a port, so the view does
not need them. Left out, they make the model tighter inside the block only. Of
the exceptions that touch a port, the case analysis on ``scan_en`` and
``test_mode`` is what makes a view functional or shift, and the reset ports'
hold false paths leave those ports without a hold arc, as in the top. The reset
ports' bounds (``set_max_delay`` of one period of the port's clock,
``-ignore_clock_latency``) the model cannot hold: it gives each port a setup
arc that counts the capture registers' clock arrival, which asks that much less
of the port than the top does. Each such arc of the functional views is raised
by that arrival. In release 1.3's views, written on the layout that ``top-16``
signed off, the raise at slow, typical and fast is 385.7, 288.5 and 233.7 ps
for ``rst_core_n``, 438.5, 325.9 and 260.2 ps for ``rst_lite_n``, and 149.4,
116.0 and 97.0 ps for ``rst_time_n``. The arc then asks what the bound asks:
data and recovery within the period. Where the chip drives a reset port from a
register on the same clock, the view is tighter than flat timing by the same
amounts, since flat timing would credit the capture register's clock (the run
record "The top's Liberty view and the top's exceptions").

The SPEF comes from the extraction that sign-off runs, with the kit's rules
and via resistances. The kit's rules hold one process corner, so one file
serves the SS, TT and FF corners. Each SDC is one mode's constraints at one
corner, SS or FF, as OpenSTA wrote them after reading them on the extracted
layout with that corner loaded, so that each port budget names the register
nearest the mean clock arrival at that corner. A single file for both corners
would name one register for both, which on release 1.4's top stands 1.68 ps
from the nearest at SS alone. A file sources no other file. Read alone at its
corner, each gives the worst setup and hold slack of the project's constraints
there within 1 ps, or ``make handoff`` stops. The shift files need a
timer that passes the clock through a clock gate whose SE is held at 1: the
kit's Liberty conditions the gates' clock arc on ``ENA + !ENA * SE``, and with
that condition OpenSTA passes no rising edge through a gate in the shift mode,
leaving every register behind a gate untimed. The hand-off's own timing reads
the kit's sequential Liberty with that condition removed
(``scripts/clock_gate_liberty.py``). Times are in ps and capacitances in fF.

Release 1.4, the 1 GHz grade
----------------------------

Release 1.4 is built from the RTL of release 1.3, with the same outline,
pins, pin shapes and bumps, and its own layouts with ``clk_core`` at 1.000 ns,
so that the block carries 500 Mpps. It is built at commit 42d6ba3 with
``GRADE=1ghz`` into ``build/1ghz``. Its register slave clears the record of a
cut access only while both the lite and the core domain are in reset, so at
power-up ``rst_core_n`` and ``rst_lite_n`` must be asserted together, and its
compactor falls below one egress beat a cycle for some mixes of record
lengths that average 64 bytes. Placement, Pins, the clock relations, Port budgets, Resets,
Power's grid and shares, Scan and test, Estimates and Views hold for it except
where this section says otherwise. The figures that name release 1.3's runs do
not apply to it.

``clk_lite``, still ``clk_core`` divided by 2, runs at 2.000 ns. ``clk_time``
stays at 4.000 ns, and all three run at 10 ns in the shift mode. The stream and
AXI4-Lite port delays stay 500, 555 and 890 ps, since they are the MAC's, the
DMA engine's and the host bridge's, and at 1.0 GHz they leave the block 500, 445
and 1,110 ps of the period. The test ports keep 40% of their clock's period
outside the block: 400 ps for ``scan_en``, ``test_mode`` and chains 0 to 37, and
800 ps for chain 38.

The tile columns stand 16 um apart across the spine, not 12 um. This misses the
specification's bound of 12 um on every channel between tiles: at 12 um the
grade's top kept gcell edges over capacity after global routing, at the upper
west payload SRAM's pin face (the run record "The 1 GHz grade's spine at 12 um:
global route of the repaired top"), and the sign-off's pending list names the
miss. Each column therefore stands 2 um further from the block's centre line,
and the rest of Placement holds unchanged.

The grade's tile was signed off as ``tile-1ghz-05``. Over the workload run's
steady window at 1.0 GHz (3,423 to 7,423 ns of its 10,494 ns) it takes
4.63 mW and drops 0.22% on VDD and 0.19% on VSS inside itself, against the
tile's share of 0.6%. Its own clock tree measures 224 ps at SS, 166 ps at TT
and 133 ps at FF, and its thinnest margins are +82.0 ps of setup at SS and
+7.7 ps of hold at FF, in both modes.

The grade's top was signed off as ``top-1ghz-06``. The mean clock arrival at
the top's own registers is 436, 320 and 256 ps on ``clk_core`` at SS, TT and
FF, 463, 344 and 274 ps on ``clk_lite`` and 200, 149 and 120 ps on
``clk_time``, and the port registers on ``clk_core`` lie within 9.5 ps of the
mean at SS. Over the steady window the top takes 116.9 mW with the SRAMs at
their stated power and drops 1.16% on VDD and 1.57% on VSS, both at the program
store's SRAMs, against its share of 1.8%. Its thinnest margins are +75.4 ps of
setup at SS and +8.3 ps of hold at FF, in both modes. At 1.25 times peak power,
with the top's drop at its pins included, the worst tile copy drops 0.59% on
VDD and 0.54% on VSS (``u_tile_e0``), the top's own cells 1.01% on both rails
and its SRAMs 1.36% and 1.64%, against 3% (``make GRADE=1ghz check-ir`` on
``tile-1ghz-05`` and ``top-1ghz-06``, ``runs/ir-copies-1ghz.txt``).

The scan chains have the lengths and lockup latches of release 1.3, in a
different order: the grade's tile layout (``tile-1ghz-05``) has chains of 1,799,
1,799, 1,799 and 1,800 flip-flops with 80 lockup latches, and its top layout six ``clk_core``
chains of 3,927, a ``clk_lite`` chain of 344 and a ``clk_time`` chain of 193,
with 278 lockup latches (the grade's ``reports/scan_chains.txt``). Test
patterns must be generated from the grade's own netlists.

In the grade's functional views of the top, the reset arcs are raised at slow,
typical and fast by 364.9, 274.6 and 223.3 ps for ``rst_core_n``, 422.1, 314.6
and 252.2 ps for ``rst_lite_n``, and 172.8, 130.8 and 107.0 ps for
``rst_time_n``.

At commit 42d6ba3, ``make GRADE=1ghz handoff`` builds release 1.4's views into
``build/1ghz/handoff/1.4``, with a manifest that names the grade and its
commit.
