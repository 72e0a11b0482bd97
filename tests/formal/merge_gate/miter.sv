// Merge gate miter

module miter (
  input logic              clk,
  input logic              rst_n,
  input logic              job_push,
  input logic [1:0]        job_kind,
  input logic [63:0]       job_verdict,
  input logic [5:0]        job_pops,
  input logic [10:0]       job_offset,
  input logic              job_parity,
  input logic [3:0]        job_span_low,
  input logic [10:0]       job_span_high,
  input logic              job_release,
  input logic              job_favor_new,
  input logic              job_compare,
  input logic [3:0]        job_read_valid,
  input logic [3:0][10:0]  job_read_low,
  input logic [3:0][10:0]  job_read_high,
  input logic [3:0][7:0]   job_read_base,
  input logic              job_write,
  input logic [7:0]        job_write_base,
  input logic [2:0]        job_chain_count,
  input logic [3:0][9:0]   job_chain_length,
  input logic [3:0][7:0]   job_chain_first,
  input logic              beat_ready,
  input logic              beat_taken,
  input logic              verdict_taken,
  input logic [255:0]      head_beat,
  input logic [1:0][127:0] stored
);

  // Original, scheduler and aligner
  logic [1:0]        a_job_count;
  logic              a_beat_pop, a_window_load, a_beat_from_release, a_merged_parity;
  logic [4:0]        a_input_select;
  logic [5:0]        a_direct_count, a_release_count;
  logic              a_step_valid, a_step_complete, a_step_parity, a_step_input, a_step_favor_new;
  logic              a_step_compare, a_step_mismatch;
  logic [31:0]       a_step_cover, a_step_span;
  logic [3:0]        a_release_select;
  logic [1:0]        a_read_enable, a_write_enable;
  logic [1:0][7:0]   a_read_address, a_write_address;
  logic [1:0][127:0] a_write_data;
  logic [255:0]      a_beat_data;
  logic              a_beat_push, a_beat_last, a_verdict_push;
  logic [63:0]       a_verdict;

  tsn_release_scheduler #(
    .QUEUE_DEPTH (3),
    .BEAT_SLOTS  (3),
    .DESC_SLOTS  (3),
    .CMP_BYTES   (32)
  ) a_scheduler (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .job_push (job_push), .job_kind (job_kind), .job_verdict (job_verdict), .job_pops (job_pops),
    .job_offset (job_offset), .job_parity (job_parity), .job_span_low (job_span_low), .job_span_high (job_span_high),
    .job_release (job_release), .job_favor_new (job_favor_new), .job_compare (job_compare),
    .job_read_valid (job_read_valid), .job_read_low (job_read_low), .job_read_high (job_read_high),
    .job_read_base (job_read_base), .job_write (job_write), .job_write_base (job_write_base),
    .job_chain_count (job_chain_count), .job_chain_length (job_chain_length), .job_chain_first (job_chain_first),
    .job_count (a_job_count), .beat_ready (beat_ready), .beat_pop (a_beat_pop), .input_select (a_input_select),
    .direct_count (a_direct_count), .window_load (a_window_load), .step_valid (a_step_valid),
    .step_complete (a_step_complete), .step_parity (a_step_parity), .step_cover (a_step_cover),
    .step_span (a_step_span), .step_input (a_step_input), .step_favor_new (a_step_favor_new),
    .step_compare (a_step_compare), .step_mismatch (a_step_mismatch), .merged_parity (a_merged_parity),
    .release_select (a_release_select), .release_count (a_release_count), .beat_from_release (a_beat_from_release),
    .read_enable (a_read_enable), .read_address (a_read_address), .write_enable (a_write_enable),
    .write_address (a_write_address), .beat_push (a_beat_push), .beat_last (a_beat_last),
    .beat_taken (beat_taken), .verdict_push (a_verdict_push), .verdict (a_verdict), .verdict_taken (verdict_taken)
  );

  tsn_byte_aligner #(
    .CMP_BYTES (32)
  ) a_aligner (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .head_beat (head_beat), .beat_pop (a_beat_pop),
    .input_select (a_input_select), .direct_count (a_direct_count), .window_load (a_window_load),
    .step_valid (a_step_valid), .step_complete (a_step_complete), .step_parity (a_step_parity),
    .step_cover (a_step_cover), .step_span (a_step_span), .step_input (a_step_input),
    .step_favor_new (a_step_favor_new), .step_compare (a_step_compare), .stored (stored),
    .step_mismatch (a_step_mismatch), .merged_parity (a_merged_parity), .release_select (a_release_select),
    .release_count (a_release_count), .beat_from_release (a_beat_from_release), .write_data (a_write_data),
    .beat_data (a_beat_data)
  );

  // Mutant
  logic [1:0]        b_job_count;
  logic              b_beat_pop, b_window_load, b_beat_from_release, b_merged_parity;
  logic [4:0]        b_input_select;
  logic [5:0]        b_direct_count, b_release_count;
  logic              b_step_valid, b_step_complete, b_step_parity, b_step_input, b_step_favor_new;
  logic              b_step_compare, b_step_mismatch;
  logic [31:0]       b_step_cover, b_step_span;
  logic [3:0]        b_release_select;
  logic [1:0]        b_read_enable, b_write_enable;
  logic [1:0][7:0]   b_read_address, b_write_address;
  logic [1:0][127:0] b_write_data;
  logic [255:0]      b_beat_data;
  logic              b_beat_push, b_beat_last, b_verdict_push;
  logic [63:0]       b_verdict;

  tsn_release_scheduler_mutant #(
    .QUEUE_DEPTH (3),
    .BEAT_SLOTS  (3),
    .DESC_SLOTS  (3),
    .CMP_BYTES   (32)
  ) b_scheduler (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .job_push (job_push), .job_kind (job_kind), .job_verdict (job_verdict), .job_pops (job_pops),
    .job_offset (job_offset), .job_parity (job_parity), .job_span_low (job_span_low), .job_span_high (job_span_high),
    .job_release (job_release), .job_favor_new (job_favor_new), .job_compare (job_compare),
    .job_read_valid (job_read_valid), .job_read_low (job_read_low), .job_read_high (job_read_high),
    .job_read_base (job_read_base), .job_write (job_write), .job_write_base (job_write_base),
    .job_chain_count (job_chain_count), .job_chain_length (job_chain_length), .job_chain_first (job_chain_first),
    .job_count (b_job_count), .beat_ready (beat_ready), .beat_pop (b_beat_pop), .input_select (b_input_select),
    .direct_count (b_direct_count), .window_load (b_window_load), .step_valid (b_step_valid),
    .step_complete (b_step_complete), .step_parity (b_step_parity), .step_cover (b_step_cover),
    .step_span (b_step_span), .step_input (b_step_input), .step_favor_new (b_step_favor_new),
    .step_compare (b_step_compare), .step_mismatch (b_step_mismatch), .merged_parity (b_merged_parity),
    .release_select (b_release_select), .release_count (b_release_count), .beat_from_release (b_beat_from_release),
    .read_enable (b_read_enable), .read_address (b_read_address), .write_enable (b_write_enable),
    .write_address (b_write_address), .beat_push (b_beat_push), .beat_last (b_beat_last),
    .beat_taken (beat_taken), .verdict_push (b_verdict_push), .verdict (b_verdict), .verdict_taken (verdict_taken)
  );

  tsn_byte_aligner #(
    .CMP_BYTES (32)
  ) b_aligner (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .head_beat (head_beat), .beat_pop (b_beat_pop),
    .input_select (b_input_select), .direct_count (b_direct_count), .window_load (b_window_load),
    .step_valid (b_step_valid), .step_complete (b_step_complete), .step_parity (b_step_parity),
    .step_cover (b_step_cover), .step_span (b_step_span), .step_input (b_step_input),
    .step_favor_new (b_step_favor_new), .step_compare (b_step_compare), .stored (stored),
    .step_mismatch (b_step_mismatch), .merged_parity (b_merged_parity), .release_select (b_release_select),
    .release_count (b_release_count), .beat_from_release (b_beat_from_release), .write_data (b_write_data),
    .beat_data (b_beat_data)
  );

  // Note a merge step completed since the last reset. From then on the write-back registers
  // and the merged window hold values that a step loaded outside reset.
  logic loaded = 1'b0;

  always @(posedge clk)
    loaded <= rst_n && (loaded || (a_step_valid && a_step_complete));

  // Compare everything that leaves the pair for the rest of the bank. Write address and data
  // count only where their half is written, because the macro takes the read address otherwise
  // and ignores its data pins.
  logic same;

  always_comb begin
    same = a_job_count == b_job_count && a_beat_pop == b_beat_pop && a_read_enable == b_read_enable
           && a_read_address == b_read_address && a_write_enable == b_write_enable && a_beat_push == b_beat_push
           && a_beat_last == b_beat_last && a_beat_data == b_beat_data && a_verdict_push == b_verdict_push
           && a_verdict == b_verdict;
    for (int h = 0; h < 2; h++)
      if (a_write_enable[h] && {a_write_address[h], a_write_data[h]} != {b_write_address[h], b_write_data[h]})
        same = 1'b0;
`ifdef ALL_PINS
    // Count the idle pins too, where the mutant must show
    if (a_write_address != b_write_address || a_write_data != b_write_data)
      same = 1'b0;
`endif
  end

  // Relate the two copies register by register. The merge registers agree while the merge
  // stage is valid, and the write-back registers and the merged window once a step has
  // loaded them since the last reset. Every other register agrees in every cycle. These
  // lemmas make the comparison inductive.
  logic state_same;

  always_comb begin
    state_same = {a_scheduler.u_queue.port_valid, a_scheduler.u_queue.port_data, a_scheduler.u_queue.u_skid.entry,
                  a_scheduler.u_queue.u_skid.read_pointer, a_scheduler.u_queue.u_skid.write_pointer,
                  a_scheduler.fresh, a_scheduler.phase, a_scheduler.skip_left, a_scheduler.pops_left,
                  a_scheduler.step, a_scheduler.done, a_scheduler.emitted, a_scheduler.chain_seq,
                  a_scheduler.merge_valid, a_scheduler.writeback_valid, a_scheduler.mismatch_seen,
                  a_scheduler.beats_held, a_scheduler.verdicts_held, a_scheduler.tail_valid, a_scheduler.tail_wait,
                  a_aligner.held_beat, a_aligner.segment}
              == {b_scheduler.u_queue.port_valid, b_scheduler.u_queue.port_data, b_scheduler.u_queue.u_skid.entry,
                  b_scheduler.u_queue.u_skid.read_pointer, b_scheduler.u_queue.u_skid.write_pointer,
                  b_scheduler.fresh, b_scheduler.phase, b_scheduler.skip_left, b_scheduler.pops_left,
                  b_scheduler.step, b_scheduler.done, b_scheduler.emitted, b_scheduler.chain_seq,
                  b_scheduler.merge_valid, b_scheduler.writeback_valid, b_scheduler.mismatch_seen,
                  b_scheduler.beats_held, b_scheduler.verdicts_held, b_scheduler.tail_valid, b_scheduler.tail_wait,
                  b_aligner.held_beat, b_aligner.segment};
    if (a_scheduler.merge_valid
        && {a_scheduler.step_complete, a_scheduler.merge_last, a_scheduler.merge_tail,
            a_scheduler.merge_tail_verdict, a_scheduler.step_parity,
            a_scheduler.step_input,
            a_scheduler.step_favor_new, a_scheduler.step_compare, a_scheduler.step_cover, a_scheduler.step_span,
            a_scheduler.merge_emit, a_scheduler.merge_count, a_scheduler.merge_beat_last,
            a_scheduler.merge_select, a_scheduler.merge_verdict_emit, a_scheduler.merge_verdict,
            a_scheduler.merge_write, a_scheduler.merge_write_address}
           != {b_scheduler.step_complete, b_scheduler.merge_last, b_scheduler.merge_tail,
               b_scheduler.merge_tail_verdict, b_scheduler.step_parity,
               b_scheduler.step_input,
               b_scheduler.step_favor_new, b_scheduler.step_compare, b_scheduler.step_cover, b_scheduler.step_span,
               b_scheduler.merge_emit, b_scheduler.merge_count, b_scheduler.merge_beat_last,
               b_scheduler.merge_select, b_scheduler.merge_verdict_emit, b_scheduler.merge_verdict,
               b_scheduler.merge_write, b_scheduler.merge_write_address})
      state_same = 1'b0;
    if ((a_scheduler.tail_valid || a_scheduler.tail_wait)
        && {a_scheduler.tail_with_verdict, a_scheduler.tail_select, a_scheduler.tail_count, a_scheduler.tail_verdict}
           != {b_scheduler.tail_with_verdict, b_scheduler.tail_select, b_scheduler.tail_count,
               b_scheduler.tail_verdict})
      state_same = 1'b0;
    if (loaded && {a_scheduler.merged_parity, a_scheduler.writeback_write, a_scheduler.writeback_address,
                   a_aligner.current}
                  != {b_scheduler.merged_parity, b_scheduler.writeback_write, b_scheduler.writeback_address,
                      b_aligner.current})
      state_same = 1'b0;
  end

  // The merged window reaches the outputs only through a released beat of a release unit
  // after its first step, through the tail beat that follows a unit's last merge, or through
  // a write-back. Each comes after a merge step that followed the last reset. State that for
  // the original's head, merge, tail and write-back stages, with the step count at 0 while no
  // unit is at the head. The tail's bytes lie in the merged window alone, so the merge stage
  // beside it, which may hold registers loaded in reset, never reaches the outputs.
  logic usage_ok;

  always_comb begin
    usage_ok = a_scheduler.head_valid || a_scheduler.step == '0;
    if (a_scheduler.head_valid && a_scheduler.unit_kind[1] && a_scheduler.unit_release
        && a_scheduler.step != '0 && !loaded && !(a_scheduler.merge_valid && a_scheduler.step_complete))
      usage_ok = 1'b0;
    if (a_scheduler.merge_valid && a_scheduler.merge_emit && a_scheduler.merge_count != '0 && !loaded)
      usage_ok = 1'b0;
    if ((a_scheduler.tail_valid || a_scheduler.tail_wait) && !loaded)
      usage_ok = 1'b0;
    if ((a_scheduler.tail_valid || a_scheduler.tail_wait)
        && 6'(a_scheduler.tail_select) + a_scheduler.tail_count > 6'd32)
      usage_ok = 1'b0;
    if (a_scheduler.merge_valid && a_scheduler.merge_tail
        && 6'(a_scheduler.merge_select) + 6'(5'(a_scheduler.merge_verdict[36:32] - 5'd1)) > 6'd31)
      usage_ok = 1'b0;
    if (a_write_enable != '0 && !loaded)
      usage_ok = 1'b0;
  end

  // Note a reset that came while the merge stage was busy, for the reach task
  logic busy_seen = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && a_step_valid)
      busy_seen <= 1'b1;
    if (!rst_n && busy_seen)
      reset_seen <= 1'b1;
  end

  // Check in every step of the model, which is one clock cycle
  always_comb begin
`ifdef REACH
    // Fail where the merge stage releases a beat after such a reset, to show that the proof's
    // inputs reach the state in which the mutant differs
    assert (!(reset_seen && rst_n && a_beat_push && a_beat_from_release));
`elsif ALL_PINS
    assert (same);
`else
    assert (same && state_same && usage_ok);
`endif
  end

endmodule
