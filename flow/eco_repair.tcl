source flow/open.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_checkpoint fill $timing_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the changed layout on its extraction
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef
report_eco_timing $report_dir/eco_start.txt

# Repair may touch only what the change brought: the cells of the layout it started
# from keep their size and place, and buffers go in where the new logic needs them.
set channel [open $report_dir/eco_change_cells.txt]
set changed_cells {}
foreach line [split [string trim [read $channel]] "\n"] {
  dict set changed_cells [lindex $line 0] 1
}
close $channel
# The nets that reach no new cell are held too.
puts "eco: fillers removed [clear_fillers [lmap name [dict keys $changed_cells] { $block findInst $name }]]"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $changed_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The new logic is repaired to the setup slack that the release's own paths had here,
# since sign-off's extraction reads about 15 ps less than this one.
set new_logic_setup_margin 60.0
# repair_design is left out: it resizes and moves drivers of nets into the tiles
# whatever their marks, which would move cells of the start.
global_route -start_incremental
repair_timing -setup -setup_margin $new_logic_setup_margin
repair_hold $eco_hold_margin

# new and resized cells
# A cell that is not to be touched can't be locked either, so the mark comes off first.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_only [dict merge $moved $changed_cells]
global_connect

set rerouted [clear_wires [lmap name [dict keys $moved] { $block findInst $name }] {}]
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc $report_dir/eco_repair_drc.rpt \
  -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

set channel [open $report_dir/eco_repair_cells.txt w]
foreach name [dict keys $moved] {
  set inst [$block findInst $name]
  puts $channel "$name [[$inst getMaster] getName] [expr {[dict exists $before $name] ? "resized" : "added"}]"
}
close $channel
puts "eco: [dict size $moved] cells added or resized, [llength $rerouted] nets routed again"

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build_dir/eco_end.spef
read_spef $build_dir/eco_end.spef
report_eco_timing $report_dir/eco_end.txt

save_checkpoint eco
