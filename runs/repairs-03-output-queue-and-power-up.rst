Release 1.5: the compactor's output queue and the owed lite responses
======================================================================

Two faults of releases 1.3 and 1.4 were seen at the ports of ``pcf_top``, both in
the top's own logic.

The compactor lets a record's pure tail share a cycle with the next record's first
chunk. When both completed a beat, the chunk's beat waited in a second register, and
the issue stopped for a cycle while it left. At one beat a cycle of demand that
cycle was never made up. With 64-byte packets at line rate and capture lengths in
pairs of c and 96 - c (records of 48 to 80 bytes, 64 on average) egress moved 939
beats in 1,000 cycles and ingress was held. The second register is now an output
queue of four beats. The merge stage stops only when the queue has no room for what
it offers, and the cycles that complete one beat or none drain it.

The AXI4-Lite slave keeps a record of an access that a lite reset cut, so that it
can answer it after the reset. The record was set by the slave's ready alone and
cleared only while both the lite and the core domain were in reset. After a power-up
in which the core reset came before the lite reset and never overlapped it, the
record kept its power-up value and the slave raised a response to an access that it
never took. The record is now set by a completed address handshake and cleared by
any core reset. No reset port tells a power-up from a lite reset alone, so the
integration notes (Resets) now require the core reset to be asserted no later than
the lite reset's first release.

Bench
-----

The tests are in the bench patch (testbench document, runs ``backpressure`` and
``reset_lite``). Figures are from the simulator on the released and the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 RTL
     - Release 1.5 RTL
   * - c and 96 - c on ring 1, 2,000 packets
     - 45 cycles held, 939 beats a 1,000 cycles
     - none held, 1,000 beats a 1,000 cycles
   * - c and 96 - c on random rings, 1,000 packets
     - 959 beats a 1,000 cycles
     - 999
   * - 56 and 40 in turn on random rings, 1,000 packets
     - 962 beats a 1,000 cycles
     - 999
   * - power-on with the resets apart, 24 random start states
     - a response with no access taken in 13
     - none
   * - the same from all ones
     - a response
     - none

The bench's own RTL runs start every register at 0, from which the released RTL
passes the power-on test, so that test finds the fault only from a random or
all-ones start state.

The first version of the queue counted the beat that egress took in a cycle as room,
and ``reset_core`` then failed at 1.0 ns and, after a change, at 1.111 ns. Both
failures were traced to the bench's egress model, not to the queue. The model took
beats only while ``rst_core_n`` was high, and dropped the beats that the design
still moves at edges 1 to 3 after the port falls. A one-cycle core reset while the
queue kept egress busy then broke the model's walk of a ring. The bench patch now
takes those beats, as the interface allows. The stall no longer counts the beat that
egress takes, so ``record_ready`` no longer reaches the compactor's issue logic.

Layout
------

The queue added about 1,160 flip-flops near the egress pins, and the top's global
route, which had reached no overflow only in relief round 6 of 8 before, no longer
closed at the 900 MHz grade. Each run below is the top from its floorplan to global
route on the synthesized netlist of the RTL named; "edges" are gcell edges over their
adjusted capacity after the last relief round.

.. list-table::
   :header-rows: 1

   * - Grade
     - RTL
     - Change
     - Edges left
   * - 900 MHz
     - queue, stall counting egress's take
     - density 0.55 (release 1.3's)
     - 6, at the lower west payload SRAM's pin face
   * - 900 MHz
     - the same, three-entry queue
     - density 0.55
     - 5
   * - 900 MHz
     - the same, four entries
     - density 0.60
     - 0, in round 5
   * - 900 MHz
     - final queue, with egress's spare register
     - density 0.60, 0.61, 0.62, 0.63, 0.65
     - 18, 32, 1, 28, 235
   * - 900 MHz
     - the same
     - density 0.60 and 0.62 with 12 rounds
     - 13 and 1 (the same gcell from round 7 on)
   * - 900 MHz
     - the same
     - density 0.62 with a payload channel of 19 um, or a relief reach of 3 um a round
     - 77, 3
   * - 900 MHz
     - the same
     - density 0.58
     - 13
   * - 900 MHz
     - egress without its spare register
     - density 0.60
     - 0, in round 7
   * - 1 GHz, spine 16 um
     - final queue, with the spare
     - density 0.63
     - 0, in round 1
   * - 1 GHz, spine 16 um
     - egress without its spare register
     - density 0.55, 0.57, 0.60, 0.61, 0.63
     - 159, 28, 44, 62, 153
   * - 1 GHz, spine 12 um
     - queue, stall counting egress's take
     - density 0.60 and 0.63
     - 2 and 5, in the spine at the gap between rows 1 and 2

At 0.55 the compactor spread west over the lower west payload SRAM, and 220 of its
nets crossed that SRAM, which overflowed the column beside its pin face. The egress
spare register, 291 flip-flops and their multiplexers in the crowded corner beside
the egress pins, is redundant once the queue holds beats while the port is stalled,
and without it the 900 MHz top closed at 0.60. A global-routing region adjustment of
M6 in the pin face's column was also tried, and left hundreds of edges over capacity
at both grades; it is not kept.

With the same RTL the 1 GHz grade's top did not close at any density tried, so
release 1.5 has no 1 GHz grade. Release 1.4 stays the 1 GHz release and builds from
its own commit. The global route's margin at both grades rests on relief rounds that
move to a different result with any change of netlist, which remains open.
