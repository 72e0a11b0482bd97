// Spine registers on a bank's return

module tsn_return_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         bank_valid,
  output logic         bank_ready,
  input  logic [255:0] bank_data,
  input  logic         bank_last,
  input  logic         bank_dvalid,
  output logic         bank_dready,
  input  logic [63:0]  bank_desc,

  output logic         data_valid,
  input  logic         data_pop,
  output logic [255:0] data,
  output logic         data_last,
  output logic         desc_valid,
  input  logic         desc_pop,
  output logic [63:0]  desc
);

  logic        desc_ready_q;
  logic        desc_load;
  logic        desc_valid_next;
  logic        desc_clk;
  logic        unused_main_load;
  logic        unused_main_from_skid;
  logic        unused_skid_load;

  // Beat channel
  tsn_skid_stage #(
    .WIDTH (257)
  ) u_beats (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (bank_valid),
    .in_ready       (bank_ready),
    .in_data        ({bank_last, bank_data}),
    .out_valid      (data_valid),
    .out_ready      (data_pop),
    .out_data       ({data_last, data}),
    .main_load      (unused_main_load),
    .main_from_skid (unused_main_from_skid),
    .skid_load      (unused_skid_load)
  );

  // Descriptor channel, one entry
  assign desc_load = bank_dvalid && desc_ready_q;
  assign desc_valid_next = desc_load || (desc_valid && !desc_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid   <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      desc_valid   <= desc_valid_next;
      desc_ready_q <= !desc_valid_next;
    end
  end

  tsn_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= bank_desc;
  end

  assign bank_dready = desc_ready_q;

endmodule
