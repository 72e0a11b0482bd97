// Bank probes of the own bench

  initial begin
    bank_probes = 1'b1;
    compare_bytes = dut.u_bank0.CMP_BYTES;
    $display("own bench: banks built with CMP_BYTES %0d, output probes on", compare_bytes);
  end

  // Log each beat that a bank hands to the release arbiter
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (dut.u_bank0.out_valid && dut.u_bank0.out_ready)
        bank_beat(0, dut.u_bank0.out_last);
      if (dut.u_bank1.out_valid && dut.u_bank1.out_ready)
        bank_beat(1, dut.u_bank1.out_last);
      if (dut.u_bank2.out_valid && dut.u_bank2.out_ready)
        bank_beat(2, dut.u_bank2.out_last);
      if (dut.u_bank3.out_valid && dut.u_bank3.out_ready)
        bank_beat(3, dut.u_bank3.out_last);
    end
  end
