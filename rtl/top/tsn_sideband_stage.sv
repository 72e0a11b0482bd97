// Sideband readback stage

module tsn_sideband_stage (
  input  logic        clk,
  input  logic        reset,

  input  logic        bank_rvalid,
  input  logic [31:0] bank_rdata,

  output logic        rvalid,
  output logic [31:0] rdata
);

  // Clear the valid bit on the core reset only. The register core keeps waiting for a read
  // that was in flight when the register port was reset, so this pulse must still reach it.
  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= bank_rvalid;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    rdata <= bank_rdata;
  end

endmodule
