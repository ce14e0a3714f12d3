# The 1 GHz grade of the tile: the tile's settings (flow/pcf_tile.tcl) with the grade's
# constraints. Outline, pins, grid and tree targets stay as at 900 MHz.
set func_sdc constraints/pcf_tile_1ghz.func.sdc

# floorplan
# The core is the 900 MHz tile's, 61.452 x 123.120 um inside the same 1.08 um margin (a die of
# 63.612 x 125.280 um), so that the tile drops into the top's floorplan in its place.
set core_size {61.452 123.120}

# timing libraries
# The grade's timing reads the clock gate Liberty of the checks and the hand-off, in which
# the gates pass the clock whatever holds their enables, so that the shift mode's hold
# repair also sees the registers behind the gates.
source scripts/timing_libs.tcl

# scan
# Each band of a chain's area is split at its own middle between the way out and the
# way back, and the lockup latches are clocked from their launching flip-flops' leaves
# once the tree stands, so that they no longer reshape it.
set scan_split_by_band 1
set lockups_after_tree 1

# Repair behind the tree keeps 40 ps of setup in hand: with 10 ps it gave up on the
# lane's A register loop after its first sizing pass.
set setup_margin 40.0
