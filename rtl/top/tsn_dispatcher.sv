// Dispatcher to the four banks

module tsn_dispatcher
  import tsn_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_mode,

  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [1:0]         beat_kind,
  input  logic [63:0]        beat_desc,
  input  logic [255:0]       beat_data,
  input  logic               beat_last,
  input  logic               beat_start,
  input  logic               beat_lookup,
  input  logic               at_boundary,
  input  logic               fence_done,
  output logic               start_taken,

  input  logic               command_valid,
  input  logic [1:0]         command_kind,
  input  logic [9:0]         command_slot,
  input  logic [31:0]        command_seq,

  output logic               lookup_valid,
  output logic [7:0]         lookup_index,
  input  logic [31:0]        lookup_word,

  output logic [3:0]         in_valid,
  input  logic [3:0]         in_ready,
  output logic [3:0][1:0]    in_kind,
  output logic [3:0][63:0]   in_desc,
  output logic [3:0][1:0]    in_policy,
  output logic [3:0][255:0]  in_data,
  output logic [3:0]         in_last
);

  localparam int ENTRY_WIDTH = 2 + 64 + 256 + 1;
  localparam int SPINE_WIDTH = 2 + 2 + 64 + 256 + 1;

  logic [1:0]             since_start;
  logic                   spacing_ok;
  logic                   command_pending;
  logic [1:0]             pending_kind;
  logic [63:0]            pending_desc;
  logic                   command_clk;
  logic                   hold_starts;
  logic                   command_insert;
  logic                   beat_push;
  logic                   start_push;

  logic                   stage_in_valid;
  logic                   stage_in_ready;
  logic [ENTRY_WIDTH-1:0] stage_in_data;
  logic                   stage_valid;
  logic                   stage_pop;
  logic [1:0]             stage_kind;
  logic [63:0]            stage_desc;
  logic [255:0]           stage_data;
  logic                   stage_last;
  logic [1:0]             stage_bank;
  logic                   main_load;
  logic                   main_from_skid;
  logic                   skid_load;

  logic [3:0]             lookup_field;
  logic [1:0]             lookup_policy;
  logic [1:0]             main_policy;
  logic                   main_pending;
  logic [1:0]             skid_policy;
  logic                   skid_pending;
  logic [1:0]             stage_policy;
  logic [SPINE_WIDTH-1:0] spine_entry;
  logic [3:0]             spine_ready;
  logic [3:0]             unused_main_load;
  logic [3:0]             unused_main_from_skid;
  logic [3:0]             unused_skid_load;

  // Space operation starts three cycles apart
  assign spacing_ok = (since_start >= 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      since_start <= 2'd3;
    end else if (start_push) begin
      since_start <= 2'd0;
    end else if (since_start != 2'd3) begin
      since_start <= since_start + 2'd1;
    end
  end

  // Hold the pending slot command
  always_ff @(posedge clk) begin
    if (reset) begin
      command_pending <= 1'b0;
    end else if (command_valid) begin
      command_pending <= 1'b1;
    end else if (command_insert) begin
      command_pending <= 1'b0;
    end
  end

  tsn_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid || reset),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    pending_kind <= command_kind;
    pending_desc <= {12'd0, command_slot, 10'd0, command_seq};
  end

  // Insert a command in place of a segment start. Framing reports are not held back, because they
  // must follow their own segment.
  assign hold_starts = command_pending && fence_done;
  assign command_insert = hold_starts && at_boundary && spacing_ok && stage_in_ready;
  assign beat_ready = stage_in_ready && !command_insert
                      && (!beat_start || (spacing_ok && (!hold_starts || beat_kind == KIND_FRAMING)));
  assign beat_push = beat_valid && beat_ready;
  assign start_push = command_insert || (beat_push && beat_start);
  assign start_taken = start_push;

  assign stage_in_valid = command_insert || beat_push;
  assign stage_in_data = command_insert ? {pending_kind, pending_desc, 256'd0, 1'b1}
                                        : {beat_kind, beat_desc, beat_data, beat_last};

  // Look up the host policy
  assign lookup_valid = beat_push && beat_lookup;
  assign lookup_index = beat_desc[HOST_MSB:HOST_LSB+4];

  // Decode stage
  tsn_skid_stage #(
    .WIDTH (ENTRY_WIDTH)
  ) u_stage (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (stage_in_valid),
    .in_ready       (stage_in_ready),
    .in_data        (stage_in_data),
    .out_valid      (stage_valid),
    .out_ready      (stage_pop),
    .out_data       ({stage_kind, stage_desc, stage_data, stage_last}),
    .main_load      (main_load),
    .main_from_skid (main_from_skid),
    .skid_load      (skid_load)
  );

  // Keep the policy bits of a waiting entry, because the macro's word is valid only in the
  // cycle after the read
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_field <= beat_desc[HOST_LSB+3:HOST_LSB];
    end
  end

  assign lookup_policy = lookup_word[2*lookup_field+:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      main_pending <= 1'b0;
      skid_pending <= 1'b0;
    end else begin
      if (main_load) begin
        main_pending <= main_from_skid ? 1'b0 : lookup_valid;
      end else if (main_pending) begin
        main_pending <= 1'b0;
      end

      if (skid_load) begin
        skid_pending <= lookup_valid;
      end else if (skid_pending) begin
        skid_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && main_from_skid) begin
      main_policy <= skid_pending ? lookup_policy : skid_policy;
    end else if (main_load) begin
      main_policy <= 2'd0;
    end else if (main_pending) begin
      main_policy <= lookup_policy;
    end

    if (skid_load) begin
      skid_policy <= 2'd0;
    end else if (skid_pending) begin
      skid_policy <= lookup_policy;
    end
  end

  assign stage_policy = main_pending ? lookup_policy : main_policy;

  // Steer to the bank's spine
  assign stage_bank = stage_desc[BANK_MSB:BANK_LSB];

  assign spine_entry = {stage_kind, stage_policy, stage_desc, stage_data, stage_last};
  assign stage_pop = stage_valid && spine_ready[stage_bank];

  // Spine registers above each bank
  tsn_skid_stage #(
    .WIDTH (SPINE_WIDTH)
  ) u_spine0 (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (stage_valid && stage_bank == 2'd0),
    .in_ready       (spine_ready[0]),
    .in_data        (spine_entry),
    .out_valid      (in_valid[0]),
    .out_ready      (in_ready[0]),
    .out_data       ({in_kind[0], in_policy[0], in_desc[0], in_data[0], in_last[0]}),
    .main_load      (unused_main_load[0]),
    .main_from_skid (unused_main_from_skid[0]),
    .skid_load      (unused_skid_load[0])
  );

  tsn_skid_stage #(
    .WIDTH (SPINE_WIDTH)
  ) u_spine1 (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (stage_valid && stage_bank == 2'd1),
    .in_ready       (spine_ready[1]),
    .in_data        (spine_entry),
    .out_valid      (in_valid[1]),
    .out_ready      (in_ready[1]),
    .out_data       ({in_kind[1], in_policy[1], in_desc[1], in_data[1], in_last[1]}),
    .main_load      (unused_main_load[1]),
    .main_from_skid (unused_main_from_skid[1]),
    .skid_load      (unused_skid_load[1])
  );

  tsn_skid_stage #(
    .WIDTH (SPINE_WIDTH)
  ) u_spine2 (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (stage_valid && stage_bank == 2'd2),
    .in_ready       (spine_ready[2]),
    .in_data        (spine_entry),
    .out_valid      (in_valid[2]),
    .out_ready      (in_ready[2]),
    .out_data       ({in_kind[2], in_policy[2], in_desc[2], in_data[2], in_last[2]}),
    .main_load      (unused_main_load[2]),
    .main_from_skid (unused_main_from_skid[2]),
    .skid_load      (unused_skid_load[2])
  );

  tsn_skid_stage #(
    .WIDTH (SPINE_WIDTH)
  ) u_spine3 (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (1'b1),
    .in_valid       (stage_valid && stage_bank == 2'd3),
    .in_ready       (spine_ready[3]),
    .in_data        (spine_entry),
    .out_valid      (in_valid[3]),
    .out_ready      (in_ready[3]),
    .out_data       ({in_kind[3], in_policy[3], in_desc[3], in_data[3], in_last[3]}),
    .main_load      (unused_main_load[3]),
    .main_from_skid (unused_main_from_skid[3]),
    .skid_load      (unused_skid_load[3])
  );

endmodule
