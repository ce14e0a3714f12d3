source flow/open.tcl

# The placed layout is checked unless CHECK_STAGE names an earlier checkpoint. A stage
# before placement is judged on what it holds, and the rest is named as left to the
# placed check.
set stage detail_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set stage_index [lsearch -exact $stages $stage]
if {$stage_index < 0} {
  error "check: $stage is no stage of $top"
}
proc reached {name} {
  global stages stage_index
  expr {$stage_index >= [lsearch -exact $stages $name]}
}
set placed [reached detail_place]
set left_over {}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# routing layers
set limits_file signoff/$top.limits.toml
set top_layer ""
set channel [open $limits_file]
regexp -line {^top_layer\s*=\s*"(M[0-9])"} [read $channel] -> top_layer
close $channel
if {$top_layer eq ""} {
  fail "routing: no top_layer in $limits_file"
} elseif {[lindex [split $routing_layers -] end] ne $top_layer} {
  fail "routing: the flow routes signals on $routing_layers, the limit is $top_layer"
}
set highest [[$tech findLayer $top_layer] getRoutingLevel]

# utilization
# Before the swap a flip-flop counts as the scan flip-flop that will replace it. Cells
# are only added from there to placement, so an earlier stage is held to the upper bound
# alone.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_equivalent [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_equivalent [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
lassign $utilization_range least most
if {$utilization > $most || ($placed && $utilization < $least)} {
  fail [format "utilization: %.3f of the free core, outside %.2f to %.2f" $utilization $least $most]
}
if {!$placed} {
  lappend left_over [format "utilization at least %.2f" $least]
}
if {[info exists core_utilization] && $core_utilization != 0.52} {
  fail "utilization: the floorplan aims at $core_utilization, the specification's start is 0.52"
}
if {[info exists core_aspect]} {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {abs($aspect - $core_aspect) > 0.05} {
    fail [format "outline: height over width %.3f, not %.1f" $aspect $core_aspect]
  }
}

# pins: side, layer and order
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# supply pins on the grid's pin layer
set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {![reached power]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "pins: supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
  } else {
    lappend signal_bterms $bterm
  }
}
if {![reached power]} {
  lappend left_over "supply pins"
}

set bits_of {}
foreach bterm $signal_bterms {
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  dict lappend bits_of $base [list $bit $bterm]
}

# where each segment of the pin plan lies along its edge, in microns
proc segment_of {edge span} {
  global block dbu die
  if {[llength $span] == 3} {
    lassign $span instance from to
    set box [[$block findInst $instance] getBBox]
  } else {
    lassign $span from to
    set box $die
  }
  if {$edge in {east west}} {
    set low [$box yMin]
    set high [$box yMax]
  } else {
    set low [$box xMin]
    set high [$box xMax]
  }
  list [expr {($low + $from * ($high - $low)) / $dbu}] [expr {($low + $to * ($high - $low)) / $dbu}]
}

if {[reached pins]} {
  set planned {}
  set last_position {}
  foreach {edge span groups} $pin_edges {
    lassign [segment_of $edge $span] start end
    foreach group $groups {
      set first 0
      set last -1
      regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $group -> group first last
      if {![dict exists $bits_of $group]} {
        fail "pins: the pin plan names $group, which is no port"
        continue
      }
      foreach entry [lsort -integer -index 0 [dict get $bits_of $group]] {
        lassign $entry bit bterm
        if {$last >= 0 && ($bit < $first || $bit > $last)} continue
        set name [$bterm getName]
        dict set planned $name 1
        set box [$bterm getBBox]
        set side [pin_side $bterm]
        if {$side ne $edge} {
          fail "pins: $name lies on the $side edge, not the $edge edge"
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$layer ni $pin_layers($edge)} {
          fail "pins: $name is on $layer, not on $pin_layers($edge)"
        }
        if {$edge in {east west}} {
          set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
          set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        if {$along < $start - 0.1 || $along > $end + 0.1} {
          fail [format "pins: %s at %.2f um, outside its segment from %.2f to %.2f um of the %s edge" \
            $name $along $start $end $edge]
        }
        if {[dict exists $last_position $edge] && $along <= [dict get $last_position $edge]} {
          fail "pins: $name breaks the order of the $edge edge"
        }
        dict set last_position $edge $along
      }
    }
  }
  foreach bterm $signal_bterms {
    if {![dict exists $planned [$bterm getName]]} {
      fail "pins: [$bterm getName] is in no group of the pin plan"
    }
  }
} else {
  lappend left_over "pin sides, layers and order"
}

# macros: orientation, halos and placement
if {[reached macros]} {
  foreach {pattern orientation} $macro_orientations {
    set found 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      incr found
      if {[$inst getOrient] ne $orientation} {
        fail "macros: [$inst getName] is [$inst getOrient], not $orientation"
      }
      if {![$inst isFixed]} {
        fail "macros: [$inst getName] is not fixed"
      }
    }
    if {!$found} {
      fail "macros: nothing matches $pattern"
    }
  }
  # keep-out: no row comes within the halo of a macro, so no cell can stand there
  set halo [expr {round($macro_halo * $dbu) - 1}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set crossing 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo
          && [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
        incr crossing
      }
    }
    if {$crossing} {
      fail "keep-out: $crossing rows come within $macro_halo um of [$macro getName]"
    }
  }
} else {
  lappend left_over "macro orientation and keep-out"
}

# channels between tiles
# Two tiles face each other where they overlap along one axis with no third tile in the
# channel between them: the pairs across the spine and each pair one above the other
# within a column.
# the specification's widest channel between tiles, in um
set channel_limit 12.0
proc boxes_overlap {a b} {
  lassign $a a_west a_south a_east a_north
  lassign $b b_west b_south b_east b_north
  expr {min($a_east, $b_east) > max($a_west, $b_west) && min($a_north, $b_north) > max($a_south, $b_south)}
}

if {[info exists tile_cell] && [reached macros]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_cell} continue
    if {![$inst isPlaced]} {
      fail "channels: [$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    lappend tiles [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set channels {}
  foreach first $tiles {
    lassign $first first_name first_box
    lassign $first_box first_west first_south first_east first_north
    foreach second $tiles {
      lassign $second second_name second_box
      if {$second_name eq $first_name} continue
      lassign $second_box second_west second_south second_east second_north
      if {$second_west >= $first_east && min($first_north, $second_north) > max($first_south, $second_south)} {
        set gap [list $first_east [expr {max($first_south, $second_south)}] \
          $second_west [expr {min($first_north, $second_north)}]]
        set width [expr {$second_west - $first_east}]
      } elseif {$second_south >= $first_north && min($first_east, $second_east) > max($first_west, $second_west)} {
        set gap [list [expr {max($first_west, $second_west)}] $first_north \
          [expr {min($first_east, $second_east)}] $second_south]
        set width [expr {$second_south - $first_north}]
      } else {
        if {[string compare $first_name $second_name] < 0 && [boxes_overlap $first_box $second_box]} {
          fail "channels: $first_name overlaps $second_name"
        }
        continue
      }
      set clear 1
      foreach other $tiles {
        if {[lindex $other 0] ni [list $first_name $second_name] && [boxes_overlap [lindex $other 1] $gap]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend channels [list $first_name $second_name $width]
      }
    }
  }
  if {[llength $tiles] < 2 || ![llength $channels]} {
    fail "channels: [llength $tiles] tiles of $tile_cell and no two facing each other"
  }
  set widest 0
  foreach channel $channels {
    lassign $channel first_name second_name width
    puts [format "check: channel between %s and %s, %.3f um" $first_name $second_name [microns $width]]
    set widest [expr {max($widest, $width)}]
    if {$width > round($channel_limit * $dbu)} {
      fail [format "channels: %s to %s is %.3f um wide, above %.1f um" $first_name $second_name \
        [microns $width] $channel_limit]
    }
  }
  puts [format "check: %d channels between %d tiles, the widest %.3f um" [llength $channels] [llength $tiles] \
    [microns $widest]]
} elseif {[info exists tile_cell]} {
  lappend left_over "channels between tiles"
}

# scan chains: from each scan input through SI and QN, past buffers, delay cells, inverters and lockup
# latches, to its scan output
set scan_masters [dict values $scan_equivalent]
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        if {[$driver findITerm $pin] ne "NULL"} {
          set next [[$driver findITerm $pin] getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  set open [list $net]
  set seen {}
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    # functional outputs that a flip-flop also drives are not part of its chain
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend open $out
        }
      } elseif {[[$inst getMaster] getName] eq $::scan_lockup && $pin eq "D"} {
        set out [[$inst findITerm Q] getNet]
        if {$out ne "NULL"} {
          lappend open $out
        }
      }
    }
  }
  return $found
}

lassign $scan_ports scan_in scan_out
set chained {}
if {[reached scan_stitch]} {
  set port $scan_first_port
  foreach {domain count} $scan_chains {
    for {set chain 0} {$chain < $count} {incr chain} {
      set input "$scan_in\[$port\]"
      set output "$scan_out\[$port\]"
      set net [[$block findBTerm $input] getNet]
      set length 0
      set last ""
      while 1 {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && ![llength $ports]} {
          set flop [lindex $flops 0 1]
          if {[dict exists $chained [$flop getName]]} {
            fail "scan: chain $port passes [$flop getName] twice"
            break
          }
          dict set chained [$flop getName] 1
          if {[clock_port $flop] ne $domain} {
            fail "scan: chain $port of $domain holds [$flop getName] of [clock_port $flop]"
          }
          incr length
          set last $flop
          set net [[$flop findITerm QN] getNet]
          continue
        }
        if {![llength $flops] && $ports eq [list [list port $output]]} {
          break
        }
        fail "scan: chain $port forks or stops after $length flip-flops"
        break
      }
      if {$length == 0} {
        fail "scan: chain $port is empty"
      } elseif {$last ne ""} {
        foreach pattern $scan_not_last {
          if {[string match $pattern [$last getName]]} {
            fail "scan: chain $port ends on [$last getName]"
          }
        }
      }
      puts "check: chain $port, $domain, $length flip-flops"
      incr port
    }
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    fail "scan: $unchained scan flip-flops are in no chain"
  }
  if {$port - $scan_first_port != $scan_chain_count} {
    fail "scan: [expr {$port - $scan_first_port}] chains, the specification asks for $scan_chain_count"
  }
} else {
  # Before stitching, every flip-flop must belong to a domain that has chains, and the
  # chains must fill their ports.
  set planned_count 0
  foreach {domain count} $scan_chains {
    incr planned_count $count
    dict set domain_flops $domain 0
  }
  if {$planned_count != $scan_chain_count} {
    fail "scan: the flow plans $planned_count chains, the specification asks for $scan_chain_count"
  }
  for {set port $scan_first_port} {$port < $scan_first_port + $planned_count} {incr port} {
    foreach name [list "$scan_in\[$port\]" "$scan_out\[$port\]"] {
      if {[$block findBTerm $name] eq "NULL"} {
        fail "scan: no port $name"
      }
    }
  }
  set flop_masters [concat [dict keys $scan_equivalent] $scan_masters]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    set domain [clock_port $inst]
    if {![dict exists $domain_flops $domain]} {
      fail "scan: [$inst getName] is clocked from '$domain', which has no chains"
      continue
    }
    dict incr domain_flops $domain
  }
  foreach {domain count} $scan_chains {
    set total [dict get $domain_flops $domain]
    puts [format "check: %s, %d flip-flops for %d chains of up to %d" $domain $total $count \
      [expr {($total + $count - 1) / $count}]]
  }
  lappend left_over "stitched chains"
}

puts [format "check: %s, utilization %.3f, %d ports, %d scan flip-flops chained" \
  $stage $utilization [llength $signal_bterms] [dict size $chained]]
if {[llength $left_over]} {
  puts "check: left to the placed check: [join $left_over {, }]"
}
if {[llength $failures]} {
  puts "check: FAIL\ncheck: [join $failures "\ncheck: "]"
  exit 1
}
puts "check: PASS"
exit 0
