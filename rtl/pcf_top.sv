module pcf_top
  import pcf_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_lite,
  input  logic                     rst_lite_n,
  input  logic                     clk_time,
  input  logic                     rst_time_n,

  input  logic [11:0]              s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [11:0]              s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  input  logic [255:0]             s_axis_tdata,
  input  logic [31:0]              s_axis_tkeep,
  input  logic [0:0]               s_axis_tuser,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  output logic [255:0]             m_axis_tdata,
  output logic [31:0]              m_axis_tkeep,
  output logic [1:0]               m_axis_tdest,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // the lane count must carry the 32 windows of a pass
  if (LANES < PROG_DEPTH / 2) begin : g_lane_check
    $error("TILES * TILE_LANES must be at least 32");
  end

  // resets
  logic rst_core_sync_n;
  logic rst_lite_sync_n;
  logic rst_time_sync_n;
  logic core_port_rst_n;
  logic lite_port_rst_n;
  logic lite_status_n;
  logic time_status_n;

  // the lite side reads the core's settled reset directly, so the core's
  // early status has no reader
  logic core_status_n;

  // the time domain has no port handshake to gate
  logic time_port_rst_n;

  pcf_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (rst_core_sync_n),
    .port_rst_n (core_port_rst_n),
    .status_n   (core_status_n)
  );

  pcf_reset_sync u_lite_reset (
    .clk        (clk_lite),
    .rst_async_n(rst_lite_n),
    .test_mode  (test_mode),
    .rst_n      (rst_lite_sync_n),
    .port_rst_n (lite_port_rst_n),
    .status_n   (lite_status_n)
  );

  pcf_reset_sync u_time_reset (
    .clk        (clk_time),
    .rst_async_n(rst_time_n),
    .test_mode  (test_mode),
    .rst_n      (rst_time_sync_n),
    .port_rst_n (time_port_rst_n),
    .status_n   (time_status_n)
  );

  // time
  logic        increment_load;
  logic        set_load;
  logic [63:0] load_value;
  logic [63:0] time_next;
  logic [63:0] time_core;
  logic        time_core_valid;
  logic        time_core_load;
  logic        time_write_inc;
  logic [31:0] time_inc_value;
  logic        time_write_set;
  logic [63:0] time_set_value;
  logic        time_write_done;
  logic        time_write_error;
  logic        time_in_reset_lite;

  pcf_time u_time (
    .clk_time      (clk_time),
    .rst_n         (rst_time_sync_n),
    .scan_en       (scan_en),
    .increment_load(increment_load),
    .set_load      (set_load),
    .load_value    (load_value),
    .time_next     (time_next)
  );

  pcf_time_to_core u_time_to_core (
    .clk_time       (clk_time),
    .rst_time_n     (rst_time_sync_n),
    .time_next      (time_next),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .time_status_n  (time_status_n),
    .scan_en        (scan_en),
    .time_core      (time_core),
    .time_core_valid(time_core_valid),
    .time_core_load (time_core_load)
  );

  pcf_lite_to_time u_lite_to_time (
    .clk_lite          (clk_lite),
    .rst_lite_n        (rst_lite_sync_n),
    .lite_status_n     (lite_status_n),
    .time_write_inc    (time_write_inc),
    .time_inc_value    (time_inc_value),
    .time_write_set    (time_write_set),
    .time_set_value    (time_set_value),
    .time_write_done   (time_write_done),
    .time_write_error  (time_write_error),
    .time_in_reset_lite(time_in_reset_lite),
    .clk_time          (clk_time),
    .rst_time_n        (rst_time_sync_n),
    .time_status_n     (time_status_n),
    .scan_en           (scan_en),
    .increment_load    (increment_load),
    .set_load          (set_load),
    .load_value        (load_value)
  );

  // front
  logic                    admit_enable;
  logic                    ring_write_valid;
  logic [255:0]            ring_write_data;
  logic [9:0]              ring_count;
  logic                    meta_open_valid;
  logic [63:0]             meta_stamp;
  logic                    meta_port;
  logic                    meta_close_valid;
  logic [LENGTH_BITS-1:0]  meta_length;
  logic                    meta_cut;
  logic [7:0]              meta_count;
  logic                    window_valid;
  logic                    window_ready;
  logic                    window_half;
  logic [HALF_BITS-1:0]    window_data;
  logic [LENGTH_BITS-1:0]  window_length;
  logic                    window_port;
  logic                    count_admitted;
  logic                    count_discarded;
  logic                    count_cut;
  logic                    count_held;
  logic                    front_busy;

  pcf_ingress u_ingress (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser[0]),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .time_core       (time_core),
    .time_core_valid (time_core_valid),
    .time_core_load  (time_core_load),
    .admit_enable    (admit_enable),
    .ring_write_valid(ring_write_valid),
    .ring_write_data (ring_write_data),
    .ring_count      (ring_count),
    .meta_open_valid (meta_open_valid),
    .meta_stamp      (meta_stamp),
    .meta_port       (meta_port),
    .meta_close_valid(meta_close_valid),
    .meta_length     (meta_length),
    .meta_cut        (meta_cut),
    .meta_count      (meta_count),
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window_half     (window_half),
    .window_data     (window_data),
    .window_length   (window_length),
    .window_port     (window_port),
    .count_admitted  (count_admitted),
    .count_discarded (count_discarded),
    .count_cut       (count_cut),
    .count_held      (count_held),
    .front_busy      (front_busy)
  );

  // back
  logic                    verdict_valid;
  logic [VERDICT_BITS-1:0] verdict_value;
  logic                    entry_valid;
  logic                    entry_take;
  logic [63:0]             entry_stamp;
  logic [LENGTH_BITS-1:0]  entry_length;
  logic                    entry_port;
  logic                    entry_cut;
  logic [31:0]             entry_sequence;
  logic [LENGTH_BITS-1:0]  entry_capture;
  logic [1:0]              entry_ring;
  logic                    queue_busy;
  logic                    job_valid;
  logic                    job_ready;
  logic [8:0]              job_stored_beats;
  logic [8:0]              job_read_beats;
  logic                    beat_valid;
  logic [255:0]            beat_data;
  logic                    beat_take;
  logic                    payload_busy;
  logic                    record_valid;
  logic                    record_ready;
  logic [255:0]            record_data;
  logic [31:0]             record_keep;
  logic [1:0]              record_dest;
  logic                    record_last;
  logic                    egress_busy;
  logic                    back_busy;
  logic                    count_captured;
  logic                    count_dropped;

  pcf_payload u_payload (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .ring_write_valid(ring_write_valid),
    .ring_write_data (ring_write_data),
    .ring_count      (ring_count),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_stored_beats(job_stored_beats),
    .job_read_beats  (job_read_beats),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_take       (beat_take),
    .payload_busy    (payload_busy)
  );

  pcf_meta_queue u_meta_queue (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .meta_open_valid (meta_open_valid),
    .meta_stamp      (meta_stamp),
    .meta_port       (meta_port),
    .meta_close_valid(meta_close_valid),
    .meta_length     (meta_length),
    .meta_cut        (meta_cut),
    .meta_count      (meta_count),
    .verdict_valid   (verdict_valid),
    .verdict_value   (verdict_value),
    .entry_valid     (entry_valid),
    .entry_take      (entry_take),
    .entry_stamp     (entry_stamp),
    .entry_length    (entry_length),
    .entry_port      (entry_port),
    .entry_cut       (entry_cut),
    .entry_sequence  (entry_sequence),
    .entry_capture   (entry_capture),
    .entry_ring      (entry_ring),
    .queue_busy      (queue_busy)
  );

  pcf_compactor u_compactor (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_take      (entry_take),
    .entry_stamp     (entry_stamp),
    .entry_length    (entry_length),
    .entry_port      (entry_port),
    .entry_cut       (entry_cut),
    .entry_sequence  (entry_sequence),
    .entry_capture   (entry_capture),
    .entry_ring      (entry_ring),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_stored_beats(job_stored_beats),
    .job_read_beats  (job_read_beats),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_take       (beat_take),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .record_keep     (record_keep),
    .record_dest     (record_dest),
    .record_last     (record_last),
    .queue_busy      (queue_busy),
    .payload_busy    (payload_busy),
    .egress_busy     (egress_busy),
    .back_busy       (back_busy),
    .count_captured  (count_captured),
    .count_dropped   (count_dropped)
  );

  pcf_egress u_egress (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .record_keep  (record_keep),
    .record_dest  (record_dest),
    .record_last  (record_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .egress_busy  (egress_busy)
  );

  // registers and program store
  logic                 capture_enable;
  logic [6:0]           program_length;
  logic                 pipeline_idle;
  logic                 length_stale;
  logic                 program_request;
  logic                 program_write;
  logic [5:0]           program_index;
  logic [INSN_BITS-1:0] program_word;
  logic                 program_acknowledge;
  logic                 program_error;
  logic [INSN_BITS-1:0] program_read_word;
  logic                 host_access;
  logic                 sequencer_busy;
  logic                 fetch_enable;
  logic [5:0]           fetch_index;
  logic [INSN_BITS-1:0] fetch_word;

  pcf_regs u_regs (
    .clk_lite           (clk_lite),
    .rst_lite_n         (rst_lite_sync_n),
    .lite_port_rst_n    (lite_port_rst_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .capture_enable     (capture_enable),
    .program_length     (program_length),
    .pipeline_idle      (pipeline_idle),
    .admit_enable       (admit_enable),
    .length_stale       (length_stale),
    .time_core          (time_core),
    .count_admitted     (count_admitted),
    .count_discarded    (count_discarded),
    .count_captured     (count_captured),
    .count_dropped      (count_dropped),
    .count_cut          (count_cut),
    .count_held         (count_held),
    .program_request    (program_request),
    .program_write      (program_write),
    .program_index      (program_index),
    .program_word       (program_word),
    .program_acknowledge(program_acknowledge),
    .program_error      (program_error),
    .program_read_word  (program_read_word),
    .time_write_inc     (time_write_inc),
    .time_inc_value     (time_inc_value),
    .time_write_set     (time_write_set),
    .time_set_value     (time_set_value),
    .time_write_done    (time_write_done),
    .time_write_error   (time_write_error),
    .time_in_reset_lite (time_in_reset_lite)
  );

  pcf_program_store u_program_store (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .lite_rst_n      (rst_lite_sync_n),
    .host_request    (program_request),
    .host_write      (program_write),
    .host_index      (program_index),
    .host_word       (program_word),
    .host_acknowledge(program_acknowledge),
    .host_error      (program_error),
    .host_read_word  (program_read_word),
    .capture_enable  (capture_enable),
    .pipeline_idle   (pipeline_idle),
    .sequencer_busy  (sequencer_busy),
    .host_access     (host_access),
    .fetch_enable    (fetch_enable),
    .fetch_index     (fetch_index),
    .fetch_word      (fetch_word)
  );

  // pass sequencer
  logic                   verdict_busy;
  logic                   insn_valid;
  logic                   insn_first;
  logic                   insn_last;
  logic [5:0]             insn_index;
  logic [INSN_BITS-1:0]   insn_word;
  logic [TILES-1:0]       win_valid;
  logic [2:0]             win_lane;
  logic                   pass_end;
  logic [5:0]             pass_lanes;

  pcf_sequencer u_sequencer (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .capture_enable(capture_enable),
    .program_length(program_length),
    .front_busy    (front_busy),
    .back_busy     (back_busy),
    .verdict_busy  (verdict_busy),
    .host_access   (host_access),
    .admit_enable  (admit_enable),
    .length_stale  (length_stale),
    .pipeline_idle (pipeline_idle),
    .sequencer_busy(sequencer_busy),
    .window_valid  (window_valid),
    .window_ready  (window_ready),
    .fetch_enable  (fetch_enable),
    .fetch_index   (fetch_index),
    .fetch_word    (fetch_word),
    .insn_valid    (insn_valid),
    .insn_first    (insn_first),
    .insn_last     (insn_last),
    .insn_index    (insn_index),
    .insn_word     (insn_word),
    .win_valid     (win_valid),
    .win_lane      (win_lane),
    .win_half      (window_half),
    .pass_end      (pass_end),
    .pass_lanes    (pass_lanes)
  );

  // spine, fed with window halves straight from the queue head
  logic                               chain_valid;
  logic [VERDICT_BITS-1:0]            chain_value;
  logic                               tile_rst_n [TILES];
  logic                               tile_insn_valid [TILES];
  logic                               tile_insn_first [TILES];
  logic                               tile_insn_last [TILES];
  logic [5:0]                         tile_insn_index [TILES];
  logic [INSN_BITS-1:0]               tile_insn_word [TILES];
  logic                               tile_win_valid [TILES];
  logic [2:0]                         tile_win_lane [TILES];
  logic                               tile_win_half [TILES];
  logic [HALF_BITS-1:0]               tile_win_data [TILES];
  logic [LENGTH_BITS-1:0]             tile_win_length [TILES];
  logic                               tile_win_port [TILES];
  logic [TILE_LANES-1:0]              tile_vrd_valid [TILES];
  logic [VERDICT_BITS*TILE_LANES-1:0] tile_vrd_value [TILES];

  pcf_spine u_spine (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .insn_valid     (insn_valid),
    .insn_first     (insn_first),
    .insn_last      (insn_last),
    .insn_index     (insn_index),
    .insn_word      (insn_word),
    .win_valid      (win_valid),
    .win_lane       (win_lane),
    .win_half       (window_half),
    .win_data       (window_data),
    .win_length     (window_length),
    .win_port       (window_port),
    .tile_rst_n     (tile_rst_n),
    .tile_insn_valid(tile_insn_valid),
    .tile_insn_first(tile_insn_first),
    .tile_insn_last (tile_insn_last),
    .tile_insn_index(tile_insn_index),
    .tile_insn_word (tile_insn_word),
    .tile_win_valid (tile_win_valid),
    .tile_win_lane  (tile_win_lane),
    .tile_win_half  (tile_win_half),
    .tile_win_data  (tile_win_data),
    .tile_win_length(tile_win_length),
    .tile_win_port  (tile_win_port),
    .tile_vrd_valid (tile_vrd_valid),
    .tile_vrd_value (tile_vrd_value),
    .chain_valid    (chain_valid),
    .chain_value    (chain_value)
  );

  pcf_verdicts u_verdicts (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .pass_end      (pass_end),
    .pass_lanes    (pass_lanes),
    .chain_valid   (chain_valid),
    .chain_value   (chain_value),
    .verdict_valid (verdict_valid),
    .verdict_value (verdict_value),
    .verdict_busy  (verdict_busy)
  );

  // tiles, numbered by row with west before east
  pcf_tile u_tile_w0 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[0]),
    .win_valid (tile_win_valid[0]),
    .win_lane  (tile_win_lane[0]),
    .win_half  (tile_win_half[0]),
    .win_data  (tile_win_data[0]),
    .win_length(tile_win_length[0]),
    .win_port  (tile_win_port[0]),
    .insn_valid(tile_insn_valid[0]),
    .insn_first(tile_insn_first[0]),
    .insn_last (tile_insn_last[0]),
    .insn_index(tile_insn_index[0]),
    .insn_word (tile_insn_word[0]),
    .vrd_valid (tile_vrd_valid[0]),
    .vrd_value (tile_vrd_value[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  pcf_tile u_tile_e0 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[1]),
    .win_valid (tile_win_valid[1]),
    .win_lane  (tile_win_lane[1]),
    .win_half  (tile_win_half[1]),
    .win_data  (tile_win_data[1]),
    .win_length(tile_win_length[1]),
    .win_port  (tile_win_port[1]),
    .insn_valid(tile_insn_valid[1]),
    .insn_first(tile_insn_first[1]),
    .insn_last (tile_insn_last[1]),
    .insn_index(tile_insn_index[1]),
    .insn_word (tile_insn_word[1]),
    .vrd_valid (tile_vrd_valid[1]),
    .vrd_value (tile_vrd_value[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  pcf_tile u_tile_w1 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[2]),
    .win_valid (tile_win_valid[2]),
    .win_lane  (tile_win_lane[2]),
    .win_half  (tile_win_half[2]),
    .win_data  (tile_win_data[2]),
    .win_length(tile_win_length[2]),
    .win_port  (tile_win_port[2]),
    .insn_valid(tile_insn_valid[2]),
    .insn_first(tile_insn_first[2]),
    .insn_last (tile_insn_last[2]),
    .insn_index(tile_insn_index[2]),
    .insn_word (tile_insn_word[2]),
    .vrd_valid (tile_vrd_valid[2]),
    .vrd_value (tile_vrd_value[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  pcf_tile u_tile_e1 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[3]),
    .win_valid (tile_win_valid[3]),
    .win_lane  (tile_win_lane[3]),
    .win_half  (tile_win_half[3]),
    .win_data  (tile_win_data[3]),
    .win_length(tile_win_length[3]),
    .win_port  (tile_win_port[3]),
    .insn_valid(tile_insn_valid[3]),
    .insn_first(tile_insn_first[3]),
    .insn_last (tile_insn_last[3]),
    .insn_index(tile_insn_index[3]),
    .insn_word (tile_insn_word[3]),
    .vrd_valid (tile_vrd_valid[3]),
    .vrd_value (tile_vrd_value[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  pcf_tile u_tile_w2 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[4]),
    .win_valid (tile_win_valid[4]),
    .win_lane  (tile_win_lane[4]),
    .win_half  (tile_win_half[4]),
    .win_data  (tile_win_data[4]),
    .win_length(tile_win_length[4]),
    .win_port  (tile_win_port[4]),
    .insn_valid(tile_insn_valid[4]),
    .insn_first(tile_insn_first[4]),
    .insn_last (tile_insn_last[4]),
    .insn_index(tile_insn_index[4]),
    .insn_word (tile_insn_word[4]),
    .vrd_valid (tile_vrd_valid[4]),
    .vrd_value (tile_vrd_value[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  pcf_tile u_tile_e2 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[5]),
    .win_valid (tile_win_valid[5]),
    .win_lane  (tile_win_lane[5]),
    .win_half  (tile_win_half[5]),
    .win_data  (tile_win_data[5]),
    .win_length(tile_win_length[5]),
    .win_port  (tile_win_port[5]),
    .insn_valid(tile_insn_valid[5]),
    .insn_first(tile_insn_first[5]),
    .insn_last (tile_insn_last[5]),
    .insn_index(tile_insn_index[5]),
    .insn_word (tile_insn_word[5]),
    .vrd_valid (tile_vrd_valid[5]),
    .vrd_value (tile_vrd_value[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  pcf_tile u_tile_w3 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[6]),
    .win_valid (tile_win_valid[6]),
    .win_lane  (tile_win_lane[6]),
    .win_half  (tile_win_half[6]),
    .win_data  (tile_win_data[6]),
    .win_length(tile_win_length[6]),
    .win_port  (tile_win_port[6]),
    .insn_valid(tile_insn_valid[6]),
    .insn_first(tile_insn_first[6]),
    .insn_last (tile_insn_last[6]),
    .insn_index(tile_insn_index[6]),
    .insn_word (tile_insn_word[6]),
    .vrd_valid (tile_vrd_valid[6]),
    .vrd_value (tile_vrd_value[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  pcf_tile u_tile_e3 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[7]),
    .win_valid (tile_win_valid[7]),
    .win_lane  (tile_win_lane[7]),
    .win_half  (tile_win_half[7]),
    .win_data  (tile_win_data[7]),
    .win_length(tile_win_length[7]),
    .win_port  (tile_win_port[7]),
    .insn_valid(tile_insn_valid[7]),
    .insn_first(tile_insn_first[7]),
    .insn_last (tile_insn_last[7]),
    .insn_index(tile_insn_index[7]),
    .insn_word (tile_insn_word[7]),
    .vrd_valid (tile_vrd_valid[7]),
    .vrd_value (tile_vrd_value[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
