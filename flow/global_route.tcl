source flow/open.tcl
set ::clock_tree_built 1
open_stage global_route $timing_corners

set block [ord::get_db_block]

tee -variable route_log [list global_route -congestion_iterations $route_iterations -verbose]
set file [open $report_dir/global_route.txt w]
puts $file $route_log
close $file

# repair on the routes' wires
# Setup and hold are repaired again on the global routes at both corners. The edits are
# routed incrementally, so that only the nets they touch are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
close [open $report_dir/global_route_paths.txt w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 5 -digits 1 >> $report_dir/global_route_paths.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 >> $report_dir/global_route_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

save_checkpoint global_route
