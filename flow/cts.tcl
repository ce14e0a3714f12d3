source flow/open.tcl
open_stage cts $timing_corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan enable sinks
# The repair at placement left scan_en as chains of buffers and inverter pairs. Every
# scan enable pin goes back onto the port's net, the old repeaters go, and the tree is
# built anew below.
set scan_enable_net [[$block findBTerm scan_en] getNet]
proc scan_enable_sinks {net inverted} {
  global scan_enable_net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      set below [expr {$kind eq "INV" ? !$inverted : $inverted}]
      set sinks [concat $sinks [scan_enable_sinks $output $below]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      if {$inverted} {
        error "cts: [$inst getName] takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}
set sinks [scan_enable_sinks $scan_enable_net 0]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable_net
}
puts "cts: [llength $sinks] scan enable pins"

# scan enable tree
# Leaf buffers drive the pins of one cell of a grid over the core, branch buffers
# drive a block of leaves, and one buffer at the port drives the branches.
set core [$block getCoreArea]
lassign $scan_enable_leaves columns rows
lassign $scan_enable_branches branch_columns branch_rows
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $rows}]
set pins_by_cell {}
foreach pin [get_pins -of_objects [get_nets [$scan_enable_net getName]] -filter "direction == input"] {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $cell_width))}]
  set row [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $cell_height))}]
  dict lappend pins_by_cell [list $column $row] $pin
}

proc centre_of {pins} {
  global dbu
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]
}

set tree {}
set leaves_by_branch {}
dict for {cell pins} $pins_by_cell {
  lassign $cell column row
  set leaf [insert_buffer -load_pins $pins -buffer_cell $scan_enable_buffer \
    -location [centre_of $pins] -buffer_name scan_enable_leaf -net_name scan_enable_leaf]
  lappend tree $leaf
  set branch [list [expr {$column * $branch_columns / $columns}] [expr {$row * $branch_rows / $rows}]]
  dict lappend leaves_by_branch $branch [get_pins [get_full_name $leaf]/A]
}
set branch_inputs {}
dict for {branch pins} $leaves_by_branch {
  set buffer [insert_buffer -load_pins $pins -buffer_cell $scan_enable_buffer \
    -location [centre_of $pins] -buffer_name scan_enable_branch -net_name scan_enable_branch]
  lappend tree $buffer
  lappend branch_inputs [get_pins [get_full_name $buffer]/A]
}
set port_box [[$block findBTerm scan_en] getBBox]
set port_location [list [expr {double([$port_box xMin]) / $dbu - 2.0}] [expr {double([$port_box yMin]) / $dbu}]]
lappend tree [insert_buffer -load_pins $branch_inputs -buffer_cell $scan_enable_buffer \
  -location $port_location -buffer_name scan_en_port -net_name scan_en_port]
detailed_placement
set_dont_touch $tree
puts "cts: scan enable tree of [dict size $pins_by_cell] leaves and [dict size $leaves_by_branch] branches"

# macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well before the
# registers that they exchange data with. Their clock pins leave the clock net while the
# tree is built and are hung on the register tree afterwards.
set held_clock_pins {}
if {[info exists clock_pins_after_tree]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins_after_tree $master]} continue
    set iterm [$inst findITerm [dict get $clock_pins_after_tree $master]]
    lappend held_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "cts: [llength $held_clock_pins] macro clock pins held off the tree"
}
# lockup latches
# With lockups_after_tree, each latch leaves the clock net while the tree is built and
# then takes the net of the flip-flop that launches into it: the builder would give
# every latch a leaf of its own, and the changed tree shares less of its path between
# the registers of one loop, which costs the loop its reconvergence credit.
set held_lockups {}
if {[info exists lockups_after_tree]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_lockup} continue
    set launch [$inst findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [[$launch getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set launch [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    }
    set launch [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
      error "cts: no launching flip-flop for [$inst getName]"
    }
    lappend held_lockups [list [$inst findITerm CLK] $launch]
    [$inst findITerm CLK] disconnect
  }
  puts "cts: [llength $held_lockups] lockup latch clock pins held off the tree"
}
set cells_before_tree {}
foreach inst [$block getInsts] {
  dict set cells_before_tree [$inst getName] 1
}

# clock tree
# Clock wires are estimated on M5, where the tree's trunks will run, instead of the
# platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
detailed_placement

# Leaf buffers of the new tree that clock registers straight from a root net, by their
# place; a buffer behind a clock gate is no leaf for a macro. Each macro gets a buffer
# of its own beside its clock pin, fed by the net that feeds the nearest leaf buffer, so
# that it is clocked with those registers and loads no leaf.
proc root_of {inst} {
  global cells_before_tree
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $cells_before_tree [$driver getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}
if {[llength $held_clock_pins]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before_tree [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] in [dict values $scan_equivalent]} {
        set box [$inst getBBox]
        lappend leaves [list [$box xCenter] [$box yCenter] $inst [root_of $inst]]
        break
      }
    }
  }
  foreach entry $held_clock_pins {
    lassign $entry iterm root
    set pin_box [$iterm getBBox]
    set best ""
    foreach leaf $leaves {
      lassign $leaf x y leaf_inst leaf_root
      if {$leaf_root ne $root} continue
      set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_inst]
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of the tree for [[$iterm getInst] getName]"
    }
    set leaf_inst [lindex $best 1]
    set feed [lindex [lmap leaf_pin [$leaf_inst getITerms] { expr {[$leaf_pin isInputSignal] ? [$leaf_pin getNet] : [continue]} }] 0]
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $feed
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside the leaf %s, %.1f um away" [[$iterm getInst] getName] [$leaf_inst getName] \
      [expr {[lindex $best 0] / double($dbu)}]]
  }
  global_connect
  detailed_placement
}
foreach entry $held_lockups {
  lassign $entry iterm launch
  $iterm connect [[$launch findITerm CLK] getNet]
}

# port budgets behind the tree
set ::clock_tree_built 1
read_timing_setup
estimate_parasitics -placement

# synchronous clocks
# A clock that is timed together with another one but has far fewer registers gets a
# far shorter tree. A chain of buffers at its root delays it to the other's mean
# arrival at the slow corner, within the step of one buffer.
if {[info exists clock_balance]} {
  foreach {clock reference} $clock_balance {
    set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set target [mean_clock_arrival $reference slow]
    set arrival [mean_clock_arrival $clock slow]
    set added 0
    set step 0.0
    while {$target - $arrival > $step / 2} {
      set count [expr {$step > 0 ? max(1, int(0.6 * ($target - $arrival) / $step)) : 1}]
      set box [[lindex [lmap iterm [$port_net getITerms] { $iterm getInst }] 0] getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_cell -location $location \
          -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr added
      }
      estimate_parasitics -placement
      set previous $arrival
      set arrival [mean_clock_arrival $clock slow]
      set step [expr {($arrival - $previous) / $count}]
      if {$step <= 0.0} {
        error "cts: buffers at the root of $clock do not delay it"
      }
    }
    detailed_placement
    puts [format "cts: %s delayed by %d buffers to %.1f ps, %s at %.1f ps" $clock $added $arrival $reference $target]
  }
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  puts [format "cts: %s mean insertion delay %.1f ps at the slow corner, %.1f ps at the fast" \
    $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
if {[info exists clock_latency_target]} {
  set latency [mean_clock_arrival clk_core slow]
  lassign $clock_latency_target target tolerance
  if {abs($latency - $target) > $tolerance} {
    error "cts: insertion delay [format %.1f $latency] ps is outside $target +/- $tolerance ps"
  }
}

# setup and hold at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

report_cts -out_file $report_dir/cts_tree.txt
report_clock_latency > $report_dir/cts_clock.txt
report_clock_skew >> $report_dir/cts_clock.txt
report_clock_skew -hold >> $report_dir/cts_clock.txt
close [open $report_dir/cts_paths.txt w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 5 -digits 1 >> $report_dir/cts_paths.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 >> $report_dir/cts_paths.txt
}

save_checkpoint cts
