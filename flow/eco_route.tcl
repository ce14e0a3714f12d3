source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint eco_placed $timing_corners

set block [ord::get_db_block]

detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc $report_dir/eco_route_drc.rpt \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# chain report
# Each chain of the top is followed from its scan input through flip-flops, lockup
# latches and the buffers that repair put on its nets, to its scan output.
proc chain_step {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend found $inst
    } elseif {$depth < 64 && $pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      set found [concat $found [chain_step [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

set record [open $report_dir/eco_route.txt w]
set channel [open $::env(ECO_CHAINS)]
set released [split [string trim [read $channel]] "\n"]
close $channel
set chain_lines {}
foreach line $released {
  regexp {^chain ([0-9]+): ([a-z_]+), ([0-9]+) flip-flops, ([0-9]+) lockup} $line -> port domain flops latches
  set net [[$block findBTerm "[lindex $scan_ports 0]\[$port\]"] getNet]
  set count 0
  set lockups 0
  set first ""
  set last ""
  while 1 {
    set next [chain_step $net 0]
    if {[llength $next] != 1} {
      error "eco: chain $port forks or breaks after [expr {$last eq "" ? "its input" : $last}]: $next"
    }
    set next [lindex $next 0]
    if {[string match port:* $next]} {
      if {$next ne "port:[lindex $scan_ports 1]\[$port\]"} {
        error "eco: chain $port ends at $next"
      }
      break
    }
    if {[string match scan_lockup_* [$next getName]]} {
      incr lockups
      set net [[$next findITerm Q] getNet]
    } else {
      incr count
      if {$first eq ""} {
        set first [$next getName]
      }
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    }
  }
  lappend chain_lines [format "chain %d: %s, %d flip-flops, %d lockup latches, %s to %s" $port $domain $count $lockups $first $last]
  puts $record [format "scan: chain %d has %d flip-flops (%+d) and %d lockup latches (%+d)" $port $count \
    [expr {$count - $flops}] $lockups [expr {$lockups - $latches}]]
}
close $record
set channel [open $report_dir/scan_chains.txt w]
puts $channel [join $chain_lines "\n"]
close $channel

save_checkpoint fill
