// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 4;

  // Shift a walking one, a walking zero and random bits, then zeros
  localparam int STREAM = 640;
  localparam int WALKING_ONE = 17;
  localparam int WALKING_ZERO = 81;
  localparam int RANDOM_FROM = 128;
  localparam int MAX_LENGTH = 1 << 20;

  logic              core_clk;
  logic              reg_clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk  (core_clk),
    .reg_clk   (reg_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks at 100 MHz, as in shift mode
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5.0;
      core_clk = !core_clk;
      reg_clk = !reg_clk;
    end
  end

  logic [31:0] chain_info [0:CHAINS-1];
  logic        stream [0:CHAINS-1][0:STREAM-1];
  int          length [0:CHAINS-1];
  logic        invert [0:CHAINS-1];
  int          errors [0:CHAINS-1];
  int          checked [0:CHAINS-1];
  string       chain_file;
  int          longest;
  int          failures;
  int          seed;
  logic        expected;
  int          age;

  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    // Read the chain lengths and inversions that the trace found
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL (no +chains= file)");
      $fatal(1);
    end
    $readmemh(chain_file, chain_info);
    longest = 0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_info[c] >> 1;
      invert[c] = chain_info[c][0];
      errors[c] = 0;
      checked[c] = 0;
      if (length[c] == 0 || length[c] > MAX_LENGTH) begin
        $display("scan: chain %0d has no traced length", c);
        failures = failures + 1;
      end
      if (length[c] > longest)
        longest = length[c];
    end

    // Build the pattern of each chain
    seed = 7;
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < STREAM; t++)
        if (t < RANDOM_FROM / 2)
          stream[c][t] = (t == WALKING_ONE);
        else if (t < RANDOM_FROM)
          stream[c][t] = (t != WALKING_ZERO);
        else
          stream[c][t] = $random(seed) & 1;
    $display("scan: shifting %0d bits through %0d chains, the longest of %0d flops", STREAM, CHAINS, longest);

    // Shift and compare. After edge n, chain c shows the bit applied before edge n - length + 1.
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = stream[c][0];
    for (int n = 1; n <= longest + STREAM; n++) begin
      @(posedge core_clk);
      #1.0;
      for (int c = 0; c < CHAINS; c++) begin
        age = n - length[c];
        if (length[c] > 0 && age >= 0) begin
          expected = (age < STREAM ? stream[c][age] : 1'b0) ^ invert[c];
          checked[c] = checked[c] + 1;
          if (scan_out[c] !== expected) begin
            errors[c] = errors[c] + 1;
            if (errors[c] <= 3)
              $display("scan: chain %0d, shift %0d: scan_out is %b, expected %b", c, n, scan_out[c], expected);
          end
        end
        scan_in[c] = (n < STREAM) ? stream[c][n] : 1'b0;
      end
      if (n % 500 == 0)
        $display("scan: %0d shifts done", n);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong", c, length[c],
               invert[c] ? "inverting" : "not inverting", checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] == 0)
        failures = failures + 1;
    end
    if (failures != 0) begin
      $display("SCAN FAIL (%0d chains)", failures);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
