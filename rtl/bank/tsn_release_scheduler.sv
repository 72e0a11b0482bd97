// Ordered release queue and payload-port steps

module tsn_release_scheduler
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3,
  parameter int BEAT_SLOTS  = 5,
  parameter int DESC_SLOTS  = 4,
  parameter int CMP_BYTES   = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Decided operations
  input  logic              job_push,
  input  logic [1:0]        job_kind,
  input  logic [63:0]       job_verdict,
  input  logic [5:0]        job_pops,
  input  logic [10:0]       job_offset,
  input  logic              job_parity,
  input  logic [3:0]        job_span_low,
  input  logic [10:0]       job_span_high,
  input  logic              job_release,
  input  logic              job_favor_new,
  input  logic              job_compare,
  input  logic [3:0]        job_read_valid,
  input  logic [3:0][10:0]  job_read_low,
  input  logic [3:0][10:0]  job_read_high,
  input  logic [3:0][7:0]   job_read_base,
  input  logic              job_write,
  input  logic [7:0]        job_write_base,
  input  logic [2:0]        job_chain_count,
  input  logic [3:0][9:0]   job_chain_length,
  input  logic [3:0][7:0]   job_chain_first,
  output logic [1:0]        job_count,

  // Input beats
  input  logic              beat_ready,
  output logic              beat_pop,
  output logic [4:0]        input_select,

  // Aligner, first stage
  output logic [5:0]        direct_count,
  output logic              window_load,

  // Aligner and comparator, second stage
  output logic              step_valid,
  output logic              step_complete,
  output logic              step_parity,
  output logic [31:0]       step_cover,
  output logic [31:0]       step_span,
  output logic              step_input,
  output logic              step_favor_new,
  output logic              step_compare,
  input  logic              step_mismatch,

  // Aligner, released beats and write-back
  output logic              merged_parity,
  output logic [3:0]        release_select,
  output logic [5:0]        release_count,
  output logic              beat_from_release,

  // Payload buffer
  output logic [1:0]        read_enable,
  output logic [1:0][7:0]   read_address,
  output logic [1:0]        write_enable,
  output logic [1:0][7:0]   write_address,

  // Release channels
  output logic              beat_push,
  output logic              beat_last,
  input  logic              beat_taken,
  output logic              verdict_push,
  output logic [63:0]       verdict,
  input  logic              verdict_taken
);

  localparam logic [1:0] JOB_VERDICT = 2'd0;
  localparam logic [1:0] JOB_PASS    = 2'd1;
  localparam logic [1:0] JOB_BUFFER  = 2'd2;

  typedef struct packed {
    logic [1:0]       kind;
    logic [63:0]      verdict;
    logic [5:0]       pops;
    logic [10:0]      offset;
    logic             parity;
    logic [3:0]       span_low;
    logic [10:0]      span_high;
    logic             release_out;
    logic             favor_new;
    logic             compare;
    logic [3:0]       read_valid;
    logic [3:0][10:0] read_low;
    logic [3:0][10:0] read_high;
    logic [3:0][7:0]  read_base;
    logic             write;
    logic [7:0]       write_base;
    logic [2:0]       chain_count;
    logic [3:0][9:0]  chain_length;
    logic [3:0][7:0]  chain_first;
  } job_t;

  // Queue decided operations; the head is the one being worked on
  job_t incoming;
  job_t head;
  logic head_valid;
  logic queue_pop;

  // Pack the fields in the order of job_t
  assign incoming = {job_kind, job_verdict, job_pops, job_offset, job_parity, job_span_low, job_span_high,
                     job_release, job_favor_new, job_compare, job_read_valid, job_read_low, job_read_high,
                     job_read_base, job_write, job_write_base, job_chain_count, job_chain_length, job_chain_first};

  // Keep the head entry in a register of its own, ahead of the others
  tsn_out_queue #(
    .WIDTH (($bits(job_t))),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (job_push),
    .push_data  (incoming),
    .port_valid (head_valid),
    .port_data  (head),
    .port_ready (queue_pop),
    .count      (job_count)
  );

  // Work on units: the operation itself, then each released range of its chain
  logic [2:0]       phase;
  logic [31:0]      chain_seq;
  logic             unit_main;
  logic [1:0]       chain_index;
  logic [1:0]       unit_kind;
  logic [63:0]      unit_verdict;
  logic             unit_parity;
  logic [3:0]       unit_span_low;
  logic [10:0]      unit_span_high;
  logic             unit_release;
  logic             unit_input;
  logic [3:0]       unit_read_valid;
  logic [3:0][10:0] unit_read_low;
  logic [3:0][10:0] unit_read_high;
  logic [3:0][7:0]  unit_read_base;
  logic             unit_write;
  logic [5:0]       unit_pops;
  logic [10:0]      unit_skip;
  logic             unit_last;
  logic [3:0][9:0]  chain_lengths;
  logic [3:0][7:0]  chain_firsts;
  logic [9:0]       chain_length;

  assign unit_main   = phase == 3'd0;
  assign chain_index = 2'(phase - 3'd1);
  assign unit_last   = phase == head.chain_count;

  localparam logic [11:0] CHAIN_FLAGS = 12'(1) << FLAG_RELEASE_BUF;

  assign chain_lengths = head.chain_length;
  assign chain_firsts  = head.chain_first;
  assign chain_length  = chain_lengths[chain_index];

  always_comb begin
    unit_kind       = head.kind;
    unit_verdict    = head.verdict;
    unit_parity     = head.parity;
    unit_span_low   = head.span_low;
    unit_span_high  = head.span_high;
    unit_release    = head.release_out;
    unit_input      = 1'b1;
    unit_read_valid = head.read_valid;
    unit_read_low   = head.read_low;
    unit_read_high  = head.read_high;
    unit_read_base  = head.read_base;
    unit_write      = head.write;
    unit_pops       = head.pops;
    if (!unit_main) begin
      unit_kind         = JOB_BUFFER;
      unit_verdict      = {CHAIN_FLAGS, head.verdict[SLOT_MSB:SLOT_LSB], chain_length, chain_seq};
      unit_parity       = chain_seq[4];
      unit_span_low     = chain_seq[3:0];
      unit_span_high    = 11'(chain_seq[3:0]) + 11'(chain_length);
      unit_release      = 1'b1;
      unit_input        = 1'b0;
      unit_read_valid   = 4'b0001;
      unit_read_low[0]  = 11'(chain_seq[3:0]);
      unit_read_high[0] = unit_span_high;
      unit_read_base[0] = chain_firsts[chain_index];
      unit_write        = 1'b0;
      unit_pops         = '0;
    end
  end

  // Skip beats before the first window and select the input funnel
  assign unit_skip    = head.offset + 11'd31;
  assign input_select = unit_skip[4:0];

  // Track the unit; fresh means beat counts at their start values, and the
  // other counters return to zero when a unit finishes
  logic            fresh;
  logic [5:0]      skip_left;
  logic [5:0]      pops_left;
  logic [5:0]      step;
  logic [1:0][3:0] done;
  logic            emitted;
  logic [5:0]      skip_now;
  logic [5:0]      pops_now;

  assign skip_now    = fresh ? ((unit_main && unit_kind != JOB_VERDICT) ? unit_skip[10:5] : 6'd0) : skip_left;
  assign pops_now    = fresh ? unit_pops : pops_left;

  // Count the steps of the unit, one a window
  logic [10:0] release_bytes;
  logic [5:0]  unit_steps;
  logic        last_step;

  assign release_bytes = unit_span_high - 11'(unit_span_low);
  assign unit_steps    = 6'((unit_span_high + 11'd31) >> 5);
  assign last_step     = step == unit_steps - 6'd1;

  // Find whether a release unit's last beat lies wholly in its last window.
  // That beat, the tail, then leaves from the merged window in the cycle after
  // the last merge, beside the next unit's first step, and the unit takes one
  // step a beat. The verdict's length is the released byte count.
  logic [4:0] last_offset;
  logic [5:0] last_lane;
  logic       unit_tail;

  assign last_offset = unit_verdict[LEN_LSB +: 5] - 5'd1;
  assign last_lane   = 6'(unit_span_low) + 6'(last_offset);
  assign unit_tail   = unit_release && !last_lane[5];

  // Send the verdict of a released range with its first beat, since it is
  // final at the decision. The arbiter can then pass the release on at once
  // instead of staging it until its last beat. A unit of one step sends it
  // with its tail.
  logic early_verdict;
  logic tail_verdict_due;

  assign early_verdict    = !unit_main && unit_steps != 6'd1;
  assign tail_verdict_due = unit_tail && !early_verdict;

  // Find the ranges under each half of the window; one read per half a cycle
  logic [10:0]      window_base;
  logic [1:0][3:0]  pending;
  logic [1:0][3:0]  pick;
  logic [1:0]       more;
  logic [1:0][7:0]  half_address;
  logic [1:0][15:0] half_cover;
  logic [1:0]       half_written;
  logic [1:0][7:0]  half_write_address;

  assign window_base = {step, 5'd0};

  function automatic logic [4:0] clamp_lane(input logic signed [12:0] value, input logic [4:0] limit);
    if (value < 0) begin
      return 5'd0;
    end
    if (value > $signed(13'(limit))) begin
      return limit;
    end
    return value[4:0];
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_touch_half
    logic [11:0] position;
    logic [3:0]  touch;

    assign position = 12'(window_base) + 12'(16 * h);

    for (genvar j = 0; j < 4; j++) begin : g_touch
      assign touch[j] = unit_read_valid[j] && 12'(unit_read_low[j]) < position + 12'd16
                     && 12'(unit_read_high[j]) > position;
    end

    assign pending[h] = touch & ~done[h];
  end

  // Read the two halves of a window in turn with a 16-byte comparator, where
  // the unit has a segment to compare
  logic [1:0][3:0] first_pending;
  logic            defer_upper;

  for (genvar h = 0; h < 2; h++) begin : g_first
    assign first_pending[h] = pending[h] & (~pending[h] + 4'd1);
  end

  assign defer_upper = CMP_BYTES < 32 && unit_input && first_pending[0] != '0;
  assign pick[0]     = first_pending[0];
  assign pick[1]     = defer_upper ? 4'd0 : first_pending[1];
  assign more[0]     = (pending[0] & ~pick[0]) != '0;
  assign more[1]     = (pending[1] & ~pick[1]) != '0;

  // Address the beat of each range under each half of the window
  logic [1:0][3:0][7:0] range_address;

  for (genvar h = 0; h < 2; h++) begin : g_address
    for (genvar j = 0; j < 4; j++) begin : g_range
      assign range_address[h][j] = unit_read_base[j] + 8'(step) + 8'(unit_parity && h == 1);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [11:0]  position;
    logic [10:0]  picked_low;
    logic [10:0]  picked_high;
    logic [7:0]   picked_address;
    logic [4:0]   cover_low;
    logic [4:0]   cover_high;
    logic         carry;

    assign position = 12'(window_base) + 12'(16 * h);
    assign carry    = unit_parity && h == 1;

    always_comb begin
      picked_low     = '0;
      picked_high    = '0;
      picked_address = '0;
      for (int j = 0; j < 4; j++) begin
        picked_low     = picked_low | (unit_read_low[j] & {11{pick[h][j]}});
        picked_high    = picked_high | (unit_read_high[j] & {11{pick[h][j]}});
        picked_address = picked_address | (range_address[h][j] & {8{pick[h][j]}});
      end
    end

    assign half_address[h] = picked_address;
    assign cover_low       = clamp_lane($signed({2'b00, picked_low}) - $signed({1'b0, position}), 5'd16);
    assign cover_high      = clamp_lane($signed({2'b00, picked_high}) - $signed({1'b0, position}), 5'd16);

    for (genvar l = 0; l < 16; l++) begin : g_lane
      assign half_cover[h][l] = 5'(l) >= cover_low && 5'(l) < cover_high;
    end

    assign half_written[h]       = unit_write && 12'(unit_span_low) < position + 12'd16
                                && 12'(unit_span_high) > position;
    assign half_write_address[h] = head.write_base + 8'(step) + 8'(carry);
  end

  // Mark the lanes of the window inside the unit
  logic [3:0]  span_first;
  logic [11:0] span_left;
  logic [5:0]  span_last;
  logic [31:0] window_span;

  assign span_first  = step == '0 ? unit_span_low : 4'd0;
  assign span_left   = 12'(unit_span_high) - 12'(window_base);
  assign span_last   = span_left > 12'd32 ? 6'd32 : 6'(span_left);
  assign window_span = (32'hFFFF_FFFF << span_first) & 32'((33'd1 << span_last) - 33'd1);

  // Declare the merge and write-back stages
  logic             merge_valid;
  logic             merge_last;
  logic             merge_tail;
  logic             merge_tail_verdict;
  logic [3:0]       merge_select;
  logic [5:0]       merge_count;
  logic [1:0]       merge_write;
  logic [1:0][7:0]  merge_write_address;
  logic             merge_emit;
  logic             merge_beat_last;
  logic             merge_verdict_emit;
  logic [63:0]      merge_verdict;
  logic             writeback_valid;
  logic [1:0]       writeback_write;
  logic [1:0][7:0]  writeback_address;
  logic             mismatch_seen;
  logic             merge_busy;

  assign merge_busy = merge_valid;

  // Hold a read that meets a write on its half, or that would read a beat
  // which a store ahead of it has not written yet. Each range's address is
  // compared in parallel with the pick, to keep the pick off the long path.
  logic [1:0] read_half;
  logic [1:0] blocked;
  logic       hazard;

  for (genvar h = 0; h < 2; h++) begin : g_hazard
    logic       physical;
    logic [3:0] same_beat;

    assign physical = unit_parity ^ 1'(h);

    for (genvar j = 0; j < 4; j++) begin : g_range
      assign same_beat[j] = range_address[h][j] == merge_write_address[physical];
    end

    assign read_half[h] = pick[h] != '0;
    assign blocked[h]   = read_half[h] && ((writeback_valid && writeback_write[physical])
                       || (merge_valid && merge_write[physical] && (pick[h] & same_beat) != '0));
  end

  assign hazard = blocked != '0;

  // Count room in the output queues from the step to the port
  logic [2:0] beats_held;
  logic [2:0] verdicts_held;
  logic       beat_room;
  logic       verdict_room;

  assign beat_room    = beats_held < 3'(BEAT_SLOTS);
  assign verdict_room = verdicts_held < 3'(DESC_SLOTS);

  // Take room for the tail in the cycle of its unit's last merge, or later
  // while the queues are full. Until it leaves, the merged window must stay,
  // so no step runs, and in its cycle no step emits and nothing cuts through.
  logic tail_due;
  logic tail_send;
  logic tail_hold;
  logic tail_valid;
  logic tail_wait;

  logic tail_with_verdict;
  logic tail_verdict_push;

  assign tail_due  = (merge_valid && merge_tail) || tail_wait;
  assign tail_send = tail_due && beat_room && verdict_room;
  assign tail_hold = tail_due && !tail_send;

  // Decide what the unit does this cycle
  logic        skipping;
  logic        skip_pop;
  logic        completing;
  logic        needs_beat;
  logic        emits_beat;
  logic        emits_verdict;
  logic        direct_go;
  logic        direct_verdict;
  logic        step_go;
  logic        finish;
  logic [11:0] pass_left;

  assign skipping      = skip_now != '0;
  assign skip_pop      = head_valid && skipping && beat_ready;
  assign completing    = more == '0;
  assign needs_beat    = pops_now != '0;
  assign emits_beat    = completing && (unit_release ? step != '0 : last_step);
  assign emits_verdict = completing && (early_verdict ? step == 6'd1 : last_step && !unit_tail);
  assign pass_left     = 12'(unit_span_high) - 12'(window_base);

  always_comb begin
    direct_go      = 1'b0;
    direct_verdict = 1'b0;
    step_go        = 1'b0;
    finish         = 1'b0;
    beat_pop       = skip_pop;
    direct_count   = '0;
    if (head_valid) begin
      case (unit_kind)
        JOB_VERDICT: begin
          direct_go      = !emitted && !merge_busy && !tail_valid && !tail_wait && beat_room && verdict_room;
          direct_verdict = direct_go;
          beat_pop       = needs_beat && beat_ready;
          finish         = (emitted || direct_go) && pops_now == 6'(beat_pop);
        end
        JOB_PASS: begin
          direct_go      = !skipping && (!needs_beat || beat_ready) && !merge_busy && !tail_valid && !tail_wait
                        && beat_room && (step != '0 || verdict_room);
          direct_verdict = direct_go && step == '0;
          beat_pop       = skip_pop || (direct_go && needs_beat);
          direct_count   = pass_left > 12'd32 ? 6'd32 : 6'(pass_left);
          finish         = direct_go && last_step;
        end
        default: begin
          step_go  = !skipping && !hazard && (!(unit_input && needs_beat) || beat_ready) && !tail_hold
                  && (!emits_beat || (beat_room && !tail_due)) && (!emits_verdict || (verdict_room && !tail_due));
          beat_pop = skip_pop || (step_go && completing && unit_input && needs_beat);
          finish   = step_go && completing && last_step;
        end
      endcase
    end
  end

  assign window_load  = step_go && done == '0;
  assign read_enable  = step_go ? (unit_parity ? {read_half[0], read_half[1]} : read_half) : 2'b00;

  always_comb begin
    read_address = '0;
    for (int h = 0; h < 2; h++) begin
      if (pick[h] != '0) begin
        read_address[unit_parity ^ 1'(h)] = half_address[h];
      end
    end
  end

  // Advance the unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh     <= 1'b1;
      phase     <= '0;
      skip_left <= '0;
      pops_left <= '0;
      step      <= '0;
      done      <= '0;
      emitted   <= 1'b0;
      chain_seq <= '0;
    end else if (head_valid) begin
      fresh     <= finish;
      skip_left <= skip_now - 6'(skip_pop);
      pops_left <= pops_now - 6'(beat_pop);
      step      <= finish ? 6'd0 : step + 6'((direct_go && unit_kind == JOB_PASS) || (step_go && completing));
      done      <= (step_go && !completing) ? done | pick : (step_go ? '0 : done);
      emitted   <= !finish && (emitted || direct_go);
      if (finish) begin
        phase     <= unit_last ? 3'd0 : phase + 3'd1;
        chain_seq <= unit_main ? unit_verdict[SEQ_MSB:SEQ_LSB] + 32'(unit_verdict[LEN_MSB:LEN_LSB])
                               : chain_seq + 32'(chain_length);
      end
    end
  end

  assign queue_pop = finish && unit_last;

  // Size the beat that a step releases, and tell whether it ends the release
  logic [5:0]  beat_index;
  logic [11:0] release_left;
  logic [5:0]  step_count;
  logic        step_beat_last;

  assign beat_index     = step - 6'd1;
  assign release_left   = 12'(release_bytes) - {1'b0, beat_index, 5'd0};
  assign step_count     = !unit_release ? 6'd0 : (release_left > 12'd32 ? 6'd32 : 6'(release_left));
  assign step_beat_last = !unit_release || release_left <= 12'd32;

  // Merge, compare and release
  logic merge_clk;
  logic merge_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      merge_valid <= step_go;
      writeback_valid <= merge_done;
    end
  end

  tsn_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (step_go || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    step_complete   <= completing;
    merge_last         <= finish;
    merge_tail         <= finish && unit_tail;
    merge_tail_verdict <= finish && tail_verdict_due;
    step_parity     <= unit_parity;
    step_input      <= unit_input;
    step_favor_new  <= head.favor_new;
    step_compare    <= head.compare && unit_main;
    step_cover      <= {half_cover[1], half_cover[0]};
    step_span       <= window_span;
    merge_emit         <= emits_beat;
    merge_count     <= step_count;
    merge_beat_last    <= step_beat_last;
    merge_select    <= unit_span_low;
    merge_verdict_emit <= emits_verdict;
    merge_verdict      <= unit_verdict;
    for (int h = 0; h < 2; h++) begin
      merge_write[unit_parity ^ 1'(h)]         <= completing && half_written[h];
      merge_write_address[unit_parity ^ 1'(h)] <= half_write_address[h];
    end
  end

  assign step_valid = merge_valid;
  assign merge_done    = merge_valid && step_complete;

  // Write back
  logic writeback_clk;

  tsn_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (merge_done || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    merged_parity    <= step_parity;
    writeback_write         <= merge_write;
    writeback_address <= merge_write_address;
  end

  assign write_enable  = writeback_valid ? writeback_write : 2'b00;
  assign write_address = writeback_address;

  // Gather the mismatches of a unit until its verdict leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen <= 1'b0;
    end else if (merge_valid) begin
      mismatch_seen <= !(merge_done && merge_last) && (mismatch_seen || step_mismatch);
    end
  end

  // Form the verdict of a merge
  logic [63:0] final_verdict;

  always_comb begin
    final_verdict = merge_verdict;
    final_verdict[FLAG_LSB + FLAG_MISMATCH] = mismatch_seen || step_mismatch;
  end

  // Hold the tail's beat and verdict from its unit's last merge
  logic [3:0]  tail_select;
  logic [5:0]  tail_count;
  logic [63:0] tail_verdict;
  logic [4:0]  tail_lanes;
  logic        tail_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_wait  <= 1'b0;
    end else begin
      tail_valid <= tail_send;
      tail_wait  <= tail_hold;
    end
  end

  tsn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      ((merge_valid && merge_tail) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tail_clk)
  );

  assign tail_lanes = merge_verdict[LEN_LSB +: 5];

  always_ff @(posedge tail_clk) begin
    tail_with_verdict <= merge_tail_verdict;
    tail_select  <= merge_select;
    tail_count   <= {tail_lanes == '0, tail_lanes};
    tail_verdict <= final_verdict;
  end

  // Count the tail's verdict where the unit did not send it with its first beat
  assign tail_verdict_push = tail_send && (tail_wait ? tail_with_verdict : merge_tail_verdict);

  // Drive the release channels, where a tail never meets a merge that emits
  logic merge_release;
  logic release_verdict;

  assign merge_release     = merge_done && merge_emit;
  assign release_verdict   = merge_done && merge_verdict_emit;
  assign beat_from_release = merge_release || tail_valid;
  assign release_select    = tail_valid ? tail_select : merge_select;
  assign release_count     = tail_valid ? tail_count : merge_count;
  assign beat_push         = beat_from_release || direct_go;
  assign beat_last         = tail_valid || (merge_release ? merge_beat_last : (unit_kind == JOB_VERDICT || last_step));
  assign verdict_push      = release_verdict || (tail_valid && tail_with_verdict) || direct_verdict;
  assign verdict           = release_verdict ? final_verdict : tail_valid ? tail_verdict : unit_verdict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_held    <= '0;
      verdicts_held <= '0;
    end else begin
      beats_held    <= beats_held + 3'(direct_go || (step_go && emits_beat) || tail_send) - 3'(beat_taken);
      verdicts_held <= verdicts_held + 3'(direct_verdict || (step_go && emits_verdict) || tail_verdict_push)
                     - 3'(verdict_taken);
    end
  end

endmodule
