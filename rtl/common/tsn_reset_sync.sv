// Reset synchronizer

module tsn_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic capture;
  logic capture_sync;
  logic settle;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture      <= 1'b0;
      capture_sync <= 1'b0;
    end else begin
      capture      <= 1'b1;
      capture_sync <= capture;
    end
  end

  // The asynchronous assertion can land anywhere in a cycle, so two
  // plain flops retime it before any synchronous reset reads it.
  always_ff @(posedge clk) begin
    settle     <= capture_sync;
    sync_rst_n <= settle;
  end

endmodule
