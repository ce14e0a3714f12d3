source flow/open.tcl
set ::clock_tree_built 1
open_stage eco $timing_corners

# parasitics
# With ECO_SIGNOFF set, sign-off's own extraction is used where a sign-off run read
# this very layout, which its report names by the hash of the DEF. Otherwise the
# layout is extracted here with the kit's rules, so that a build from a clean checkout
# does not depend on an earlier sign-off run.
proc file_hash {path} {
  lindex [exec sha256sum $path] 0
}

set parasitics extracted
set signoff_report $eco_signoff_dir/report.json
if {[info exists ::env(ECO_SIGNOFF)] && [file exists $signoff_report]} {
  set channel [open $signoff_report]
  set report_text [read $channel]
  close $channel
  set start_hash [file_hash $build_dir/fill.def]
  if {[string first "\"$start_hash\"" $report_text] >= 0} {
    set parasitics signoff
  }
}
if {$parasitics eq "signoff"} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [lindex [split $name _] end]
    read_spef -corner $name $eco_signoff_dir/parasitics/[dict get $eco_signoff_corners $corner].spef
  }
} else {
  extract_parasitics -ext_model_file $kit_extraction_rules
  write_spef $build_dir/eco_start.spef
  read_spef $build_dir/eco_start.spef
}
puts "eco: timing on $parasitics parasitics"

proc report_violations {tag} {
  global report_dir
  set file [open $report_dir/eco_$tag.txt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $file "$name setup [scene_slack $name max] ps, hold [scene_slack $name min] ps"
  }
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_$tag.txt
  report_checks -path_delay min_max -group_path_count 10 -format end -digits 1 >> $report_dir/eco_$tag.txt
}
report_violations start

# repair
# Only what misses with margin is touched: slew and capacitance first, then setup, then
# hold. The fillers make way and the touched nets are routed again incrementally, so the
# rest of the wiring stays.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build_dir/eco_end.spef
read_spef $build_dir/eco_end.spef
report_violations end

save_checkpoint eco
