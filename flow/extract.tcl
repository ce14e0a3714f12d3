# A level's final layout extracted as sign-off extracts it: OpenROAD's extraction with the
# kit's rules and the via resistances of the kit's wire values. The level's timing views
# and the hand-off SPEF read it.
source flow/asap7.tcl
source flow/level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $level_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# The technology LEF gives the cuts no resistance, so they take the kit's wire values,
# which are in kilo-ohms, as sign-off's extraction does.
set channel [open $kit_rc_script]
set rc_lines [read $channel]
close $channel
set cuts 0
foreach {line via kilo_ohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_lines] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in $kit_rc_script"
}

# The kit's rules hold one process corner, which stands for every timing corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $::env(SPEF)
