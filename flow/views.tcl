source flow/open.tcl

# One corner a session: with several corners loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the next level.
set corner $::env(CORNER)

# VIEW_MODE names the mode, func unless given, and VIEW_DIR the folder
set view_mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set view_mode $::env(VIEW_MODE)
}
if {$view_mode eq "func"} {
  set view_name ${top}_$corner
  set mode_sdc $func_sdc
} elseif {[info exists other_modes] && [dict exists $other_modes $view_mode]} {
  set view_name ${top}_${view_mode}_$corner
  set mode_sdc [dict get $other_modes $view_mode]
} else {
  error "views: $top has no mode $view_mode"
}
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# A hardened level below is read in its own view of the same mode, which stands beside
# its functional view as CELL_MODE_CORNER.lib.
set level_views [level_libs_of $corner]
if {$view_mode ne "func"} {
  set level_views [lmap lib $level_views {
    regsub "^(.*/\\w+)_$corner\\.lib\$" $lib "\\1_${view_mode}_$corner.lib"
  }]
}
# A shift view reads the clock gate Liberty copies, in which the gates pass the clock
# with their enables held at 1, so that it times the registers behind the gates.
if {$view_mode ne "func"} {
  source scripts/timing_libs.tcl
}
foreach lib [concat $corner_libs($corner) $level_views] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The next level's own cells drive the ports, so the views are written from a copy of the
# constraints without set_driving_cell, which write_timing_model would count into every
# arc. The clock is timed through its built tree on the final layout's wires, as sign-off
# extracts them (flow/extract.tcl): the router's own extraction reads 10 to 20% more
# capacitance. The copy of the chosen mode takes the name func_sdc, which
# read_timing_setup reads.
set channel [open $mode_sdc]
set constraints [read $channel]
close $channel
# a grade's constraints read the level's own beside them, which the copy takes in whole
set sdc_dir [file dirname $mode_sdc]
while {[regexp -line {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $constraints line name]} {
  set channel [open [file join $sdc_dir $name]]
  set included [read $channel]
  close $channel
  set at [string first $line $constraints]
  set constraints [string replace $constraints $at [expr {$at + [string length $line] - 1}] $included]
}
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set func_sdc $view_dir/$view_name.view.sdc
set channel [open $func_sdc w]
puts -nonewline $channel $constraints
close $channel

# adds an amount to every value of a port's setup_rising constraint tables: amounts holds
# for each port its related pins and amounts, where an empty related pin stands for all
proc raise_setup_arcs {file amounts} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set port ""
  set depth 0
  set timing_depth -1
  set setup 0
  set related ""
  set amount 0.0
  set changed {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?(\w+)"?\)\s*\{} $line -> name]} {
      set port [expr {[dict exists $amounts $name] ? $name : ""}]
    }
    if {$port ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
      set setup 0
      set related ""
    }
    if {$timing_depth >= 0} {
      regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> related
    }
    if {$timing_depth >= 0 && [regexp {timing_type\s*:\s*setup_rising} $line]} {
      foreach {pin raise} [dict get $amounts $port] {
        if {$pin eq "" || $pin eq $related} {
          set setup 1
          set amount $raise
          dict incr changed "$port $pin"
        }
      }
    }
    if {$timing_depth >= 0 && $setup && [regexp {^(\s*values\s*\()?(.*)$} $line -> head rest]
        && [regexp {^\s*(values\s*\(|")} $line]} {
      set rest [regsub -all {(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $rest "\[format %.3f \[expr {\\1 + $amount}\]\]"]
      set line "$head[subst -nobackslashes -novariables $rest]"
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
      set setup 0
    }
    lappend out $line
  }
  dict for {port raises} $amounts {
    foreach {pin raise} $raises {
      if {![dict exists $changed "$port $pin"]} {
        error "views: $file has no setup arc of $port[expr {$pin eq "" ? "" : " against $pin"}]"
      }
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

set ::timing_view 1
set ::clock_tree_built 1
read_timing_setup
read_spef $build_dir/extracted.spef

write_timing_model -library_name $view_name -cell_name $top $view_dir/$view_name.lib

# A reset port's release is bounded from the port by set_max_delay -ignore_clock_latency,
# which a timing model can't hold: write_timing_model leaves the exception out and gives
# the port a setup arc against its clock that counts the capture registers' clock
# arrival, and so asks less of the port than the bound does, by that arrival. Each such
# arc is raised by the latest early clock arrival at the registers that the port reaches
# at this corner, so that it asks what the bound asks: the data delay and the recovery.
# In shift mode the reset ports are inputs of their own domains, timed against the clock
# as the view times them, and only a bound into another domain (-to a clock) is raised,
# in its arcs against that clock alone.
set bounded_ports [regexp -all -inline -line \
  {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s*$} $constraints]
set clock_bounds [regexp -all -inline -line \
  {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s+-to\s+\[get_clocks\s+\{?([\w ]+)\}?\]\s*$} $constraints]
set port_bounds [regexp -all -inline -line \
  {^\s*set_max_delay\s.*-ignore_clock_latency\s.*\[get_ports\s.*$} $constraints]
if {[llength $port_bounds] != [llength $bounded_ports] / 2 + [llength $clock_bounds] / 3} {
  error "views: $mode_sdc bounds a port in a form that the views can't raise"
}

# latest early clock arrival at the registers that a port reaches through the ends given
proc capture_arrival {port ends} {
  set arrival ""
  foreach path_end [find_timing_paths -from [get_ports $port] -to $ends -path_delay max \
      -group_path_count 100 -endpoint_path_count 1] {
    set clock_arrival [get_property [get_property $path_end endpoint_clock_pin] arrival_min_rise]
    if {$arrival eq "" || $clock_arrival > $arrival} {
      set arrival $clock_arrival
    }
  }
  return $arrival
}

set raised {}
foreach {line port} $bounded_ports {
  set arrival [capture_arrival $port [all_registers -async_pins]]
  if {$arrival eq ""} {
    error "views: $port reaches no register's asynchronous pin"
  }
  dict set raised $port [list "" $arrival]
}
foreach {line port clocks} $clock_bounds {
  foreach clock $clocks {
    set arrival [capture_arrival $port [get_clocks $clock]]
    if {$arrival eq ""} {
      error "views: $port reaches no register of $clock"
    }
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    dict lappend raised $port $clock_port $arrival
  }
}
if {[dict size $raised]} {
  raise_setup_arcs $view_dir/$view_name.lib $raised
  dict for {port raises} $raised {
    foreach {pin arrival} $raises {
      if {$pin eq ""} {
        puts [format "VIEW_RESET_ARC %s %s raised by %.2f ps" $corner $port $arrival]
      } else {
        puts [format "VIEW_RESET_ARC %s %s %s against %s raised by %.2f ps" $view_mode $corner $port $pin $arrival]
      }
    }
  }
}

# The abstract blocks every layer that the level uses over its whole area, and keeps the
# port pins and the supply pins on the level's top supply layer.
if {$corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  file copy -force $build_dir/final.v $view_dir/$top.v
}
