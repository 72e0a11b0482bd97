// Slot decision and new rows

module tsn_slot_decision
  import tsn_pkg::*;
(
  // Operation
  input  logic [1:0]        kind,
  input  logic [31:0]       seg_seq,
  input  logic [9:0]        seg_length,
  input  logic [9:0]        slot,
  input  logic [1:0]        policy,
  input  logic [5:0]        seg_beats,

  // Slot row as read
  input  logic              slot_valid,
  input  logic [31:0]       next_seq,
  input  logic [23:0]       slot_counts,
  input  logic [3:0]        range_valid,
  input  logic [3:0][31:0]  range_start,
  input  logic [3:0][9:0]   range_length,
  input  logic [3:0][7:0]   range_first,

  // Compares
  input  logic              duplicate,
  input  logic              ahead,
  input  logic [9:0]        trim,
  input  logic [3:0]        starts_inside,
  input  logic [3:0]        covers_start,
  input  logic [3:0]        holds_segment,
  input  logic [3:0]        inside_segment,
  input  logic [3:0]        chain_head,
  input  logic [3:0][3:0]   adjacent,
  input  logic [3:0][9:0]   start_offset,
  input  logic [3:0][9:0]   seq_offset,
  input  logic [3:0][31:0]  range_end,
  input  logic [3:0][5:0]   run_beats,
  input  logic [3:0][5:0]   head_beats,
  input  logic [3:0][5:0]   tail_beats,
  input  logic              run_found,
  input  logic [7:0]        run_start,

  // Rows to write back
  output logic [63:0]       new_context,
  output logic [255:0]      new_ranges,
  output logic              command,

  // Allocator update
  output logic [3:0]        free_valid,
  output logic [3:0][8:0]   free_low,
  output logic [3:0][8:0]   free_high,
  output logic [3:0][5:0]   free_size,
  output logic              take_valid,

  // Work for the release scheduler
  output logic              job_valid,
  output logic [1:0]        job_kind,
  output logic [63:0]       job_verdict,
  output logic [5:0]        job_pops,
  output logic [10:0]       job_offset,
  output logic              job_parity,
  output logic [3:0]        job_span_low,
  output logic [10:0]       job_span_high,
  output logic              job_release,
  output logic              job_favor_new,
  output logic              job_compare,
  output logic [3:0]        job_read_valid,
  output logic [3:0][10:0]  job_read_low,
  output logic [3:0][10:0]  job_read_high,
  output logic [3:0][7:0]   job_read_base,
  output logic              job_write,
  output logic [7:0]        job_write_base,
  output logic [2:0]        job_chain_count,
  output logic [3:0][9:0]   job_chain_length,
  output logic [3:0][7:0]   job_chain_first
);

  localparam logic [1:0] JOB_VERDICT = 2'd0;
  localparam logic [1:0] JOB_PASS    = 2'd1;
  localparam logic [1:0] JOB_BUFFER  = 2'd2;

  // Split the per-slot counters
  logic [7:0] duplicates;
  logic [7:0] buffered;
  logic [7:0] drops;

  assign {drops, buffered, duplicates} = slot_counts;

  // Classify the operation
  logic is_segment;
  logic is_open;
  logic has_payload;
  logic opens;
  logic is_duplicate;
  logic in_order;
  logic stores;
  logic inside_one;
  logic new_range;
  logic row_full;
  logic drop_ranges;
  logic drop_space;
  logic takes_run;
  logic [3:0] overlapped;
  logic overlap;

  assign is_segment   = kind == KIND_SEGMENT;
  assign is_open      = kind == KIND_OPEN;
  assign command      = is_open || kind == KIND_CLOSE;
  assign has_payload  = is_segment && seg_length != '0;
  assign opens        = has_payload && !slot_valid;
  assign is_duplicate = has_payload && duplicate;
  assign in_order     = has_payload && !duplicate && !ahead;
  assign stores       = has_payload && ahead;
  assign inside_one   = stores && holds_segment != '0;
  assign new_range    = stores && holds_segment == '0;
  assign row_full     = &(range_valid & ~inside_segment);
  assign drop_ranges  = new_range && row_full;
  assign drop_space   = new_range && !row_full && !run_found;
  assign takes_run    = new_range && !row_full && run_found;
  assign overlapped   = starts_inside | covers_start;
  assign overlap      = (in_order || inside_one || takes_run) && overlapped != '0;

  // Follow the release chain from the range at the new next number
  logic [3:0][3:0] link;
  logic [3:0]      chained;
  logic [3:0]      terminal;
  logic [31:0]     seg_end;
  logic [31:0]     release_end;

  assign link[0] = in_order ? chain_head : 4'd0;

  for (genvar n = 1; n < 4; n++) begin : g_link
    for (genvar j = 0; j < 4; j++) begin : g_next
      logic [3:0] from_previous;
      for (genvar i = 0; i < 4; i++) begin : g_prev
        assign from_previous[i] = link[n-1][i] && adjacent[i][j];
      end
      assign link[n][j] = from_previous != '0;
    end
  end

  assign chained = link[0] | link[1] | link[2] | link[3];
  assign seg_end = seg_seq + 32'(seg_length);

  for (genvar i = 0; i < 4; i++) begin : g_terminal
    assign terminal[i] = chained[i] && adjacent[i] == '0;
  end

  always_comb begin
    release_end = seg_end;
    for (int i = 0; i < 4; i++) begin
      if (terminal[i]) begin
        release_end = range_end[i];
      end
    end
  end

  assign job_chain_count = 3'(link[0] != '0) + 3'(link[1] != '0) + 3'(link[2] != '0) + 3'(link[3] != '0);

  // Build the context row
  logic        clear_counts;
  logic        next_valid;
  logic [31:0] next_number;
  logic [7:0]  next_duplicates;
  logic [7:0]  next_buffered;
  logic [7:0]  next_drops;

  assign clear_counts    = command || opens;
  assign next_valid      = command ? is_open : slot_valid || has_payload;
  assign next_number     = is_open ? seg_seq : in_order ? release_end : next_seq;
  assign next_duplicates = clear_counts ? 8'd0 : duplicates + 8'(is_duplicate);
  assign next_buffered   = clear_counts ? 8'd0 : buffered + 8'(inside_one || takes_run);
  assign next_drops      = clear_counts ? 8'd0 : drops + 8'(drop_ranges || drop_space);
  assign new_context     = {next_drops, next_buffered, next_duplicates, 7'd0, next_valid, next_number};

  // Free, trim or fill the range entries
  logic [3:0] freed;
  logic [3:0] kept;
  logic [3:0] head_trim;
  logic [3:0] tail_trim;
  logic [3:0] new_entry;
  logic [3:0] open_entry;

  assign freed      = command ? range_valid
                    : in_order ? inside_segment | chained
                    : takes_run ? inside_segment
                    : 4'd0;
  assign kept       = range_valid & ~freed;
  assign head_trim  = takes_run ? starts_inside & ~inside_segment : 4'd0;
  assign tail_trim  = takes_run ? covers_start & ~starts_inside : 4'd0;
  assign open_entry = ~kept;
  assign new_entry  = takes_run ? open_entry & (~open_entry + 4'd1) : 4'd0;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [9:0]  head_length;
    logic [7:0]  head_first;
    logic [63:0] entry;

    assign head_length = start_offset[i] + range_length[i] - seg_length;
    assign head_first  = range_first[i] + 8'(head_beats[i]);

    always_comb begin
      entry = {13'd0, range_valid[i], range_first[i], range_length[i], range_start[i]};
      if (new_entry[i]) begin
        entry = {13'd0, 1'b1, run_start, seg_length, seg_seq};
      end else if (!kept[i]) begin
        entry[50] = 1'b0;
      end else if (head_trim[i]) begin
        entry[50:0] = {1'b1, head_first, head_length, seg_end};
      end else if (tail_trim[i]) begin
        entry[41:32] = seq_offset[i];
      end
    end

    assign new_ranges[64*i +: 64] = entry;

    // Free the beats that the range no longer holds
    assign free_valid[i] = freed[i] || head_trim[i] || tail_trim[i];
    assign free_low[i]   = {1'b0, range_first[i]} + 9'(tail_trim[i] ? tail_beats[i] : 6'd0);
    assign free_high[i]  = {1'b0, range_first[i]} + 9'(head_trim[i] ? head_beats[i] : run_beats[i]);
    assign free_size[i]  = head_trim[i] ? head_beats[i]
                         : tail_trim[i] ? run_beats[i] - tail_beats[i]
                         : run_beats[i];
  end

  assign take_valid = takes_run;

  // Form the verdict of the operation itself
  logic [11:0] flags;
  logic [9:0]  release_length;
  logic [31:0] verdict_seq;

  always_comb begin
    flags                   = '0;
    flags[FLAG_OPENED]      = opens;
    flags[FLAG_TRIMMED]     = in_order && trim != '0;
    flags[FLAG_DUPLICATE]   = is_duplicate;
    flags[FLAG_BUFFERED]    = inside_one || takes_run;
    flags[FLAG_OVERLAP]     = overlap;
    flags[FLAG_FAVOR_NEW]   = overlap && policy[POLICY_FAVOR_NEW];
    flags[FLAG_DROP_RANGES] = drop_ranges;
    flags[FLAG_DROP_SPACE]  = drop_space;
    flags[FLAG_FRAMING]     = kind == KIND_FRAMING;
    flags[FLAG_EMPTY]       = is_segment && seg_length == '0;
  end

  assign release_length = seg_length - trim;
  assign verdict_seq    = trim != '0 ? next_seq : seg_seq;
  assign job_verdict    = {flags, slot, in_order ? release_length : 10'd0, verdict_seq};

  assign job_valid = !command;
  assign job_kind  = (in_order && !overlap) ? JOB_PASS
                   : (in_order || inside_one || takes_run) ? JOB_BUFFER
                   : JOB_VERDICT;
  assign job_pops  = has_payload ? seg_beats : 6'd0;

  // Place the windows on the 16-byte boundary below the first byte
  logic [4:0]  first_lane;
  logic [3:0]  span_low;
  logic [10:0] span_high;
  logic [11:0] zero_point;

  assign first_lane    = seg_seq[4:0] + trim[4:0];
  assign span_low      = first_lane[3:0];
  assign span_high     = 11'(span_low) + 11'(release_length);
  assign zero_point    = 12'(span_low) - 12'(trim);
  assign job_parity    = first_lane[4];
  assign job_span_low  = span_low;
  assign job_span_high = job_kind == JOB_PASS ? 11'(release_length) : span_high;
  assign job_offset    = job_kind == JOB_PASS ? 11'(trim) : 11'(-zero_point);
  assign job_release   = in_order;
  assign job_favor_new = policy[POLICY_FAVOR_NEW];
  assign job_compare   = policy[POLICY_COMPARE];

  // A range that starts inside the segment can end 2060 bytes above the
  // window's boundary (1037 + 1023), so its end takes one bit more than its start
  for (genvar i = 0; i < 4; i++) begin : g_read
    logic signed [11:0] range_low;
    logic signed [12:0] range_high;
    logic signed [11:0] beat_point;

    assign range_low  = starts_inside[i] ? $signed(zero_point + 12'(start_offset[i]))
                                         : $signed(zero_point - 12'(seq_offset[i]));
    assign range_high = $signed({range_low[11], range_low}) + $signed({3'b000, range_length[i]});
    assign beat_point = $signed({7'd0, job_parity, 4'd0}) + range_low;

    // Read whole halves for a write-back inside a range, so that the bytes
    // around the segment are written back unchanged
    assign job_read_low[i]  = inside_one ? 11'd0 : starts_inside[i] ? 11'(range_low) : 11'(span_low);
    assign job_read_high[i] = inside_one ? {span_high[10:4] + 7'(span_high[3:0] != '0), 4'd0}
                            : range_high > $signed({2'b00, span_high}) ? span_high
                            : 11'(range_high);
    assign job_read_base[i] = range_first[i] - 8'(beat_point >>> 5);
  end

  assign job_read_valid = in_order ? starts_inside
                        : takes_run ? overlapped
                        : inside_one && policy != 2'b00 ? holds_segment
                        : 4'd0;
  assign job_write      = takes_run || (inside_one && policy[POLICY_FAVOR_NEW]);

  always_comb begin
    job_write_base = run_start;
    for (int i = 0; i < 4; i++) begin
      if (inside_one && holds_segment[i]) begin
        job_write_base = job_read_base[i];
      end
    end
  end

  // List the ranges released after the operation, in sequence order
  for (genvar n = 0; n < 4; n++) begin : g_chain
    logic [9:0] length;
    logic [7:0] first;

    always_comb begin
      length = '0;
      first  = '0;
      for (int i = 0; i < 4; i++) begin
        if (link[n][i]) begin
          length = n == 0 ? start_offset[i] + range_length[i] - seg_length : range_length[i];
          first  = n == 0 ? range_first[i] + 8'(head_beats[i]) : range_first[i];
        end
      end
    end

    assign job_chain_length[n] = length;
    assign job_chain_first[n]  = first;
  end

endmodule
