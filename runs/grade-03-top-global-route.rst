The grade's top: global route without overflow
==============================================

Release 1.1's top ended its global route with 38 tracks over capacity on 38 gcell
edges, none short of tracks, and the detailed router cleared them. The grade's top must
end its global route with none. Each step below is one run of the top's stages from
the one that changed to global route (``make GRADE=1ghz top-global-route``), read on
the router's congestion report (``reports/global_route_congestion.rpt``, written when
``route_relief_rounds`` is set) and its closing lines. "Edges" are gcell edges over
their capacity after the layer adjustment of 25%; in every run all of them still had
free tracks.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Edges over capacity
     - Where
   * - 1
     - the grade's first settings (chains split by band, latches off the tree)
     - 7 after the route, 4 after the repair's incremental route
     - the spine beside the gap between rows 0 and 1 (M6, M3)
   * - 2
     - scan runs folded (``grade-01``)
     - 4 after repair
     - the same; setup +80.0 ps at SS after repair
   * - 3
     - relief: pad the cells within 3 um of each such gcell by 4 sites, legalize,
       route their nets again, up to 3 rounds
     - 4, then 20, then 886, then the router stopped (GRT-0232)
     - padding moved up to 16.8 um; the change was narrowed (below)
   * - 4
     - placement density 0.55 in place of 0.70, no relief
     - 2 after the route, 31 after the repair's incremental route
     - the hub's cells take about a third of the area left to them
   * - 5
     - the repaired design routed again from the start
     - 8
     - the west payload SRAMs' pin edge, the program store's pins, the spine beside rows 1 and 2
   * - 6
     - relief rounds of 2 sites within 2 um
     - 8, 7, 5, 5
     - the same places
   * - 7
     - floorplan inside release 1.1's die: spine 16 um in place of 12, payload channel
       18 um in place of 16, program store channel 14 in place of 12
     - 5 after repair, 2 after one round; the next round found no cell within 2 um
     - only the west payload SRAMs' pin edge is left
   * - 8
     - the reach grows with each round (2, 4, 6 um)
     - 5, 2, 2, 2
     - the gcells at x 121.4 um over the west SRAMs' pin edge, capacity 6 (M6 alone over
       the SRAM), used by the ingress's data to the payload's stage registers in the channel
   * - 9
     - each round routed from the start in place of incrementally
     - 5, 5, 7, 3
     - worse than incremental; taken back
   * - 10
     - the lower payload pair 14 um above the core's edge in place of 20, so the gap
       between the pairs grows from 11.4 to 17.4 um
     - 4 after repair
     - over the upper west SRAM's pin edge
   * - 11
     - up to 5 incremental rounds, without routing again from the start
     - 4, then no cell within 2 um, 2, 1, 1, 1
     - one gcell over the SRAM's pin edge
   * - 12
     - each round also pads the cells on the nets that cross the overflowing gcells,
       so that those nets are routed again
     - 4, 2, 1, 1, 0
     - none

The layout kept is step 12 (commit 9ee6afc): ``reports/global_route_relief.txt``
reads::

  after repair: 4 gcell edges over capacity
  round 1: 4 gcells, 103 cells within 2.0 um padded, 2 gcell edges over capacity
  round 2: 2 gcells, 169 cells within 4.0 um padded, 1 gcell edges over capacity
  round 3: 1 gcells, 264 cells within 6.0 um padded, 1 gcell edges over capacity
  round 4: 1 gcells, 463 cells within 8.0 um padded, 0 gcell edges over capacity

The stage stops with an error when any edge is left after its rounds, so detailed
routing starts only from a route with none. Setup after the relief was +58.1 ps at SS
and hold +6.3 ps at FF (flow timing on the global routes).

Detailed routing then ended with 0 violations; the final stage gave setup +68.98 ps
at SS, hold +7.55 ps at FF (flow timing, extracted), 80,452 instances, a clock
arrival of 439.9 ps at SS. The drop-in check (``make check-drop-in``) passes: the
grade's top abstract has release 1.1's outline and all 781 pins equal in shape and
order, the tile's all 431.

Weakness. The relief reached none in its fourth of five rounds, and the route before
it is not monotonic in small changes (steps 5 to 11). A later change upstream of the
global route may need another round or leave one edge; the stage then stops and says
so.
