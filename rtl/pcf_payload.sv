module pcf_payload
  import pcf_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_write_valid,
  input  logic [255:0] ring_write_data,
  output logic [9:0]   ring_count,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [8:0]   job_stored_beats,
  input  logic [8:0]   job_read_beats,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_take,

  output logic         payload_busy
);

  localparam int QUEUE_DEPTH = 4;

  // phase
  logic phase_read;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase_read <= 1'b0;
    end else begin
      phase_read <= ~phase_read;
    end
  end

  // write staging, one register for each sram pair
  logic [8:0]   write_pointer;
  logic         even_load;
  logic         odd_load;
  logic         even_pending;
  logic         odd_pending;
  logic         even_stage_clk;
  logic         odd_stage_clk;
  logic [255:0] even_stage;
  logic [255:0] odd_stage;
  logic [7:0]   even_stage_row;
  logic [7:0]   odd_stage_row;

  assign even_load = ring_write_valid & ~write_pointer[0];
  assign odd_load = ring_write_valid & write_pointer[0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(ring_write_valid);
      even_pending <= even_load | (even_pending & phase_read);
      odd_pending <= odd_load | (odd_pending & phase_read);
    end
  end

  pcf_clock_gate u_even_stage_gate (
    .clk      (clk_core),
    .enable   (even_load),
    .scan_en  (scan_en),
    .gated_clk(even_stage_clk)
  );

  pcf_clock_gate u_odd_stage_gate (
    .clk      (clk_core),
    .enable   (odd_load),
    .scan_en  (scan_en),
    .gated_clk(odd_stage_clk)
  );

  always_ff @(posedge even_stage_clk) begin
    even_stage <= ring_write_data;
    even_stage_row <= write_pointer[8:1];
  end

  always_ff @(posedge odd_stage_clk) begin
    odd_stage <= ring_write_data;
    odd_stage_row <= write_pointer[8:1];
  end

  // read address queue
  logic [8:0]  queue_address [QUEUE_DEPTH];
  logic [9:0]  queue_release [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [8:0]  push_address;
  logic [9:0]  push_release;
  logic [1:0]  queue_pops;
  logic [8:0]  head_address;
  logic [9:0]  head_release;
  logic [8:0]  next_address;
  logic [9:0]  next_release;

  assign head_address = queue_address[queue_read];
  assign head_release = queue_release[queue_read];
  assign next_address = queue_address[queue_read + 2'd1];
  assign next_release = queue_release[queue_read + 2'd1];

  // job walker
  logic        job_active;
  logic [8:0]  walk_address;
  logic [8:0]  walk_left;
  logic [8:0]  walk_stored;
  logic [8:0]  job_base;
  logic [9:0]  release_pending;
  logic        walk_last;
  logic        queue_room;
  logic        job_accept;
  logic        job_dropped;
  logic        job_start;
  logic        push_last;
  logic [8:0]  push_stored;
  logic        release_direct;

  // an idle walker pushes a job's first read in the cycle it takes the job
  assign walk_last = walk_left == 9'd1;
  assign queue_room = queue_count != 3'(QUEUE_DEPTH);
  assign job_ready = queue_room & (~job_active | walk_last);
  assign job_accept = job_valid & job_ready;
  assign job_dropped = job_read_beats == 9'd0;
  assign job_start = job_accept & ~job_dropped & ~job_active;
  assign queue_push = queue_room & (job_active | job_start);
  assign push_address = job_active ? walk_address : job_base;
  assign push_last = job_active ? walk_last : (job_read_beats == 9'd1);
  assign push_stored = job_active ? walk_stored : job_stored_beats;
  assign push_release = release_pending + (push_last ? 10'(push_stored) : 10'd0);

  // beats of dropped packets are freed once every earlier read has been issued
  assign release_direct = (queue_count == 3'd0) & ~queue_push;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      walk_address <= '0;
      walk_left <= '0;
      walk_stored <= '0;
      job_base <= '0;
      release_pending <= '0;
    end else begin
      if (job_active && queue_push) begin
        walk_address <= walk_address + 9'd1;
        walk_left <= walk_left - 9'd1;
        if (walk_last) begin
          job_active <= 1'b0;
        end
      end
      if (job_accept) begin
        job_base <= job_base + job_stored_beats;
      end
      if (job_start) begin
        job_active <= job_read_beats != 9'd1;
        walk_address <= job_base + 9'd1;
        walk_left <= job_read_beats - 9'd1;
        walk_stored <= job_stored_beats;
      end else if (job_accept && !job_dropped) begin
        job_active <= 1'b1;
        walk_address <= job_base;
        walk_left <= job_read_beats;
        walk_stored <= job_stored_beats;
      end
      if (job_accept && job_dropped) begin
        release_pending <= ((queue_push || release_direct) ? 10'd0 : release_pending) + 10'(job_stored_beats);
      end else if (queue_push || release_direct) begin
        release_pending <= '0;
      end
    end
  end

  // reads are chosen in the read cycle itself, so that the room check counts
  // every beat taken before it
  logic       select_cycle;
  logic [1:0] even_allocated;
  logic [1:0] odd_allocated;
  logic       head_odd;
  logic       next_odd;
  logic       head_room;
  logic       next_room;
  logic       take_head;
  logic       take_next;
  logic       select_even;
  logic       select_odd;
  logic [7:0] select_even_row;
  logic [7:0] select_odd_row;

  assign select_cycle = phase_read;
  assign head_odd = head_address[0];
  assign next_odd = next_address[0];
  assign head_room = head_odd ? ~odd_allocated[1] : ~even_allocated[1];
  assign next_room = next_odd ? ~odd_allocated[1] : ~even_allocated[1];
  assign take_head = select_cycle & (queue_count != 3'd0) & head_room;
  assign take_next = take_head & (queue_count >= 3'd2) & (next_odd != head_odd) & next_room;
  assign queue_pops = 2'(take_head) + 2'(take_next);
  assign select_even = (take_head & ~head_odd) | (take_next & ~next_odd);
  assign select_odd = (take_head & head_odd) | (take_next & next_odd);
  assign select_even_row = head_odd ? next_address[8:1] : head_address[8:1];
  assign select_odd_row = head_odd ? head_address[8:1] : next_address[8:1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read <= queue_read + queue_pops;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pops);
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_address[queue_write] <= push_address;
      queue_release[queue_write] <= push_release;
    end
  end

  // occupancy, with each release applied a cycle after its read, which only
  // frees the beats later
  logic [9:0] release_beats;
  logic [9:0] release_applied;

  assign release_beats = (take_head ? head_release : 10'd0)
                       + (take_next ? next_release : 10'd0)
                       + (release_direct ? release_pending : 10'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      release_applied <= '0;
      ring_count <= '0;
    end else begin
      release_applied <= release_beats;
      ring_count <= ring_count + 10'(ring_write_valid) - release_applied;
    end
  end

  // sram ports
  logic         capture_even;
  logic         capture_odd;
  logic         even_enable;
  logic         odd_enable;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_even <= 1'b0;
      capture_odd <= 1'b0;
    end else begin
      capture_even <= select_even;
      capture_odd <= select_odd;
    end
  end

  assign even_enable = phase_read ? select_even : even_pending;
  assign odd_enable = phase_read ? select_odd : odd_pending;
  assign even_address = phase_read ? select_even_row : even_stage_row;
  assign odd_address = phase_read ? select_odd_row : odd_stage_row;

  pcf_sram_256x128 u_sram_0 (
    .clk       (clk_core),
    .enable    (even_enable),
    .write     (~phase_read),
    .address   (even_address),
    .write_data(even_stage[127:0]),
    .read_data (even_read_data[127:0])
  );

  pcf_sram_256x128 u_sram_1 (
    .clk       (clk_core),
    .enable    (even_enable),
    .write     (~phase_read),
    .address   (even_address),
    .write_data(even_stage[255:128]),
    .read_data (even_read_data[255:128])
  );

  pcf_sram_256x128 u_sram_2 (
    .clk       (clk_core),
    .enable    (odd_enable),
    .write     (~phase_read),
    .address   (odd_address),
    .write_data(odd_stage[127:0]),
    .read_data (odd_read_data[127:0])
  );

  pcf_sram_256x128 u_sram_3 (
    .clk       (clk_core),
    .enable    (odd_enable),
    .write     (~phase_read),
    .address   (odd_address),
    .write_data(odd_stage[255:128]),
    .read_data (odd_read_data[255:128])
  );

  // beat buffer, two entries for each pair, loaded straight from the srams
  logic [255:0] even_entry [2];
  logic [255:0] odd_entry [2];
  logic         even_fill_slot;
  logic         odd_fill_slot;
  logic         even_take_slot;
  logic         odd_take_slot;
  logic [1:0]   even_filled;
  logic [1:0]   odd_filled;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         even_entry_clk;
    logic         odd_entry_clk;
    logic [255:0] even_word;
    logic [255:0] odd_word;

    pcf_clock_gate u_even_entry_gate (
      .clk      (clk_core),
      .enable   (capture_even & (even_fill_slot == 1'(slot))),
      .scan_en  (scan_en),
      .gated_clk(even_entry_clk)
    );

    pcf_clock_gate u_odd_entry_gate (
      .clk      (clk_core),
      .enable   (capture_odd & (odd_fill_slot == 1'(slot))),
      .scan_en  (scan_en),
      .gated_clk(odd_entry_clk)
    );

    always_ff @(posedge even_entry_clk) begin
      even_word <= even_read_data;
    end

    always_ff @(posedge odd_entry_clk) begin
      odd_word <= odd_read_data;
    end

    assign even_entry[slot] = even_word;
    assign odd_entry[slot] = odd_word;
  end

  // beat order by pair
  logic [3:0] order_odd;
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic       beat_odd;
  logic       take_even;
  logic       take_odd;

  assign beat_odd = order_odd[order_read];
  assign beat_valid = beat_odd ? (odd_filled != 2'd0) : (even_filled != 2'd0);
  assign beat_data = beat_odd ? odd_entry[odd_take_slot] : even_entry[even_take_slot];
  assign take_even = beat_take & ~beat_odd;
  assign take_odd = beat_take & beat_odd;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      order_odd <= '0;
      order_write <= '0;
      order_read <= '0;
      even_fill_slot <= 1'b0;
      odd_fill_slot <= 1'b0;
      even_take_slot <= 1'b0;
      odd_take_slot <= 1'b0;
      even_filled <= '0;
      odd_filled <= '0;
      even_allocated <= '0;
      odd_allocated <= '0;
    end else begin
      if (take_head) begin
        order_odd[order_write] <= head_odd;
      end
      if (take_next) begin
        order_odd[order_write + 2'd1] <= next_odd;
      end
      order_write <= order_write + queue_pops;
      order_read <= order_read + 2'(beat_take);
      even_fill_slot <= even_fill_slot ^ capture_even;
      odd_fill_slot <= odd_fill_slot ^ capture_odd;
      even_take_slot <= even_take_slot ^ take_even;
      odd_take_slot <= odd_take_slot ^ take_odd;
      even_filled <= even_filled + 2'(capture_even) - 2'(take_even);
      odd_filled <= odd_filled + 2'(capture_odd) - 2'(take_odd);
      even_allocated <= even_allocated + 2'(select_even) - 2'(take_even);
      odd_allocated <= odd_allocated + 2'(select_odd) - 2'(take_odd);
    end
  end

  // every queued read and every pending release also holds ring beats
  assign payload_busy = (ring_count != 10'd0) | (even_allocated != 2'd0) | (odd_allocated != 2'd0);

  // checks
  logic [8:0] release_pointer;
  logic [9:0] written_count;

  assign release_pointer = write_pointer - ring_count[8:0] + release_applied[8:0];
  assign written_count = ring_count - release_applied - 10'(even_pending) - 10'(odd_pending);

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

  ring_not_overfilled: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    11'(ring_count) + 11'(ring_write_valid) <= 11'(RING_BEATS) + 11'(release_applied));

  ring_not_overreleased: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    release_applied <= ring_count);

  stage_not_overwritten: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    !((even_load && even_pending && phase_read) || (odd_load && odd_pending && phase_read)));

  read_of_written_beat: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    take_head |-> 10'(9'(head_address - release_pointer)) < written_count);

  read_of_written_next_beat: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    take_next |-> 10'(9'(next_address - release_pointer)) < written_count);

  beat_taken_when_valid: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    beat_take |-> beat_valid);

  job_within_packet: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    job_valid |-> (job_stored_beats != 9'd0) && (job_read_beats <= job_stored_beats));

endmodule
