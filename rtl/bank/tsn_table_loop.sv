// Table loop: read, compare, decide and write back

module tsn_table_loop
  import tsn_pkg::*;
#(
  parameter int OP_DEPTH    = 4,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Operations from the port register
  input  logic              op_valid,
  input  logic [1:0]        op_kind,
  input  logic [51:0]       op_desc,
  input  logic [1:0]        op_policy,
  output logic [2:0]        op_count,
  output logic              sweep_done,

  // Plain reads of the context table
  input  logic              context_request,
  input  logic [7:0]        context_slot,
  output logic              context_issue,
  output logic [63:0]       context_data,

  // Release scheduler
  input  logic [1:0]        job_count,
  output logic              job_push,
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
  output logic [3:0][7:0]   job_chain_first,

  output logic              command_done,
  output logic [8:0]        occupancy
);

  // Queue operations while the loop is busy
  logic [55:0] queued_op;
  logic        queued;
  logic        candidate_valid;
  logic [55:0] candidate;
  logic        credit;
  logic        issue;
  logic        read_stage;
  logic        compare_stage;
  logic        decide_stage;
  logic        sweep_active;
  logic [7:0]  sweep_address;

  assign queued          = op_count != '0;
  assign candidate_valid = queued || op_valid;
  assign candidate       = queued ? queued_op : {op_policy, op_kind, op_desc};
  assign credit          = 3'(job_count) + 3'(decide_stage) < 3'(QUEUE_DEPTH);
  assign issue           = candidate_valid && !sweep_active && !read_stage && !compare_stage && credit;

  tsn_reg_fifo #(
    .WIDTH (56),
    .DEPTH (OP_DEPTH)
  ) u_op_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (op_valid && (queued || !issue)),
    .push_data ({op_policy, op_kind, op_desc}),
    .pop       (issue && queued),
    .head_data (queued_op),
    .count     (op_count)
  );

  // Issue table reads at least three cycles apart, so that a second
  // operation on a slot reads after the first one has written back. The
  // stages ahead of the bank can close the gaps between operations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      compare_stage <= 1'b0;
      decide_stage <= 1'b0;
    end else begin
      read_stage <= issue;
      compare_stage <= read_stage;
      decide_stage <= compare_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_stage) begin
      read_spacing : assert (!compare_stage && !decide_stage);
    end
  end

  // Hold the operation from the read to the decision
  logic [1:0]  op_kind_q;
  logic [31:0] op_seq_q;
  logic [9:0]  op_length_q;
  logic [9:0]  op_slot_q;
  logic [1:0]  op_policy_q;
  logic [5:0]  op_beats_q;
  logic [5:0]  op_run_q;
  logic        op_clk;

  tsn_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind_q   <= candidate[53:52];
    op_seq_q    <= candidate[SEQ_MSB:SEQ_LSB];
    op_length_q <= candidate[LEN_MSB:LEN_LSB];
    op_slot_q   <= candidate[SLOT_MSB:SLOT_LSB];
    op_policy_q <= candidate[55:54];
    op_beats_q  <= 6'((11'(candidate[LEN_MSB:LEN_LSB]) + 11'd31) >> 5);
    op_run_q    <= 6'((11'(candidate[4:0]) + 11'(candidate[LEN_MSB:LEN_LSB]) + 11'd31) >> 5);
  end

  // Sweep the tables after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_active  <= sweep_address != 8'hFF;
    end
  end

  assign sweep_done = !sweep_active;

  // Share the table ports: loop read, write-back, sweep, plain reads in free cycles
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] context_row;
  logic [63:0] new_context;
  logic [255:0] range_row;
  logic [255:0] new_ranges;

  assign table_write   = decide_stage || sweep_active;
  assign context_issue = context_request && !read_stage && !table_write;
  assign table_address = sweep_active ? sweep_address
                       : (read_stage || decide_stage) ? op_slot_q[7:0]
                       : context_slot;
  assign context_data  = context_row;

  tsn_sram_256x64 u_context (
    .clk          (clk),
    .chip_enable  (read_stage || table_write || context_issue),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (sweep_active ? 64'd0 : new_context),
    .read_data    (context_row)
  );

  tsn_sram_256x128 u_ranges_low (
    .clk          (clk),
    .chip_enable  (read_stage || table_write),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (sweep_active ? 128'd0 : new_ranges[127:0]),
    .read_data    (range_row[127:0])
  );

  tsn_sram_256x128 u_ranges_high (
    .clk          (clk),
    .chip_enable  (read_stage || table_write),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (sweep_active ? 128'd0 : new_ranges[255:128]),
    .read_data    (range_row[255:128])
  );

  // Split the rows into fields; the top 13 bits of each range are spare
  logic              unused_spare;
  logic [3:0]        range_valid;
  logic [3:0][31:0]  range_start;
  logic [3:0][9:0]   range_length;
  logic [3:0][7:0]   range_first;

  assign unused_spare = ^{range_row[255:243], range_row[191:179], range_row[127:115], range_row[63:51]};

  for (genvar i = 0; i < 4; i++) begin : g_field
    assign range_start[i]  = range_row[64*i +: 32];
    assign range_length[i] = range_row[64*i+32 +: 10];
    assign range_first[i]  = range_row[64*i+42 +: 8];
    assign range_valid[i]  = range_row[64*i+50];
  end

  // Compare on the macro outputs
  logic              duplicate;
  logic              ahead;
  logic [9:0]        trim;
  logic [3:0]        starts_inside;
  logic [3:0]        covers_start;
  logic [3:0]        holds_segment;
  logic [3:0]        inside_segment;
  logic [3:0]        chain_head;
  logic [3:0][3:0]   adjacent;
  logic [3:0][9:0]   start_offset;
  logic [3:0][9:0]   seq_offset;
  logic [3:0][31:0]  range_end;
  logic [3:0][5:0]   run_beats;
  logic [3:0][5:0]   head_beats;
  logic [3:0][5:0]   tail_beats;

  tsn_overlap_unit u_overlap (
    .seg_seq        (op_seq_q),
    .seg_length     (op_length_q),
    .slot_valid     (context_row[32]),
    .next_seq       (context_row[31:0]),
    .range_valid    (range_valid),
    .range_start    (range_start),
    .range_length   (range_length),
    .duplicate      (duplicate),
    .ahead          (ahead),
    .trim           (trim),
    .starts_inside  (starts_inside),
    .covers_start   (covers_start),
    .holds_segment  (holds_segment),
    .inside_segment (inside_segment),
    .chain_head     (chain_head),
    .adjacent       (adjacent),
    .start_offset   (start_offset),
    .seq_offset     (seq_offset),
    .range_end      (range_end),
    .run_beats      (run_beats),
    .head_beats     (head_beats),
    .tail_beats     (tail_beats)
  );

  // Register the compare results for the decision
  logic              slot_valid_q;
  logic [31:0]       next_seq_q;
  logic [23:0]       slot_counts_q;
  logic [3:0]        range_valid_q;
  logic [3:0][31:0]  range_start_q;
  logic [3:0][9:0]   range_length_q;
  logic [3:0][7:0]   range_first_q;
  logic              duplicate_q;
  logic              ahead_q;
  logic [9:0]        trim_q;
  logic [3:0]        starts_inside_q;
  logic [3:0]        covers_start_q;
  logic [3:0]        holds_segment_q;
  logic [3:0]        inside_segment_q;
  logic [3:0]        chain_head_q;
  logic [3:0][3:0]   adjacent_q;
  logic [3:0][9:0]   start_offset_q;
  logic [3:0][9:0]   seq_offset_q;
  logic [3:0][31:0]  range_end_q;
  logic [3:0][5:0]   run_beats_q;
  logic [3:0][5:0]   head_beats_q;
  logic [3:0][5:0]   tail_beats_q;
  logic              compare_clk;

  tsn_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_stage || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    slot_valid_q     <= context_row[32];
    next_seq_q       <= context_row[31:0];
    slot_counts_q    <= context_row[63:40];
    range_valid_q    <= range_valid;
    range_start_q    <= range_start;
    range_length_q   <= range_length;
    range_first_q    <= range_first;
    duplicate_q      <= duplicate;
    ahead_q          <= ahead;
    trim_q           <= trim;
    starts_inside_q  <= starts_inside;
    covers_start_q   <= covers_start;
    holds_segment_q  <= holds_segment;
    inside_segment_q <= inside_segment;
    chain_head_q     <= chain_head;
    adjacent_q       <= adjacent;
    start_offset_q   <= start_offset;
    seq_offset_q     <= seq_offset;
    range_end_q      <= range_end;
    run_beats_q      <= run_beats;
    head_beats_q     <= head_beats;
    tail_beats_q     <= tail_beats;
  end

  // Search for a free run during the read and compare cycles
  logic            run_found;
  logic [7:0]      run_start;
  logic [3:0]      free_valid;
  logic [3:0][8:0] free_low;
  logic [3:0][8:0] free_high;
  logic [3:0][5:0] free_size;
  logic            take_valid;
  logic            job_valid;
  logic            command;

  tsn_allocator u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .search_start  (read_stage),
    .search_finish (compare_stage),
    .search_beats  (op_run_q),
    .run_found     (run_found),
    .run_start     (run_start),
    .update        (decide_stage),
    .free_valid    (free_valid),
    .free_low      (free_low),
    .free_high     (free_high),
    .free_size     (free_size),
    .take_valid    (take_valid),
    .take_beats    (op_run_q),
    .occupancy     (occupancy)
  );

  // Decide and write back
  tsn_slot_decision u_decision (
    .kind             (op_kind_q),
    .seg_seq          (op_seq_q),
    .seg_length       (op_length_q),
    .slot             (op_slot_q),
    .policy           (op_policy_q),
    .seg_beats        (op_beats_q),
    .slot_valid       (slot_valid_q),
    .next_seq         (next_seq_q),
    .slot_counts      (slot_counts_q),
    .range_valid      (range_valid_q),
    .range_start      (range_start_q),
    .range_length     (range_length_q),
    .range_first      (range_first_q),
    .duplicate        (duplicate_q),
    .ahead            (ahead_q),
    .trim             (trim_q),
    .starts_inside    (starts_inside_q),
    .covers_start     (covers_start_q),
    .holds_segment    (holds_segment_q),
    .inside_segment   (inside_segment_q),
    .chain_head       (chain_head_q),
    .adjacent         (adjacent_q),
    .start_offset     (start_offset_q),
    .seq_offset       (seq_offset_q),
    .range_end        (range_end_q),
    .run_beats        (run_beats_q),
    .head_beats       (head_beats_q),
    .tail_beats       (tail_beats_q),
    .run_found        (run_found),
    .run_start        (run_start),
    .new_context      (new_context),
    .new_ranges       (new_ranges),
    .command          (command),
    .free_valid       (free_valid),
    .free_low         (free_low),
    .free_high        (free_high),
    .free_size        (free_size),
    .take_valid       (take_valid),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_verdict      (job_verdict),
    .job_pops         (job_pops),
    .job_offset       (job_offset),
    .job_parity       (job_parity),
    .job_span_low     (job_span_low),
    .job_span_high    (job_span_high),
    .job_release      (job_release),
    .job_favor_new    (job_favor_new),
    .job_compare      (job_compare),
    .job_read_valid   (job_read_valid),
    .job_read_low     (job_read_low),
    .job_read_high    (job_read_high),
    .job_read_base    (job_read_base),
    .job_write        (job_write),
    .job_write_base   (job_write_base),
    .job_chain_count  (job_chain_count),
    .job_chain_length (job_chain_length),
    .job_chain_first  (job_chain_first)
  );

  assign job_push     = decide_stage && job_valid;
  assign command_done = decide_stage && command;

endmodule
