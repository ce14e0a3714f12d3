source flow/open.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1

# The start is a routed database of an earlier release (ECO_START), and the plan lists
# the cells of the new synthesis that change it (scripts/eco_cones.py, ECO_PLAN).
set open_corners $timing_corners
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat $corner_libs($corner) [level_libs_of $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set_dont_use $dont_use_cells
read_timing_setup
set_routing_setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $report_dir/eco_change.txt w]

# the router follows every change from here, and routes again what it touches
global_route -start_incremental

# start cells and their placement status, restored after legalization
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# plan
set channel [open $::env(ECO_PLAN)]
set plan [split [string trimright [read $channel] "\n"] "\n"]
close $channel

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# new cells and their output nets
set new_insts {}
set net_of {}
set added_nets 0
proc new_net {} {
  global block added_nets
  odb::dbNet_create $block eco_held_net_[incr added_nets]
}

set copied 0
foreach line $plan {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register {
      lassign $fields kind name master
      if {[dict exists $scan_equivalent $master]} {
        set master [dict get $scan_equivalent $master]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      dict set new_insts $name $inst
    }
    cell {
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_held_[incr copied]]
      dict set new_insts $name $inst
    }
    output {
      lassign $fields kind name pin reference
      set net [new_net]
      [pin_of [dict get $new_insts $name] $pin] connect $net
      dict set net_of $reference $net
    }
  }
}
puts $record "cells copied $copied, registers added [expr {[dict size $new_insts] - $copied}]"

# a net of the layout for each plan reference
proc resolve {reference} {
  global block net_of
  lassign $reference kind first second
  switch $kind {
    new {
      return [dict get $net_of $first]
    }
    pin {
      set iterm [pin_of [find_inst $first] $second]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
      }
      return [$iterm getNet]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "eco: no net $first in the layout"
      }
      return $net
    }
    port {
      # an input port's logic hangs behind its port buffer
      set net [[$block findBTerm $first] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# inputs of the copied cells, then the endpoints that change
set touched_nets {}
set rewired 0
foreach line $plan {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    input {
      set net [resolve [lrange $fields 3 end]]
      [pin_of [dict get $new_insts [lindex $fields 1]] [lindex $fields 2]] connect $net
      dict set touched_nets [$net getName] $net
    }
    endpoint {
      set name [lindex $fields 1]
      set net [resolve [lrange $fields 3 end]]
      if {[dict exists $new_insts $name]} {
        set inst [dict get $new_insts $name]
      } else {
        set inst [find_inst $name]
        incr rewired
      }
      set iterm [pin_of $inst [lindex $fields 2]]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched_nets [$net getName] $net
    }
  }
}
puts $record "endpoints rewired $rewired"

# old logic that nothing reads any more
set removed {}
foreach line $plan {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "remove"} {
    dict set removed [lindex $fields 1] [find_inst [lindex $fields 1]]
  }
}
dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} {
      error "eco: $name drives a port and can't be removed"
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $removed [[$load getInst] getName]]} {
        error "eco: $name is still read by [[$load getInst] getName]"
      }
    }
  }
}
set removed_places {}
dict for {name inst} $removed {
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]} }]
  lappend removed_places [$inst getLocation]
  odb::dbInst_destroy $inst
  foreach net $nets {
    dict set touched_nets [$net getName] $net
  }
}
set destroyed_nets 0
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr destroyed_nets
  }
}
puts $record "cells removed [dict size $removed], nets removed $destroyed_nets"

# nothing left that drives no load
dict for {name net} $touched_nets {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    error "eco: net $name drives nothing after the change"
  }
}

# clocks and scan enables beside a sibling in the layout
set gated {}
foreach line $plan {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    sibling {
      lassign $fields kind name pin sibling
      set inst [dict get $new_insts $name]
      set source [find_inst $sibling]
      [pin_of $inst $pin] connect [[pin_of $source $pin] getNet]
      if {[$inst findITerm SI] ne "NULL"} {
        [pin_of $inst SE] connect [[pin_of $source SE] getNet]
      }
    }
    gated {
      lassign $fields kind name pin gate twin
      dict lappend gated $gate [list $name $twin]
      set inst [dict get $new_insts $name]
      [pin_of $inst SE] connect [[pin_of [find_inst $twin] SE] getNet]
    }
  }
}

# first places: each new cell at the mean of the cells that it connects to, those of the
# layout held where they are; large nets count only their driver
proc anchors_of {net} {
  global new_insts
  set points {}
  set iterms [$net getITerms]
  if {[llength $iterms] > 16} {
    set iterms [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "NONE" && [$inst isPlaced]} {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

set positions {}
set anchors {}
set neighbours {}
set all_points {}
dict for {name inst} $new_insts {
  set fixed {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SE SI}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $start_status [$other_inst getName]] && [$other_inst isPlaced]} continue
      lappend others [$other_inst getName]
    }
    set fixed [concat $fixed [anchors_of $net]]
  }
  dict set anchors $name $fixed
  dict set neighbours $name [lsort -unique $others]
  set all_points [concat $all_points $fixed]
}
set centre_x 0.0
set centre_y 0.0
foreach point $all_points {
  set centre_x [expr {$centre_x + [lindex $point 0]}]
  set centre_y [expr {$centre_y + [lindex $point 1]}]
}
set centre [list [expr {$centre_x / [llength $all_points]}] [expr {$centre_y / [llength $all_points]}]]
set name_of {}
dict for {name inst} $new_insts {
  dict set positions $name $centre
  dict set name_of [$inst getName] $name
}
for {set round 0} {$round < 60} {incr round} {
  set next {}
  dict for {name inst} $new_insts {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $name_of $other]} {
        lappend points [dict get $positions [dict get $name_of $other]]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set positions $next
}
dict for {name inst} $new_insts {
  lassign [dict get $positions $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# clock tree of a new clock gate
# The gate takes the shape of its sibling's tree: each buffer of the sibling's gated tree
# gets a twin that drives the new registers whose twins it drives, placed at the middle
# of what it drives, so that the new registers see the sibling's insertion delay.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set clock_clones 0
dict for {gate members} $gated {
  set gate_inst [dict get $new_insts $gate]
  set clone_of {}
  set clone_sinks {}
  foreach member $members {
    lassign $member name twin
    set net [[pin_of [find_inst $twin] CLK] getNet]
    set path {}
    while 1 {
      set driver [clock_driver $net]
      if {$driver eq "NULL"} {
        error "eco: the clock of $twin has no driver"
      }
      if {[string match ICG* [[$driver getMaster] getName]]} break
      set path [linsert $path 0 $driver]
      set net [[pin_of $driver A] getNet]
    }
    set upstream [[pin_of $gate_inst GCLK] getNet]
    foreach buffer $path {
      set key [$buffer getName]
      if {![dict exists $clone_of $key]} {
        set clone [odb::dbInst_create $block [$buffer getMaster] eco_held_clock_[incr clock_clones]]
        [pin_of $clone A] connect $upstream
        [pin_of $clone Y] connect [new_net]
        dict set clone_of $key $clone
        dict set new_insts [$clone getName] $clone
      }
      set clone [dict get $clone_of $key]
      dict lappend clone_sinks [$clone getName] [dict get $new_insts $name]
      set upstream [[pin_of $clone Y] getNet]
    }
    [pin_of [dict get $new_insts $name] CLK] connect $upstream
  }

  # The sibling's leaves group its registers by its own placement, so the new registers
  # are shared out among the leaves again by place, west to east, in equal groups.
  set leaves {}
  foreach key [dict keys $clone_of] {
    set clone [dict get $clone_of $key]
    set sinks [lmap iterm [[[pin_of $clone Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $sinks] && [lsearch -exact [dict values $clone_of] [lindex $sinks 0]] < 0} {
      lappend leaves $clone
    }
  }
  set registers [lmap member $members { dict get $new_insts [lindex $member 0] }]
  set by_place [lsort -integer -index 0 [lmap register $registers { list [lindex [$register getLocation] 0] $register }]]
  set count [llength $by_place]
  for {set index 0} {$index < $count} {incr index} {
    set register [lindex $by_place $index 1]
    set leaf [lindex $leaves [expr {$index * [llength $leaves] / $count}]]
    [pin_of $register CLK] disconnect
    [pin_of $register CLK] connect [[pin_of $leaf Y] getNet]
  }
  foreach key [dict keys $clone_of] {
    set net [[pin_of [dict get $clone_of $key] Y] getNet]
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0} {
      error "eco: clock buffer [[dict get $clone_of $key] getName] drives nothing after the regrouping"
    }
  }

  # leaves first, each at the middle of its sinks
  foreach key [lreverse [dict keys $clone_of]] {
    set clone [dict get $clone_of $key]
    set x 0
    set y 0
    set sinks {}
    foreach iterm [[[pin_of $clone Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
  }
  lassign [[dict get $clone_of [lindex [dict keys $clone_of] 0]] getLocation] x y
  $gate_inst setLocation $x $y
}
puts $record "clock buffers added $clock_clones"

# scan
# Each group of new flip-flops behind one clock joins the clk_core chain of its nearest
# flip-flop of the layout: it goes in after that flip-flop, nearest first, with a lockup
# latch wherever the chain passes between clock gates, as the chains were stitched.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set lockup_count 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName] -> number] && $number > $lockup_count} {
    set lockup_count $number
  }
}
set lockups_added 0
proc lockup_latch {launch net} {
  global block db scan_lockup lockup_count lockups_added new_insts
  set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] scan_lockup_[incr lockup_count]]
  incr lockups_added
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block [$latch getName]_q]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  dict set new_insts [$latch getName] $latch
  return $out
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set scan_masters [dict values $scan_equivalent]
set groups {}
dict for {name inst} $new_insts {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict lappend groups [gate_of $inst] $inst
  }
}
dict for {gate members} $groups {
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [dict exists $new_insts [$inst getName]]} continue
    set reach [distance $inst [lindex $members 0]]
    foreach member $members {
      set reach [expr {min($reach, [distance $inst $member])}]
    }
    if {$best ne "" && $reach >= [lindex $best 0]} continue
    if {[domain_of $inst] ne "clk_core"} continue
    set qn [[$inst findITerm QN] getNet]
    set successor ""
    foreach iterm [$qn getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
        set successor $iterm
      }
    }
    if {$successor eq ""} continue
    set best [list $reach $inst $successor]
  }
  lassign $best reach launch successor

  # nearest first from the flip-flop before them
  set order {}
  set previous $launch
  set left $members
  while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach member $left {
      if {[distance $previous $member] < [distance $previous $nearest]} {
        set nearest $member
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set previous $nearest
  }

  set net [[$launch findITerm QN] getNet]
  $successor disconnect
  set previous $launch
  foreach inst $order {
    if {[gate_of $inst] ne [gate_of $previous]} {
      set net [lockup_latch $previous $net]
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  set next [$successor getInst]
  if {[string match scan_lockup_* [$next getName]]} {
    [$next findITerm CLK] disconnect
    [$next findITerm CLK] connect [[$previous findITerm CLK] getNet]
  } elseif {[gate_of $next] ne [gate_of $previous]} {
    set net [lockup_latch $previous $net]
  }
  $successor connect $net
  puts $record [format "scan: %d flip-flops behind '%s' after %s, before %s" [llength $order] $gate \
    [$launch getName] [$next getName]]
}
puts $record "lockup latches added $lockups_added"

# room for the new cells
set new_names {}
dict for {name inst} $new_insts {
  dict set new_names [$inst getName] 1
}
puts $record "fillers removed [clear_fillers [dict values $new_insts]]"
legalize_only $new_names
set moved_most 0.0
dict for {name inst} $new_insts {
  lassign [$inst getLocation] x y
  if {[dict exists $positions $name]} {
    lassign [dict get $positions $name] x0 y0
    set moved_most [expr {max($moved_most, (abs($x - $x0) + abs($y - $y0)) / $dbu)}]
  }
}
puts $record [format "legalization moved a new cell at most %.1f um" $moved_most]
global_connect

# nets whose pins changed or moved, and those over new cells, are routed again
set rerouted [clear_wires [dict values $new_insts] $touched_nets]
puts $record "nets routed again [llength $rerouted]"
set channel [open $report_dir/eco_change_nets.txt w]
puts $channel [join $rerouted "\n"]
close $channel

global_route -end_incremental

# cells added, by kind
set channel [open $report_dir/eco_change_cells.txt w]
dict for {name inst} $new_insts {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
close $record
save_checkpoint eco_placed
