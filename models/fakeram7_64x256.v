// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  integer     word;

  always @(posedge clk) begin
    if (ce_in) begin
      // Spoil every word on an unknown write enable or address, as the kit's models do
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= {256{1'bx}};
      end else if (we_in) begin
        // Replace the word; the kit's other models OR it in
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
