module pcf_parser_engine (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   start_entry,
  input  logic [7:0]   start_length,
  input  logic         start_ipv4,
  input  logic         start_ipv6,
  input  logic [5:0]   start_position,
  input  logic [7:0]   start_next_header,
  input  logic [4:0]   start_link_flags,
  input  logic         start_later,
  input  logic         start_incomplete,
  input  logic [7:0]   start_protocol,
  input  logic [495:0] start_bytes,
  input  logic [255:0] tail_bytes,
  output logic         done,
  output logic [2:0]   done_entry,
  output logic [79:0]  done_data
);

  function automatic logic is_hop_class(input logic [7:0] value);
    return (value == 8'd0) || (value == 8'd43) || (value == 8'd60);
  endfunction

  function automatic logic is_extension(input logic [7:0] value);
    return is_hop_class(value) || (value == 8'd44) || (value == 8'd51);
  endfunction

  logic [1:0]    stage;
  logic [2:0]    entry;
  logic [7:0]    length;
  logic          ipv4;
  logic          ipv6;
  logic [5:0]    position;
  logic [7:0]    next_header;
  logic [4:0]    link_flags;
  logic          later_flag;
  logic          incomplete_flag;
  logic [7:0]    protocol;
  logic [495:0]  copy;
  logic          copy_clk;

  logic [1087:0] bytes_padded;
  logic [4:0]    offset;
  logic [63:0]   read_data;
  logic [8:0]    position_byte;
  logic [3:0]    read_valid;
  logic [7:0]    word_0;
  logic [7:0]    word_1;
  logic [7:0]    word_2;
  logic [7:3]    word_3;
  logic          extension;
  logic          hop;
  logic          fragment;
  logic [9:0]    step;
  logic [9:0]    sum;
  logic [5:0]    position_next;
  logic          later;
  logic          step_incomplete;

  logic          ipv6_transport;
  logic          transport_wanted;
  logic          transport_found;
  logic [7:0]    final_flags;
  logic [7:0]    final_protocol;

  // bytes 34 to 95 are copied at start, because the next packet overwrites
  // them while this one is walked; bytes 96 to 127 are read in place, since
  // the next packet reaches them only after the last read here
  pcf_clock_gate u_copy_gate (
    .clk      (clk_core),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= start_bytes;
  end

  // eight bytes at position 4m + 2, m from 8 to 31
  assign bytes_padded = {336'd0, tail_bytes, copy};
  assign offset = position[4:0] - 5'd8;
  assign read_data = bytes_padded[32*offset +: 64];
  assign position_byte = {1'b0, position, 2'b10};

  for (genvar k = 0; k < 4; k++) begin : g_valid
    assign read_valid[k] = (position_byte + 9'(k)) < {1'b0, length};
  end

  assign word_0 = read_valid[0] ? read_data[7:0] : 8'd0;
  assign word_1 = read_valid[1] ? read_data[15:8] : 8'd0;
  assign word_2 = read_valid[2] ? read_data[23:16] : 8'd0;
  assign word_3 = read_valid[3] ? read_data[31:27] : 5'd0;

  // extension header step
  assign extension = ipv6 & is_extension(next_header);
  assign hop = is_hop_class(next_header);
  assign fragment = next_header == 8'd44;

  assign step = hop ? {1'b0, word_1, 1'b0} + 10'd2
              : fragment ? 10'd2
              : {2'd0, word_1} + 10'd2;
  assign sum = {4'd0, position} + step;
  assign position_next = (sum > 10'd31) ? 6'd32 : sum[5:0];
  assign later = fragment & ({word_2, word_3} != 13'd0);
  assign step_incomplete = ((position_byte + 9'd1) >= {1'b0, length})
                         | (fragment & ((position_byte + 9'd3) >= {1'b0, length}));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage <= 2'd0;
    end else if (start) begin
      stage <= 2'd1;
    end else if (stage != 2'd0) begin
      stage <= stage + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      entry <= start_entry;
      length <= start_length;
      ipv4 <= start_ipv4;
      ipv6 <= start_ipv6;
      position <= start_position;
      next_header <= start_next_header;
      link_flags <= start_link_flags;
      later_flag <= start_later;
      incomplete_flag <= start_incomplete;
      protocol <= start_protocol;
    end else if (((stage == 2'd1) || (stage == 2'd2)) && extension) begin
      incomplete_flag <= incomplete_flag | step_incomplete;
      if (later) begin
        ipv6 <= 1'b0;
        later_flag <= 1'b1;
        protocol <= word_0;
      end else begin
        next_header <= word_0;
        position <= position_next;
      end
    end
  end

  // transport header
  assign ipv6_transport = ipv6 & !is_extension(next_header) & (next_header != 8'd59);
  assign transport_wanted = ipv4 | ipv6_transport;
  assign transport_found = transport_wanted & ((position_byte + 9'd8) <= {1'b0, length});

  assign final_flags[4:0] = link_flags;
  assign final_flags[5] = transport_found;
  assign final_flags[6] = later_flag;
  assign final_flags[7] = incomplete_flag | (ipv6 & is_extension(next_header)) | (transport_wanted & !transport_found);

  assign final_protocol = ipv6 ? next_header : protocol;

  assign done = stage == 2'd3;
  assign done_entry = entry;
  assign done_data = {transport_found ? read_data : 64'd0, final_protocol, final_flags};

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

  start_when_free: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    start |-> (stage == 2'd0) || (stage == 2'd3)
  );

  read_in_range: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    (stage != 2'd0) && (ipv4 || ipv6) |-> position >= 6'd8
  );

endmodule
