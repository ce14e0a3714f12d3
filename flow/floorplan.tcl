source flow/open.tcl

read_cell_views
read_verilog $netlist
link_design $top
read_timing_setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_equivalent $name]} {
    set master [$db findMaster [dict get $scan_equivalent $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

if {[info exists core_size]} {
  # a core of a given size, as a grade that keeps another build's outline gives it
  lassign $core_size core_width core_height
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  puts [format "floorplan: core fixed, utilization %.1f%%" [expr {100.0 * $cell_area / $core_width / $core_height}]]
} elseif {[info exists core_utilization]} {
  # core from the netlist's area, whole sites wide and whole rows high
  set core_area [expr {$cell_area / $core_utilization}]
  set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] $site_width]
  set core_height [snap_up [expr {$core_width * $core_aspect}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
} else {
  # die of whole bump pitches around two columns of tiles, the spine between them and
  # the hub below them
  set tile [$db findMaster $tile_cell]
  set tile_width [expr {double([$tile getWidth]) / $dbu}]
  set tile_height [expr {double([$tile getHeight]) / $dbu}]
  set cluster_width [expr {2 * $tile_width + $spine_width}]
  set cluster_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $row_gap}]
  set die_width [snap_up [expr {$cluster_width + 2 * $side_margin}] $bump_pitch]
  set die_height [snap_up [expr {$cluster_height + $hub_height + $north_margin}] $bump_pitch]
  set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  puts [format "floorplan: tiles %.3f x %.3f um, cluster %.3f x %.3f um, hub %.3f um high" \
    $tile_width $tile_height $cluster_width $cluster_height \
    [expr {$die_height - $north_margin - $cluster_height}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
puts [format "floorplan: die %.3f x %.3f um, core %s" $die_width $die_height $core_box]

# routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $kit_tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks a row, set by the cells' pin grid
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

save_checkpoint floorplan
