Tile timing view against flat timing
====================================

The top's sign-off times each tile copy by the tile's Liberty view. ``make
check-tile-model`` compares that view with the tile itself on the paths through the
tile's ports. It times the top twice in the functional mode: once with the view in
every copy, as the top's sign-off does, and once flat with the tile's netlist and
parasitics in every copy (``scripts/flat_timing.tcl``). Setup is taken at the slow
corner and hold at the fast one. The run below used the seeded build of the signed-off
runs ``tile-06c`` (1825dd8) and ``top-08`` (33ed04c): the views in
``build/pcf_tile/views``, whose sha256 equal those in the inputs of the top's sign-off
report, and both levels' netlists and SS and FF parasitics from their sign-off runs. It
took 1,601 s in sta on two threads, most of it in the two flat sessions.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Corner
     - View (ps)
     - Flat (ps)
     - View - flat (ps)
   * - Top to tile inputs
     - setup
     - slow
     - 276.1
     - 277.1
     - -1.0
   * - Top to tile inputs
     - hold
     - fast
     - 15.8
     - 19.8
     - -4.0
   * - Tile outputs to top
     - setup
     - slow
     - 127.6
     - 130.6
     - -3.0
   * - Tile outputs to top
     - hold
     - fast
     - 28.5
     - 27.6
     - +0.9

The view reads less slack than flat timing in three cases and 0.9 ps more in one,
hold from the tile's verdict outputs into the spine. The check allows the view 5 ps
above flat timing, the hold margin that the tile keeps for flat timing, and passed::

  tile-model: tile outputs to top, hold at fast: view u_tile_e3/vrd_valid[2] -> u_spine.row3_chain.hold_valid[6]$_DFF_P_/D;
    flat u_tile_e3/g_lane[2].u_lane.verdict_valid$_DFF_P_/QN -> u_spine.row3_chain.hold_valid[6]$_DFF_P_/D
  tile-model: PASS

Both timings found the same worst path each way. Into the tiles it is the top's own
scan input ports (chains 0 and 29) straight to a tile's scan input, which the
functional mode also times; out of the tiles it is a lane's verdict register to the
spine's verdict chain. The flat sessions also gave the whole design's figures, which
equal those of ``make check-flat-timing`` in the README (setup +86.0 ps at SS, hold
+1.8 ps at FF).

The tile's views are written on the router's own extraction, which reads about 10%
more capacitance than sign-off's (``handoff-01-views``). That may account for some of
the view's pessimism; it was not separated from other causes.

Before this run the check was seen to fail on a log without its boundary report
(``--sta true``: ``view_slow.log has no report of the paths through the tile's
inputs``) and on a views folder without the fast Liberty.

Not checked: the shift mode, the typical corner, setup at the fast corner and hold at
the slow one, and the spine's window, instruction and verdict ports apart from the
scan ports.
