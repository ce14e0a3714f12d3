source flow/asap7.tcl
source scripts/timing_libs.tcl

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)

# the top's netlist with every tile copy as its timing view, as the top's sign-off reads it
foreach lib [concat $corner_libs($corner) $macro_libs [list $::env(TILE_LIB)]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design pcf_top
read_spef $::env(TOP_SPEF)

# The port budgets name the top register nearest the mean clock arrival, as at the top's
# sign-off. The constraints are written out as read, so that the flat session times the
# top's ports against the same register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(WRITTEN_SDC)
puts "VIEW_SDC_WRITTEN $::env(WRITTEN_SDC)"

set tile_view 1
source scripts/tile_boundary.tcl
exit 0
