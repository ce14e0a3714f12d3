module pcf_compactor
  import pcf_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   entry_valid,
  output logic                   entry_take,
  input  logic [63:0]            entry_stamp,
  input  logic [LENGTH_BITS-1:0] entry_length,
  input  logic                   entry_port,
  input  logic                   entry_cut,
  input  logic [31:0]            entry_sequence,
  input  logic [LENGTH_BITS-1:0] entry_capture,
  input  logic [1:0]             entry_ring,

  output logic                   job_valid,
  input  logic                   job_ready,
  output logic [8:0]             job_stored_beats,
  output logic [8:0]             job_read_beats,

  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  output logic                   beat_take,

  output logic                   record_valid,
  input  logic                   record_ready,
  output logic [255:0]           record_data,
  output logic [31:0]            record_keep,
  output logic [1:0]             record_dest,
  output logic                   record_last,

  input  logic                   queue_busy,
  input  logic                   payload_busy,
  input  logic                   egress_busy,
  output logic                   back_busy,
  output logic                   count_captured,
  output logic                   count_dropped
);

  localparam int DESCRIPTOR_BITS = 112 + 2 + 9 + 5 + 1;
  localparam int DESCRIPTOR_DEPTH = 4;

  // packet stage
  logic                   entry_dropped;
  logic                   capture_shorter;
  logic [LENGTH_BITS-1:0] capture_padded;
  logic [LENGTH_BITS-1:0] length_padded;
  logic [LENGTH_BITS-1:0] record_padded;
  logic [8:0]             capture_beats;
  logic [8:0]             stored_beats;
  logic [8:0]             read_beats;
  logic [111:0]           entry_fields;
  logic                   job_free;
  logic                   descriptor_room;
  logic [DESCRIPTOR_BITS-1:0] entry_descriptor;

  // the record holds the smaller of the capture and stored lengths, and
  // both are rounded beside the compare so that only a select follows it
  assign entry_dropped = entry_capture == '0;
  assign capture_shorter = entry_capture < entry_length;
  assign capture_padded = entry_capture + LENGTH_BITS'(15);
  assign length_padded = entry_length + LENGTH_BITS'(15);
  assign capture_beats = 9'((entry_capture + LENGTH_BITS'(31)) >> 5);
  assign stored_beats = 9'((entry_length + LENGTH_BITS'(31)) >> 5);
  assign record_padded = capture_shorter ? capture_padded : length_padded;
  assign read_beats = capture_shorter ? capture_beats : stored_beats;
  assign entry_fields = {entry_stamp, entry_sequence, entry_cut, entry_port, entry_length};

  // chunk 0 holds the header and payload bytes 0 to 15, and chunk k holds
  // payload bytes 32k-16 to 32k+15. A last chunk made only of the upper half
  // of the last beat needs no beat of its own.
  assign entry_descriptor = {entry_fields,
                             entry_ring,
                             record_padded[13:5],
                             record_padded[4:0],
                             ~record_padded[4]};

  assign job_free = ~job_valid | job_ready;
  assign entry_take = entry_valid & job_free & (entry_dropped | descriptor_room);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      count_captured <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      job_valid <= entry_take | (job_valid & ~job_ready);
      count_captured <= entry_take & ~entry_dropped;
      count_dropped <= entry_take & entry_dropped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (entry_take) begin
      job_stored_beats <= stored_beats;
      job_read_beats <= entry_dropped ? 9'd0 : read_beats;
    end
  end

  // descriptor fifo
  logic [DESCRIPTOR_BITS-1:0] descriptor_slot [DESCRIPTOR_DEPTH];
  logic [DESCRIPTOR_BITS-1:0] descriptor_head;
  logic [1:0]                 descriptor_write;
  logic [1:0]                 descriptor_read;
  logic [2:0]                 descriptor_count;
  logic                       descriptor_push;
  logic                       descriptor_pop;
  logic                       head_valid;
  logic [111:0]               head_fields;
  logic [13:0]                head_record_bytes;
  logic [127:0]               head_header;
  logic [1:0]                 head_ring;
  logic [8:0]                 head_chunks;
  logic [4:0]                 head_last_size;
  logic                       head_pure_tail;

  assign descriptor_room = ~descriptor_count[2];
  assign descriptor_push = entry_take & ~entry_dropped;
  assign head_valid = descriptor_count != 3'd0;
  assign descriptor_head = descriptor_slot[descriptor_read];
  assign {head_fields, head_ring, head_chunks, head_last_size, head_pure_tail} = descriptor_head;

  // the record length is 32 times the chunks before the last one plus the last one's size
  assign head_record_bytes = {head_chunks, head_last_size} + 14'd1;
  assign head_header = {head_fields, 16'(head_record_bytes)};

  for (genvar slot = 0; slot < DESCRIPTOR_DEPTH; slot++) begin : g_descriptor
    logic                       slot_clk;
    logic [DESCRIPTOR_BITS-1:0] slot_word;

    pcf_clock_gate u_slot_gate (
      .clk      (clk_core),
      .enable   (descriptor_push & (descriptor_write == 2'(slot))),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= entry_descriptor;
    end

    assign descriptor_slot[slot] = slot_word;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
      descriptor_count <= '0;
    end else begin
      descriptor_write <= descriptor_write + 2'(descriptor_push);
      descriptor_read <= descriptor_read + 2'(descriptor_pop);
      descriptor_count <= descriptor_count + 3'(descriptor_push) - 3'(descriptor_pop);
    end
  end

  // chunk stage
  logic [4:0]   fill [HOST_RINGS];
  logic [5:0]   idle [HOST_RINGS];
  logic [2:0]   marker_count;
  logic         current_active;
  logic [1:0]   current_ring;
  logic [8:0]   current_left;
  logic [4:0]   current_last_size;
  logic         current_pure_tail;
  logic [127:0] held;

  // The merge stage offers up to two beats a cycle and egress takes one. It
  // stalls only when the output queue can't hold what it offers, so a cycle
  // without a beat gives back the one with two. The beat that egress takes in
  // the same cycle is not counted as room, so that no slot is written while
  // it is read.
  localparam int OUT_DEPTH = 4;

  logic         out_pending;
  logic         out_second;
  logic [2:0]   out_count;
  logic [2:0]   out_offered;
  logic         stall;
  logic         advance;

  assign out_offered = out_count + 3'(out_pending) + 3'(out_second);
  assign stall = out_pending & (out_offered > 3'(OUT_DEPTH));
  assign advance = ~stall;

  logic                  marker_due;
  logic [HOST_RINGS-1:0] flush_due;
  logic                  flush_any;
  logic [1:0]            flush_ring;
  logic                  current_last;
  logic [5:0]            current_size;
  logic [4:0]            current_fill;
  logic [5:0]            current_sum;
  logic                  current_completes;
  logic                  tail_alone;
  logic                  tail_completes;
  logic [5:0]            head_size;
  logic [4:0]            head_fill;
  logic [5:0]            head_sum;
  logic                  head_completes;
  logic                  records_open;
  logic                  issue_marker;
  logic                  issue_flush;
  logic                  issue_tail;
  logic                  issue_current;
  logic                  issue_head;
  logic                  issue_chunk;
  logic [1:0]            chunk_ring;
  logic [4:0]            chunk_fill;
  logic [4:0]            chunk_sum;
  logic                  chunk_completes;

  assign marker_due = ~marker_count[2];

  // a ring whose record is in progress is never flushed, so that every
  // flush ends at a record boundary
  for (genvar ring = 0; ring < HOST_RINGS; ring++) begin : g_flush_due
    assign flush_due[ring] = (fill[ring] != 5'd0)
                           & (idle[ring] == 6'(FLUSH_CYCLES))
                           & ~(current_active & (current_ring == 2'(ring)));
  end

  assign flush_any = flush_due != '0;
  assign flush_ring = flush_due[0] ? 2'd0 : flush_due[1] ? 2'd1 : flush_due[2] ? 2'd2 : 2'd3;

  assign current_last = current_left == 9'd1;
  assign current_size = current_last ? 6'(current_last_size) + 6'd1 : 6'd32;
  assign current_fill = fill[current_ring];
  assign current_sum = 6'(current_fill) + current_size;
  assign current_completes = current_sum[5];

  // A last chunk without a beat goes out beside the next record's first
  // chunk, so records pack without a spare cycle. When both complete a beat,
  // the chunk's beat follows from the output queue.
  assign tail_alone = current_active & current_last & current_pure_tail;

  assign head_size = (head_chunks == 9'd0) ? 6'(head_last_size) + 6'd1 : 6'd32;
  assign head_fill = (tail_alone & (head_ring == current_ring)) ? current_sum[4:0] : fill[head_ring];
  assign head_sum = 6'(head_fill) + head_size;
  assign head_completes = head_sum[5];

  assign records_open = advance & ~marker_due & ~flush_any;
  assign issue_marker = advance & marker_due;
  assign issue_flush = advance & ~marker_due & flush_any;
  assign issue_tail = records_open & tail_alone;
  assign issue_current = records_open & current_active & ~tail_alone & beat_valid;
  assign issue_head = records_open & head_valid & beat_valid & (~current_active | tail_alone);
  assign issue_chunk = issue_current | issue_head;

  assign chunk_ring = issue_head ? head_ring : current_ring;
  assign chunk_fill = issue_head ? head_fill : current_fill;
  assign chunk_sum = issue_head ? head_sum[4:0] : current_sum[4:0];
  assign chunk_completes = issue_head ? head_completes : current_completes;
  assign tail_completes = issue_tail & current_completes;

  assign beat_take = issue_head | issue_current;
  assign descriptor_pop = issue_head;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      marker_count <= '0;
      current_active <= 1'b0;
      current_ring <= '0;
      current_left <= '0;
      current_last_size <= '0;
      current_pure_tail <= 1'b0;
    end else begin
      marker_count <= marker_count + 3'(issue_marker);
      if (issue_current) begin
        current_left <= current_left - 9'd1;
        if (current_last) begin
          current_active <= 1'b0;
        end
      end
      if (issue_tail) begin
        current_active <= 1'b0;
      end
      if (issue_head) begin
        current_active <= head_chunks != 9'd0;
        current_ring <= head_ring;
        current_left <= head_chunks;
        current_last_size <= head_last_size;
        current_pure_tail <= head_pure_tail;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_take) begin
      held <= beat_data[255:128];
    end
  end

  for (genvar ring = 0; ring < HOST_RINGS; ring++) begin : g_fill
    logic chunk_here;
    logic tail_here;

    assign chunk_here = issue_chunk & (chunk_ring == 2'(ring));
    assign tail_here = issue_tail & (current_ring == 2'(ring));

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        fill[ring] <= '0;
        idle[ring] <= '0;
      end else begin
        if (issue_flush && flush_ring == 2'(ring)) begin
          fill[ring] <= '0;
        end else if (chunk_here) begin
          fill[ring] <= chunk_sum;
        end else if (tail_here) begin
          fill[ring] <= current_sum[4:0];
        end
        if (chunk_here || tail_here) begin
          idle[ring] <= '0;
        end else if (idle[ring] != 6'(FLUSH_CYCLES)) begin
          idle[ring] <= idle[ring] + 6'd1;
        end
      end
    end
  end

  // chunk stage outputs
  logic                  tail_valid;
  logic [HOST_RINGS-1:0] tail_ring;
  logic [4:0]            tail_shift;
  logic [30:0]           tail_mask;
  logic                  tail_full;
  logic [127:0]          tail_data;
  logic                  chunk_valid;
  logic [HOST_RINGS-1:0] chunk_ring_select;
  logic [4:0]            chunk_rotate;
  logic [30:0]           chunk_mask;
  logic                  chunk_full;
  logic [255:0]          chunk_data;
  logic [1:0]            out_ring;
  logic                  out_last;
  logic [31:0]           out_keep;
  logic [31:0]           out_from_chunk;
  logic [31:0]           out_from_tail;
  logic [1:0]            second_ring;
  logic                  second_from_tail;
  logic [31:0]           fill_mask;
  logic [31:0]           tail_fill_mask;
  logic [31:0]           flush_keep;
  logic                  tail_shares_ring;
  logic                  tail_clk;
  logic                  chunk_clk;

  // lanes at and above an offset
  assign fill_mask = 32'hffff_ffff << chunk_fill;
  assign tail_fill_mask = 32'hffff_ffff << current_fill;
  assign flush_keep = ~(32'hffff_ffff << fill[flush_ring]);

  assign tail_shares_ring = issue_tail & issue_head & (head_ring == current_ring);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      chunk_valid <= 1'b0;
      out_pending <= 1'b0;
      out_second <= 1'b0;
    end else if (advance) begin
      tail_valid <= issue_tail;
      chunk_valid <= issue_chunk;
      out_pending <= issue_marker | issue_flush | (issue_chunk & chunk_completes) | tail_completes;
      out_second <= issue_chunk & chunk_completes & tail_completes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      tail_ring <= HOST_RINGS'(1) << current_ring;
      tail_shift <= current_fill;
      tail_full <= current_completes;
      chunk_ring_select <= HOST_RINGS'(1) << chunk_ring;
      chunk_rotate <= chunk_fill;
      chunk_mask <= fill_mask[30:0];
      chunk_full <= chunk_completes;
      out_ring <= issue_marker ? marker_count[1:0] : issue_flush ? flush_ring : tail_completes ? current_ring : chunk_ring;
      out_last <= issue_marker | issue_flush;
      out_keep <= issue_marker ? 32'd0 : issue_flush ? flush_keep : '1;
      out_from_chunk <= (issue_chunk & chunk_completes & ~tail_completes) ? fill_mask : 32'd0;
      out_from_tail <= (tail_completes | (tail_shares_ring & chunk_completes)) ? tail_fill_mask : 32'd0;
      tail_mask <= tail_fill_mask[30:0];
      second_ring <= chunk_ring;
      second_from_tail <= tail_shares_ring;
    end
  end

  pcf_clock_gate u_tail_gate (
    .clk      (clk_core),
    .enable   (issue_tail),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  pcf_clock_gate u_chunk_gate (
    .clk      (clk_core),
    .enable   (issue_chunk),
    .scan_en  (scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= held;
  end

  always_ff @(posedge chunk_clk) begin
    chunk_data <= {beat_data[127:0], issue_head ? head_header : held};
  end

  // merge stage
  logic [255:0] chunk_rotated;
  logic [255:0] tail_rotated;

  always_comb begin
    chunk_rotated = chunk_data;
    for (int step = 0; step < 5; step++) begin
      if (chunk_rotate[step]) begin
        chunk_rotated = (chunk_rotated << (8 << step)) | (chunk_rotated >> (256 - (8 << step)));
      end
    end
  end

  // a tail that completes its beat wraps into the accumulator's low lanes
  always_comb begin
    tail_rotated = 256'(tail_data);
    for (int step = 0; step < 5; step++) begin
      if (tail_shift[step]) begin
        tail_rotated = (tail_rotated << (8 << step)) | (tail_rotated >> (256 - (8 << step)));
      end
    end
  end

  // accumulators hold at most 31 bytes, since a full one leaves at once
  logic [247:0] accumulator [HOST_RINGS];
  logic [247:0] out_accumulator;

  for (genvar ring = 0; ring < HOST_RINGS; ring++) begin : g_accumulator
    logic         chunk_here;
    logic         tail_here;
    logic         accumulator_clk;
    logic [247:0] accumulator_word;
    logic [247:0] accumulator_next;

    assign chunk_here = chunk_valid & chunk_ring_select[ring];
    assign tail_here = tail_valid & tail_ring[ring];

    for (genvar lane = 0; lane < 31; lane++) begin : g_lane
      always_comb begin
        if (chunk_here && (chunk_full || chunk_mask[lane])) begin
          accumulator_next[8*lane +: 8] = chunk_rotated[8*lane +: 8];
        end else if (tail_here && (tail_full || tail_mask[lane])) begin
          accumulator_next[8*lane +: 8] = tail_rotated[8*lane +: 8];
        end else begin
          accumulator_next[8*lane +: 8] = accumulator_word[8*lane +: 8];
        end
      end
    end

    pcf_clock_gate u_accumulator_gate (
      .clk      (clk_core),
      .enable   (advance & (chunk_here | tail_here)),
      .scan_en  (scan_en),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_word <= accumulator_next;
    end

    assign accumulator[ring] = accumulator_word;
  end

  // egress beat
  logic [255:0] out_data;

  assign out_accumulator = accumulator[out_ring];

  for (genvar lane = 0; lane < 32; lane++) begin : g_out_lane
    if (lane < 31) begin : g_stored
      always_comb begin
        if (out_from_chunk[lane]) begin
          out_data[8*lane +: 8] = chunk_rotated[8*lane +: 8];
        end else if (out_from_tail[lane]) begin
          out_data[8*lane +: 8] = tail_rotated[8*lane +: 8];
        end else if (out_keep[lane]) begin
          out_data[8*lane +: 8] = out_accumulator[8*lane +: 8];
        end else begin
          out_data[8*lane +: 8] = 8'd0;
        end
      end
    end else begin : g_top
      assign out_data[8*lane +: 8] = out_from_chunk[lane] ? chunk_rotated[8*lane +: 8]
                                   : out_from_tail[lane] ? tail_rotated[8*lane +: 8] : 8'd0;
    end
  end

  // second beat, the chunk's, when a tail completes a beat in the same cycle
  logic [247:0] second_accumulator;
  logic [255:0] second_next;

  assign second_accumulator = accumulator[second_ring];

  for (genvar lane = 0; lane < 32; lane++) begin : g_second_lane
    if (lane < 31) begin : g_stored
      always_comb begin
        if (chunk_mask[lane]) begin
          second_next[8*lane +: 8] = chunk_rotated[8*lane +: 8];
        end else if (second_from_tail) begin
          second_next[8*lane +: 8] = tail_rotated[8*lane +: 8];
        end else begin
          second_next[8*lane +: 8] = second_accumulator[8*lane +: 8];
        end
      end
    end else begin : g_top
      assign second_next[8*lane +: 8] = chunk_rotated[8*lane +: 8];
    end
  end

  // output queue
  localparam int BEAT_BITS = 256 + 32 + 2 + 1;

  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;
  logic [BEAT_BITS-1:0] queue_slot [OUT_DEPTH];
  logic [BEAT_BITS-1:0] queue_head;
  logic [BEAT_BITS-1:0] record_beat;
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic                 queue_valid;
  logic                 record_take;
  logic                 first_push;
  logic                 second_push;

  assign first_beat = {out_last, out_ring, out_keep, out_data};
  assign second_beat = {1'b0, second_ring, 32'hffff_ffff, second_next};
  assign first_push = advance & out_pending;
  assign second_push = advance & out_second;

  // Every beat offered enters the queue. One that egress takes at once is
  // read out of it in the same cycle, so the port shows the stage's beat
  // while the queue is empty.
  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_queue
    logic                 first_here;
    logic                 second_here;
    logic                 slot_clk;
    logic [BEAT_BITS-1:0] slot_word;

    assign first_here = first_push & (queue_write == 2'(slot));
    assign second_here = second_push & (queue_write + 2'd1 == 2'(slot));

    pcf_clock_gate u_slot_gate (
      .clk      (clk_core),
      .enable   (first_here | second_here),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= first_here ? first_beat : second_beat;
    end

    assign queue_slot[slot] = slot_word;
  end

  assign queue_valid = out_count != 3'd0;
  assign queue_head = queue_slot[queue_read];
  assign record_take = record_valid & record_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      out_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(first_push) + 2'(second_push);
      queue_read <= queue_read + 2'(record_take);
      out_count <= out_count + 3'(first_push) + 3'(second_push) - 3'(record_take);
    end
  end

  assign record_beat = queue_valid ? queue_head : first_beat;
  assign record_valid = queue_valid | out_pending;
  assign {record_last, record_dest, record_keep, record_data} = record_beat;

  // busy
  logic accumulators_filled;

  assign accumulators_filled = (fill[0] != 5'd0) | (fill[1] != 5'd0) | (fill[2] != 5'd0) | (fill[3] != 5'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      back_busy <= 1'b1;
    end else begin
      back_busy <= queue_busy
                 | payload_busy
                 | egress_busy
                 | job_valid
                 | head_valid
                 | current_active
                 | tail_valid
                 | chunk_valid
                 | out_pending
                 | queue_valid
                 | accumulators_filled
                 | marker_due;
    end
  end

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned reset_low_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_low_cycles <= (rst_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  record_held_until_taken: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    record_valid && !record_ready |=> record_valid && $stable(record_data) && $stable(record_keep)
                                      && $stable(record_dest) && $stable(record_last));

  entry_has_length: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    entry_valid |-> entry_length != '0);

endmodule
