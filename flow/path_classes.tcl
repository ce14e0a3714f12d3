# Writes the worst setup paths of a level's saved stage, one line each, for
# scripts/path_classes.py: slack, startpoint, endpoint, and the launch and capture clock
# arrivals at the slow corner. STAGE names the checkpoint; before routing the wires are
# estimated from placement, after it they come from the level's extraction.
source flow/open.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
open_checkpoint $stage slow
if {$stage in {final}} {
  read_spef $build_dir/extracted.spef
} elseif {$stage in {global_route detail_route fill eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
set out [open $::env(OUT) w]
set written 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # the launching register's clock arrival, where a register launches
  set launch ""
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -quiet "[get_full_name [get_property $start instance]]/CLK"]
    if {[llength $clock_pin]} {
      set launch [get_property $clock_pin arrival_max_rise]
    }
  }
  set capture ""
  if {![catch {get_property $path endpoint_clock_pin} capture_pin] && $capture_pin ne ""} {
    set capture [get_property $capture_pin arrival_min_rise]
  }
  puts $out [join [list PATH [get_property $path slack] [get_full_name $start] [get_full_name $end] $launch $capture] \t]
  incr written
}
puts $out "END $written"
close $out
