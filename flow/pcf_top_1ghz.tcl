# the 1 GHz grade: the top's settings with the grade's constraints, timing libraries and
# margin, and the tile views of the grade's build folder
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

# Repair behind the tree keeps 25 ps of setup in hand.
set setup_margin 25.0

# floorplan
# The spine is 16 um wide, above the 12 um that the requirements allow between tiles:
# at 12 um the global route of the grade's top ended with 2 to 11 gcell edges over
# capacity at the upper west payload SRAMs' pin face after every relief tried, and at
# 16 um with none (runs/repairs-02-grade-spine.rst).
set spine_width 16.0
