// Payload-buffer allocator, next fit over a bitmap

module tsn_allocator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Search, cycles 4 and 5
  input  logic            search_start,
  input  logic            search_finish,
  input  logic [5:0]      search_beats,
  output logic            run_found,
  output logic [7:0]      run_start,

  // Update at the decision
  input  logic            update,
  input  logic [3:0]      free_valid,
  input  logic [3:0][8:0] free_low,
  input  logic [3:0][8:0] free_high,
  input  logic [3:0][5:0] free_size,
  input  logic            take_valid,
  input  logic [5:0]      take_beats,

  output logic [8:0]      occupancy
);

  logic [255:0] used;
  logic [7:0]   pointer;
  logic [255:0] fits;
  logic [255:0] fits_q;
  logic         fits_clk;
  logic         result_clk;

  // Find free runs of 1, 2, 4, 8, 16 and 32 beats at each beat
  logic [5:0][255:0] power_run;

  assign power_run[0] = ~used;

  for (genvar b = 1; b < 6; b++) begin : g_power
    localparam int STEP = 1 << (b - 1);
    assign power_run[b] = power_run[b-1] & (power_run[b-1] >> STEP);
  end

  // Cover a run of 1 to 33 beats with two overlapping power runs; the
  // second starts at most 15 beats after the first
  logic [2:0]   run_order;
  logic [3:0]   run_shift;
  logic [255:0] run_base;

  always_comb begin
    run_order = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (search_beats >= 6'(1 << b)) begin
        run_order = 3'(b);
      end
    end
  end

  assign run_shift = 4'(search_beats - (6'd1 << run_order));
  assign run_base  = power_run[run_order];

  // Shift by up to 15 beats, longest step first
  logic [255:0] shifted_base;
  logic [255:0] by_8;
  logic [255:0] by_4;
  logic [255:0] by_2;

  assign by_8         = run_shift[3] ? {8'd0, run_base[255:8]} : run_base;
  assign by_4         = run_shift[2] ? {4'd0, by_8[255:4]} : by_8;
  assign by_2         = run_shift[1] ? {2'd0, by_4[255:2]} : by_4;
  assign shifted_base = run_shift[0] ? {1'b0, by_2[255:1]} : by_2;
  assign fits         = run_base & shifted_base;

  tsn_clock_gate u_fits_gate (
    .clk         (clk),
    .enable      (search_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (fits_clk)
  );

  always_ff @(posedge fits_clk) begin
    fits_q <= fits;
  end

  // Take the lowest start at or above the pointer, else the lowest one
  logic [255:0] above_pointer;
  logic         above_found;
  logic [7:0]   above_index;
  logic         any_found;
  logic [7:0]   any_index;

  assign above_pointer = fits_q & from_beat({1'b0, pointer});

  tsn_first_set u_above (
    .bits  (above_pointer),
    .found (above_found),
    .index (above_index)
  );

  tsn_first_set u_any (
    .bits  (fits_q),
    .found (any_found),
    .index (any_index)
  );

  tsn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_finish || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    run_found <= any_found;
    run_start <= above_found ? above_index : any_index;
  end

  // Decode the beats from a position upwards, in two levels
  function automatic logic [255:0] from_beat(input logic [8:0] position);
    logic [15:0] upper_after;
    logic [15:0] upper_equal;
    logic [15:0] lower_from;
    for (int n = 0; n < 16; n++) begin
      upper_after[n] = 4'(n) > position[7:4];
      upper_equal[n] = 4'(n) == position[7:4];
      lower_from[n]  = 4'(n) >= position[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      from_beat[i] = !position[8] && (upper_after[i / 16] || (upper_equal[i / 16] && lower_from[i % 16]));
    end
  endfunction

  // Decode the beats from low up to high, exclusive, by groups of 16: the
  // groups between the first and the last are whole, the two end groups
  // are cut by lane
  function automatic logic [255:0] run_mask(input logic [8:0] low, input logic [8:0] high);
    logic [7:0]  last;
    logic [15:0] group_in;
    logic [15:0] group_first;
    logic [15:0] group_last;
    logic [15:0] lane_from;
    logic [15:0] lane_to;
    last = 8'(high - 9'd1);
    for (int n = 0; n < 16; n++) begin
      group_in[n]    = high > low && 4'(n) >= low[7:4] && 4'(n) <= last[7:4];
      group_first[n] = 4'(n) == low[7:4];
      group_last[n]  = 4'(n) == last[7:4];
      lane_from[n]   = 4'(n) >= low[3:0];
      lane_to[n]     = 4'(n) <= last[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      run_mask[i] = group_in[i / 16] && (!group_first[i / 16] || lane_from[i % 16])
                 && (!group_last[i / 16] || lane_to[i % 16]);
    end
  endfunction

  logic [255:0] release_mask;
  logic [255:0] take_mask;
  logic [8:0]   take_end;

  assign take_end = {1'b0, run_start} + 9'(take_beats);

  always_comb begin
    release_mask = '0;
    for (int r = 0; r < 4; r++) begin
      if (free_valid[r]) begin
        release_mask = release_mask | run_mask(free_low[r], free_high[r]);
      end
    end
  end

  assign take_mask = take_valid ? run_mask({1'b0, run_start}, take_end) : '0;

  // Apply frees and the new run at the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used    <= '0;
      pointer <= '0;
    end else if (update) begin
      used <= (used & ~release_mask) | take_mask;
      if (take_valid) begin
        pointer <= take_end[7:0];
      end
    end
  end

  // Count beats in use one cycle after the decision
  logic       change_valid;
  logic [7:0] change_freed;
  logic [5:0] change_taken;
  logic [7:0] freed_total;

  always_comb begin
    freed_total = '0;
    for (int r = 0; r < 4; r++) begin
      freed_total = freed_total + (free_valid[r] ? 8'(free_size[r]) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
      change_freed <= '0;
      change_taken <= '0;
      occupancy    <= '0;
    end else begin
      change_valid <= update;
      change_freed <= freed_total;
      change_taken <= take_valid ? take_beats : 6'd0;
      if (change_valid) begin
        occupancy <= occupancy + 9'(change_taken) - 9'(change_freed);
      end
    end
  end

endmodule
