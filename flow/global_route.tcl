source flow/open.tcl
set ::clock_tree_built 1
open_stage global_route $timing_corners

set block [ord::get_db_block]

set route_options {}
if {[info exists route_relief_rounds]} {
  set congestion_report $report_dir/global_route_congestion.rpt
  file delete $congestion_report
  lappend route_options -congestion_report_file $congestion_report
}
tee -variable route_log [list global_route -congestion_iterations $route_iterations -verbose {*}$route_options]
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
if {[info exists route_relief_rounds]} {
  tee -variable increment_log {global_route -end_incremental}
} else {
  global_route -end_incremental
}
check_placement -verbose

# relief of the last overflow
# With route_relief_rounds, each round after repair takes the gcells whose edges the route left over their adjusted capacity, pads
# the movable cells within route_relief_reach um of them (twice that in the second round,
# and so on) and those on the nets through them by route_relief_padding sites each side, legalizes them apart and routes
# their nets again, until no edge is over. The route says how many edges are over
# (GRT-9010), or that it stored no congestion markers (GRT-1279) when none is; its report
# gives their places. Detailed routing starts only with none: the stage stops on any that
# is left.
proc route_overflow {log} {
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $log -> edges]} {
    return $edges
  }
  if {[string match "*GRT-1279*stored no congestion markers*" $log]} {
    return 0
  }
  error "global_route: the route's log gives no overflow: $log"
}

# the nets that a congestion report names in the gcells it places
proc congested_nets {file} {
  global block
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "global_route: $file names a net $name that the design does not hold"
    }
    dict set nets $name $net
  }
  dict values $nets
}

proc congested_boxes {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  if {![llength $boxes]} {
    error "global_route: $file places no congestion"
  }
  return $boxes
}

if {[info exists route_relief_rounds]} {
  set dbu [$block getDbUnitsPerMicron]
  set overflow [route_overflow $increment_log]
  set relief_log [list "after repair: $overflow gcell edges over capacity"]
  for {set round 1} {$overflow > 0 && $round <= $route_relief_rounds} {incr round} {
    set boxes [congested_boxes $congestion_report]
    set reach [expr {$round * $route_relief_reach}]
    set padded {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach hot $boxes {
        lassign $hot x0 y0 x1 y1
        if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
          lappend padded $inst
          break
        }
      }
    }
    # and the cells on the nets through those gcells, so that the nets are routed again
    foreach net [congested_nets $congestion_report] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
          lappend padded $inst
        }
      }
    }
    set padded [lsort -unique $padded]
    if {![llength $padded]} {
      lappend relief_log "round $round: [llength $boxes] gcells, no movable cell within $reach um"
      continue
    }
    global_route -start_incremental
    set_placement_padding -instances $padded -left $route_relief_padding -right $route_relief_padding
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
    file delete $congestion_report
    tee -variable increment_log {global_route -end_incremental}
    set overflow [route_overflow $increment_log]
    lappend relief_log "round $round: [llength $boxes] gcells, [llength $padded] cells within $reach um padded,\
      $overflow gcell edges over capacity"
  }
  check_placement -verbose
  set file [open $report_dir/global_route_relief.txt w]
  puts $file [join $relief_log \n]
  close $file
  puts "global_route: [join $relief_log "\nglobal_route: "]"
  if {$overflow > 0} {
    error "global_route: $overflow gcell edges are still over capacity after $route_relief_rounds rounds of relief"
  }
}

estimate_parasitics -global_routing
close [open $report_dir/global_route_paths.txt w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 5 -digits 1 >> $report_dir/global_route_paths.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 >> $report_dir/global_route_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

save_checkpoint global_route
