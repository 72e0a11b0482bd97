// Lowest set bit, as a tree

module tsn_first_set #(
  parameter int WIDTH      = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES-1:0]                 hit;
    logic [NODES-1:0][INDEX_BITS-1:0] position;

    if (level == 0) begin : g_leaf
      assign hit      = bits;
      assign position = '0;
    end else begin : g_join
      for (genvar n = 0; n < NODES; n++) begin : g_node
        logic low_hit;
        assign low_hit     = g_level[level-1].hit[2*n];
        assign hit[n]      = low_hit || g_level[level-1].hit[2*n+1];
        assign position[n] = low_hit ? g_level[level-1].position[2*n]
                                     : g_level[level-1].position[2*n+1] | INDEX_BITS'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[INDEX_BITS].hit[0];
  assign index = g_level[INDEX_BITS].position[0];

endmodule
