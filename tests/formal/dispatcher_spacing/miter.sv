// Dispatcher spacing miter

module miter;

  (* gclk *) reg global_clk;
  reg clk = 1'b0;
  always @(posedge global_clk) clk <= !clk;

  // Free inputs, changed at the falling edge
  reg        seg_valid;
  reg [63:0] seg_desc;
  reg        seg_last;
  reg        traffic_enable;
  reg        fence_arm;
  reg        command_valid;
  reg [1:0]  command_kind;
  reg [9:0]  command_slot;
  reg [31:0] command_seq;
  reg [31:0] lookup_word;
  reg [3:0]  in_ready;

  always @(negedge clk) begin
    seg_valid      <= $anyseq;
    seg_desc       <= $anyseq;
    seg_last       <= $anyseq;
    traffic_enable <= $anyseq;
    fence_arm      <= $anyseq;
    command_valid  <= $anyseq;
    command_kind   <= $anyseq;
    command_slot   <= $anyseq;
    command_seq    <= $anyseq;
    lookup_word    <= $anyseq;
    in_ready       <= $anyseq;
  end

  // Reset for two cycles
  reg [2:0] reset_count = 3'd0;
  wire      reset = reset_count < 3'd2;
  always @(posedge clk)
    if (reset_count != 3'd3)
      reset_count <= reset_count + 3'd1;

  // Original
  wire          a_seg_ready, a_beat_valid, a_beat_ready, a_beat_last, a_beat_start, a_beat_lookup, a_at_boundary;
  wire          a_start_taken, a_fence_done, a_lookup_valid;
  wire [1:0]    a_beat_kind;
  wire [63:0]   a_beat_desc;
  wire [255:0]  a_beat_data;
  wire [7:0]    a_lookup_index;
  wire [31:0]   a_segments, a_framing;
  wire [3:0]    a_in_valid, a_in_last;
  wire [7:0]    a_in_kind, a_in_policy;
  wire [255:0]  a_in_desc;
  wire [1023:0] a_in_data;

  tsn_input_stage a_input (
    .clk (clk), .reset (reset), .scan_mode (1'b0), .traffic_enable (traffic_enable),
    .seg_valid (seg_valid), .seg_ready (a_seg_ready), .seg_desc (seg_desc), .seg_data (256'd0), .seg_last (seg_last),
    .beat_valid (a_beat_valid), .beat_ready (a_beat_ready), .beat_kind (a_beat_kind), .beat_desc (a_beat_desc),
    .beat_data (a_beat_data), .beat_last (a_beat_last), .beat_start (a_beat_start), .beat_lookup (a_beat_lookup),
    .at_boundary (a_at_boundary), .start_taken (a_start_taken), .fence_arm (fence_arm), .fence_done (a_fence_done),
    .segments_count (a_segments), .framing_count (a_framing));

  tsn_dispatcher a_dispatch (
    .clk (clk), .reset (reset), .scan_mode (1'b0),
    .beat_valid (a_beat_valid), .beat_ready (a_beat_ready), .beat_kind (a_beat_kind), .beat_desc (a_beat_desc),
    .beat_data (a_beat_data), .beat_last (a_beat_last), .beat_start (a_beat_start), .beat_lookup (a_beat_lookup),
    .at_boundary (a_at_boundary), .fence_done (a_fence_done), .start_taken (a_start_taken),
    .command_valid (command_valid), .command_kind (command_kind), .command_slot (command_slot), .command_seq (command_seq),
    .lookup_valid (a_lookup_valid), .lookup_index (a_lookup_index), .lookup_word (lookup_word),
    .in_valid (a_in_valid), .in_ready (in_ready), .in_kind (a_in_kind), .in_desc (a_in_desc), .in_policy (a_in_policy),
    .in_data (a_in_data), .in_last (a_in_last));

  // Mutant
  wire          b_seg_ready, b_beat_valid, b_beat_ready, b_beat_last, b_beat_start, b_beat_lookup, b_at_boundary;
  wire          b_start_taken, b_fence_done, b_lookup_valid;
  wire [1:0]    b_beat_kind;
  wire [63:0]   b_beat_desc;
  wire [255:0]  b_beat_data;
  wire [7:0]    b_lookup_index;
  wire [31:0]   b_segments, b_framing;
  wire [3:0]    b_in_valid, b_in_last;
  wire [7:0]    b_in_kind, b_in_policy;
  wire [255:0]  b_in_desc;
  wire [1023:0] b_in_data;

  tsn_input_stage b_input (
    .clk (clk), .reset (reset), .scan_mode (1'b0), .traffic_enable (traffic_enable),
    .seg_valid (seg_valid), .seg_ready (b_seg_ready), .seg_desc (seg_desc), .seg_data (256'd0), .seg_last (seg_last),
    .beat_valid (b_beat_valid), .beat_ready (b_beat_ready), .beat_kind (b_beat_kind), .beat_desc (b_beat_desc),
    .beat_data (b_beat_data), .beat_last (b_beat_last), .beat_start (b_beat_start), .beat_lookup (b_beat_lookup),
    .at_boundary (b_at_boundary), .start_taken (b_start_taken), .fence_arm (fence_arm), .fence_done (b_fence_done),
    .segments_count (b_segments), .framing_count (b_framing));

  tsn_dispatcher_mutant b_dispatch (
    .clk (clk), .reset (reset), .scan_mode (1'b0),
    .beat_valid (b_beat_valid), .beat_ready (b_beat_ready), .beat_kind (b_beat_kind), .beat_desc (b_beat_desc),
    .beat_data (b_beat_data), .beat_last (b_beat_last), .beat_start (b_beat_start), .beat_lookup (b_beat_lookup),
    .at_boundary (b_at_boundary), .fence_done (b_fence_done), .start_taken (b_start_taken),
    .command_valid (command_valid), .command_kind (command_kind), .command_slot (command_slot), .command_seq (command_seq),
    .lookup_valid (b_lookup_valid), .lookup_index (b_lookup_index), .lookup_word (lookup_word),
    .in_valid (b_in_valid), .in_ready (in_ready), .in_kind (b_in_kind), .in_desc (b_in_desc), .in_policy (b_in_policy),
    .in_data (b_in_data), .in_last (b_in_last));

  // Track bus framing as the descriptor states it
  reg        bus_first = 1'b1;
  reg  [5:0] bus_left = 6'd0;
  wire [9:0] bus_length = seg_desc[41:32];
  wire [5:0] bus_beats = (bus_length == 10'd0) ? 6'd1 : {1'b0, bus_length[9:5]} + {5'd0, |bus_length[4:0]};

  always @(posedge clk) begin
    if (reset) begin
      bus_first <= 1'b1;
    end else if (seg_valid && a_seg_ready) begin
      bus_first <= seg_last;
      bus_left <= bus_first ? bus_beats - 6'd1 : bus_left - 6'd1;
    end
  end

  wire framing_error = seg_valid && (bus_first ? (seg_last != (bus_beats == 6'd1)) : (seg_last != (bus_left == 6'd1)));

  // Compare both copies at their outputs. Entry fields count only under their valid bit.
  reg same;
  integer b;
  always @* begin
    same = a_seg_ready == b_seg_ready && a_in_valid == b_in_valid && a_lookup_valid == b_lookup_valid
           && a_fence_done == b_fence_done && a_segments == b_segments && a_framing == b_framing;
    if (a_lookup_valid && a_lookup_index != b_lookup_index)
      same = 1'b0;
    for (b = 0; b < 4; b = b + 1)
      if (a_in_valid[b] && {a_in_kind[2*b +: 2], a_in_desc[64*b +: 64], a_in_policy[2*b +: 2], a_in_last[b]}
                          != {b_in_kind[2*b +: 2], b_in_desc[64*b +: 64], b_in_policy[2*b +: 2], b_in_last[b]})
        same = 1'b0;
  end

  // Check after reset
  always @(posedge global_clk) begin
    if (!reset) begin
`ifdef NO_COMMANDS
      assume (!command_valid);
`endif
`ifdef NO_FRAMING
      assume (!framing_error);
`endif
`ifdef COVER
      cover (a_segments == 32'd3 && a_in_valid != 4'd0 && a_beat_start && a_beat_valid);
`else
      assert (same);
`endif
    end
  end

endmodule
