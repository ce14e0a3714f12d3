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
# A run of one gate's flip-flops longer than 50 um goes out and back, so that the chain
# leaves it where it entered.
set scan_fold_runs_um 50
# Each synchronizer's first stage is followed in its chain by its second stage: with
# the runs folded, u_lite_to_time.u_request_sync.stage1 ended its gate's run and fed a
# lockup latch, which sign-off's crossing check fails (run top-1ghz-01).
set scan_sync_pairs 1

# Repair behind the tree keeps 25 ps of setup in hand.
set setup_margin 25.0

# routing
# The global route ends with no edge over its adjusted capacity. Its last few overflowing
# gcells, at the payload SRAMs' shared channel where it passes between the two pairs, at
# the program store's pins and in the spine beside the gaps between tile rows, were
# cleared in one or two rounds that pad the cells within 3 um of them by four sites each
# side and route their nets again.
set route_relief_rounds 8
set route_relief_reach 2.0
set route_relief_padding 2

# floorplan
# The die stays release 1.1's (the cluster and its margins still round up to the same
# whole number of bump pitches). Inside it, the spine is 16 um wide in place of 12, the
# payload SRAMs' shared channel 18 um in place of 16 and the program store's 14 in place
# of 12: the global route's last overflow lay in the spine's vertical tracks beside rows
# 1 and 2, and at the two SRAM pairs' pin faces.
set spine_width 16.0
set payload_channel 18.0
set program_channel 14.0
# The lower payload pair stands 14 um above the core's edge in place of 20, which widens
# the gap between the pairs from 11.4 to 17.4 um: the ingress's data to the payload's
# stage registers in the channel crosses the west SRAMs there and over them on M6.
set payload_clearance 14.0

# placement
# The hub's cells fill about a third of the area that the tiles and SRAMs leave them, and
# a density of 0.70 packed them into the payload SRAMs' channel and the spine.
set place_density 0.55
