source flow/asap7.tcl
set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
source flow/$level.tcl
sta::set_thread_count $::env(THREADS)

# The port budgets name the register nearest the mean clock arrival, which is found at
# the slow corner on the extracted layout, as sign-off finds it there. OpenSTA writes the
# file, because a register that the router's timing picks can lie behind a clock gate
# whose rising edge OpenSTA stops in the shift mode, and its input delays would then
# be lost.
foreach lib [concat $corner_libs(slow) $level_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# Read back, the written file alone must give the same worst slack.
if {$::env(STEP) eq "write"} {
  set ::clock_tree_built 1
  read_sdc constraints/$top.$::env(MODE).sdc
  write_sdc -no_timestamp $::env(SDC)
} else {
  read_sdc $::env(SDC)
}
puts [format "SDC_SLACK %s setup %.2f hold %.2f" $::env(STEP) [sta::worst_slack -max] [sta::worst_slack -min]]
