// Wraparound compares of a segment against a slot row

module tsn_overlap_unit (
  input  logic [31:0]       seg_seq,
  input  logic [9:0]        seg_length,
  input  logic              slot_valid,
  input  logic [31:0]       next_seq,
  input  logic [3:0]        range_valid,
  input  logic [3:0][31:0]  range_start,
  input  logic [3:0][9:0]   range_length,

  output logic              duplicate,
  output logic              ahead,
  output logic [9:0]        trim,
  output logic [3:0]        starts_inside,
  output logic [3:0]        covers_start,
  output logic [3:0]        holds_segment,
  output logic [3:0]        inside_segment,
  output logic [3:0]        chain_head,
  output logic [3:0][3:0]   adjacent,
  output logic [3:0][9:0]   start_offset,
  output logic [3:0][9:0]   seq_offset,
  output logic [3:0][31:0]  range_end,
  output logic [3:0][5:0]   run_beats,
  output logic [3:0][5:0]   head_beats,
  output logic [3:0][5:0]   tail_beats
);

  // Place the segment against the next expected number
  logic [31:0] ahead_by;
  logic [31:0] behind_by;
  logic        behind;

  assign ahead_by  = seg_seq - next_seq;
  assign behind_by = next_seq - seg_seq;
  assign behind    = slot_valid && ahead_by[31];
  assign duplicate = behind && (behind_by[31:10] != '0 || behind_by[9:0] >= seg_length);
  assign ahead     = slot_valid && !ahead_by[31] && ahead_by != '0;
  assign trim      = (behind && !duplicate) ? behind_by[9:0] : 10'd0;

  // Place each range against the segment, by offsets only
  for (genvar i = 0; i < 4; i++) begin : g_range
    logic [31:0]        to_range;
    logic [31:0]        from_range;
    logic               near_after;
    logic               near_before;
    logic signed [11:0] spare;
    logic signed [11:0] past_start;
    logic signed [11:0] behind_start;
    logic [10:0]        lane;
    logic [10:0]        head_lane;

    assign to_range    = range_start[i] - seg_seq;
    assign from_range  = seg_seq - range_start[i];
    assign near_after  = to_range[31:10] == '0;
    assign near_before = from_range[31:10] == '0;
    assign spare       = $signed({2'b00, range_length[i]}) - $signed({2'b00, seg_length});
    assign past_start       = $signed({2'b00, to_range[9:0]});
    assign behind_start      = $signed({2'b00, from_range[9:0]});

    assign starts_inside[i]  = range_valid[i] && near_after && to_range[9:0] < seg_length;
    assign covers_start[i]   = range_valid[i] && near_before && from_range[9:0] < range_length[i];
    assign holds_segment[i]  = covers_start[i] && behind_start <= spare;
    assign inside_segment[i] = starts_inside[i] && past_start <= -spare;
    assign chain_head[i]     = range_valid[i] && near_after && to_range[9:0] <= seg_length && past_start > -spare;

    assign start_offset[i] = to_range[9:0];
    assign seq_offset[i]   = from_range[9:0];
    assign range_end[i]    = range_start[i] + 32'(range_length[i]);

    // Count the beats of the run and of its trimmed parts
    assign lane          = 11'(range_start[i][4:0]);
    assign head_lane     = 11'(seg_seq[4:0]);
    assign run_beats[i]  = 6'((lane + 11'(range_length[i]) + 11'd31) >> 5);
    assign head_beats[i] = 6'((head_lane + 11'(seg_length)) >> 5) - 6'((head_lane + 11'(to_range[9:0])) >> 5);
    assign tail_beats[i] = 6'((lane + 11'(from_range[9:0]) + 11'd31) >> 5);
  end

  // Find where range j starts at the end of range i. Test r_i + M_i + ~r_j
  // against all ones on the carry-save sum, so that no carry ripples through
  // 32 bits on the compare path.
  for (genvar i = 0; i < 4; i++) begin : g_from
    for (genvar j = 0; j < 4; j++) begin : g_to
      if (i == j) begin : g_self
        assign adjacent[i][j] = 1'b0;
      end else begin : g_other
        logic [31:0] length;
        logic [31:0] other;
        logic [31:0] sum;
        logic [30:0] carry;

        assign length = 32'(range_length[i]);
        assign other  = ~range_start[j];
        assign sum    = range_start[i] ^ length ^ other;
        assign carry  = 31'((range_start[i] & length) | (range_start[i] & other) | (length & other));

        assign adjacent[i][j] = range_valid[i] && range_valid[j] && (sum ^ {carry, 1'b0}) == '1;
      end
    end
  end

endmodule
