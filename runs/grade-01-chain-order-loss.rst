The loss from the chain order, and its fixes in the 1 GHz grade
==============================================================

When the scan chains were stitched by clock gate (``tile-07``, ``top-11``), setup
fell from +86.0 to +53.9 ps in the tile and from +119 to +58.7 ps at the top. This
record reads the cause at both levels and gives the figures of the grade's fixes.

How it was read
---------------

- Tile before: commit b86a643, the parent of the change that stitched the chains by
  clock gate, built with ``make tile-final`` in a worktree of its own (900 MHz).
- Tile after: release 1.1's tile, built with ``make tile-final`` in this checkout
  (900 MHz), the layout of ``tile-09`` and ``tile-10``.
- Both were timed in one way, with this checkout's flow scripts and constraints: the
  final database, the slow corner, the extraction of ``flow/extract.tcl`` (the build of
  b86a643 had no extraction stage, so the same script was run on its final database),
  ``report_checks -format full_clock_expanded``. This timing reads setup at SS 1 to 2 ps
  from sign-off's (release 1.1's tile: +52.6 here, +53.9 at sign-off).
- The grade's figures are the flow's final setup at SS on the extracted layout, from
  ``make GRADE=1ghz tile-final`` at 9ee6afc and in worktrees that changed one setting.

The tile: the A register loop lost its shared clock path
--------------------------------------------------------

The worst A register path of lane 1 (``a_register[1 or 2]`` to ``a_register[31]``),
whose flip-flops stand in the same place in both layouts (x 9.4 to 21.6 um, y 87.2 to
103.4 um; placement comes before stitching):

.. list-table::
   :header-rows: 1

   * - Lane 1, A register loop
     - Before (b86a643)
     - After (release 1.1)
     - Change
   * - Last buffer common to launch and capture
     - ``clkbuf_5_0__f``, level 5, 202.2 ps late
     - ``clkbuf_1_0__f``, level 1, 73.8 ps late
     -
   * - Launch clock at the flip-flop (late)
     - 240.3 ps
     - 233.7 ps
     - -6.6 ps
   * - Capture clock at the flip-flop (early)
     - 202.3 ps
     - 193.7 ps
     - -8.6 ps
   * - Clock reconvergence credit (CRPR)
     - 32.5 ps
     - 11.4 ps
     - -21.1 ps
   * - Data path, clock pin to D
     - 958.9 ps
     - 977.2 ps
     - +18.3 ps
   * - Setup time
     - 17.2 ps
     - 17.6 ps
     - +0.4 ps
   * - Slack at SS
     - +94.4 ps
     - +52.6 ps
     - -41.8 ps

Before, launch and capture shared the tree down to the fifth level and differed only in
their last leaf (``clkbuf_leaf_23`` and ``clkbuf_leaf_22``). After, the loop's 32
flip-flops lie on four leaves under two second-level branches (``clkbuf_2_1__f`` and
``clkbuf_2_0__f``), so the 5% derate falls on 160 ps of unshared path on each side and
the credit keeps only what lies above ``clkbuf_1_0__f``. Half the loss is that credit;
the other half is the data path, which the repair behind the tree left 18.3 ps slower
(it stops at its margin of 10 ps, which the path then had).

Why the tree changed: the chains by clock gate added 80 lockup latches, each a sink of
the tree at its launching flip-flop, and changed the SI nets that detailed placement
legalizes around; the tree builder divides the sinks by place, level by level, and
with the new sinks its cuts fell through the loop's group of flip-flops. The late
launch against the early capture at the two flip-flops hardly changed (38.0 ps before,
40.0 ps after, at SS); what changed is how much of it the credit takes back.

Worst setup paths of the tile before and after, at 900 MHz:

- before: ``stage_word[54]`` to ``g_lane[0].u_lane.ex_load_fault``, +85.9 ps; the A
  loops +90.7 (lane 2), +94.4 (lane 1), +102.9 (lane 3), +132.2 ps (lane 0);
- after: the lane 1 A loop, +52.6 ps.

The tile in the grade
---------------------

The grade's tile flow (``flow/pcf_tile_1ghz.tcl``) takes two measures against this:
the lockup latches leave the clock net while the tree is built and then take the net
of their launching flip-flop's leaf (``lockups_after_tree``), and the repair behind the
tree keeps 40 ps of setup in hand in place of 10 (``setup_margin``), so that it does
not stop on the loop. Each was taken out once, at 1.0 GHz, from the same sources:

.. list-table::
   :header-rows: 1

   * - Grade tile, flow's final setup at SS
     - Setup
     - Worst A loop (flow timing)
     - CRPR on it
   * - Both measures (9ee6afc)
     - +74.85 ps
     - +80.9 ps, lane 2
     - 11.6 ps
   * - Latches on the tree, as in release 1.1
     - +71.04 ps
     - +76.2 ps, lane 1
     - 16.4 ps
   * - Repair margin 10 ps, as in release 1.1
     - +60.14 ps
     -
     -

The repair margin gives 14.7 ps and the latches off the tree 3.8 ps. Neither brings
back the shared path: with the latches off the tree the loop of lane 2 still parts at
``clkbuf_1_0__f`` (CRPR 11.6 ps). How the builder cuts the sinks decides it, and no
setting of the stock tree builder keeps a group of flip-flops under one branch; that
part of the loss (about 20 ps on the loop) stays. The grade's tile signs off with its
worst path elsewhere as well (the decode registers to the lanes, +82.3 ps at the tree
stage against the loop's +81.7 ps; ``grade-02``).

The top: a lockup latch 518 um from the flip-flop that it feeds
---------------------------------------------------------------

At the top the worst setup path of ``top-11`` was a scan link, timed in the functional
mode: a lockup latch at the spine's north end drives a hub flip-flop's SI, 510 um away,
in half a cycle. The grade's first layouts at 1.0 GHz showed the same: in the trial
(``grade-02``), ``scan_lockup_234`` at (80, 693) um fed
``u_ingress.u_parser.g_engine[1].u_engine.copy[206]`` at (80, 174) um, 519.5 um, and
``scan_lockup_256`` fed the window queue over 507.5 um; at global route these were the
two worst setup paths, +40.1 and +41.3 ps.

Cause. ``flow/scan_stitch.tcl`` orders the runs of one gate out and back from the scan
ports by the centres of the runs, and enters each run at its end nearer the run
before. A run of the spine's flip-flops reaches from the hub to the spine's north end,
so the chain entered it at the south, left it at the north end, and went back to the
hub for the next run. Splitting each band at its own middle (``scan_split_by_band``)
did not change that: with it, a run of ``u_spine.row3_chain`` still ended at (77, 691)
um, 518 um from the next run, with +13.3 ps at global route.

Fix. With ``scan_fold_runs_um`` (50 um in the grade's top), a run longer than that is
itself taken out and back from the member before it, so that the chain leaves it near
where it entered. Scan links measured from each SI to the flip-flop or latch that
drives it, on the placed top:

.. list-table::
   :header-rows: 1

   * - Grade top, placed
     - Longest link
     - Links over 100 um
     - Scan links among the 100 worst setup paths after the tree
   * - Trial (release 1.1's stitching)
     - 519.5 um
     - 5
     - 2, the worst +20.6 ps
   * - Runs folded (and the grade's floorplan, ``grade-03``)
     - 198.9 um (a lockup latch in the spine to the next stage, 195 um south)
     - 12, all between the spine's stages, which stand one tile row apart
     - none; the worst path is in the hub, +68.6 ps

The links that remain over 100 um join the spine's stages, which stand about 130 um
apart beside the tile rows; each is timed and none is among the 100 worst paths at the
tree stage or on the routed layout.
