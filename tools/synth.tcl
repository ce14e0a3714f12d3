lassign $argv top sdc out_dir extra_libs blackboxes keep_modules
set files [lrange $argv 6 end]
set report_dir $out_dir/reports
file mkdir $report_dir

source flow/asap7.tcl
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# slow corner, LVT first so that its units and flip-flops lead; macros last
foreach lib [concat $corner_libs(slow) $extra_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# registers as written
# Every register of the RTL keeps its own flip-flop and polarity until the outline is
# frozen, so that the layout, its scan chains and the equivalence proofs pair by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay as named groups of cells for the per-unit counts
# With a list, only the units named stay, so that the crossings and reset synchronizers
# keep the flat names that the constraints give them; without one, every module stays
# and logic is still optimized across their borders.
if {[llength $keep_modules]} {
  set_keep_hierarchy {*}$keep_modules
} else {
  set_keep_hierarchy -all -across
}

# hardened blocks and source files
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# instantiated kit cells stay: clock gates, also those whose enable is held, and the
# reset synchronizers' test bypass, which the SDC's case analysis would fold away
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

synthesize -effort high -stages $out_dir/stages

# The specification allows at most 35% of a level's instances in SLVT.
set instances [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts [format "SLVT: %d of %d instances (%.1f%%)" $slvt $instances [expr {100.0 * $slvt / $instances}]]
if {$slvt > $slvt_share * $instances} {
  error "SLVT share above [expr {100 * $slvt_share}]%"
}

write_netlist -flat -paths $out_dir/synth.v
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_cell_usage > $report_dir/synth_cells_by_module.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_register_record -flat $report_dir/synth_registers.tsv
