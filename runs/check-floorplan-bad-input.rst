Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed level to its floorplan and scan targets.
To see it fail, a copy of the placed tile was given a pin off its plan and a broken
chain: ``win_valid`` moved to M5 on the north edge, and the SI pin of one flip-flop of
chain 3 left open. The check, run on that copy, ended with exit code 1::

  check: chain 3, clk_core, 562 flip-flops
  check: FAIL
  check: pins: win_valid lies on the north edge, not the east edge
  check: pins: win_valid is on M5, not on M4 M6
  check: pins: win_lane[0] breaks the order of the east edge
  check: scan: chain 3 forks or stops after 562 flip-flops
  check: scan: 1238 scan flip-flops are in no chain

On the tile and the top as placed by the flow it passes: 4 chains of 1,799 and 1,800
flip-flops in the tile, and 8 chains of the top's own (six on clk_core of about 4,150,
342 on clk_lite, 193 on clk_time), with the pins on their edges, layers and order, every
macro in its orientation and no row within 2 um of a macro.

Channels between tiles
----------------------

The check also holds every channel between two tiles that face each other to the
specification's 12 um. The tiles are found as placed, and two of them face each other
where they overlap along one axis with no third tile in the channel between them: four
pairs across the spine and three pairs within each column. The rule runs from the macros
stage on, so CI's top check on the taps stage sees it.

``make try-floorplan-wide-channel`` copies the top's taps floorplan, moves the four east
tiles 4 um further east (``tests/wide_channel.tcl``), which gives a 16 um spine, and runs
the check on the copy as CI's top check runs it. The target passes only when the check
fails with a channel message. On the 900 MHz grade's floorplan the check ended with exit
code 1, and the target passed::

  check: channel between u_tile_w0 and u_tile_e0, 16.000 um
  check: channel between u_tile_w0 and u_tile_w1, 4.128 um
  check: 10 channels between 8 tiles, the widest 16.000 um
  check: FAIL
  check: keep-out: 8 rows come within 2.0 um of u_tile_e0
  check: channels: u_tile_w0 to u_tile_e0 is 16.000 um wide, above 12.0 um
  check: channels: u_tile_w1 to u_tile_e1 is 16.000 um wide, above 12.0 um
  check: channels: u_tile_w2 to u_tile_e2 is 16.000 um wide, above 12.0 um
  check: channels: u_tile_w3 to u_tile_e3 is 16.000 um wide, above 12.0 um
  try-floorplan-wide-channel: PASS: the check failed on the widened spine

The keep-out message follows from the move, because the rows were cut around each tile
at its old place. ``make GRADE=1ghz try-floorplan-wide-channel`` gave the same lines on
the 1 GHz grade's floorplan.

On the flow's own layouts of both grades (the flow at 6c349f4) the check passes, at the
taps stage and as placed:

.. list-table::
   :header-rows: 1

   * - Grade
     - Stages
     - Spine, 4 channels
     - Within a column, 6 channels
     - Result
   * - 900 MHz
     - taps, detail_place
     - 12.000 um
     - 4.128 um
     - PASS
   * - 1 GHz
     - taps, detail_place
     - 12.000 um
     - 4.128 um
     - PASS

A gap within a column is 4.128 um rather than 4 um because the row pitch is rounded up
to the 0.192 um track step. No committed case widens a gap within a column. That half of
the rule was seen to fail once, on a scratch copy of the 900 MHz floorplan with u_tile_w0
moved 8 um south, which is not kept::

  check: channels: u_tile_w0 to u_tile_w1 is 12.128 um wide, above 12.0 um
