source flow/asap7.tcl
source flow/level.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# CI shares the machine between its branches and sets each stage's thread count
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
set open_corners slow

proc read_cell_views {} {
  global tech_lef cell_lefs corner_libs level_lefs level_libs dont_use_cells open_corners
  set open_corners slow
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $level_lefs] {
    read_lef $lef
  }
  foreach lib [concat $corner_libs(slow) $level_libs] {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
}

# A query in the constraints that finds nothing only warns, and the constraint around it
# is dropped or cut short, so any such warning stops the stage.
proc read_constraints {args} {
  tee -variable sdc_log [list read_sdc {*}$args]
  set missing [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found\.$} $sdc_log]
  if {[llength $missing]} {
    error "constraints: queries in [lindex $args end] that match nothing: [llength $missing], the first: [lindex $missing 0]"
  }
}

# With both corners open, the level's other modes are timed beside the functional one,
# each at both corners, so that repair sees the scan shift paths too.
proc read_timing_setup {} {
  global func_sdc kit_rc_script open_corners other_modes corner_libs
  if {[llength $open_corners] == 1 || ![info exists other_modes]} {
    read_constraints $func_sdc
  } else {
    read_constraints -mode func $func_sdc
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach {mode sdc} $other_modes {
      set_mode $mode
      foreach corner $open_corners {
        if {"${mode}_$corner" ni $scenes} {
          define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libs($corner) [level_libs_of $corner]]
        }
      }
      set_mode func
      read_constraints -mode $mode $sdc
    }
  }
  source $kit_rc_script
}

proc set_routing_setup {} {
  global routing_layers route_adjustment
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment $routing_layers $route_adjustment
}

# views of the level's macros for one corner, where they differ by corner
proc level_libs_of {corner} {
  global level_libs level_corner_libs
  if {[info exists level_corner_libs($corner)]} {
    return $level_corner_libs($corner)
  }
  return $level_libs
}

# Stages before the clock tree time the slow corner alone. Later ones name both corners,
# so that hold repair sees the fast corner and setup repair the slow one.
proc open_checkpoint {name {corners slow}} {
  global build_dir level_libs corner_libs dont_use_cells open_corners
  set open_corners $corners
  if {[llength $corners] == 1} {
    foreach lib [concat $corner_libs($corners) [level_libs_of $corners]] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $corner_libs($corner) [level_libs_of $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $build_dir/$name.odb
  set_dont_use $dont_use_cells
  read_timing_setup
  set_routing_setup
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# each stage starts from the checkpoint of the stage before it in the level's list
proc open_stage {stage {corners slow}} {
  global stages
  set index [lsearch -exact $stages $stage]
  if {$index < 1} {
    error "open_stage: $stage has no stage before it"
  }
  open_checkpoint [lindex $stages [expr {$index - 1}]] $corners
}

proc save_def {name} {
  global build_dir
  write_def $build_dir/$name.def
}

# a level's cap on the buffers that one hold repair may add, where it sets one
proc hold_repair_options {} {
  global hold_buffer_percent
  if {[info exists hold_buffer_percent]} {
    return [list -max_buffer_percent $hold_buffer_percent]
  }
  return {}
}

# Hold repair first inserts the kit's delay cell alone: HB4xp67 gives about 28 ps at the
# fast corner in a BUFx4's area, against 11 ps for the BUFx2 that the repair takes
# otherwise, so a long miss needs about a third of the cells. Where a delay cell would
# cost setup, as at the payload SRAMs' write data, a second pass with the buffers pads
# the ends still short of the margin in finer steps. The don't-use list is restored
# between the passes, so that no other step uses the delay cell.
proc repair_hold {margin} {
  global dont_use_cells hold_cell
  set_dont_use {BUF*}
  unset_dont_use $hold_cell
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
  unset_dont_use {BUF*}
  set_dont_use $dont_use_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}[hold_repair_options]
}

# worst slack of one scene, max or min, in the session's time unit
proc scene_slack {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1 -format slack_only}
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
