source flow/open.tcl

# One corner a session: with several corners loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the next level.
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [concat $corner_libs($corner) [level_libs_of $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The next level's own cells drive the ports, so the views are written from a copy of the
# constraints without set_driving_cell, which write_timing_model would count into every
# arc. The clock is timed through its built tree on the final layout's extracted wires.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set func_sdc $view_dir/${top}_$corner.view.sdc
set channel [open $func_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::timing_view 1
set ::clock_tree_built 1
read_timing_setup
read_spef $build_dir/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

# The abstract blocks every layer that the level uses over its whole area, and keeps the
# port pins and the supply pins on the level's top supply layer.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  file copy -force $build_dir/final.v $view_dir/$top.v
  if {$top eq "pcf_tile"} {
    file copy -force $build_dir/final.spef $view_dir/$top.spef
  }
}
