# A level's settings: LEVEL names the level, BUILD_DIR its build folder (build/LEVEL
# unless given), and GRADE a speed grade whose settings (flow/LEVEL_GRADE.tcl) follow
# the level's own. Without GRADE the level builds at 900 MHz.
set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
source flow/$level.tcl
set grade {}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
  source flow/${level}_$grade.tcl
}
