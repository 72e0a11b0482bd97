// Two-entry pipeline stage

module tsn_skid_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             main_load,
  output logic             main_from_skid,
  output logic             skid_load
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // Steer the incoming entry
  assign push = in_valid && ready_q;
  assign pop = main_valid && out_ready;
  assign main_from_skid = skid_valid && pop;
  assign main_load = main_from_skid || (push && (!main_valid || pop));
  assign skid_load = push && main_valid && !pop;

  assign main_valid_next = skid_valid || push || (main_valid && !pop);
  assign skid_valid_next = skid_valid ? !pop : skid_load;

  // Ready is registered, so the skid entry takes the beat that arrives in the cycle after it falls
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= enable && !skid_valid_next;
    end
  end

  // Gate the data registers
  tsn_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (main_clk)
  );

  tsn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (skid_clk)
  );

  // Select by the skid entry's valid bit alone. While it is set, ready is low, so the main entry
  // loads only from the skid entry, and the output's ready reaches only the clock gate.
  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_q;

  // The main entry never takes a pushed beat while the skid entry is full
  assert property (@(posedge clk) disable iff (reset) !(skid_valid && ready_q));

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
