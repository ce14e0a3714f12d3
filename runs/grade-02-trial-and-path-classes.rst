Trial at 1.0 GHz, and the worst setup paths by class
====================================================

The trial builds both levels of the grade with release 1.1's flow settings and only
what the grade needs to exist: its constraints at 1.000 ns (synthesis reads them too),
release 1.1's tile core (``core_size``) and the clock gate Liberty in the flow's
timing. The scan stitching, the repair margins, the top's floorplan and placement
density and the global route are release 1.1's. It ran in a worktree of 9ee6afc whose
two grade overlays had the grade's other settings commented out: the tile to its
final stage, the top through global routing.

How the paths were read
-----------------------

``flow/path_classes.tcl`` opens a saved stage at the slow corner (wires estimated
from placement at the tree stage, the level's extraction on the final layout) and
writes each path group's 100 worst setup endpoints; ``scripts/path_classes.py`` keeps
the 100 worst over all groups and sorts them by class, first rule first. Skew here is
the capture flip-flop's early clock arrival less the launching flip-flop's late
arrival, before the reconvergence credit, so a negative skew stands against setup; at
SS with the 5% derate a pair of flip-flops on a balanced tree reads about -38 ps in the
tile and -65 ps at the top, whose tree is longer (430 ps).

The tile, after the tree
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Trial: paths, worst, median, skew
     - Grade (9ee6afc): paths, worst, median, skew
   * - Lane A register loop
     - 5, +91.4, +105.5, -40.2 ps
     - 8, +81.7, +100.9, -38.0 ps
   * - Instruction decode to the lanes (``u_decode``, ``stage_*`` to ``g_lane``)
     - 60, +59.5, +85.5, -39.3 ps
     - 43, +82.3, +95.9, -38.3 ps
   * - Lane datapath (``x_register``, ``ex_*`` to ``a_register``)
     - 5, +96.2, +101.2, -43.2 ps
     - 3, +94.3, +95.2, -38.7 ps
   * - Port paths (``win_data`` to ``window_data``, ``insn_*`` to ``stage_*``, ``rst_n``)
     - 30, +80.5, +109.8
     - 46, +85.0, +118.0
   * - Window loads, scan links
     - none among the 100
     - none among the 100

The trial's tile ended with +55.46 ps at SS on its extracted layout (flow timing),
hold +7.86 ps at FF, 20,716 instances, utilization 56.5%.

The top, after the tree
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Trial: paths, worst, median, skew
     - Grade (9ee6afc): paths, worst, median, skew
   * - Scan links (a lockup latch's Q to the next SI)
     - 2, +20.6, +21.7, -57.4 ps
     - none among the 100
   * - Port paths (``m_axis_tready`` into the egress)
     - 30, +50.1, +164.3
     - 4, +77.6, +97.4
   * - Hub and compactor (payload, metadata queue, compactor)
     - 68, +109.7, +161.6, -67.9 ps
     - 96, +68.6, +108.0, -65.6 ps
   * - Instruction broadcast over the spine, window loads over the spine, verdict chain
     - none among the 100
     - none among the 100 (window loads from the parser to the window queue +128.1 ps on the routed layout)

The trial's top at global route: the two scan links above were its worst paths,
+40.1 and +41.3 ps, and the route ended with 8 gcell edges over their adjusted
capacity.

The plan by class, and what was done
------------------------------------

- Instruction decode to the lanes (tile, the worst class of the trial): the repair
  behind the tree stopped with 10 ps in hand while these paths had 50 to 60 ps;
  ``setup_margin`` 40 in the grade's tile. Trial +59.5 ps, grade +82.3 ps.
- Lane A register loop (tile): the loop loses its shared clock path where the tree's
  cuts split its flip-flops (``grade-01``); the lockup latches leave the tree
  (``lockups_after_tree``). The tree builder has no means to keep a group under one
  branch, so skewing the tree toward the loop was not done; the loop is within 1 ps of
  the worst class.
- Scan links (top): runs longer than 50 um are folded (``scan_fold_runs_um``,
  ``grade-01``); the lockup latches leave the tree as in the tile.
- Hub and compactor, ports (top): the top's own margin behind the tree is 25 ps
  (``setup_margin``), and the floorplan and density changes that the global route
  called for (``grade-03``) left the hub's worst path at +68.6 ps after the tree. The
  port paths carry the MAC's and the DMA engine's fixed delays (500 and 555 ps), which
  the grade does not scale; they keep +72.7 ps on the routed layout.
- SLVT, sizing and placement regions: with every class above +68 ps at the tree
  stage, no path called for them. The SLVT share stays that of the repair (``grade-04``).
- The RTL does not change for the grade: no class is short.
