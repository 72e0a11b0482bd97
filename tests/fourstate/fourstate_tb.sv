// Four-state reset check of tsn_top

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 1.1198;
  localparam real REG_PERIOD_NS = 10.0;

  // The handshake outputs must be known once the retimed reset has reached
  // them, which the specification bounds at four core and three register
  // edges. The data registers of the release pins, rel_last among them, have
  // no reset and are judged from the release of core_rst_n.
  localparam int CORE_ACT_EDGES = 4;
  localparam int REG_ACT_EDGES = 3;

  localparam int ACCESS_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 4000;

  logic         core_clk;
  logic         core_rst_n;
  logic         seg_valid;
  logic         seg_ready;
  logic [63:0]  seg_desc;
  logic [255:0] seg_data;
  logic         seg_last;
  logic         rel_valid;
  logic         rel_ready;
  logic [63:0]  rel_desc;
  logic [255:0] rel_data;
  logic         rel_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  tsn_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_desc   (seg_desc),
    .seg_data   (seg_data),
    .seg_last   (seg_last),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_desc   (rel_desc),
    .rel_data   (rel_data),
    .rel_last   (rel_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the clocks, the register clock offset so that the two drift apart
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // Count edges since the reset was asserted
  logic reset_asserted;
  logic reset_released;
  int   core_edges;
  int   reg_edges;
  int   failures;
  int   core_samples;
  int   reg_samples;
  int   release_samples;

  initial begin
    reset_asserted = 1'b0;
    reset_released = 1'b0;
    core_edges = 0;
    reg_edges = 0;
    failures = 0;
    core_samples = 0;
    reg_samples = 0;
    release_samples = 0;
  end

  always @(posedge core_clk)
    if (reset_asserted)
      core_edges <= core_edges + 1;

  always @(posedge reg_clk)
    if (reset_asserted)
      reg_edges <= reg_edges + 1;

  task automatic report_failure(input string what);
    failures = failures + 1;
    if (failures <= 20)
      $display("fourstate: FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // Judge the core outputs in the middle of every cycle
  always @(negedge core_clk) begin
    if (core_edges >= CORE_ACT_EDGES) begin
      core_samples = core_samples + 1;
      if (^seg_ready === 1'bx)
        report_failure($sformatf("seg_ready is %b", seg_ready));
      if (^rel_valid === 1'bx)
        report_failure($sformatf("rel_valid is %b", rel_valid));
      if (reset_released && ^rel_last === 1'bx)
        report_failure($sformatf("rel_last is %b", rel_last));
      if (rel_valid === 1'b1)
        release_samples = release_samples + 1;
      if (rel_valid === 1'b1 && ^rel_desc === 1'bx)
        report_failure($sformatf("rel_desc is %h while rel_valid", rel_desc));
      if (rel_valid === 1'b1 && ^rel_data === 1'bx)
        report_failure("rel_data holds X or Z while rel_valid");
    end
  end

  // Judge the register port in the middle of every register cycle
  always @(negedge reg_clk) begin
    if (reg_edges >= REG_ACT_EDGES) begin
      reg_samples = reg_samples + 1;
      if (^reg_ack === 1'bx)
        report_failure($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        report_failure($sformatf("reg_rdata is %h while reg_ack", reg_rdata));
    end
  end

  // Run one four-phase access and return the read data
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1)
      report_failure($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0)
      report_failure($sformatf("reg_ack stays high after address %h", address));
  endtask

  // Read one counter and expect a known value
  task automatic check_counter(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;

    register_access(1'b0, address, 32'd0, value);
    if (^value === 1'bx)
      report_failure($sformatf("%s (%h) reads %h", name, address, value));
    else if (value !== expected)
      report_failure($sformatf("%s (%h) reads %0d, expected %0d", name, address, value, expected));
  endtask

  // Send one segment on the segment bus
  task automatic send_segment(input logic [9:0] slot, input logic [31:0] seq, input logic [9:0] length);
    int beats;
    int waited;

    beats = (length == 0) ? 1 : (int'(length) + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      seg_valid <= 1'b1;
      seg_desc <= {12'd3, slot, length, seq};
      seg_data <= {8{$urandom}};
      seg_last <= (beat == beats - 1);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited = waited + 1;
      end while (seg_ready !== 1'b1 && waited < ACCESS_TIMEOUT);
      if (seg_ready !== 1'b1)
        report_failure($sformatf("seg_ready stays low for slot %0d", slot));
    end
    seg_valid <= 1'b0;
    seg_last <= 1'b0;
  endtask

  // Count verdicts, and toggle rel_ready once traffic is allowed
  logic release_enable;
  logic release_first;
  int   verdicts_seen;

  initial begin
    release_enable = 1'b0;
    release_first = 1'b1;
    verdicts_seen = 0;
  end

  always @(posedge core_clk) begin
    if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
      if (release_first)
        verdicts_seen <= verdicts_seen + 1;
      release_first <= (rel_last === 1'b1);
    end
    rel_ready <= release_enable && ($urandom % 4 != 0);
  end

  string       bank_names [8];
  logic [31:0] value;
  int          waited;
  int          seed;

  initial begin
    bank_names = '{"VERDICTS", "RELEASES", "DUPLICATES", "BUFFERED", "DROP_RANGES", "DROP_SPACE",
                   "MISMATCHES", "OCCUPANCY"};

    // Hold every input known, rel_ready low, and start with both resets asserted
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    seg_valid = 1'b0;
    seg_desc = 64'd0;
    seg_data = 256'd0;
    seg_last = 1'b0;
    rel_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    seed = 1;
    value = $urandom(seed);

    #2;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_asserted = 1'b1;
    $display("fourstate: both resets asserted at %0.1f ns", $realtime);

    // Release after the specified minimum length of 30 ns
    #30;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_released = 1'b1;
    $display("fourstate: resets released at %0.1f ns, %0d core and %0d register edges in reset",
             $realtime, core_edges, reg_edges);

    // Wait for the table sweep, which holds the first access
    register_access(1'b0, 12'h100, 32'd0, value);
    $display("fourstate: STATUS reads %h at %0.1f ns", value, $realtime);
    if (value[0] !== 1'b1)
      report_failure($sformatf("STATUS bit 0 is %b after the sweep", value[0]));

    // Read every counter right after the sweep
    check_counter(12'h110, "SEGMENTS", 32'd0);
    check_counter(12'h111, "FRAMING", 32'd0);
    check_counter(12'h112, "VERDICTS", 32'd0);
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 8; k++)
        check_counter(12'h120 + 12'(8 * b + k), $sformatf("bank %0d %s", b, bank_names[k]), 32'd0);
    $display("fourstate: 35 counters read at %0.1f ns, %0d failures so far", $realtime, failures);

    // Run a little traffic through every bank, with rel_ready toggling
    release_enable = 1'b1;
    @(posedge core_clk);
    send_segment(10'd5, 32'd1000, 10'd64);
    send_segment(10'd5, 32'd1100, 10'd40);
    send_segment(10'd5, 32'd1064, 10'd36);
    send_segment(10'd300, 32'd7, 10'd0);
    send_segment(10'd600, 32'hFFFF_FFF0, 10'd100);
    send_segment(10'd900, 32'd50, 10'd32);
    send_segment(10'd900, 32'd40, 10'd20);
    $display("fourstate: 7 segments sent at %0.1f ns", $realtime);

    waited = 0;
    while (verdicts_seen < 8 && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    $display("fourstate: %0d verdicts released at %0.1f ns", verdicts_seen, $realtime);
    if (verdicts_seen != 8)
      report_failure($sformatf("%0d verdicts released, expected 8", verdicts_seen));
    check_counter(12'h110, "SEGMENTS", 32'd7);
    check_counter(12'h112, "VERDICTS", 32'd8);

    // Let a few more cycles pass with outputs judged
    repeat (50) @(posedge core_clk);
    $display("fourstate: %0d core samples, %0d of them with rel_valid, and %0d register samples judged",
             core_samples, release_samples, reg_samples);
    if (core_samples == 0 || reg_samples == 0 || release_samples == 0)
      report_failure("no sample was judged");
    if (failures != 0) begin
      $display("FOURSTATE FAIL (%0d failures)", failures);
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("fourstate: watchdog expired");
    $display("FOURSTATE FAIL (watchdog)");
    $fatal(1);
  end

endmodule
