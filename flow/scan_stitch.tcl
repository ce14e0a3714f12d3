source flow/open.tcl
open_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_equivalent]

# clock domain and clock gate of a flip-flop: its clock net traced back through buffers
# to the first clock gate, and on through gates and buffers to a port
proc clock_source {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# flip-flops by domain and clock gate, with their places
set flops {}
set gate_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [clock_source $inst] domain gate
  if {$domain eq "" || ![dict exists $scan_chains $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [list $domain $gate] [list $x $y $inst]
  dict set gate_of $inst $gate
}

# Flip-flops are taken in bands of a few rows from south to north, west to east in one
# band and back in the next.
set dbu [$block getDbUnitsPerMicron]
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc centre {entries} {
  set x 0
  set y 0
  foreach entry $entries {
    incr x [lindex $entry 0]
    incr y [lindex $entry 1]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

# Each chain leaves its ports, runs out along the longer side of its entries' area in
# one half and comes back in the other, so that both ends lie near the scan ports.
proc out_and_back {entries port_x port_y band} {
  set xs [lsort -integer [lmap entry $entries { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
  if {[lindex $ys end] - [lindex $ys 0] >= [lindex $xs end] - [lindex $xs 0]} {
    set along 1
    set across 0
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set near [expr {abs($port_y - [lindex $ys 0]) <= abs($port_y - [lindex $ys end]) ? 1 : -1}]
  } else {
    set along 0
    set across 1
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set near [expr {abs($port_x - [lindex $xs 0]) <= abs($port_x - [lindex $xs end]) ? 1 : -1}]
  }
  set out {}
  set back {}
  set by_step {}
  foreach entry $entries {
    set step [expr {int(floor(double($near * [lindex $entry $along]) / $band))}]
    set side [lindex $entry $across]
    set key [list $step [expr {$step % 2 ? -$side : $side}] [lindex $entry 2]]
    dict lappend by_step $step [list $side $key]
    if {![info exists ::scan_split_by_band] && $side < $median} {
      lappend out $key
    } elseif {![info exists ::scan_split_by_band]} {
      lappend back $key
    }
  }

  # With scan_split_by_band, each band is split at its own middle, a lone entry going
  # out and back in turn, so that both halves reach the far end of a sparse area (the
  # spine) and the chain turns there instead of jumping back over it.
  if {[info exists ::scan_split_by_band]} {
    set lone 0
    foreach step [lsort -integer [dict keys $by_step]] {
      set keys [lmap item [lsort -integer -index 0 [dict get $by_step $step]] { lindex $item 1 }]
      set half [expr {[llength $keys] / 2}]
      if {[llength $keys] % 2} {
        set half [expr {$half + ($lone % 2 ? 0 : 1)}]
        incr lone
      }
      set out [concat $out [lrange $keys 0 [expr {$half - 1}]]]
      set back [concat $back [lrange $keys $half end]]
    }
  }
  set out [lsort -integer -index 0 [lsort -integer -index 1 $out]]
  set back [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $back]]
  lmap item [concat $out $back] { lindex $item 2 }
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# The flip-flops of one gate are spread among those of other gates, so their bands are
# widened to sqrt(3 A / n) for n flip-flops over an area A, which gives the shortest
# serpentine through points spread evenly.
proc gate_band {entries} {
  global scan_band dbu
  set xs [lsort -integer [lmap entry $entries { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
  expr {max(round($scan_band * $dbu), round(sqrt(3.0 * $area / [llength $entries])))}
}

# chain order
# The flip-flops behind one clock gate stay together, so that a chain crosses from one
# branch of the clock tree to another only where it changes gate. A domain's gates are
# taken in bands by the centre of their flip-flops, and the domain is then cut into
# chains of equal length.
proc domain_order {domain} {
  global flops scan_band scan_gate_band dbu
  set gates {}
  dict for {key entries} $flops {
    if {[lindex $key 0] eq $domain} {
      lappend gates [list {*}[centre $entries] $key]
    }
  }
  set order {}
  foreach gate [serpentine $gates [expr {round($scan_gate_band * $dbu)}]] {
    set entries [dict get $flops [lindex $gate 2]]
    set order [concat $order [serpentine $entries [gate_band $entries]]]
  }
  return $order
}

# the half perimeter of the box around some entries
proc span {entries} {
  set xs [lsort -integer [lmap entry $entries { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Inside a chain, the runs of one gate are ordered out and back from the ports, and
# each run enters at its end nearer the run before.
proc chain_members {entries port_box} {
  global gate_of scan_gate_band dbu
  set runs {}
  set run {}
  foreach entry $entries {
    if {[llength $run] && [dict get $gate_of [lindex $entry 2]] ne [dict get $gate_of [lindex $run end 2]]} {
      lappend runs [list {*}[centre $run] $run]
      set run {}
    }
    lappend run $entry
  }
  lappend runs [list {*}[centre $run] $run]
  set members {}
  set previous ""
  foreach run [out_and_back $runs [$port_box xMin] [$port_box yMin] [expr {round($scan_gate_band * $dbu)}]] {
    # With scan_fold_runs_um, a run longer than that is itself taken out and back from
    # the member before it, so that it ends where it began: a run of the spine, ordered
    # end to end, left the chain at the spine's far end, 518 um from the next run.
    if {[info exists ::scan_fold_runs_um] && [span $run] > $::scan_fold_runs_um * $dbu} {
      set from [expr {$previous eq "" ? [list [$port_box xMin] [$port_box yMin]] : [lrange $previous 0 1]}]
      set run [out_and_back [lmap entry $run { list [lindex $entry 0] [lindex $entry 1] $entry }] {*}$from \
        [gate_band $run]]
    }
    if {$previous ne "" && [distance $previous [lindex $run end]] < [distance $previous [lindex $run 0]]} {
      set run [lreverse $run]
    }
    set members [concat $members $run]
    set previous [lindex $run end]
  }
  lmap entry $members { lindex $entry 2 }
}

proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
    $qn connect $net
  }
  return $net
}

# A lockup latch between two clock gates is open while the clock is low and takes the
# clock of the flip-flop before it, so the bit reaches the next branch half a cycle after
# its launch, whatever the skew between the branches.
set lockups 0
proc lockup_latch {launch net} {
  global block db scan_lockup lockups
  set name scan_lockup_[incr lockups]
  set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# a port that the RTL tied low takes the chain's end, and the tie logic goes
proc remove_if_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unread $input
    }
  }
}

proc take_output_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_if_unread $old
  }
}

proc distance_to {inst box} {
  lassign [$inst getLocation] x y
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

proc may_end_chain {inst} {
  global scan_not_last
  foreach pattern $scan_not_last {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# With scan_sync_pairs, each synchronizer's first stage (a name that scan_not_last
# matches, with stage1 in it) is followed in its chain by its second stage (the same
# name with stage2), which is the one flip-flop that the first stage may feed: a lockup
# latch or another gate's flip-flop after it would take the first stage's output too.
proc sync_pairs {members} {
  global gate_of
  foreach inst $members {
    if {[may_end_chain $inst]} continue
    set name [$inst getName]
    if {![regsub {stage1} $name {stage2} second_name]} {
      error "scan: [$inst getName] may not end a chain, and names no stage1"
    }
    set names [lmap member $members { $member getName }]
    set second [lsearch -exact $names $second_name]
    if {$second < 0} {
      error "scan: $second_name, the second stage after $name, is not in its chain"
    }
    set second_inst [lindex $members $second]
    if {[dict get $gate_of $second_inst] ne [dict get $gate_of $inst]} {
      error "scan: $name and $second_name stand behind different clock gates"
    }
    set members [lreplace $members $second $second]
    set first [lsearch -exact $members $inst]
    set members [linsert $members [expr {$first + 1}] $second_inst]
  }
  return $members
}

lassign $scan_ports scan_in scan_out
set port $scan_first_port
set report {}
foreach {domain count} $scan_chains {
  set order [domain_order $domain]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set port_box [[$block findBTerm "$scan_out\[$port\]"] getBBox]
    set members [chain_members [lrange $order $first $last] $port_box]

    # the chain ends at its nearer end to the output port, whose path has the tighter budget
    if {[distance_to [lindex $members 0] $port_box] < [distance_to [lindex $members end] $port_box]} {
      set members [lreverse $members]
    }

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && ![may_end_chain [lindex $members $end]]} {
      incr end -1
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    if {[info exists ::scan_sync_pairs]} {
      set members [sync_pairs $members]
    }

    set net [[$block findBTerm "$scan_in\[$port\]"] getNet]
    set first_lockup [expr {$lockups + 1}]
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [dict get $gate_of $inst] ne [dict get $gate_of $previous]} {
        set net [lockup_latch $previous $net]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set previous $inst
    }
    take_output_port "$scan_out\[$port\]" $net
    lappend report [format "chain %d: %s, %d flip-flops, %d lockup latches, %s to %s" $port $domain \
      [llength $members] [expr {$lockups + 1 - $first_lockup}] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr port
  }
}
global_connect
puts "scan: [join $report "\nscan: "]"

set file [open $report_dir/scan_chains.txt w]
puts $file [join $report "\n"]
close $file

save_checkpoint scan_stitch
