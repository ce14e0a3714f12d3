source /opt/signoff/sdc.tcl

# core clock
# A speed grade's constraints give the grade's period in pcf_grade_core_period and then
# read this file; without one, the core clock runs at 900 MHz.
set period 1111.0
if {[info exists ::pcf_grade_core_period]} {
  set period $::pcf_grade_core_period
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# functional mode
# Scan shift and test mode are held off here; the shift mode's own file times them on.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# spine drivers and loads
# The tile's timing views are written without the drivers, which the top's cells replace.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets
# The spine takes 60% of the period outside the tile and leaves 40% to the tile's edge
# registers, counted from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk_core]
set outside_delay [expr {ceil(0.60 * $period)}]

# windows, instructions and reset
set spine_inputs [get_ports {rst_n win_* insn_*}]
set_input_delay {*}$outside -max $outside_delay $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# verdicts
set spine_outputs [get_ports vrd_*]
set_output_delay {*}$outside -max $outside_delay $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $outside_delay $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $outside_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
