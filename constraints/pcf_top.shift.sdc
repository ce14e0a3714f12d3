source /opt/signoff/sdc.tcl

# clocks at the shift rate
# clk_lite stays edge-aligned with clk_core and is timed with it; clk_time stays
# asynchronous to both.
set period 10000.0
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_lite -period $period [get_ports clk_lite]
create_clock -name clk_time -period $period [get_ports clk_time]
set_clock_uncertainty -setup 35.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# shift mode
# Scan shift and test mode are held on: the flip-flops take SI, every clock gate is open
# and the reset ports drive the domain resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models hold the typical corner alone, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# tester drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets
# The tester takes 30% of the shift period outside, on the clock of each port's domain.
set core_outside [at_mean_arrival clk_core]
set lite_outside [at_mean_arrival clk_lite]
set time_outside [at_mean_arrival clk_time]
set outside_delay [expr {ceil(0.30 * $period)}]

# core domain: streams, the core reset, the tiles' chains and the top's core chains
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid
  m_axis_tready rst_core_n scan_en test_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tdest* m_axis_tlast
  m_axis_tvalid}]
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $outside_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $outside_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# lite domain: AXI4-Lite, the lite reset and chain 38
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready rst_lite_n scan_in[38]}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out[38]}]
set_input_delay {*}$lite_outside -max $outside_delay $lite_inputs
set_input_delay {*}$lite_outside -min 0.0 $lite_inputs
set_output_delay {*}$lite_outside -max $outside_delay $lite_outputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs

# time domain: the time reset and chain 39
set_input_delay {*}$time_outside -max $outside_delay [get_ports {rst_time_n scan_in[39]}]
set_input_delay {*}$time_outside -min 0.0 [get_ports {rst_time_n scan_in[39]}]
set_output_delay {*}$time_outside -max $outside_delay [get_ports {scan_out[39]}]
set_output_delay {*}$time_outside -min 0.0 [get_ports {scan_out[39]}]

# reset ports into the other domains
# In test mode each reset port also stands for its domain's reset status, which the other
# domains take through synchronizers; that crossing is bounded to one shift period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_time_n] -to [get_clocks {clk_core clk_lite}]
# the time reset port has no hold relation to the core and lite clocks
set_false_path -hold -from [get_ports rst_time_n] -to [get_clocks {clk_core clk_lite}]
# The lite reset port reaches the time side of the time writes within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_lite_n] -to [get_clocks clk_time]
# the lite reset port has no hold relation to the time clock
set_false_path -hold -from [get_ports rst_lite_n] -to [get_clocks clk_time]

# time to core
# The 64-bit time is held for two time cycles around each toggle and loaded two core
# cycles after the toggle is seen, so it must reach the core within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_time_to_core.held*}] -to [get_clocks clk_core]
# the held time has no hold relation to clk_core
set_false_path -hold -from [get_cells {u_time_to_core.held*}] -to [get_clocks clk_core]
# The time toggle enters the core through its synchronizer within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_time_to_core.send_toggle*}] -to [get_clocks clk_core]
# the time toggle has no hold relation to clk_core
set_false_path -hold -from [get_cells {u_time_to_core.send_toggle*}] -to [get_clocks clk_core]

# lite to time
# Increment and set value are held from the request until the answer, so they must
# arrive within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_lite_to_time.held*}] -to [get_clocks clk_time]
# the held increment and set value have no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.held*}] -to [get_clocks clk_time]
# The request toggle enters the time domain through its synchronizer within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_lite_to_time.request_toggle*}] -to [get_clocks clk_time]
# the request toggle has no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.request_toggle*}] -to [get_clocks clk_time]
# The lite side's active flag enters the time domain through its synchronizer within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_lite_to_time.sender_active*}] -to [get_clocks clk_time]
# the lite side's active flag has no hold relation to clk_time
set_false_path -hold -from [get_cells {u_lite_to_time.sender_active*}] -to [get_clocks clk_time]
# The acknowledge toggle returns to the lite domain through its synchronizer within one shift period.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_lite_to_time.request_seen*}] -to [get_clocks clk_lite]
# the acknowledge toggle has no hold relation to clk_lite
set_false_path -hold -from [get_cells {u_lite_to_time.request_seen*}] -to [get_clocks clk_lite]

