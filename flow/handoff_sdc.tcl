source flow/asap7.tcl
source scripts/timing_libs.tcl
set level $::env(LEVEL)
set top $level
set step $::env(STEP)
sta::set_thread_count $::env(THREADS)

# Each session reads the netlist and the hand-off SPEF in OpenSTA. The top's tile copies
# take the tile's view of each corner.
# write: the project's constraints at the slow and the fast corner together, so that
# each port budget names the register nearest the mean clock arrival at both, and the
# file that OpenSTA writes;
# reference: the project's constraints at one corner, which picks the register at that
# corner alone, as sign-off's session of that corner does;
# check: the written file alone at one corner.
set write_corners {slow fast}
if {[info exists ::env(WRITE_CORNERS)] && $::env(WRITE_CORNERS) ne ""} {
  set write_corners $::env(WRITE_CORNERS)
}
set corners [expr {$step eq "write" ? $write_corners : [list $::env(CORNER)]}]
define_corners {*}$corners
foreach corner $corners {
  set libs $corner_libs($corner)
  if {$level eq "pcf_top"} {
    lappend libs {*}$macro_libs $::env(TILE_VIEWS)/pcf_tile_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $top
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

if {$step eq "check"} {
  read_sdc $::env(SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
}
if {$step eq "write"} {
  write_sdc -no_timestamp $::env(SDC)
  puts "SDC_WRITTEN $::env(SDC)"
} else {
  puts [format "SDC_SLACK %s %s setup %.2f hold %.2f" $step $::env(CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -format full_clock_expanded -digits 2
  report_checks -path_delay min -format full_clock_expanded -digits 2
}
