// Wrapping event counter

module tsn_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic count_clk;

  // Clock the counter only on events
  tsn_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse || reset),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
