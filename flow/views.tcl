source flow/open.tcl

# One corner a session: with several corners loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the next level.
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [concat $corner_libs($corner) [level_libs_of $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The next level's own cells drive the ports, so the views are written from a copy of the
# constraints without set_driving_cell, which write_timing_model would count into every
# arc. The clock is timed through its built tree on the final layout's wires, as sign-off
# extracts them (flow/extract.tcl): the router's own extraction reads 10 to 20% more
# capacitance.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set func_sdc $view_dir/${top}_$corner.view.sdc
set channel [open $func_sdc w]
puts -nonewline $channel $constraints
close $channel

# adds each port's amount to every value of the port's setup_rising constraint tables
proc raise_setup_arcs {file amounts} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set port ""
  set depth 0
  set timing_depth -1
  set setup 0
  set changed {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?(\w+)"?\)\s*\{} $line -> name]} {
      set port [expr {[dict exists $amounts $name] ? $name : ""}]
    }
    if {$port ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
      set setup 0
    }
    if {$timing_depth >= 0 && [regexp {timing_type\s*:\s*setup_rising} $line]} {
      set setup 1
      dict incr changed $port
    }
    if {$timing_depth >= 0 && $setup && [regexp {^(\s*values\s*\()?(.*)$} $line -> head rest]
        && [regexp {^\s*(values\s*\(|")} $line]} {
      set amount [dict get $amounts $port]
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
  dict for {port amount} $amounts {
    if {![dict exists $changed $port]} {
      error "views: $file has no setup arc of $port"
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

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

# A reset port's release is bounded from the port by set_max_delay -ignore_clock_latency,
# which a timing model can't hold: write_timing_model leaves the exception out and gives
# the port a setup arc against its clock that counts the capture registers' clock
# arrival, and so asks less of the port than the bound does, by that arrival. Each such
# arc is raised by the latest early clock arrival at the registers that the port reaches
# at this corner, so that it asks what the bound asks: the data delay and the recovery.
set bounded_ports [regexp -all -inline -line \
  {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s*$} $constraints]
set raised {}
foreach {line port} $bounded_ports {
  set arrival ""
  foreach path_end [find_timing_paths -from [get_ports $port] -to [all_registers -async_pins] -path_delay max \
      -group_path_count 100 -endpoint_path_count 1] {
    set clock_arrival [get_property [get_property $path_end endpoint_clock_pin] arrival_min_rise]
    if {$arrival eq "" || $clock_arrival > $arrival} {
      set arrival $clock_arrival
    }
  }
  if {$arrival eq ""} {
    error "views: $port reaches no register's asynchronous pin"
  }
  dict set raised $port $arrival
}
if {[dict size $raised]} {
  raise_setup_arcs $view_dir/${top}_$corner.lib $raised
  dict for {port arrival} $raised {
    puts [format "VIEW_RESET_ARC %s %s raised by %.2f ps" $corner $port $arrival]
  }
}

# The abstract blocks every layer that the level uses over its whole area, and keeps the
# port pins and the supply pins on the level's top supply layer.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  file copy -force $build_dir/final.v $view_dir/$top.v
}
