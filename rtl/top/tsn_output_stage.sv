// Output pin registers with a two-entry queue

module tsn_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       count,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic [1:0]       slot_valid;
  logic [WIDTH-1:0] slot0_data;
  logic [WIDTH-1:0] slot1_data;
  logic             write_slot;
  logic             read_slot;
  logic             queue_empty;
  logic             pop;
  logic             main_load;
  logic             queue_push;
  logic             queue_pop;
  logic             main_clk;
  logic [1:0]       slot_clk;

  // Load the pin register from the queue first
  assign pop = main_valid && out_ready;
  assign queue_empty = (slot_valid == 2'b00);
  assign main_load = (pop || !main_valid) && (!queue_empty || in_valid);
  assign queue_pop = main_load && !queue_empty;
  assign queue_push = in_valid && !(main_load && queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      main_valid <= main_load || (main_valid && !pop);
      for (int s = 0; s < 2; s++) begin
        if (queue_push && write_slot == s[0]) begin
          slot_valid[s] <= 1'b1;
        end else if (queue_pop && read_slot == s[0]) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (queue_push) begin
        write_slot <= !write_slot;
      end
      if (queue_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Gate the data registers
  tsn_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!queue_empty && read_slot) begin
      main_data <= slot1_data;
    end else if (!queue_empty) begin
      main_data <= slot0_data;
    end else begin
      main_data <= in_data;
    end
  end

  tsn_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      ((queue_push && !write_slot) || reset),
    .test_enable (scan_mode),
    .gated_clk   (slot_clk[0])
  );

  tsn_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      ((queue_push && write_slot) || reset),
    .test_enable (scan_mode),
    .gated_clk   (slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0_data <= in_data;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_data <= in_data;
  end

  assign count = {1'b0, main_valid} + {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign out_valid = main_valid;
  assign out_data = main_data;

  // The arbiter pushes only when an entry is free
  assert property (@(posedge clk) disable iff (reset) !(queue_push && slot_valid[write_slot]));

endmodule
