// Reset synchronizers and bank reset stages

module tsn_reset_ctrl (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic       core_reset,
  output logic       reg_reset_core,
  output logic       reg_reset,
  output logic       core_reset_reg,
  output logic [3:0] bank_rst_n
);

  logic       core_in_core_n;
  logic       reg_in_core_n;
  logic       reg_in_reg_n;
  logic       core_in_reg_n;

  // Bring each reset into both domains
  tsn_reset_sync u_core_in_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_in_core_n)
  );

  tsn_reset_sync u_reg_in_core (
    .clk         (core_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_in_core_n)
  );

  tsn_reset_sync u_reg_in_reg (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_in_reg_n)
  );

  tsn_reset_sync u_core_in_reg (
    .clk         (reg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_in_reg_n)
  );

  // Register the core resets once for the top's own logic
  always_ff @(posedge core_clk) begin
    core_reset     <= !core_in_core_n;
    reg_reset_core <= !reg_in_core_n;
  end

  assign reg_reset = !reg_in_reg_n;
  assign core_reset_reg = !core_in_reg_n;

  // Carry the core reset to each bank in two stages, the second placed at the bank's edge.
  // Each bank has a stage module of its own, which synthesis keeps, because it would
  // otherwise merge the four equal registers into one flop for the whole die.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tsn_reset_stage u_stage (
      .clk       (core_clk),
      .rst_n_in  (core_in_core_n),
      .rst_n_out (bank_rst_n[bank])
    );
  end

endmodule
