// Payload buffer, two independently addressed halves

module tsn_payload_buffer (
  input  logic              clk,
  input  logic [1:0]        read_enable,
  input  logic [1:0][7:0]   read_address,
  input  logic [1:0]        write_enable,
  input  logic [1:0][7:0]   write_address,
  input  logic [1:0][127:0] write_data,
  output logic [1:0][127:0] read_data
);

  // Keep lanes 0-15 of each beat in half 0, lanes 16-31 in half 1
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [127:0] half_read;

    tsn_sram_256x128 u_half (
      .clk          (clk),
      .chip_enable  (read_enable[h] || write_enable[h]),
      .write_enable (write_enable[h]),
      .address      (write_enable[h] ? write_address[h] : read_address[h]),
      .write_data   (write_data[h]),
      .read_data    (half_read)
    );

    assign read_data[h] = half_read;
  end

endmodule
