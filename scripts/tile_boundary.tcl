# Worst slack of the paths through the tile copies' ports, by group of ports and each
# way, at setup and at hold. Where the tile is its timing view, a path into it ends at
# the view's input pin; flat, it goes on to a register.
set port_groups {
  window inputs {win_*}
  instruction inputs {insn_*}
  control inputs {rst_n scan_en test_mode}
  scan inputs {scan_in*}
  verdict outputs {vrd_*}
  scan outputs {scan_out*}
}

set group_pins [dict create]
set tiles 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "pcf_tile"} continue
  incr tiles
  foreach pin [get_pins [get_full_name $cell]/*] {
    set name [get_property $pin name]
    if {$name eq "clk_core"} continue
    set direction [dict get {input inputs output outputs} [get_property $pin direction]]
    set found ""
    foreach {group side patterns} $port_groups {
      if {$side ne $direction} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found $group
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "tile boundary: the tile's port $name ($direction) is in no group"
    }
    dict lappend group_pins "$found $direction" $pin
  }
}
if {$tiles != 8} {
  error "tile boundary: the top holds $tiles tiles, not 8"
}

proc report_worst {group direction check args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "BOUNDARY $group $direction $check none"
    return
  }
  puts [format "BOUNDARY %s %s %s %.1f %s %s" $group $direction $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

foreach {group direction patterns} $port_groups {
  if {![dict exists $group_pins "$group $direction"]} {
    error "tile boundary: no tile port of the group $group $direction"
  }
  set pins [dict get $group_pins "$group $direction"]
  foreach check {max min} {
    if {$tile_view && $direction eq "inputs"} {
      report_worst $group $direction $check -to $pins
    } else {
      report_worst $group $direction $check -through $pins
    }
  }
}
