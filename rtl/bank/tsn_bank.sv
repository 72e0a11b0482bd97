// Flow bank

module tsn_bank
  import tsn_pkg::*;
#(
  parameter int CMP_BYTES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_desc,
  input  logic [1:0]   in_policy,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_dvalid,
  input  logic         out_dready,
  output logic [63:0]  out_desc,

  input  logic         rb_read,
  input  logic [9:0]   rb_addr,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  output logic         rb_cmd_done,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BEAT_DEPTH  = 6;
  localparam int OP_DEPTH    = 4;
  localparam int QUEUE_DEPTH = 3;
  localparam int BEAT_SLOTS  = 3;
  localparam int DESC_SLOTS  = 3;

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_rst_n;

  // Tie off scan, whose chains are stitched in the layout; the top has
  // already turned the host index into the policy bits
  logic unused_inputs;

  assign unused_inputs = scan_en ^ (^scan_in) ^ (^in_desc[HOST_MSB:HOST_LSB]);
  assign scan_out      = 4'd0;

  // Register the input port
  logic         port_valid;
  logic [1:0]   port_kind;
  logic [51:0]  port_desc;
  logic [1:0]   port_policy;
  logic [255:0] port_data;
  logic         port_last;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid && in_ready;
    end
  end

  tsn_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((in_valid && in_ready) || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_kind   <= in_kind;
    port_desc   <= in_desc[SLOT_MSB:0];
    port_policy <= in_policy;
    port_data   <= in_data;
    port_last   <= in_last;
  end

  // Track the first beat of each operation, which carries its descriptor
  logic expect_first;
  logic store_beats;
  logic first_stores;
  logic op_valid;
  logic beat_push;

  assign first_stores = port_kind == KIND_SEGMENT && port_desc[LEN_MSB:LEN_LSB] != '0;
  assign op_valid     = port_valid && expect_first;
  assign beat_push    = port_valid && (expect_first ? first_stores : store_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      store_beats  <= 1'b0;
    end else if (port_valid) begin
      expect_first <= port_last;
      if (expect_first) begin
        store_beats <= first_stores;
      end
    end
  end

  // Hold payload beats until their operation is decided
  logic [255:0] head_beat;
  logic [2:0]   beat_count;
  logic         beat_pop;
  logic [2:0]   beat_count_next;

  tsn_reg_fifo #(
    .WIDTH (256),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (scan_mode),
    .push      (beat_push),
    .push_data (port_data),
    .pop       (beat_pop),
    .head_data (head_beat),
    .count     (beat_count)
  );

  assign beat_count_next = beat_count + 3'(beat_push) - 3'(beat_pop);

  // Raise ready only when a beat taken next cycle still finds room, counting
  // the beat that may be taken in this one
  logic [2:0] op_count;
  logic       sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= sweep_done
               && 4'(beat_count_next) + 4'(in_ready) < 4'(BEAT_DEPTH)
               && 4'(op_count) + 4'(op_valid) + 4'(in_ready) < 4'(OP_DEPTH);
    end
  end

  // Serve the register sideband, one read at a time
  logic        command_done;
  logic        rb_read_q;
  logic [9:0]  rb_addr_q;
  logic        rb_pending;
  logic        rb_served;
  logic        context_request;
  logic        context_issue;
  logic        context_wait;
  logic [63:0] context_data;
  logic [31:0] counter_value;
  logic        rb_addr_clk;

  tsn_clock_gate u_rb_gate (
    .clk         (clk),
    .enable      (rb_read || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (rb_addr_clk)
  );

  always_ff @(posedge rb_addr_clk) begin
    rb_addr_q <= rb_addr;
  end

  assign context_request = rb_pending && !rb_addr_q[9];
  assign rb_served       = rb_pending && (rb_addr_q[9] || context_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_read_q    <= 1'b0;
      rb_pending   <= 1'b0;
      context_wait <= 1'b0;
      rb_rvalid    <= 1'b0;
      rb_rdata     <= '0;
      rb_cmd_done  <= 1'b0;
    end else begin
      rb_read_q    <= rb_read;
      rb_pending   <= rb_read_q || (rb_pending && !rb_served);
      context_wait <= rb_served && !rb_addr_q[9];
      rb_rvalid    <= (rb_served && rb_addr_q[9]) || context_wait;
      if (context_wait) begin
        rb_rdata <= rb_addr_q[0] ? context_data[63:32] : context_data[31:0];
      end else if (rb_served) begin
        rb_rdata <= counter_value;
      end
      rb_cmd_done <= command_done;
    end
  end

  // Run the table loop
  logic [8:0]        occupancy;
  logic [1:0]        job_count;
  logic              job_push;
  logic [1:0]        job_kind;
  logic [63:0]       job_verdict;
  logic [5:0]        job_pops;
  logic [10:0]       job_offset;
  logic              job_parity;
  logic [3:0]        job_span_low;
  logic [10:0]       job_span_high;
  logic              job_release;
  logic              job_favor_new;
  logic              job_compare;
  logic [3:0]        job_read_valid;
  logic [3:0][10:0]  job_read_low;
  logic [3:0][10:0]  job_read_high;
  logic [3:0][7:0]   job_read_base;
  logic              job_write;
  logic [7:0]        job_write_base;
  logic [2:0]        job_chain_count;
  logic [3:0][9:0]   job_chain_length;
  logic [3:0][7:0]   job_chain_first;

  tsn_table_loop #(
    .OP_DEPTH    (OP_DEPTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_table_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (scan_mode),
    .op_valid         (op_valid),
    .op_kind          (port_kind),
    .op_desc          (port_desc),
    .op_policy        (port_policy),
    .op_count         (op_count),
    .sweep_done       (sweep_done),
    .context_request  (context_request),
    .context_slot     (rb_addr_q[8:1]),
    .context_issue    (context_issue),
    .context_data     (context_data),
    .job_count        (job_count),
    .job_push         (job_push),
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
    .job_chain_first  (job_chain_first),
    .command_done     (command_done),
    .occupancy        (occupancy)
  );

  // Schedule releases over the payload path
  logic [4:0]        input_select;
  logic [5:0]        direct_count;
  logic              window_load;
  logic              step_valid;
  logic              step_complete;
  logic              step_parity;
  logic [31:0]       step_cover;
  logic [31:0]       step_span;
  logic              step_input;
  logic              step_favor_new;
  logic              step_compare;
  logic              step_mismatch;
  logic              merged_parity;
  logic [3:0]        release_select;
  logic [5:0]        release_count;
  logic              beat_from_release;
  logic [1:0]        read_enable;
  logic [1:0][7:0]   read_address;
  logic [1:0]        write_enable;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_data;
  logic [1:0][127:0] stored;
  logic              release_push;
  logic              release_last;
  logic [255:0]      release_data;
  logic              verdict_push;
  logic [63:0]       verdict;

  tsn_release_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BEAT_SLOTS  (BEAT_SLOTS),
    .DESC_SLOTS  (DESC_SLOTS),
    .CMP_BYTES   (CMP_BYTES)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (scan_mode),
    .job_push          (job_push),
    .job_kind          (job_kind),
    .job_verdict       (job_verdict),
    .job_pops          (job_pops),
    .job_offset        (job_offset),
    .job_parity        (job_parity),
    .job_span_low      (job_span_low),
    .job_span_high     (job_span_high),
    .job_release       (job_release),
    .job_favor_new     (job_favor_new),
    .job_compare       (job_compare),
    .job_read_valid    (job_read_valid),
    .job_read_low      (job_read_low),
    .job_read_high     (job_read_high),
    .job_read_base     (job_read_base),
    .job_write         (job_write),
    .job_write_base    (job_write_base),
    .job_chain_count   (job_chain_count),
    .job_chain_length  (job_chain_length),
    .job_chain_first   (job_chain_first),
    .job_count         (job_count),
    .beat_ready        (beat_count != '0),
    .beat_pop          (beat_pop),
    .input_select      (input_select),
    .direct_count      (direct_count),
    .window_load       (window_load),
    .step_valid        (step_valid),
    .step_complete     (step_complete),
    .step_parity       (step_parity),
    .step_cover        (step_cover),
    .step_span         (step_span),
    .step_input        (step_input),
    .step_favor_new    (step_favor_new),
    .step_compare      (step_compare),
    .step_mismatch     (step_mismatch),
    .merged_parity     (merged_parity),
    .release_select    (release_select),
    .release_count     (release_count),
    .beat_from_release (beat_from_release),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .beat_push         (release_push),
    .beat_last         (release_last),
    .beat_taken        (out_valid && out_ready),
    .verdict_push      (verdict_push),
    .verdict           (verdict),
    .verdict_taken     (out_dvalid && out_dready)
  );

  tsn_byte_aligner #(
    .CMP_BYTES (CMP_BYTES)
  ) u_aligner (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (scan_mode),
    .head_beat         (head_beat),
    .beat_pop          (beat_pop),
    .input_select      (input_select),
    .direct_count      (direct_count),
    .window_load       (window_load),
    .step_valid        (step_valid),
    .step_complete     (step_complete),
    .step_parity       (step_parity),
    .step_cover        (step_cover),
    .step_span         (step_span),
    .step_input        (step_input),
    .step_favor_new    (step_favor_new),
    .step_compare      (step_compare),
    .stored            (stored),
    .step_mismatch     (step_mismatch),
    .merged_parity     (merged_parity),
    .release_select    (release_select),
    .release_count     (release_count),
    .beat_from_release (beat_from_release),
    .write_data        (write_data),
    .beat_data         (release_data)
  );

  tsn_payload_buffer u_payload (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (stored)
  );

  // Register the output ports; the scheduler counts their room
  logic [1:0] unused_beat_count;
  logic [1:0] unused_verdict_count;

  tsn_out_queue #(
    .WIDTH (257),
    .DEPTH (BEAT_SLOTS),
    .FLAGS (1)
  ) u_beat_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .push       (release_push),
    .push_data  ({release_last, release_data}),
    .port_valid (out_valid),
    .port_data  ({out_last, out_data}),
    .port_ready (out_ready),
    .count      (unused_beat_count)
  );

  tsn_out_queue #(
    .WIDTH (64),
    .DEPTH (DESC_SLOTS)
  ) u_verdict_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .push       (verdict_push),
    .push_data  (verdict),
    .port_valid (out_dvalid),
    .port_data  (out_desc),
    .port_ready (out_dready),
    .count      (unused_verdict_count)
  );

  // Count verdicts
  tsn_bank_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (scan_mode),
    .verdict_push  (verdict_push),
    .verdict_flags (verdict[63:52]),
    .occupancy     (occupancy),
    .select        (rb_addr_q[2:0]),
    .value         (counter_value)
  );

endmodule
