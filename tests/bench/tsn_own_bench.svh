// Bank probes of the own bench

  initial begin
    bank_probes = 1'b1;
    compare_bytes = dut.u_bank0.CMP_BYTES;
    $display("own bench: banks built with CMP_BYTES %0d, output probes on", compare_bytes);
  end

  // Log each beat that a bank hands to the release arbiter, and each cycle that the arbiter holds one
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      bank_port(0, dut.u_bank0.out_valid, dut.u_bank0.out_ready, dut.u_bank0.out_last);
      bank_port(1, dut.u_bank1.out_valid, dut.u_bank1.out_ready, dut.u_bank1.out_last);
      bank_port(2, dut.u_bank2.out_valid, dut.u_bank2.out_ready, dut.u_bank2.out_last);
      bank_port(3, dut.u_bank3.out_valid, dut.u_bank3.out_ready, dut.u_bank3.out_last);
    end
  end
