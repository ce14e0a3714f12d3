set top pcf_top
set threads 8
set netlist $build_dir/synth.v
set func_sdc constraints/pcf_top.func.sdc
set tile_views build/pcf_tile/views
set level_lefs [concat $macro_lefs [list $tile_views/pcf_tile.lef]]
set level_libs [concat $macro_libs [list $tile_views/pcf_tile_slow.lib]]
foreach corner {slow typical fast} {
  set level_corner_libs($corner) [concat $macro_libs [list $tile_views/pcf_tile_$corner.lib]]
}
set stages {
  floorplan macros pins power taps scan_swap global_place scan_stitch detail_place
  cts global_route detail_route fill eco final
}

# floorplan
# Two columns of four tiles stand either side of a 12 um spine, 4 um apart, over a hub
# that holds the rest of the logic and the SRAMs. The die is a whole number of bump
# pitches each way, so every bump lands inside it. The hub takes what the tiles leave and
# needs about 200 um, for two pairs of 84 um payload SRAMs one above the other and about
# 12,500 um2 of cells.
set tile_cell pcf_tile
set tile_rows 4
set spine_width 12.0
set row_gap 4.0
set side_margin 4.0
set north_margin 2.0
set hub_height 200.0
set bump_pitch 40.0
set core_margin 1.08

# The die follows the tiles and the bump pitch, not the top's own cells, which fill
# about 28% of the core left free at placement and 35% once routed.
set utilization_range {0.25 0.40}

# macros
# West tiles are placed R0 and east tiles MY, so that every tile's ports face the spine
# in the same bit order. The payload SRAMs stand in two facing pairs at the east of the
# hub, near the egress pins, with their pins on a shared channel for the payload logic.
# The program store's SRAMs sit at the spine's root and face each other across its axis.
set tile_columns {w R0 e MY}
set payload_cell fakeram_256x128
set payload_pairs {{u_sram_2 u_sram_3} {u_sram_0 u_sram_1}}
# The payload pairs' shared channel is 18 um, and the lower pair stands 14 um above the
# core's edge, so the gap between the pairs is 17.4 um: the ingress's data to the
# payload's stage registers in the channel crosses the west SRAMs there and over them on
# M6, and with 16 and 20 um the global route overflowed at the west pair's pin face.
set payload_channel 18.0
set payload_clearance 14.0
set program_cell fakeram7_64x28
set program_pair {u_sram_low u_sram_high}
set program_channel 14.0
set macro_orientations {
  u_tile_w* R0 u_tile_e* MY
  u_payload.u_sram_0.* MY u_payload.u_sram_1.* R0 u_payload.u_sram_2.* MY u_payload.u_sram_3.* R0
  u_program_store.u_sram_low.* MY u_program_store.u_sram_high.* R0
}
set macro_halo 2.0
set macro_row_halo 2.0

# spine
# The root register stands in a region of 40 x 24 um at the hub's top edge, between
# and under the program store. Row 0 and row 1 stages, with their verdict chain
# segments, take the channel beside their row, and rows 2 and 3 the channel beside
# theirs for the chain. The upper stage takes the channel from 4 um below to 40 um above
# the gap between rows 1 and 2, where its outputs to rows 2 and 3 begin.
set spine_instances u_spine.*
set spine_stages {
  root {u_spine.root_* u_spine.u_root_*}
  row0 {u_spine.row0_* u_spine.u_row0_*}
  row1 {u_spine.row1_* u_spine.u_row1_*}
  upper {u_spine.upper_* u_spine.u_upper_*}
  row2 {u_spine.row2_*}
  row3 {u_spine.row3_*}
}
set spine_root_size {40.0 24.0}
set spine_upper_span {4.0 40.0}

# pins
# The MAC's stream enters on the west half of the south edge and the DMA engine's stream
# leaves on its east half, each in its interface's order with bit 0 first from west to
# east. The resets, clk_lite, clk_time, the AXI4-Lite slave and the top's own scan
# chains lie on the west edge beside the hub. The tiles' chains come out at the north
# end of each tile, so their scan ports sit on the west edge level with that end of
# their row, each tile's inputs beside its outputs, to keep their wires short.
# clk_core enters the west edge in the gap between rows 0 and 1, level with the root of
# its tree, which the builder places in the spine there, about midway along the sinks'
# north-south extent. From a pin beside the hub the trunk to that root took four
# buffers and 160 ps.
set pin_edges {
  south {0.0 0.5} {
    s_axis_tdata s_axis_tkeep s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready
  }
  south {0.5 1.0} {
    m_axis_tdata m_axis_tkeep m_axis_tdest m_axis_tlast m_axis_tvalid m_axis_tready
  }
  west {0.0 0.27} {
    rst_core_n clk_lite rst_lite_n clk_time rst_time_n
    s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
    s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid
    s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
    scan_en test_mode scan_in[32:39] scan_out[32:39]
  }
  west {u_tile_w0 0.88 1.0} {scan_in[0:3] scan_out[0:3] scan_in[4:7] scan_out[4:7]}
  west {u_tile_w0 1.0 1.032} {clk_core}
  west {u_tile_w1 0.88 1.0} {scan_in[8:11] scan_out[8:11] scan_in[12:15] scan_out[12:15]}
  west {u_tile_w2 0.88 1.0} {scan_in[16:19] scan_out[16:19] scan_in[20:23] scan_out[20:23]}
  west {u_tile_w3 0.88 1.0} {scan_in[24:27] scan_out[24:27] scan_in[28:31] scan_out[28:31]}
}
set pin_layers(south) {M5 M7}
set pin_layers(west) {M4 M6}
set pin_length 0.4

# power grid
set grid_script flow/grid_top.tcl
set supply_pin_layer M9

# taps
set tap_distance 25

# scan
# The top's own flip-flops form eight chains, each in one clock domain, on scan ports
# 32 to 39 in the order listed: six on clk_core, one on clk_lite, one on clk_time, as the
# constraints time them. The tiles' chains reach ports 0 to 31 through the RTL. Reset
# synchronizers stay out of the chains. Each chain takes the flip-flops of one clock gate
# in a row, and a lockup latch where it changes gate.
set scan_exclude {u_core_reset.* u_lite_reset.* u_time_reset.*}
set scan_not_last {*stage1*}
set scan_chains {clk_core 6 clk_lite 1 clk_time 1}
set scan_chain_count 8
set scan_ports {scan_in scan_out}
set scan_first_port 32
set scan_band 2.7
set scan_gate_band 20.0
# Each band of a chain's area is split at its own middle between the way out and the
# way back, so that a chain that reaches into the spine turns there: split at the
# middle of the whole area, the spine's groups fell in one half and two links ran
# 510 um back to the hub from a lockup latch, with half a cycle. The lockup latches are
# clocked from their launching flip-flops' leaves once the tree stands.
set scan_split_by_band 1
set lockups_after_tree 1
# A run of one gate's flip-flops longer than 50 um goes out and back, so that the chain
# leaves it where it entered.
set scan_fold_runs_um 50
# Each synchronizer's first stage is followed in its chain by its second stage, since a
# chain that leaves a first stage for a lockup latch fails sign-off's crossing check.
set scan_sync_pairs 1

# placement
# The hub's cells fill about a third of the area that the tiles and SRAMs leave them. A
# density of 0.70 packed them into the payload SRAMs' channel and the spine. At 0.55 the
# compactor spread west over the lower west payload SRAM, and the 220 of its nets that
# crossed that SRAM overflowed the global route at its pin face.
set place_density 0.60
# The placer's own buffering is left out: its buffers join no spine region, so the
# regions would push those on spine nets into the hub. Repair at detailed placement
# buffers instead, once the regions hold only their members.
set place_options {-keep_resize_below_overflow 0}
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
# From the tree on, every stage times the slow and the fast corner, and the scan shift
# mode beside the functional one. One tree serves the top's registers and the tiles'
# clock pins, which the builder balances by the insertion delay in the tiles' timing
# views (about 230 ps at the slow corner). The SRAMs' clock pins join the register tree
# once it stands. Skew at the registers is held to 30 ps, the sign-off bound on port
# registers.
set timing_corners {slow fast}
set other_modes {shift constraints/pcf_top.shift.sdc}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30.0
set clock_pins_after_tree {fakeram_256x128 clk fakeram7_64x28 clk}
# clk_lite is timed with clk_core, and its few registers get a short tree, so its root is
# delayed to the core tree's mean arrival.
set clock_balance {clk_lite clk_core}
set clock_delay_cell BUFx4f_ASAP7_75t_L

# The scan enable tree has a leaf for each of 8 x 64 cells of the core, about 20 x 11 um
# and up to about 200 pins in the hub, and a branch for each block of 4 x 8 leaves.
set scan_enable_leaves {8 64}
set scan_enable_branches {2 8}
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# Repair behind the tree keeps 10 ps of setup and 2 ps of hold in hand. The scan shift
# paths between neighbouring flip-flops of the hub's queues, which sit behind different
# clock gates, take most of the hold buffers, over the repair's default share of 20%.
set setup_margin 10.0
set hold_margin 2.0
set hold_buffer_percent 40

# routing
# Signals stay on M2 to M7, inside the specification's M1 to M7; M1 is left to the
# cells' own pins, and M8 and M9 carry only the supply from the bumps.
set routing_layers M2-M7
set route_adjustment 0.25
set route_iterations 100
set route_bottom_layer M2
set route_top_layer M7
# The global route must end with no edge over its adjusted capacity. Its last few
# overflowing gcells are cleared in rounds that pad the cells within reach of them and
# route their nets again.
set route_relief_rounds 8
set route_relief_reach 2.0
set route_relief_padding 2

# ECO
# The ECO times the routed top on sign-off's parasitics where a sign-off run read that
# layout, and keeps half the margins of the earlier repairs.
set eco_signoff_dir $build_dir/signoff
set eco_signoff_corners {slow SS fast FF}
set eco_setup_margin 5.0
set eco_hold_margin 2.0

# picture
# The bump straps on M8 and M9 cover the whole die, so the picture leaves the supply out.
set picture_hidden {Nets/Power Nets/Ground}
