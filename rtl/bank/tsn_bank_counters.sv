// Per-bank verdict counters

module tsn_bank_counters
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        verdict_push,
  input  logic [11:0] verdict_flags,
  input  logic [8:0]  occupancy,
  input  logic [2:0]  select,
  output logic [31:0] value
);

  logic [6:0]       event_hit;
  logic [6:0]       event_q;
  logic             counted;
  logic [6:0][31:0] count;
  logic             count_clk;

  assign event_hit[BCNT_VERDICTS]    = verdict_push;
  assign event_hit[BCNT_RELEASES]    = verdict_push && verdict_flags[FLAG_RELEASE_BUF];
  assign event_hit[BCNT_DUPLICATES]  = verdict_push && verdict_flags[FLAG_DUPLICATE];
  assign event_hit[BCNT_BUFFERED]    = verdict_push && verdict_flags[FLAG_BUFFERED];
  assign event_hit[BCNT_DROP_RANGES] = verdict_push && verdict_flags[FLAG_DROP_RANGES];
  assign event_hit[BCNT_DROP_SPACE]  = verdict_push && verdict_flags[FLAG_DROP_SPACE];
  assign event_hit[BCNT_MISMATCHES]  = verdict_push && verdict_flags[FLAG_MISMATCH];

  // Count one cycle after the verdict, off the release path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_hit;
    end
  end

  assign counted = event_q[BCNT_VERDICTS];

  // Clock the counters only with a verdict
  tsn_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (counted || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (!rst_n) begin
        count[k] <= '0;
      end else begin
        count[k] <= count[k] + 32'(event_q[k]);
      end
    end
  end

  assign value = (select == 3'(BCNT_OCCUPANCY)) ? 32'(occupancy) : count[select];

endmodule
