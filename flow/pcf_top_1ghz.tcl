# The 1 GHz grade of the top: release 1.1's top settings (flow/pcf_top.tcl) with the
# grade's constraints and the grade's tile views, from the tile beside it in the grade's
# build folder. Outline, pins, bumps and grid stay as in release 1.1.
set func_sdc constraints/pcf_top_1ghz.func.sdc
set tile_views [file dirname $build_dir]/pcf_tile/views
set level_lefs [concat $macro_lefs [list $tile_views/pcf_tile.lef]]
set level_libs [concat $macro_libs [list $tile_views/pcf_tile_slow.lib]]
foreach corner {slow typical fast} {
  set level_corner_libs($corner) [concat $macro_libs [list $tile_views/pcf_tile_$corner.lib]]
}

# timing libraries
# The grade's timing reads the clock gate Liberty of the checks and the hand-off, in which
# the gates pass the clock whatever holds their enables, so that the shift mode's hold
# repair also sees the registers behind the gates.
source scripts/timing_libs.tcl

# scan
# Each band of a chain's area is split at its own middle between the way out and the
# way back, so that a chain that reaches into the spine turns there: split at the
# middle of the whole area, the spine's groups fell in one half and two links ran
# 510 um back to the hub from a lockup latch, with half a cycle. The lockup latches are
# clocked from their launching flip-flops' leaves once the tree stands.
set scan_split_by_band 1
set lockups_after_tree 1

# Repair behind the tree keeps 25 ps of setup in hand.
set setup_margin 25.0
