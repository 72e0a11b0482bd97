// Byte funnel, 32 of 64 bytes

module tsn_byte_funnel (
  input  logic [247:0] low,
  input  logic [255:0] high,
  input  logic [4:0]   select,
  output logic [255:0] window
);

  // Start the window at byte select of {high, low}, where low holds bytes
  // 1-31 of the earlier beat. Shift the longest step first, so that each
  // level carries only the bytes still needed.
  logic [375:0] by_16;
  logic [311:0] by_8;
  logic [279:0] by_4;
  logic [263:0] by_2;
  logic [503:0] joined;

  assign joined = {high, low};
  assign by_16  = select[4] ? joined[128 +: 376] : joined[0 +: 376];
  assign by_8   = select[3] ? by_16[64 +: 312] : by_16[0 +: 312];
  assign by_4   = select[2] ? by_8[32 +: 280] : by_8[0 +: 280];
  assign by_2   = select[1] ? by_4[16 +: 264] : by_4[0 +: 264];
  assign window = select[0] ? by_2[8 +: 256] : by_2[0 +: 256];

endmodule
