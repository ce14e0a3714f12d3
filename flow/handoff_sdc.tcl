source flow/open.tcl

# The port budgets name the register nearest the mean clock arrival, which is found on
# the extracted layout at the slow corner, as sign-off finds it there.
foreach lib [concat $corner_libs(slow) [level_libs_of slow]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/$top.$::env(MODE).sdc
write_sdc $::env(SDC)
