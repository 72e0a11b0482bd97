// Skip flag miter

module miter (
  input logic              clk,
  input logic              reset,
  input logic              scan_mode,
  input logic [3:0]        out_valid,
  input logic [3:0][255:0] out_data,
  input logic [3:0]        out_last,
  input logic [3:0]        out_dvalid,
  input logic [3:0][63:0]  out_desc,
  input logic              rel_ready
);

  // Original
  logic [3:0]   a_out_ready, a_out_dready;
  logic         a_rel_valid, a_rel_last;
  logic [63:0]  a_rel_desc;
  logic [255:0] a_rel_data;
  logic [31:0]  a_verdicts;

  `GOLD a_arbiter (
    .clk (clk), .reset (reset), .scan_mode (scan_mode),
    .out_valid (out_valid), .out_ready (a_out_ready), .out_data (out_data), .out_last (out_last),
    .out_dvalid (out_dvalid), .out_dready (a_out_dready), .out_desc (out_desc),
    .rel_valid (a_rel_valid), .rel_ready (rel_ready), .rel_desc (a_rel_desc), .rel_data (a_rel_data),
    .rel_last (a_rel_last), .verdicts_count (a_verdicts)
  );

  // Mutant
  logic [3:0]   b_out_ready, b_out_dready;
  logic         b_rel_valid, b_rel_last;
  logic [63:0]  b_rel_desc;
  logic [255:0] b_rel_data;
  logic [31:0]  b_verdicts;

  `GATE b_arbiter (
    .clk (clk), .reset (reset), .scan_mode (scan_mode),
    .out_valid (out_valid), .out_ready (b_out_ready), .out_data (out_data), .out_last (out_last),
    .out_dvalid (out_dvalid), .out_dready (b_out_dready), .out_desc (out_desc),
    .rel_valid (b_rel_valid), .rel_ready (rel_ready), .rel_desc (b_rel_desc), .rel_data (b_rel_data),
    .rel_last (b_rel_last), .verdicts_count (b_verdicts)
  );

  // Choose the address of the mutated compare freely, once for the whole run. Each copy with a
  // mutation reads it, so one proof covers the compare of every address in bank 2's region.
  logic [4:0] mutant_address;

  always @(posedge clk)
    mutant_address <= mutant_address;

  // Give both copies the same staging read data. Their macros see the same pins in every cycle
  // up to the first difference that the assertion below would report, so two real macros with
  // the same contents would return the same data.
  always_comb begin
    assume (a_arbiter.u_staging.macro_read_data == b_arbiter.u_staging.macro_read_data);
  end

  // Start in reset from a state that the copies share, but for bank 2's skip flags, which are
  // not reset and may start different. The first cycle is the only one with a fixed input.
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // Compare every output and every staging macro pin
  logic same;

  always_comb begin
    same = {a_out_ready, a_out_dready, a_rel_valid, a_rel_last, a_rel_desc, a_rel_data, a_verdicts}
           == {b_out_ready, b_out_dready, b_rel_valid, b_rel_last, b_rel_desc, b_rel_data, b_verdicts}
           && {a_arbiter.u_staging.chip_enable, a_arbiter.u_staging.macro_write,
               a_arbiter.u_staging.macro_address, a_arbiter.u_staging.write_data}
              == {b_arbiter.u_staging.chip_enable, b_arbiter.u_staging.macro_write,
                  b_arbiter.u_staging.macro_address, b_arbiter.u_staging.write_data};
  end

  // Every register of the two copies but bank 2's skip flags
  logic state_same;

  always_comb begin
    state_same = {a_arbiter.busy, a_arbiter.current, a_arbiter.current_desc, a_arbiter.first_pending,
                  a_arbiter.read_pending, a_arbiter.read_first, a_arbiter.read_last, a_arbiter.count,
                  a_arbiter.write_pointer, a_arbiter.read_pointer, a_arbiter.lead, a_arbiter.last_flags,
                  a_arbiter.skip_flags[127:96], a_arbiter.skip_flags[63:0], a_arbiter.skip_count,
                  a_arbiter.last_writer, a_arbiter.u_staging.read_odd,
                  a_arbiter.u_return0.desc_valid, a_arbiter.u_return0.desc_ready_q, a_arbiter.u_return0.desc,
                  a_arbiter.u_return0.u_beats.main_valid, a_arbiter.u_return0.u_beats.skid_valid,
                  a_arbiter.u_return0.u_beats.ready_q, a_arbiter.u_return0.u_beats.main_data,
                  a_arbiter.u_return0.u_beats.skid_data,
                  a_arbiter.u_return1.desc_valid, a_arbiter.u_return1.desc_ready_q, a_arbiter.u_return1.desc,
                  a_arbiter.u_return1.u_beats.main_valid, a_arbiter.u_return1.u_beats.skid_valid,
                  a_arbiter.u_return1.u_beats.ready_q, a_arbiter.u_return1.u_beats.main_data,
                  a_arbiter.u_return1.u_beats.skid_data,
                  a_arbiter.u_return2.desc_valid, a_arbiter.u_return2.desc_ready_q, a_arbiter.u_return2.desc,
                  a_arbiter.u_return2.u_beats.main_valid, a_arbiter.u_return2.u_beats.skid_valid,
                  a_arbiter.u_return2.u_beats.ready_q, a_arbiter.u_return2.u_beats.main_data,
                  a_arbiter.u_return2.u_beats.skid_data,
                  a_arbiter.u_return3.desc_valid, a_arbiter.u_return3.desc_ready_q, a_arbiter.u_return3.desc,
                  a_arbiter.u_return3.u_beats.main_valid, a_arbiter.u_return3.u_beats.skid_valid,
                  a_arbiter.u_return3.u_beats.ready_q, a_arbiter.u_return3.u_beats.main_data,
                  a_arbiter.u_return3.u_beats.skid_data,
                  a_arbiter.u_pins.main_valid, a_arbiter.u_pins.main_data, a_arbiter.u_pins.slot_valid,
                  a_arbiter.u_pins.slot0_data, a_arbiter.u_pins.slot1_data, a_arbiter.u_pins.write_slot,
                  a_arbiter.u_pins.read_slot, a_arbiter.u_verdicts.count}
                 == {b_arbiter.busy, b_arbiter.current, b_arbiter.current_desc, b_arbiter.first_pending,
                     b_arbiter.read_pending, b_arbiter.read_first, b_arbiter.read_last, b_arbiter.count,
                     b_arbiter.write_pointer, b_arbiter.read_pointer, b_arbiter.lead, b_arbiter.last_flags,
                     b_arbiter.skip_flags[127:96], b_arbiter.skip_flags[63:0], b_arbiter.skip_count,
                     b_arbiter.last_writer, b_arbiter.u_staging.read_odd,
                     b_arbiter.u_return0.desc_valid, b_arbiter.u_return0.desc_ready_q, b_arbiter.u_return0.desc,
                     b_arbiter.u_return0.u_beats.main_valid, b_arbiter.u_return0.u_beats.skid_valid,
                     b_arbiter.u_return0.u_beats.ready_q, b_arbiter.u_return0.u_beats.main_data,
                     b_arbiter.u_return0.u_beats.skid_data,
                     b_arbiter.u_return1.desc_valid, b_arbiter.u_return1.desc_ready_q, b_arbiter.u_return1.desc,
                     b_arbiter.u_return1.u_beats.main_valid, b_arbiter.u_return1.u_beats.skid_valid,
                     b_arbiter.u_return1.u_beats.ready_q, b_arbiter.u_return1.u_beats.main_data,
                     b_arbiter.u_return1.u_beats.skid_data,
                     b_arbiter.u_return2.desc_valid, b_arbiter.u_return2.desc_ready_q, b_arbiter.u_return2.desc,
                     b_arbiter.u_return2.u_beats.main_valid, b_arbiter.u_return2.u_beats.skid_valid,
                     b_arbiter.u_return2.u_beats.ready_q, b_arbiter.u_return2.u_beats.main_data,
                     b_arbiter.u_return2.u_beats.skid_data,
                     b_arbiter.u_return3.desc_valid, b_arbiter.u_return3.desc_ready_q, b_arbiter.u_return3.desc,
                     b_arbiter.u_return3.u_beats.main_valid, b_arbiter.u_return3.u_beats.skid_valid,
                     b_arbiter.u_return3.u_beats.ready_q, b_arbiter.u_return3.u_beats.main_data,
                     b_arbiter.u_return3.u_beats.skid_data,
                     b_arbiter.u_pins.main_valid, b_arbiter.u_pins.main_data, b_arbiter.u_pins.slot_valid,
                     b_arbiter.u_pins.slot0_data, b_arbiter.u_pins.slot1_data, b_arbiter.u_pins.write_slot,
                     b_arbiter.u_pins.read_slot, b_arbiter.u_verdicts.count};
  end

  // Bank 2's region in the original. Its live addresses are the count addresses from the read
  // pointer on, and the write pointer follows the last of them.
  logic [31:0] gold_flags;
  logic [31:0] gate_flags;
  logic [5:0]  live_count;
  logic [4:0]  read_at;

  assign gold_flags = a_arbiter.skip_flags[95:64];
  assign gate_flags = b_arbiter.skip_flags[95:64];
  assign live_count = a_arbiter.count[2];
  assign read_at = a_arbiter.read_pointer[2];

  // State what the original keeps in the region. The read pointer rests on an address that was
  // written, and a skipped address is followed by its write, so two flags in a row are never
  // set. The count stays within the region and matches the distance between the pointers.
  logic region_ok;

  always_comb begin
    region_ok = live_count <= 6'd32 && a_arbiter.write_pointer[2] == read_at + live_count[4:0];
    if (live_count != 6'd0 && gold_flags[read_at])
      region_ok = 1'b0;
    for (int i = 0; i < 32; i++)
      if (6'(i) < live_count && gold_flags[5'(read_at + 5'(i))]
          && (6'(i + 1) >= live_count || gold_flags[5'(read_at + 5'(i + 1))]))
        region_ok = 1'b0;
  end

  // Relate the flags of the two copies. They agree at every live address after the read
  // pointer, where the read may consult them, except at the write that follows a skipped
  // address. The read consults that flag only from the skipped address, which it steps over.
  logic flags_related;

  always_comb begin
    flags_related = 1'b1;
    for (int i = 1; i < 32; i++)
      if (6'(i) < live_count && gold_flags[5'(read_at + 5'(i))] != gate_flags[5'(read_at + 5'(i))]
          && !gold_flags[5'(read_at + 5'(i - 1))])
        flags_related = 1'b0;
  end

  // Note a live flag that the copies hold differently
  logic live_differ;

  always_comb begin
    live_differ = 1'b0;
    for (int i = 1; i < 32; i++)
      if (6'(i) < live_count && gold_flags[5'(read_at + 5'(i))] != gate_flags[5'(read_at + 5'(i))])
        live_differ = 1'b1;
  end

  // Check in every step of the model, which is one clock cycle
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (state_same);
    end
`ifdef PINS_ONLY
    assert (same);
`else
    assert (same && state_same && (!started || (region_ok && flags_related)));
`endif
`ifdef STALE
    // Reach a differing live flag while the region is read, to show that the exception in the
    // relation is used
    cover (started && live_differ && a_arbiter.read_bank[2]);
`endif
  end

endmodule
