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

Release build: the check fails
------------------------------

``make check-tile-model`` was run again on the release runs ``tile-08`` and
``top-12`` (commit d0ba208), with the tile's views from that build and both
levels' netlists and parasitics from their release runs. It took 1,417 s at 4
threads and failed::

  paths                check  corner  view ps  flat ps  view - flat ps
  top to tile inputs   setup  slow    252.5    247.3    +5.2
  top to tile inputs   hold   fast    34.0     34.1     -0.1
  tile outputs to top  setup  slow    266.8    269.9    -3.1
  tile outputs to top  hold   fast    33.0     31.7     +1.3

  tile-model: FAIL: the view is optimistic by more than 5.0 ps: top to tile inputs setup
    at slow: the view reads 5.2 ps above flat timing

The worst path into the tiles is again one of the top's scan input ports,
``scan_in[19]``, straight to ``u_tile_w2/scan_in[3]`` (flat: on to
``g_lane[3].u_lane.u_scratch.g_word[4].word[27]``, SI), which the functional mode
times. Both sessions were repeated at the slow corner with the whole path and its
clocks reported (``report_checks -format full_clock_expanded``):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - View (ps)
     - Flat (ps)
     - Effect on flat slack
   * - Clock arrival at the port budget's reference register
     - 486.3, ``u_ingress.u_window_queue.g_entry[0].stored_head[340]``
     - 492.2, ``u_tile_w0/...g_half[0].half_data[87]``
     - -5.9
   * - Port to the tile's ``scan_in[3]``, after the 445 ps budget
     - 131.2
     - 131.2
     - 0
   * - Capture clock at the tile's ``clk_core`` pin
     - 348.9 (after the period)
     - 349.1
     - +0.2
   * - Inside the tile: capture clock to the flip-flop less data and setup,
       from the pin
     - +1.2 (the view's setup arc)
     - +1.5 (189.7 clock, 171.3 data, 16.9 setup)
     - +0.3

The port budgets count from the register whose clock arrival is nearest the mean
of all registers of the clock (``at_mean_arrival`` of the sign-off's SDC helper).
With the tiles as views that mean is the top's registers' alone; flat, the eight
tiles' 57,576 registers (8 x 7,197) join it, and the reference moves to a tile register
5.9 ps later. The view itself agrees with the tile to 0.5 ps on this path: the
data to the pin is the same, and its setup arc stands for the tile's internal
clock, data and setup within 0.3 ps. The check therefore compares port budgets
of two different references on every path that starts at a top port, and its
5 ps bar takes that shift as the view's error. This is a fault of the check's
method. The check stays as it is and fails; it is listed among the open items.

The other three figures are within the bar: the view reads 0.1 and 3.1 ps less
slack than flat timing into the tiles at hold and out of them at setup, and 1.3
ps more out of them at hold (a verdict output into the spine's row 0 chain).

Release 1.0.1: one reference, every group of ports
--------------------------------------------------

The release build's miss above was the check's: its two sessions timed the
top's ports against different reference registers. The check
(``scripts/check_tile_model.py``) now lets the view session read the project's
constraints, which name the top register nearest the mean clock arrival as at
the top's sign-off, and write them out as read (``write_sdc``); the flat session
reads that file, so both time every port against the same register and each
difference is the view's. It also covers what was not checked before: both
modes, setup and hold at both the slow and the fast corner, and the worst path
of each group of the tile's ports each way (window ``win_*``, instruction
``insn_*``, control ``rst_n``, ``scan_en`` and ``test_mode``, scan ``scan_in*``
into the tile; verdict ``vrd_*`` and scan ``scan_out*`` out of it), 48 rows. A
port that is in no group stops the check. The sessions read the kit's
sequential Liberty with the clock gates' clock arc unconditioned
(``handoff-02-shift-constraints``), so that the shift mode times every
register in both.

Run on the top built on the views from sign-off's extraction
(``views-01-signoff-extraction``): the tile's views, netlist and parasitics of
``tile-08`` (the tile's layout is unchanged), the top's netlist and SS and FF
parasitics of run ``top-13``, commit 7b3ec54. It took about 26 minutes, two
modes and corners at a time at 2 threads each, and passed::

  tile-model: PASS: 48 rows, the view within 5.0 ps of flat timing or below it

.. list-table::
   :header-rows: 1

   * - Ports, way
     - Func setup slow / fast (ps, view - flat)
     - Func hold slow / fast
     - Shift setup slow / fast
     - Shift hold slow / fast
   * - window, into the tile
     - +0.0 / +0.0
     - -0.1 / +0.0
     - +0.0 / +0.0
     - -0.1 / +0.0
   * - instruction, into the tile
     - +0.1 / +0.0
     - -0.1 / +0.0
     - +0.1 / +0.0
     - -0.1 / +0.0
   * - control, into the tile
     - +0.0 / +0.0
     - -0.1 / -0.1
     - +0.0 / +0.0
     - -0.1 / -0.1
   * - scan, into the tile
     - +0.2 / +0.1
     - -0.1 / +0.0
     - +0.1 / +0.1
     - -0.2 / +0.0
   * - verdict, out of the tile
     - -0.4 / -0.2
     - +0.0 / +0.1
     - -0.4 / -0.2
     - +0.0 / +0.1
   * - scan, out of the tile
     - -0.1 / -0.2
     - +0.0 / +0.0
     - -0.1 / -0.2
     - +0.0 / +0.1

The view reads at most 0.2 ps more slack than flat timing (scan into the tile,
setup at the slow corner: ``scan_in[3]`` to ``u_tile_w0/scan_in[3]``, flat on
to ``g_lane[3].u_lane.u_scratch.g_word[4].word[27]``/SI, 254.1 against 253.9
ps), and at most 0.4 ps less (a lane's verdict register into the spine's row 3
chain). The whole table with each row's paths is ``build/checks/tile_model/table.txt``;
the worst slacks there are those of the figures in each mode (flat, both
levels: func setup +53.9 ps at SS and hold +7.6 ps at FF; shift setup +4,503.2
ps and hold +19.0 ps at SS, +7.6 ps at FF). In the shift mode the window,
instruction, control and verdict rows are the functional paths at the shift
period; the scan rows are the chains' hops across the tile's edge.

The check was tried on optimistic views (``make try-tile-model-optimistic``):
``tests/optimistic_view.py`` made every setup and hold constraint and every
clock-to-output delay of the slow and fast views 6 ps smaller (692 setup, 692
hold and 320 clock-to-output tables each). The check failed on 40 of the 48 rows,
every row into the tile and every setup row out of it reading 5.8 to 6.2 ps
above flat timing; the eight hold rows out of the tile read 5.6 to 5.7 ps
below it, as a shorter clock-to-output gives::

  tile-model: FAIL: 40 of 48 rows: func window into the tile, setup at slow: the view reads 6.0 ps above flat timing; ...
  try-tile-model-optimistic: PASS: the check failed on the optimistic views
