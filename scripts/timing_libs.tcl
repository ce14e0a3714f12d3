# Sourced after flow/asap7.tcl by the timing sessions of the checks and the hand-off:
# they read the kit's sequential Liberty as the run-time copies of
# scripts/clock_gate_liberty.py in CLOCK_GATE_LIBERTY_DIR, in which the clock gates pass
# the clock whatever holds their enables, so that the shift mode times every register.
if {![info exists ::env(CLOCK_GATE_LIBERTY_DIR)] || $::env(CLOCK_GATE_LIBERTY_DIR) eq ""} {
  error "timing libs: CLOCK_GATE_LIBERTY_DIR names no folder of clock gate Liberty copies"
}
foreach lib_corner [array names corner_libs] {
  set libs {}
  foreach lib $corner_libs($lib_corner) {
    if {[string match */asap7sc7p5t_SEQ_* $lib]} {
      set lib $::env(CLOCK_GATE_LIBERTY_DIR)/[file tail $lib]
      if {![file isfile $lib]} {
        error "timing libs: no clock gate Liberty copy $lib"
      }
    }
    lappend libs $lib
  }
  set corner_libs($lib_corner) $libs
}
