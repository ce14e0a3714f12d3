# Worst slack of the paths through the tile copies' ports, each way, with the corner's
# check: setup at the slow corner, hold at the fast one. Where the tile is its timing
# view, a path into it ends at the view's input pin; flat, it goes on to a register.
set check [dict get {slow max fast min} $::env(CORNER)]
set tile_inputs {}
set tile_outputs {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "pcf_tile"} continue
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin name] eq "clk_core"} continue
    switch -- [get_property $pin direction] {
      input { lappend tile_inputs $pin }
      output { lappend tile_outputs $pin }
    }
  }
}
if {![llength $tile_inputs] || ![llength $tile_outputs]} {
  error "tile boundary: no tile ports found"
}

proc report_worst {direction check args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "BOUNDARY $direction $check none"
    return
  }
  puts [format "BOUNDARY %s %s %.1f %s %s" $direction $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

if {$tile_view} {
  report_worst inputs $check -to $tile_inputs
} else {
  report_worst inputs $check -through $tile_inputs
}
report_worst outputs $check -through $tile_outputs
