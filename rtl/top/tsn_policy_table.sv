// Host policy table

module tsn_policy_table
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic [31:0] read_word,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_grant,

  output logic        sweep_done
);

  // Every host starts as favor-old with the compare enabled
  localparam logic [31:0] SWEEP_WORD = 32'hAAAA_AAAA;

  // The banks leave reset one cycle after the top and may add a port stage, so the
  // top reports the sweeps finished a few cycles after its own
  localparam int SWEEP_LAG = 4;

  logic [8:0]  sweep_count;
  logic        sweeping;
  logic        waiting;
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;

  // Write every word once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= 9'd0;
      sweeping <= 1'b1;
      waiting <= 1'b1;
    end else if (waiting) begin
      sweep_count <= sweep_count + 9'd1;
      if (sweep_count == 9'(SWEEP_CYCLES - 1)) begin
        sweeping <= 1'b0;
      end
      if (sweep_count == 9'(SWEEP_CYCLES + SWEEP_LAG - 1)) begin
        waiting <= 1'b0;
      end
    end
  end

  assign sweep_done = !waiting;

  // Lookups first, register accesses in free cycles
  assign access_grant = access_request && !lookup_valid && !waiting;

  always_comb begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = access_index;
    write_data = access_wdata;
    if (lookup_valid) begin
      chip_enable = 1'b1;
      address = lookup_index;
    end else if (sweeping) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = sweep_count[7:0];
      write_data = SWEEP_WORD;
    end else if (access_grant) begin
      chip_enable = 1'b1;
      write_enable = access_write;
    end
  end

  tsn_sram_256x32 u_table (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_word)
  );

endmodule
