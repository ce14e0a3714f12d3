The 1 GHz grade's spine at 12 um: global route of the repaired top
===================================================================

The requirements allow no channel between tiles wider than 12 um, and release 1.2
had placed its tile columns 16 um apart. With the repaired RTL (six-entry window
queue, 106-entry metadata queue, the compactor's second beat register) both grades
were laid out with the same floorplan, the spine at 12 um. The 900 MHz grade's
global route ended with no edge over capacity after six relief rounds (15 edges after
repair). The 1 GHz grade's did not, and its stage stopped, as it must, before detailed
routing.

Each run below is the grade's top from its floorplan to global route
(``make GRADE=1ghz top-global-route``) on the same synthesized netlist, read on the
router's congestion report and the relief log (``reports/global_route_relief.txt``).
"Edges" are gcell edges over their capacity after the layer adjustment of 25%. Every
edge left still had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the flow's settings
     - Edges after repair
     - Edges after the last relief round
   * - 1
     - none (spine 12 um, 8 rounds)
     - 17
     - 3 (17, 14, 8, 5, 7, 8, 5, 4, 3)
   * - 2
     - 12 relief rounds
     - 17
     - 2 (rounds 10 to 12 stay at 2)
   * - 3
     - payload channel 20 um, lower pair 10 um above the core's edge
     - 30
     - 11
   * - 4
     - run 3 with placement density 0.50
     - 32
     - 8
   * - 5
     - the ingress's cells held in the west of the hub (a region of 102 x 199 um)
     - placement stopped: the other cells no longer fit (GPL-0301, 209%)
     -
   * - 6
     - the window queue's cells held in a 30 x 90 um region west of the payload SRAMs
     - 229
     - 328
   * - 7
     - the window queue's and the parser's cells held in a 50 x 95 um region
     - the incremental route stopped with an overflow of 17,463
     -
   * - 8
     - no cell in the gap between the west payload SRAMs
     - 22
     - 8
   * - 9
     - spine 16 um
     - 3
     - 0, in round 6

In runs 1 and 2 the last edges lie at x 121.4 um, y 119 to 127 um, over the upper
west payload SRAM's pin face, where M6 alone runs east-west over the SRAM (capacity 6,
usage 7), and at x 133.4 um, y 115.7 um in the SRAMs' channel (capacity 27, usage 28).
Their nets join ingress cells on either side of the west SRAMs: about 2,100 of the
ingress's cells (parser slots and engines, window queue entries) stand in the channel
beside the upper pair, the rest in the west of the hub, and their wires cross the
SRAM there. The same flow on the RTL before the repairs had 11 edges after repair and
none after the third round, so the cells that the repairs add, the window queue's
sixth entry and the compactor's second beat register among them, tipped it.

Holding the ingress's cells out of the channel with regions made it worse, because
every region also takes its area from the other cells, which then crowd the rest of
the hub. The grade is built with the 16 um spine of release 1.2 (``flow/pcf_top_1ghz.tcl``).
It misses the requirements' 12 um, and is listed: the floorplan check fails the grade
on its four channels across the spine (``make GRADE=1ghz top-check``), the README's
targets, the specification's floorplan and the integration notes give the 16 um, and
``signoff/pending`` holds the row. The 900 MHz grade keeps 12 um.

Not tried: moving the ingress's logic or the payload SRAMs' pins, a different
assignment of beats to SRAM pairs, and a narrower payload datapath in the channel,
which are changes of the RTL or the floorplan's plan rather than of settings.
