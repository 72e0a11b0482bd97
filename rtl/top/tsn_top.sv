// Normalizer top level

module tsn_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [63:0]  seg_desc,
  input  logic [255:0] seg_data,
  input  logic         seg_last,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [63:0]  rel_desc,
  output logic [255:0] rel_data,
  output logic         rel_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic              core_reset;
  logic              reg_reset_core;
  logic              reg_reset;
  logic              core_reset_reg;
  logic [3:0]        bank_rst_n;

  // Input stage to dispatcher
  logic              seg_ready_q;
  logic              beat_valid;
  logic              beat_ready;
  logic [1:0]        beat_kind;
  logic [63:0]       beat_desc;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              beat_start;
  logic              beat_lookup;
  logic              at_boundary;
  logic              start_taken;
  logic              fence_arm;
  logic              fence_done;
  logic [31:0]       segments_count;
  logic [31:0]       framing_count;

  // Policy table
  logic              traffic_enable;
  logic              lookup_valid;
  logic [7:0]        lookup_index;
  logic [31:0]       policy_word;
  logic              policy_request;
  logic              policy_write;
  logic [7:0]        policy_index;
  logic [31:0]       policy_wdata;
  logic              policy_grant;

  // Slot commands
  logic              command_valid;
  logic [1:0]        command_kind;
  logic [9:0]        command_slot;
  logic [31:0]       command_seq;

  // Bank ports
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][1:0]   in_kind;
  logic [3:0][63:0]  in_desc;
  logic [3:0][1:0]   in_policy;
  logic [3:0][255:0] in_data;
  logic [3:0]        in_last;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][255:0] out_data;
  logic [3:0]        out_last;
  logic [3:0]        out_dvalid;
  logic [3:0]        out_dready;
  logic [3:0][63:0]  out_desc;
  logic [3:0]        rb_read;
  logic [9:0]        rb_addr;
  logic [3:0]        rb_rvalid;
  logic [3:0][31:0]  rb_rdata;
  logic [3:0]        rb_cmd_done;
  logic [3:0]        rb_rvalid_q;
  logic [3:0][31:0]  rb_rdata_q;

  // Release bus and register handshake
  logic              rel_valid_q;
  logic [31:0]       verdicts_count;
  logic              xfer_req;
  logic              xfer_write;
  logic [11:0]       xfer_addr;
  logic [31:0]       xfer_wdata;
  logic              xfer_ack;
  logic [31:0]       xfer_rdata;
  logic [3:0]        unused_scan_in;

  tsn_reset_ctrl u_reset (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .core_reset     (core_reset),
    .reg_reset_core (reg_reset_core),
    .reg_reset      (reg_reset),
    .core_reset_reg (core_reset_reg),
    .bank_rst_n     (bank_rst_n)
  );

  tsn_input_stage u_input (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_mode      (scan_mode),
    .traffic_enable (traffic_enable),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready_q),
    .seg_desc       (seg_desc),
    .seg_data       (seg_data),
    .seg_last       (seg_last),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_kind      (beat_kind),
    .beat_desc      (beat_desc),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_start     (beat_start),
    .beat_lookup    (beat_lookup),
    .at_boundary    (at_boundary),
    .start_taken    (start_taken),
    .fence_arm      (fence_arm),
    .fence_done     (fence_done),
    .segments_count (segments_count),
    .framing_count  (framing_count)
  );

  tsn_policy_table u_policy (
    .clk            (core_clk),
    .reset          (core_reset),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .read_word      (policy_word),
    .access_request (policy_request),
    .access_write   (policy_write),
    .access_index   (policy_index),
    .access_wdata   (policy_wdata),
    .access_grant   (policy_grant),
    .sweep_done     (traffic_enable)
  );

  tsn_dispatcher u_dispatch (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_desc     (beat_desc),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_start    (beat_start),
    .beat_lookup   (beat_lookup),
    .at_boundary   (at_boundary),
    .fence_done    (fence_done),
    .start_taken   (start_taken),
    .command_valid (command_valid),
    .command_kind  (command_kind),
    .command_slot  (command_slot),
    .command_seq   (command_seq),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_word   (policy_word),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_kind       (in_kind),
    .in_desc       (in_desc),
    .in_policy     (in_policy),
    .in_data       (in_data),
    .in_last       (in_last)
  );

  tsn_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[0]),
    .in_valid    (in_valid[0]),
    .in_ready    (in_ready[0]),
    .in_kind     (in_kind[0]),
    .in_desc     (in_desc[0]),
    .in_policy   (in_policy[0]),
    .in_data     (in_data[0]),
    .in_last     (in_last[0]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_data    (out_data[0]),
    .out_last    (out_last[0]),
    .out_dvalid  (out_dvalid[0]),
    .out_dready  (out_dready[0]),
    .out_desc    (out_desc[0]),
    .rb_read     (rb_read[0]),
    .rb_addr     (rb_addr),
    .rb_rvalid   (rb_rvalid[0]),
    .rb_rdata    (rb_rdata[0]),
    .rb_cmd_done (rb_cmd_done[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  tsn_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[1]),
    .in_valid    (in_valid[1]),
    .in_ready    (in_ready[1]),
    .in_kind     (in_kind[1]),
    .in_desc     (in_desc[1]),
    .in_policy   (in_policy[1]),
    .in_data     (in_data[1]),
    .in_last     (in_last[1]),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_data    (out_data[1]),
    .out_last    (out_last[1]),
    .out_dvalid  (out_dvalid[1]),
    .out_dready  (out_dready[1]),
    .out_desc    (out_desc[1]),
    .rb_read     (rb_read[1]),
    .rb_addr     (rb_addr),
    .rb_rvalid   (rb_rvalid[1]),
    .rb_rdata    (rb_rdata[1]),
    .rb_cmd_done (rb_cmd_done[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  tsn_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[2]),
    .in_valid    (in_valid[2]),
    .in_ready    (in_ready[2]),
    .in_kind     (in_kind[2]),
    .in_desc     (in_desc[2]),
    .in_policy   (in_policy[2]),
    .in_data     (in_data[2]),
    .in_last     (in_last[2]),
    .out_valid   (out_valid[2]),
    .out_ready   (out_ready[2]),
    .out_data    (out_data[2]),
    .out_last    (out_last[2]),
    .out_dvalid  (out_dvalid[2]),
    .out_dready  (out_dready[2]),
    .out_desc    (out_desc[2]),
    .rb_read     (rb_read[2]),
    .rb_addr     (rb_addr),
    .rb_rvalid   (rb_rvalid[2]),
    .rb_rdata    (rb_rdata[2]),
    .rb_cmd_done (rb_cmd_done[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  tsn_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[3]),
    .in_valid    (in_valid[3]),
    .in_ready    (in_ready[3]),
    .in_kind     (in_kind[3]),
    .in_desc     (in_desc[3]),
    .in_policy   (in_policy[3]),
    .in_data     (in_data[3]),
    .in_last     (in_last[3]),
    .out_valid   (out_valid[3]),
    .out_ready   (out_ready[3]),
    .out_data    (out_data[3]),
    .out_last    (out_last[3]),
    .out_dvalid  (out_dvalid[3]),
    .out_dready  (out_dready[3]),
    .out_desc    (out_desc[3]),
    .rb_read     (rb_read[3]),
    .rb_addr     (rb_addr),
    .rb_rvalid   (rb_rvalid[3]),
    .rb_rdata    (rb_rdata[3]),
    .rb_cmd_done (rb_cmd_done[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Register each bank's readback in a stage of its own, ahead of the register core's select
  for (genvar bank = 0; bank < 4; bank++) begin : g_sideband
    tsn_sideband_stage u_stage (
      .clk         (core_clk),
      .reset       (core_reset),
      .bank_rvalid (rb_rvalid[bank]),
      .bank_rdata  (rb_rdata[bank]),
      .rvalid      (rb_rvalid_q[bank]),
      .rdata       (rb_rdata_q[bank])
    );
  end

  tsn_release_arbiter u_release (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_mode      (scan_mode),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_dvalid     (out_dvalid),
    .out_dready     (out_dready),
    .out_desc       (out_desc),
    .rel_valid      (rel_valid_q),
    .rel_ready      (rel_ready),
    .rel_desc       (rel_desc),
    .rel_data       (rel_data),
    .rel_last       (rel_last),
    .verdicts_count (verdicts_count)
  );

  assign seg_ready = seg_ready_q;
  assign rel_valid = rel_valid_q;

  tsn_reg_port u_reg_port (
    .clk        (reg_clk),
    .reset      (reg_reset),
    .core_reset (core_reset_reg),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  tsn_reg_core u_reg_core (
    .clk            (core_clk),
    .reset          (core_reset),
    .reg_reset      (reg_reset_core),
    .traffic_enable (traffic_enable),
    .xfer_req       (xfer_req),
    .xfer_write     (xfer_write),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .policy_request (policy_request),
    .policy_write   (policy_write),
    .policy_index   (policy_index),
    .policy_wdata   (policy_wdata),
    .policy_grant   (policy_grant),
    .policy_word    (policy_word),
    .fence_arm      (fence_arm),
    .fence_done     (fence_done),
    .command_valid  (command_valid),
    .command_kind   (command_kind),
    .command_slot   (command_slot),
    .command_seq    (command_seq),
    .segments_count (segments_count),
    .framing_count  (framing_count),
    .verdicts_count (verdicts_count),
    .rb_read        (rb_read),
    .rb_addr        (rb_addr),
    .rb_rvalid      (rb_rvalid_q),
    .rb_rdata       (rb_rdata_q),
    .rb_cmd_done    (rb_cmd_done)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in = scan_in[19:16];

endmodule
