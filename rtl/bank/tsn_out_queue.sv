// Output port register with skid entries

module tsn_out_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int FLAGS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int SKID = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(SKID + 1);

  logic                  port_free;
  logic                  skid_used;
  logic                  port_load;
  logic [WIDTH-1:0]      skid_head;
  logic [COUNT_BITS-1:0] skid_count;
  logic                  port_clk;

  assign port_free = !port_valid || port_ready;
  assign count     = $clog2(DEPTH+1)'(port_valid) + $clog2(DEPTH+1)'(skid_count);
  assign skid_used = skid_count != '0;
  assign port_load = port_free && (skid_used || push);

  // Hold beats that cannot enter the port register
  tsn_reg_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SKID)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push && (skid_used || !port_free)),
    .push_data (push_data),
    .pop       (port_free && skid_used),
    .head_data (skid_head),
    .count     (skid_count)
  );

  // Load the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_used || push;
    end
  end

  tsn_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  // Reset the top FLAGS bits, which are control
  localparam logic [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> FLAGS);

  always_ff @(posedge port_clk) begin
    port_data <= (skid_used ? skid_head : push_data) & ~(rst_n ? '0 : RESET_MASK);
  end

endmodule
