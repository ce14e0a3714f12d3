source flow/asap7.tcl
source scripts/timing_libs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
sta::set_thread_count $::env(THREADS)

# both levels' netlists, linked at the top, with each tile copy as a hierarchical instance
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pcf_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pcf_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 8} {
  error "flat timing: the top holds [llength $tiles] tiles, not 8"
}

# parasitics: the top's, then the tile's own extraction on every copy
# The top's SPEF goes first, because a net that enters a tile takes the wires of both
# levels only in that order; read the other way, the drivers of those nets show no wires.
set parasitics {}
set problems {}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  lappend parasitics top
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  lappend parasitics tile
}
if {[llength $parasitics] == 2} {
  set annotation_file $report_dir/annotation_${mode}_${corner}.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set channel [open $annotation_file]
  set annotation [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
      unannotated partial]} {
    error "flat timing: no count of unannotated drivers in $annotation_file"
  }
  if {$partial > 0} {
    lappend problems "$partial drivers are only partly annotated, see $annotation_file"
  }

  # drivers of unused outputs and unused ports have no wire, and nothing to time
  set loaded {}
  set unannotated_list [string range $annotation 0 [string first "partially unannotated" $annotation]]
  foreach line [split $unannotated_list \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [[[[sta::top_instance] find_pin $name] term] net]
      if {$net eq "NULL"} {
        set net ""
      }
    } else {
      error "flat timing: $name of $annotation_file is no pin or port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    lappend problems "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
  }
}

# The routed levels carry their clock trees, so clocks are propagated and the port budgets
# count from the registers' mean clock arrival, as at sign-off.
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/setup_${mode}_${corner}.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_${mode}_${corner}.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set unit [sta::unit_scale time]
puts [format "FLAT %s %s setup_ps %.1f hold_ps %.1f parasitics %s tiles %d" $mode $corner \
  [expr {$setup * $unit * 1e12}] [expr {$hold * $unit * 1e12}] \
  [expr {[llength $parasitics] ? [join $parasitics +] : "none"}] [llength $tiles]]
foreach problem $problems {
  puts "FLAT_PROBLEM $problem"
}

# paths through the tile copies' ports, for the check of the tile's timing view
if {[info exists ::env(BOUNDARY)] && $::env(BOUNDARY)} {
  set tile_view 0
  source scripts/tile_boundary.tcl
}
exit 0
