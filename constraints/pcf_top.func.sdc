source /opt/signoff/sdc.tcl

# clocks
# clk_lite is clk_core divided by two outside the block, with rising edges aligned at the
# ports, so the two are timed together; clk_time comes from the timing unit and is
# asynchronous to both.
# A speed grade's constraints give the grade's core period in pcf_grade_core_period and
# then read this file; without one, the core clock runs at 900 MHz.
set core_period 1111.0
if {[info exists ::pcf_grade_core_period]} {
  set core_period $::pcf_grade_core_period
}
set lite_period [expr {2.0 * $core_period}]
set time_period 4000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lite -period $lite_period -waveform [list 0.0 $core_period] [get_ports clk_lite]
create_clock -name clk_time -period $time_period [get_ports clk_time]
set_clock_uncertainty -setup 35.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional mode
# Scan shift and test mode are held off here; the shift mode's own file times them on.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models hold the typical corner alone, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set lite_outside [at_mean_arrival clk_lite]
set time_outside [at_mean_arrival clk_time]

# ingress stream from the MAC
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 500.0 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 500.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# egress stream to the DMA engine
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 555.0 $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs
set_input_delay {*}$core_outside -max 555.0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite slave
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 890.0 $lite_inputs
set_input_delay {*}$lite_outside -min 0.0 $lite_inputs
set_output_delay {*}$lite_outside -max 890.0 $lite_outputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs

# test ports
# The tiles' chains (0 to 31) and the top's own core chains (32 to 37) run on clk_core,
# chain 38 on clk_lite and chain 39 on clk_time; each port leaves 40% of its clock's
# period outside, the budget of every port that the specification gives none.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_delay [expr {ceil(0.40 * $core_period)}]
set_input_delay {*}$core_outside -max $core_test_delay $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

set lite_test_delay [expr {ceil(0.40 * $lite_period)}]
set_input_delay {*}$lite_outside -max $lite_test_delay [get_ports {scan_in[38]}]
set_input_delay {*}$lite_outside -min 0.0 [get_ports {scan_in[38]}]
set_output_delay {*}$lite_outside -max $lite_test_delay [get_ports {scan_out[38]}]
set_output_delay {*}$lite_outside -min 0.0 [get_ports {scan_out[38]}]

set time_test_delay [expr {ceil(0.40 * $time_period)}]
set_input_delay {*}$time_outside -max $time_test_delay [get_ports {scan_in[39]}]
set_input_delay {*}$time_outside -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$time_outside -max $time_test_delay [get_ports {scan_out[39]}]
set_output_delay {*}$time_outside -min 0.0 [get_ports {scan_out[39]}]

# resets
# Each reset port is asynchronous and reaches only its domain's reset synchronizer, so
# its release is bounded to one period of that domain and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# rst_lite_n is released within one lite period
set_max_delay $lite_period -ignore_clock_latency -from [get_ports rst_lite_n]
# rst_lite_n has no hold relation to clk_lite
set_false_path -hold -from [get_ports rst_lite_n]
# rst_time_n is released within one time period
set_max_delay $time_period -ignore_clock_latency -from [get_ports rst_time_n]
# rst_time_n has no hold relation to clk_time
set_false_path -hold -from [get_ports rst_time_n]

# time to core
# The 64-bit time is held for 8 ns around each toggle and loaded at least two core cycles
# after the toggle is seen, so it must reach the core within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_time_to_core.held*}] -to [get_clocks clk_core]
# the held time has no hold relation to clk_core
set_false_path -hold -from [get_cells {u_time_to_core.held*}] -to [get_clocks clk_core]
# The time toggle enters the core through its synchronizer within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_time_to_core.send_toggle*}] -to [get_clocks clk_core]
# the time toggle has no hold relation to clk_core
set_false_path -hold -from [get_cells {u_time_to_core.send_toggle*}] -to [get_clocks clk_core]

# lite to time
# Increment and set value are held from the request until the answer, and the time side
# loads them at least two time cycles after the toggle, so they must arrive within one
# lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_lite_to_time.held*}] -to [get_clocks clk_time]
# the held increment and set value have no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.held*}] -to [get_clocks clk_time]
# The request toggle enters the time domain through its synchronizer within one lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_lite_to_time.request_toggle*}] -to [get_clocks clk_time]
# the request toggle has no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.request_toggle*}] -to [get_clocks clk_time]
# The lite side's active flag enters the time domain through its synchronizer within one lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_lite_to_time.sender_active*}] -to [get_clocks clk_time]
# the lite side's active flag has no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.sender_active*}] -to [get_clocks clk_time]
# The acknowledge toggle returns to the lite domain through its synchronizer within one lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_lite_to_time.request_seen*}] -to [get_clocks clk_lite]
# the acknowledge toggle has no hold relation to clk_lite
set_false_path -hold -from [get_cells {u_lite_to_time.request_seen*}] -to [get_clocks clk_lite]

# reset status between domains
# The time domain's reset status enters the core through a synchronizer within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_time_reset.sync_n*}] -to [get_clocks clk_core]
# the time reset status has no hold relation to clk_core
set_false_path -hold -from [get_cells {u_time_reset.sync_n*}] -to [get_clocks clk_core]
# The time domain's reset status enters the lite side of the time writes within one lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_time_reset.sync_n*}] -to [get_clocks clk_lite]
# the time reset status has no hold relation to clk_lite
set_false_path -hold -from [get_cells {u_time_reset.sync_n*}] -to [get_clocks clk_lite]
# The lite domain's reset status enters the time side of the time writes within one lite period.
set_max_delay $lite_period -ignore_clock_latency -from [get_cells {u_lite_reset.sync_n*}] -to [get_clocks clk_time]
# the lite reset status has no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_reset.sync_n*}] -to [get_clocks clk_time]
