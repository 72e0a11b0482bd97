// Overlap compare and merge by policy

module tsn_comparator #(
  parameter int CMP_BYTES = 32
) (
  input  logic              parity,
  input  logic [255:0]      segment,
  input  logic [1:0][127:0] stored,
  input  logic [31:0]       lanes_read,
  input  logic [31:0]       span,
  input  logic              has_input,
  input  logic              favor_new,
  input  logic              compare,
  output logic [255:0]      merged,
  output logic              mismatch
);

  // Put the buffer halves in window order
  logic [255:0] window;

  assign window = parity ? {stored[0], stored[1]} : {stored[1], stored[0]};

  // Take the bytes read now unless new bytes win. The segment register
  // already holds what earlier reads of this window merged.
  for (genvar l = 0; l < 32; l++) begin : g_lane
    logic keep_new;

    assign keep_new         = span[l] && has_input && favor_new;
    assign merged[8*l +: 8] = (lanes_read[l] && !keep_new) ? window[8*l +: 8] : segment[8*l +: 8];
  end

  // Compare the bytes read in this step, CMP_BYTES of them at most
  logic [CMP_BYTES-1:0]   compared;
  logic [8*CMP_BYTES-1:0] compare_new;
  logic [8*CMP_BYTES-1:0] compare_old;
  logic [CMP_BYTES-1:0]   differ;

  if (CMP_BYTES < 32) begin : g_half_width
    logic upper;

    assign upper       = lanes_read[15:0] == '0;
    assign compared    = upper ? (lanes_read[31:16] & span[31:16]) : (lanes_read[15:0] & span[15:0]);
    assign compare_new = upper ? segment[255:128] : segment[127:0];
    assign compare_old = upper ? window[255:128] : window[127:0];
  end else begin : g_full_width
    assign compared    = lanes_read & span;
    assign compare_new = segment;
    assign compare_old = window;
  end

  for (genvar l = 0; l < CMP_BYTES; l++) begin : g_compare
    assign differ[l] = compared[l] && compare_new[8*l +: 8] != compare_old[8*l +: 8];
  end

  assign mismatch = compare && has_input && differ != '0;

endmodule
