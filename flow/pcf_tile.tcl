set top pcf_tile
set threads 8
set netlist $build_dir/synth.v
set func_sdc constraints/pcf_tile.func.sdc
set level_lefs {}
set level_libs {}
set stages {
  floorplan pins power taps scan_swap global_place scan_stitch detail_place
  cts global_route detail_route fill eco final
}

# floorplan
# The core is sized from the synthesized cells, flip-flops counted as the scan cells that
# replace them, at the specification's starting utilization of 52%. The tile stands
# north-south at twice its width, so that all ports fit on the east edge.
set core_utilization 0.52
set core_aspect 2.0
set core_margin 1.08
set utilization_range {0.52 0.60}
set macro_orientations {}
set macro_halo 0.0

# pins
# Every port lies on the east edge in the spine's bit order, bit 0 first from south to
# north, alternating between M4 and M6, so that pins on one layer stand two steps apart.
set pin_edges {
  east {0.0 1.0} {
    clk_core rst_n win_valid win_lane win_half win_data win_length win_port
    insn_valid insn_first insn_last insn_index insn_word
    vrd_valid vrd_value scan_en test_mode scan_in scan_out
  }
}
set pin_layers(east) {M4 M6}
set pin_length 0.4

# power grid
set grid_script flow/grid_tile.tcl
set supply_pin_layer M6

# taps
# The kit wants every cell within 30 um of a tap along its wells; taps every 25 um in a
# checkerboard keep every cell well inside that.
set tap_distance 25
set macro_row_halo 2.0

# scan
# The tile has one clock and no synchronizer, so all its flip-flops form its four
# chains; a chain would never end on a synchronizer's first stage. Each chain takes the
# flip-flops of one clock gate in a row, and a lockup latch where it changes gate.
set scan_exclude {}
set scan_not_last {*stage1*}
set scan_chains {clk_core 4}
set scan_chain_count 4
set scan_ports {scan_in scan_out}
set scan_first_port 0
set scan_band 2.7
set scan_gate_band 10.0

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
# From the tree on, every stage times the slow and the fast corner, and the scan shift
# mode beside the functional one. The specification's insertion delay for the tile is
# 250 ps within 40 ps at the slow corner, which a tree of LVT buffers with its wires
# estimated on M5 gives without padding (about 240 ps, 226 ps once routed); the tree
# and final stages stop outside that window. Skew is bounded at 30 ps, well inside the
# 5% of the period within which sign-off holds the edge registers to the mean.
set timing_corners {slow fast}
set other_modes {shift constraints/pcf_tile.shift.sdc}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30.0
set clock_latency_target {250.0 40.0}

# The scan enable tree has a leaf for each of 4 x 16 cells of the core, about 115 pins
# each, and a branch for each block of 2 x 4 leaves.
set scan_enable_leaves {4 16}
set scan_enable_branches {2 4}
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# Repair behind the tree keeps 10 ps of setup and 5 ps of hold in hand. Hold inside the
# tile reads a few picoseconds worse in flat timing of the top than in the tile alone,
# and the scan shift paths between neighbours take most of the hold buffers.
set setup_margin 10.0
set hold_margin 5.0

# routing
# Signals stay on M2 to M6, inside the specification's M1 to M6; M1 is left to the
# cells' own pins, and M7 above the tile belongs to the top.
set routing_layers M2-M6
set route_adjustment 0.25
set route_iterations 100
set route_bottom_layer M2
set route_top_layer M6

# ECO
# The ECO times the routed tile on sign-off's parasitics where a sign-off run read that
# layout (its corners SS and FF), and keeps half the margins of the earlier repairs.
set eco_signoff_dir $build_dir/signoff
set eco_signoff_corners {slow SS fast FF}
set eco_setup_margin 5.0
set eco_hold_margin 2.0
