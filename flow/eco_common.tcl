# Fillers within a few sites and rows of each given cell make way for it.
proc clear_fillers {insts} {
  global block dbu row_height fill_cells
  set window_x [expr {round(4.0 * $dbu)}]
  set row_step [expr {round($row_height * $dbu)}]
  set cleared {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $window_x}]
    set row [expr {$y / $row_step}]
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -3} {$dy <= 3} {incr dy} {
        dict set cleared [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {[dict exists $cleared [expr {$x / $window_x}],[expr {$y / $row_step}]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  return [llength $fillers]
}

# Legalization moves only the given cells: the others are locked around it and get
# their own status back.
proc legalize_only {names} {
  global block
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

# The old wiring over a new or changed cell shuts its pins in, so the nets with wire over
# one are routed again with the nets whose pins changed. Their wires are removed and the
# net names are returned.
proc clear_wires {insts rerouted} {
  global block dbu
  set bin [expr {round(5.0 * $dbu)}]
  set margin [expr {round(0.1 * $dbu)}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set column [expr {[lindex $rect 0] / $bin}]} {$column <= [lindex $rect 2] / $bin} {incr column} {
      for {set row [expr {[lindex $rect 1] / $bin}]} {$row <= [lindex $rect 3] / $bin} {incr row} {
        dict lappend boxes $column,$row $rect
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set hit 0
    for {set column [expr {[$box xMin] / $bin}]} {!$hit && $column <= [$box xMax] / $bin} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {!$hit && $row <= [$box yMax] / $bin} {incr row} {
        if {![dict exists $boxes $column,$row]} continue
        foreach rect [dict get $boxes $column,$row] {
          lassign $rect x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lsort [dict keys $rerouted]
}

# worst slack by scene, and the limits' violators
proc report_eco_timing {path} {
  set file [open $path w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $file "$name setup [scene_slack $name max] ps, hold [scene_slack $name min] ps"
  }
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay min_max -group_path_count 10 -format end -digits 1 >> $path
}
