// Staging buffer, even and odd beats

module tsn_staging_buffer (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  logic [1:0]       chip_enable;
  logic [1:0]       macro_write;
  logic [1:0][5:0]  macro_address;
  logic [1:0][255:0] macro_read_data;
  logic             read_odd;

  // Beat address bit 0 picks the macro, so a write and a read of opposite parity share a cycle
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = write_enable && (write_address[0] == m[0]);
      chip_enable[m] = macro_write[m] || (read_enable && (read_address[0] == m[0]));
      macro_address[m] = macro_write[m] ? write_address[6:1] : read_address[6:1];
    end
  end

  tsn_sram_64x256 u_even (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_data),
    .read_data    (macro_read_data[0])
  );

  tsn_sram_64x256 u_odd (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_data),
    .read_data    (macro_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_odd <= read_address[0];
    end
  end

  assign read_data = macro_read_data[read_odd];

  assert property (@(posedge clk) !(write_enable && read_enable && write_address[0] == read_address[0]));

endmodule
