// Normalizer top-level testbench

module tsn_tb;

  import tsn_pkg::*;
  import tsn_ref_pkg::*;
  import tsn_tb_pkg::*;

  // Ports of the design
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [63:0]  seg_desc = '0;
  logic [255:0] seg_data = '0;
  logic         seg_last = 1'b0;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
  logic [63:0]  rel_desc;
  logic [255:0] rel_data;
  logic         rel_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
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

  localparam real    REG_PERIOD = 10.0;
  localparam real    RESET_NS = 30.0;

  // Tasks drive the register port just after the clock edge, because Verilator runs
  // nonblocking assignments of initial-block tasks as blocking ones.
  localparam real    DRIVE_DELAY = 0.05;
  localparam longint CYCLE_LIMIT = 200000;

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 1.1198;
  real    reg_phase = 3.3;
  longint cycle = 0;
  int     errors = 0;

  // Mirrors of the design state that the bench keeps itself
  tsn_bank_checker checkers[BANKS];
  bit [31:0]       policy_table[256];
  bit [31:0]       cmd_seq_value = '0;
  longint          segments_accepted = 0;
  longint          framing_errors = 0;
  longint          verdicts_sent = 0;
  bit [31:0]       flow_next[1024];
  int              flow_host[1024];
  bit [31:0]       flow_epoch[1024];

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int total_errors();
    int count;
    count = errors;
    foreach (checkers[b])
      count += checkers[b].errors;
    if (ack_checker != null)
      count += ack_checker.errors;
    return count;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Hold the design's assertions off until the first reset has reached its
  // registers, because from a random start the state before it means nothing
  initial begin
    $assertoff(0, dut);
    @(posedge core_rst_n);
    $asserton(0, dut);
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase = 1.3 + 0.77 * real'(seed % 11);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_now();
    end
  end

  // Stream bytes follow from slot, sequence number and an epoch
  function automatic byte unsigned stream_byte(int slot, bit [31:0] x);
    bit [31:0] h;
    h = (x * 32'h9E37_79B1) ^ (32'(slot) * 32'h85EB_CA6B) ^ flow_epoch[slot];
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  function automatic tsn_seg_item segment(int slot, bit [31:0] seq, int length);
    tsn_seg_item item;
    item = new({12'(flow_host[slot]), 10'(slot), 10'(length), seq});
    for (int i = 0; i < length; i++)
      item.payload.push_back(stream_byte(slot, seq + 32'(i)));
    return item;
  endfunction

  function automatic void corrupt(tsn_seg_item item, int count);
    for (int i = 0; i < count && item.payload.size() > 0; i++) begin
      int where;
      where = pick(0, item.payload.size() - 1);
      item.payload[where] = item.payload[where] ^ 8'(pick(1, 255));
    end
  endfunction

  function automatic bit [1:0] policy_of(int host);
    return policy_table[host / 16][2 * (host % 16) +: 2];
  endfunction

  // Segment bus driver
  tsn_seg_item send_queue[$];
  tsn_seg_item current = null;
  int          current_beat = 0;
  int          gap_left = 0;
  longint      first_beats = 0;
  longint      bank_first_beats[BANKS];

  // Handshake cycles of first beats, kept for the protocol-model cases
  longint      accept_cycles[$];
  int          accept_slots[$];
  longint      last_accept_cycle = 0;
  bit          keep_logs = 1'b0;

  // Register windows, opened at a request and closed at its acknowledge
  bit          command_window = 0;
  int          command_bank = 0;
  bit          policy_window = 0;
  int          policy_word = 0;
  bit [31:0]   policy_written = '0;

  // Register master state
  bit          access_busy = 1'b0;
  bit          access_hit_by_reset = 1'b0;
  bit          access_read = 1'b0;
  int          access_opcode = 0;
  int          access_slot = 0;
  bit          access_lingers = 1'b0;

  function automatic logic [255:0] beat_data(tsn_seg_item item, int beat);
    logic [255:0] data;
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      int i;
      i = beat * BEAT_BYTES + lane;
      data[8 * lane +: 8] = i < item.length() ? item.payload[i] : 8'($urandom);
    end
    return data;
  endfunction

  function automatic void segment_accepted(tsn_seg_item item);
    int        bank;
    int        host;
    bit [1:0]  now_bits;
    bit [1:0]  new_bits;
    bank = int'(item.desc[BANK_MSB:BANK_LSB]);
    host = int'(item.desc[HOST_MSB:HOST_LSB]);
    now_bits = policy_of(host);
    new_bits = now_bits;
    if (policy_window && host / 16 == policy_word)
      new_bits = policy_written[2 * (host % 16) +: 2];
    segments_accepted++;
    bank_first_beats[bank]++;
    last_accept_cycle = cycle;
    if (keep_logs) begin
      accept_cycles.push_back(cycle);
      accept_slots.push_back(int'(item.desc[SLOT_MSB:SLOT_LSB]));
    end
    if (item.framing_error())
      framing_errors++;
    checkers[bank].segment(item.desc, now_bits, new_bits, command_window && command_bank == bank, item.seen_payload(),
                           cycle, item.framing_error());
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      seg_valid <= 1'b0;
      current = null;
      current_beat = 0;
    end else begin
      if (seg_valid && seg_ready && current != null) begin
        if (current_beat == 0) begin
          first_beats++;
          current.first_cycle = cycle;
          segment_accepted(current);
        end
        current.last_cycle = cycle;
        current_beat++;
        if (current_beat == current.beats)
          current = null;
      end
      if (!(seg_valid && !seg_ready)) begin
        if (current == null && send_queue.size() > 0) begin
          current = send_queue.pop_front();
          current_beat = 0;
          gap_left = current.gap;
        end
        if (current != null && gap_left > 0) begin
          gap_left--;
          drive_idle();
        end else if (current != null && current_beat > 0 && chance(current.bubble_percent)) begin
          drive_idle();
        end else if (current != null) begin
          seg_valid <= 1'b1;
          seg_desc <= current_beat == 0 ? current.desc : {$urandom, $urandom};
          seg_data <= beat_data(current, current_beat);
          seg_last <= current_beat == current.beats - 1;
        end else begin
          drive_idle();
        end
      end
    end
  end

  task automatic drive_idle();
    seg_valid <= 1'b0;
    seg_desc <= {$urandom, $urandom};
    seg_data <= {8{$urandom}};
    seg_last <= 1'($urandom);
  endtask

  function automatic bit driver_idle();
    return current == null && send_queue.size() == 0;
  endfunction

  function automatic void send(tsn_seg_item item);
    send_queue.push_back(item);
  endfunction

  // Release bus ready
  int ready_percent = 100;
  bit ready_low = 1'b1;

  always @(posedge core_clk)
    rel_ready <= !ready_low && chance(ready_percent);

  // Release bus monitor
  tsn_verdict   release_now = null;
  int           release_beat = 0;
  int           release_beats = 0;
  longint       beats_released = 0;
  tsn_verdict   release_log[$];
  longint       last_release_cycle = 0;
  longint       flag_counts[12];
  longint       mark_count = -1;
  longint       mark_cycle = 0;
  bit           held = 1'b0;
  bit           held_first = 1'b0;
  logic [63:0]  held_desc = '0;
  logic [255:0] held_data = '0;
  logic         held_last = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_now = null;
      release_beat = 0;
      held = 1'b0;
    end else begin
      if (held) begin
        if (!rel_valid)
          fail("rel_valid fell before its transfer");
        else if (rel_data != held_data || rel_last != held_last || (held_first && rel_desc != held_desc))
          fail("release bus changed while rel_ready was low");
      end
      held = rel_valid && !rel_ready;
      held_first = release_now == null;
      held_desc = rel_desc;
      held_data = rel_data;
      held_last = rel_last;
      if (rel_valid && rel_ready)
        release_taken();
    end
  end

  function automatic void release_taken();
    int remaining;
    if (release_now == null) begin
      release_now = new();
      release_now.desc = rel_desc;
      release_now.stamp = cycle;
      release_beat = 0;
      release_beats = (release_now.length() + BEAT_BYTES - 1) / BEAT_BYTES;
      if (release_beats == 0)
        release_beats = 1;
    end
    remaining = release_now.length() - release_beat * BEAT_BYTES;
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      if (lane < remaining)
        release_now.data.push_back(rel_data[8 * lane +: 8]);
      else if (rel_data[8 * lane +: 8] != 8'h00) begin
        fail($sformatf("release %s beat %0d: lane %0d beyond the length is %02h", release_now.image(), release_beat,
                       lane, rel_data[8 * lane +: 8]));
        break;
      end
    end
    if (rel_last != (release_beat == release_beats - 1))
      fail($sformatf("release %s: rel_last is %0d on beat %0d of %0d", release_now.image(), rel_last, release_beat,
                     release_beats));
    release_beat++;
    beats_released++;
    last_release_cycle = cycle;
    if (beats_released == mark_count)
      mark_cycle = cycle;
    if (rel_last || release_beat == release_beats) begin
      release_now.finish = cycle;
      release_now.ordinal = bank_verdicts_seen[release_now.desc[BANK_MSB:BANK_LSB]]++;
      verdicts_sent++;
      for (int f = 0; f < 12; f++)
        flag_counts[f] += longint'(release_now.desc[FLAG_LSB + f]);
      checkers[release_now.desc[BANK_MSB:BANK_LSB]].observe(release_now);
      if (keep_logs)
        release_log.push_back(release_now);
      release_now = null;
    end
  endfunction

  // Beats at each bank's output port and the cycles in which the arbiter holds one, which only
  // the own bench logs, and the compare width that it built the banks with
  bit     bank_probes = 1'b0;
  int     compare_bytes = 32;
  longint bank_verdicts_seen[BANKS];
  longint bank_group_first[BANKS][$];
  longint bank_group_last[BANKS][$];
  bit     bank_group_open[BANKS];
  longint bank_held[BANKS][$];

  function automatic void bank_port(int bank, bit valid, bit ready, bit last);
    if (valid && !ready)
      bank_held[bank].push_back(cycle);
    if (!valid || !ready)
      return;
    if (!bank_group_open[bank])
      bank_group_first[bank].push_back(cycle);
    bank_group_open[bank] = !last;
    if (last)
      bank_group_last[bank].push_back(cycle);
  endfunction

`ifdef TSN_OWN_BENCH
`include "tsn_own_bench.svh"
`endif

  // Outputs in reset and in the sweep
  longint reset_low_edges = 0;
  longint edges_since_release = 0;
  realtime core_reset_fall = 0.0;
  realtime core_reset_rise = 0.0;
  bit      core_reset_fell = 1'b0;
  bit      reg_reset_fell = 1'b0;
  realtime reg_reset_rise = 0.0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if ($realtime > core_reset_fall)
        reset_low_edges++;
      edges_since_release = 0;
      if (core_reset_fell && reset_low_edges > 4 && seg_ready)
        fail("seg_ready is 1 four cycles into reset");
      if (core_reset_fell && reset_low_edges > 4 && rel_valid)
        fail("rel_valid is 1 four cycles into reset");
    end else begin
      reset_low_edges = 0;
      edges_since_release++;
      if (edges_since_release <= SWEEP_CYCLES && seg_ready)
        fail("seg_ready is 1 during the sweep");
    end
  end

  // The checks in reset start at an assertion edge, because at power-on the
  // synchronizers need one more edge to clear from a random state.
  always @(negedge core_rst_n) begin
    core_reset_fell = 1'b1;
    core_state_lost();
  end

  // Assert the core reset. The time is recorded before the change, so that a core_clk edge in
  // the same time step is never counted as a cycle in reset, whichever process runs first. The
  // synchronizer samples the old value at such an edge.
  function automatic void assert_core_reset();
    core_reset_fall = $realtime;
    core_rst_n = 1'b0;
  endfunction

  always @(posedge core_rst_n)
    core_reset_rise = $realtime;

  always @(negedge reg_rst_n) begin
    reg_reset_fell = 1'b1;
    access_hit_by_reset = 1'b1;
  end

  always @(posedge reg_rst_n)
    reg_reset_rise = $realtime;

  // A core reset clears the tables, counters and registers of the core
  function automatic void core_state_lost();
    foreach (checkers[b]) begin
      checkers[b].restart();
      bank_verdicts_seen[b] = 0;
      bank_group_first[b].delete();
      bank_group_last[b].delete();
      bank_group_open[b] = 1'b0;
      bank_held[b].delete();
    end
    foreach (policy_table[w])
      policy_table[w] = 32'hAAAA_AAAA;
    cmd_seq_value = '0;
    segments_accepted = 0;
    framing_errors = 0;
    verdicts_sent = 0;
    access_hit_by_reset = 1'b1;
    if (command_window)
      checkers[command_bank].open_command(access_opcode, access_slot, cmd_seq_value);
    if (policy_window)
      foreach (checkers[b])
        checkers[b].open_policy();
  endfunction

  // Register master, four-phase on reg_clk

  function automatic void open_windows(bit write, bit [11:0] addr, bit [31:0] wdata);
    access_hit_by_reset = 1'b0;
    if (write && addr == REG_CMD && (wdata[17:16] == CMD_OPEN || wdata[17:16] == CMD_CLOSE)) begin
      command_window = 1'b1;
      command_bank = int'(wdata[9:8]);
      access_opcode = int'(wdata[17:16]);
      access_slot = int'(wdata[9:0]);
      checkers[command_bank].open_command(access_opcode, access_slot, cmd_seq_value);
    end
    if (write && addr < 12'h100) begin
      policy_window = 1'b1;
      policy_word = int'(addr);
      policy_written = wdata;
      foreach (checkers[b])
        checkers[b].open_policy();
    end
  endfunction

  // Close the windows; an interrupted access may or may not have taken effect
  function automatic void close_windows(bit write, bit [11:0] addr, bit [31:0] wdata, bit done);
    bit unsure;
    unsure = !done || access_hit_by_reset;
    if (command_window) begin
      checkers[command_bank].close_command(unsure);
      command_window = 1'b0;
    end
    if (policy_window) begin
      foreach (checkers[b])
        checkers[b].close_policy();
      if (!unsure)
        policy_table[policy_word] = policy_written;
      policy_window = 1'b0;
    end
    if (write && addr == REG_CMD_SEQ && !unsure)
      cmd_seq_value = wdata;
  endfunction

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit done);
    int waited;
    bit lingering;
    rdata = '0;
    done = 1'b0;
    while (access_busy)
      @(posedge reg_clk);
    access_busy = 1'b1;
    lingering = access_lingers;
    access_lingers = 1'b0;

    // Raise the request
    @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    access_read = !write;
    if (!lingering)
      open_windows(write, addr, wdata);

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        break;
      end
      if (reg_ack && reg_rst_n) begin
        rdata = reg_rdata;
        done = 1'b1;
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        break;
      end
      if (waited > 3000) begin
        fail($sformatf("no reg_ack for address %03h", addr));
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        break;
      end
    end
    if (done && !lingering)
      close_windows(write, addr, wdata, 1'b1);
    else if (done)
      close_windows(1'b0, 12'h000, '0, 1'b0);
    else
      access_lingers = 1'b1;

    // Wait for the acknowledge to fall
    waited = 0;
    while (reg_ack && reg_rst_n && waited < 3000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("reg_ack stays high for address %03h", addr));
    access_read = 1'b0;
    access_busy = 1'b0;
  endtask

  task automatic reg_write_word(input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    bit        done;
    reg_access(1'b1, addr, wdata, unused, done);
  endtask

  task automatic reg_read_word(input bit [11:0] addr, output bit [31:0] rdata);
    bit done;
    reg_access(1'b0, addr, '0, rdata, done);
    if (!done)
      rdata = 'x;
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", name, addr, value, expected));
  endtask

  task automatic slot_command(input int opcode, input int slot, input bit [31:0] seq);
    if (seq != cmd_seq_value || opcode == int'(CMD_OPEN) && access_lingers)
      reg_write_word(REG_CMD_SEQ, seq);
    reg_write_word(REG_CMD, {14'd0, 2'(opcode), 6'd0, 10'(slot)});
    if (opcode == int'(CMD_OPEN))
      flow_next[slot] = seq;
  endtask

  task automatic set_policy(input int host, input bit [1:0] bits);
    bit [31:0] word;
    word = policy_table[host / 16];
    word[2 * (host % 16) +: 2] = bits;
    reg_write_word(12'(host / 16), word);
  endtask

  // Register port protocol
  bit      prev_req = 1'b0;
  bit      prev_ack = 1'b0;
  bit      prev_read = 1'b0;
  logic [31:0] prev_rdata = '0;
  int      reg_reset_edges = 0;
  int      reg_guard = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n || (core_rst_n == 1'b0 && $realtime - core_reset_fall < 4 * REG_PERIOD))
      reg_guard = 6;
    else if (reg_guard > 0)
      reg_guard--;
    if (reg_guard == 0) begin
      if (reg_ack && !prev_ack && !prev_req)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && prev_ack && prev_req)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && prev_ack && prev_read && reg_rdata != prev_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_ack && !prev_ack && reg_rst_n && $realtime - core_reset_fall > 4 * REG_PERIOD) begin
      if (!core_rst_n)
        fail("reg_ack rose in core reset");
      else if ($realtime < core_reset_rise + SWEEP_CYCLES * core_period)
        fail("reg_ack rose during the sweep");
    end
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_fell && reg_reset_edges > 3 && reg_ack)
        fail("reg_ack is 1 in register reset");
    end else begin
      reg_reset_edges = 0;
    end
    prev_req = reg_req;
    prev_ack = reg_ack;
    prev_read = access_read;
    prev_rdata = reg_rdata;
  end

  // Register acknowledge latency
  tsn_ack_checker ack_checker;
  bit             ack_open = 1'b0;
  bit             ack_judged = 1'b0;
  bit             ack_quiet = 1'b0;
  ack_kind_t      ack_kind = ACK_REGISTER;
  bit [11:0]      ack_addr = '0;
  int             ack_bank = 0;
  longint         ack_beats = 0;
  realtime        ack_first_edge = 0.0;
  realtime        ack_core_edges[$];

  // Both halves out of reset and the sweep done, so that the documents' edges apply
  function automatic bit port_settled();
    return reg_rst_n && core_rst_n && $realtime - reg_reset_rise > 8 * REG_PERIOD &&
           edges_since_release > SWEEP_CYCLES + 8;
  endfunction

  // Nothing in flight that the access may wait for: no segment for its bank, or for any bank
  // when it uses the policy table
  function automatic bit ack_nothing_pending();
    if (ack_kind == ACK_CONTEXT)
      return checkers[ack_bank].quiet() && bank_first_beats[ack_bank] == ack_beats;
    return all_quiet() && first_beats == ack_beats;
  endfunction

  // Start at the first reg_clk edge that samples reg_req high
  always @(posedge reg_clk) begin
    if (ack_open && (!reg_req || !reg_rst_n)) begin
      ack_open = 1'b0;
      ack_checker.skipped++;
    end
    if (!ack_open && reg_req && !reg_ack && reg_rst_n && ack_checker != null) begin
      ack_open = 1'b1;
      ack_first_edge = $realtime;
      ack_core_edges.delete();
      ack_kind = tsn_ack_checker::kind_of(reg_write, reg_addr, reg_wdata);
      ack_addr = reg_addr;
      ack_bank = int'(reg_addr[10:9]);
      ack_beats = ack_kind == ACK_CONTEXT ? bank_first_beats[ack_bank] : first_beats;
      ack_judged = port_settled();
      ack_quiet = ack_nothing_pending();
    end
  end

  // Record core_clk edges after the request toward the core rose at reg_clk edge 2
  always @(posedge core_clk)
    if (ack_open && $realtime > ack_first_edge + REG_PERIOD + 0.0005)
      ack_core_edges.push_back($realtime);

  always @(negedge core_rst_n)
    ack_judged = 1'b0;

  always @(negedge reg_rst_n)
    ack_judged = 1'b0;

  // Judge at the rise of reg_ack
  always @(posedge reg_ack) begin
    if (ack_open) begin
      int measured;
      ack_open = 1'b0;
      measured = 1 + int'(($realtime - ack_first_edge) / REG_PERIOD);
      if (ack_judged && port_settled())
        ack_checker.judge(ack_kind, ack_addr, measured,
                          ack_checker.derived_edge(ack_first_edge, ack_core_edges,
                                                   tsn_ack_checker::core_edge(ack_kind)),
                          ack_quiet && ack_nothing_pending());
      else
        ack_checker.skipped++;
    end
  end

  // Resets
  task automatic core_reset(input real length_ns);
    #(pick(1, 997) * 0.001);
    assert_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input real length_ns);
    #(pick(1, 997) * 0.001);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    #(pick(1, 997) * 0.001);
    assert_core_reset();
    reg_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    while (!core_rst_n || edges_since_release < SWEEP_CYCLES + 2)
      @(posedge core_clk);
    while (!seg_ready)
      @(posedge core_clk);
  endtask

  // Wait until every segment is decided and every release is seen
  function automatic bit all_quiet();
    if (!driver_idle() || release_now != null || access_busy && (command_window || policy_window))
      return 0;
    foreach (checkers[b])
      if (!checkers[b].quiet())
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while (!all_quiet()) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        fail("traffic did not drain");
        foreach (checkers[b])
          $display("  bank %0d: %0d releases outstanding, %0d possible orders, next %s", b, checkers[b].outstanding(),
                   checkers[b].candidates.size(), checkers[b].candidates[0].expected.size() > 0 ?
                   checkers[b].candidates[0].expected[0].image() : "none");
        finish_now();
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  // Counters and contexts against the model, read while nothing moves
  task automatic check_counters();
    bit [31:0] value;
    wait_quiet();
    expect_read(REG_SEGMENTS, 32'(segments_accepted), "SEGMENTS");
    expect_read(REG_FRAMING_ERRS, 32'(framing_errors), "FRAMING");
    expect_read(REG_VERDICTS, 32'(verdicts_sent), "VERDICTS");
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 8; k++) begin
        reg_read_word(REG_BANK_BASE + 12'(8 * b + k), value);
        checkers[b].check_counter(k, value);
      end
  endtask

  task automatic check_occupancy(input int bank);
    bit [31:0] value;
    wait_quiet();
    reg_read_word(REG_BANK_BASE + 12'(8 * bank + BCNT_OCCUPANCY), value);
    checkers[bank].check_counter(BCNT_OCCUPANCY, value);
  endtask

  task automatic check_context(input int slot);
    wait_quiet();
    read_context(slot);
  endtask

  task automatic read_context(input int slot);
    bit [31:0] value;
    for (int w = 0; w < 2; w++) begin
      reg_read_word(REG_CONTEXT_BASE + 12'(2 * slot + w), value);
      checkers[slot / BANK_SLOTS].check_context(slot, w, value);
    end
  endtask

  function automatic bit [31:0] model_next(int slot);
    return checkers[slot / BANK_SLOTS].model().next_seq[slot % BANK_SLOTS];
  endfunction

  // Traffic shapes
  function automatic void send_in_order(int slot, int length);
    send(segment(slot, flow_next[slot], length));
    flow_next[slot] += 32'(length);
  endfunction

  // Cut a window of a stream into pieces, scramble them, and finish with a go-back
  function automatic void scrambled_window(int slot, int window, int max_piece, int retransmit_percent,
                                           int corrupt_percent, ref tsn_seg_item pieces[$]);
    bit [31:0]   base;
    int          done;
    tsn_seg_item list[$];
    base = flow_next[slot];
    done = 0;
    while (done < window) begin
      int length;
      length = pick(1, max_piece);
      if (chance(5))
        length = 1;
      if (length > window - done)
        length = window - done;
      list.push_back(segment(slot, base + 32'(done), length));
      done += length;
    end
    for (int i = 0; i + 1 < list.size(); i++)
      if (chance(40)) begin
        tsn_seg_item swap;
        int          j;
        j = i + pick(1, 3);
        if (j >= list.size())
          j = list.size() - 1;
        swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
    foreach (list[i]) begin
      pieces.push_back(list[i]);
      if (chance(retransmit_percent)) begin
        tsn_seg_item again;
        int          start;
        int          length;
        start = pick(0, window - 1);
        length = pick(1, 1023);
        if (start + length > window)
          length = window - start;
        again = segment(slot, base + 32'(start), length);
        if (chance(corrupt_percent))
          corrupt(again, pick(1, 4));
        pieces.push_back(again);
      end
      if (chance(3))
        pieces.push_back(segment(slot, base + 32'(pick(0, window)), 0));
    end
    flow_next[slot] = base + 32'(window);
  endfunction

  function automatic void go_back(int slot, bit [31:0] from, bit [31:0] to, ref tsn_seg_item pieces[$]);
    bit [31:0] at;
    at = from;
    while (at != to) begin
      int length;
      length = tsn_ref_bank::distance(to, at) > 1023 ? 1023 : int'(tsn_ref_bank::distance(to, at));
      pieces.push_back(segment(slot, at, length));
      at += 32'(length);
    end
  endfunction

  // Interleave the queues of several slots, keeping each queue's order
  function automatic void interleave(ref tsn_seg_item queues[$][$], input int bubble_percent);
    int left;
    left = 0;
    foreach (queues[i])
      left += queues[i].size();
    while (left > 0) begin
      int k;
      k = pick(0, queues.size() - 1);
      while (queues[k].size() == 0)
        k = (k + 1) % queues.size();
      begin
        tsn_seg_item item;
        item = queues[k].pop_front();
        item.bubble_percent = bubble_percent;
        send(item);
      end
      left--;
    end
  endfunction

  task automatic scrambled_rounds(input int slots[$], input int rounds, input int window, input int max_piece,
                                  input int bubble_percent);
    for (int r = 0; r < rounds; r++) begin
      tsn_seg_item queues[$][$];
      foreach (slots[i]) begin
        tsn_seg_item pieces[$];
        bit [31:0]   base;
        base = flow_next[slots[i]];
        scrambled_window(slots[i], window, max_piece, 25, 30, pieces);
        go_back(slots[i], base, flow_next[slots[i]], pieces);
        queues.push_back(pieces);
      end
      interleave(queues, bubble_percent);
      while (send_queue.size() > 64)
        @(posedge core_clk);
    end
  endtask

  // Start-up and the end of a run
  task automatic power_on();
    assert_core_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS + 5.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_sweep();
  endtask

  task automatic finish_now();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  task automatic finish_run();
    wait_quiet();
    check_counters();
    $display("%s done at cycle %0d: %0d segments, %0d verdicts, %0d beats, %0d errors", test_name, cycle, first_beats,
             verdicts_sent, beats_released, total_errors());
    $display("verdict flags seen: OPENED %0d TRIMMED %0d DUPLICATE %0d BUFFERED %0d RELEASE_BUF %0d OVERLAP %0d",
             flag_counts[FLAG_OPENED], flag_counts[FLAG_TRIMMED], flag_counts[FLAG_DUPLICATE], flag_counts[FLAG_BUFFERED],
             flag_counts[FLAG_RELEASE_BUF], flag_counts[FLAG_OVERLAP]);
    $display("verdict flags seen: MISMATCH %0d FAVOR_NEW %0d DROP_RANGES %0d DROP_SPACE %0d FRAMING %0d EMPTY %0d",
             flag_counts[FLAG_MISMATCH], flag_counts[FLAG_FAVOR_NEW], flag_counts[FLAG_DROP_RANGES],
             flag_counts[FLAG_DROP_SPACE], flag_counts[FLAG_FRAMING], flag_counts[FLAG_EMPTY]);
    $display("possible orders followed at most: %0d %0d %0d %0d", checkers[0].most_candidates,
             checkers[1].most_candidates, checkers[2].most_candidates, checkers[3].most_candidates);
    ack_checker.report();
    finish_now();
  endtask

  // Cycle trace of the buses, for reproducing a failure (+trace_from=N +trace_to=M)
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge core_clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: seg %b%b%b desc %016h rel %b%b%b desc %016h req %b ack %b", cycle, seg_valid, seg_ready,
               seg_last, seg_desc, rel_valid, rel_ready, rel_last, rel_desc, reg_req, reg_ack);

  // Release bus stall watchdog
  always @(posedge core_clk) begin
    if (core_rst_n && cycle - last_release_cycle > 40000) begin
      int outstanding;
      outstanding = 0;
      foreach (checkers[b])
        outstanding += checkers[b].outstanding();
      if (outstanding > 0) begin
        fail($sformatf("watchdog: no release for 40000 cycles with %0d outstanding", outstanding));
        finish_now();
      end
      last_release_cycle = cycle;
    end
  end

  // Hold traffic until the send queue is short
  task automatic throttle(input int depth);
    while (send_queue.size() > depth)
      @(posedge core_clk);
  endtask

  task automatic wait_first_beats(input longint count);
    while (first_beats < count)
      @(posedge core_clk);
  endtask

  function automatic int bank_slot(int bank, int index);
    return bank * BANK_SLOTS + index;
  endfunction

  task automatic random_policies(input int first_word, input int words);
    for (int w = first_word; w < first_word + words; w++)
      reg_write_word(12'(w), $urandom);
  endtask

  // Workload: latency, in-order rate, minimum-size rate, favor-new go-back, mixed traffic
  task automatic test_workload();
    longint t0;
    longint t1;
    longint b0;
    longint b1;
    longint start;
    longint worst;
    int     lengths[5] = '{1, 32, 33, 200, 1023};
    int     slots[$];

    power_on();
    ready_low = 1'b0;
    ready_percent = 100;

    // Latency of in-order segments on an idle block
    $display("workload: latency on an idle block");
    for (int b = 0; b < BANKS; b++) begin
      send_in_order(bank_slot(b, 1), 1);
      wait_quiet();
      checkers[b].latencies.delete();
      foreach (lengths[i]) begin
        send_in_order(bank_slot(b, 1), lengths[i]);
        wait_quiet();
      end
    end
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      longint bank_worst;
      bank_worst = 0;
      foreach (checkers[b].latencies[i])
        if (checkers[b].latencies[i] > bank_worst)
          bank_worst = checkers[b].latencies[i];
      $display("workload: bank %0d in-order latency %0d cycles over %0d segments", b, bank_worst,
               checkers[b].latencies.size());
      if (checkers[b].latencies.size() != $size(lengths))
        fail($sformatf("bank %0d: %0d latencies measured", b, checkers[b].latencies.size()));
      if (bank_worst > worst)
        worst = bank_worst;
    end
    $display("FIGURE inorder_latency_cycles %0d", worst);

    // In-order segments of 3 to 32 beats over all banks
    $display("workload: in-order beat rate");
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 16; i++) begin
        slots.push_back(bank_slot(b, 16 + i));
        send_in_order(bank_slot(b, 16 + i), 1);
      end
    wait_quiet();
    start = first_beats;
    for (int n = 0; n < 360; n++)
      send_in_order(slots[pick(0, slots.size() - 1)], pick(65, 1023));
    wait_first_beats(start + 60);
    t0 = cycle;
    b0 = beats_released;
    wait_first_beats(start + 330);
    t1 = cycle;
    b1 = beats_released;
    $display("FIGURE inorder_beat_rate_pct %0.2f", 100.0 * real'(b1 - b0) / real'(t1 - t0));
    wait_quiet();

    // One-beat segments back to back, with runs on one slot
    $display("workload: minimum-size segment rate");
    start = first_beats;
    for (int n = 0; n < 600;) begin
      int slot;
      int run;
      slot = slots[pick(0, slots.size() - 1)];
      run = chance(50) ? pick(4, 12) : 1;
      for (int r = 0; r < run && n < 600; r++, n++)
        send_in_order(slot, pick(1, 32));
    end
    wait_first_beats(start + 100);
    t0 = cycle;
    wait_first_beats(start + 500);
    t1 = cycle;
    $display("FIGURE min_segment_rate_pct %0.2f", 100.0 * 400.0 * 3.0 / real'(t1 - t0));
    wait_quiet();

    // Favor-new go-back retransmissions over buffered ranges
    $display("workload: favor-new go-back retransmissions");
    reg_write_word(12'(6), 32'hFFFF_FFFF);
    reg_write_word(12'(7), 32'h5555_5555);
    slots.delete();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 6; i++) begin
        int slot;
        slot = bank_slot(b, 40 + i);
        flow_host[slot] = 96 + 4 * b + i;
        slots.push_back(slot);
        send_in_order(slot, 1);
      end
    wait_quiet();
    b0 = 0;
    t0 = 0;
    for (int round = 0; round < 3; round++) begin
      longint released;
      foreach (slots[i]) begin
        tsn_seg_item item;
        item = segment(slots[i], flow_next[slots[i]] + 32'(pick(40, 100)), pick(300, 460));
        if (chance(30))
          corrupt(item, 2);
        send(item);
      end
      wait_quiet();
      released = beats_released;
      mark_count = released + 1;
      for (int i = 0; i < 6; i++)
        for (int b = 0; b < BANKS; b++)
          send_in_order(slots[6 * b + i], 1023);
      wait_quiet();
      b0 += beats_released - released;
      t0 += last_release_cycle - mark_cycle + 1;
    end
    $display("workload: favor-new go-back beat rate %0.2f%% over %0d beats", 100.0 * real'(b0) / real'(t0), b0);
    if (100.0 * real'(b0) / real'(t0) < 99.5)
      fail("favor-new go-back retransmissions leave below one beat a cycle");

    release_rates(4, 2);

    // Mixed traffic with reordering and retransmissions
    $display("workload: mixed traffic");
    slots.delete();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 8; i++)
        slots.push_back(bank_slot(b, 64 + i));
    ready_percent = 95;
    scrambled_rounds(slots, 2, 2400, 1023, 0);
    ready_percent = 100;
  endtask

  // In-order basics, register map, all banks contending with back-pressure
  task automatic test_basic();
    bit [31:0] value;
    int        slots[$];
    int        lengths[9] = '{0, 1, 31, 32, 33, 64, 1023, 500, 2};

    power_on();
    ready_low = 1'b0;

    $display("basic: register map");
    reg_read_word(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h after the sweep", value));
    expect_read(12'h000, 32'hAAAA_AAAA, "POLICY reset value");
    expect_read(12'h0FF, 32'hAAAA_AAAA, "POLICY reset value");
    expect_read(12'(pick(1, 254)), 32'hAAAA_AAAA, "POLICY reset value");
    expect_read(REG_CMD_SEQ, 32'h0, "CMD_SEQ reset value");
    check_counters();
    reg_write_word(REG_SEGMENTS, 32'h1234_5678);
    reg_write_word(REG_BANK_BASE + 12'd9, 32'h0000_0044);
    reg_write_word(REG_CONTEXT_BASE + 12'd3, 32'hFFFF_FFFF);
    check_counters();
    check_context(1);
    reg_write_word(REG_CMD_SEQ, 32'h1234_5678);
    expect_read(REG_CMD_SEQ, 32'h1234_5678, "CMD_SEQ");
    reg_write_word(REG_CMD, 32'hFFFC_0105);
    expect_read(REG_CMD, 32'hFFFC_0105, "CMD");
    reg_write_word(REG_CMD, 32'h0003_0105);
    expect_read(REG_CMD, 32'h0003_0105, "CMD");
    check_context(bank_slot(1, 5));
    for (int w = 0; w < 4; w++) begin
      value = $urandom;
      reg_write_word(12'(w), value);
      policy_table[w] = value;
      expect_read(12'(w), value, "POLICY");
    end

    $display("basic: in-order segments on each bank");
    for (int b = 0; b < BANKS; b++) begin
      int slot;
      slot = bank_slot(b, 7 + b);
      foreach (lengths[i])
        send_in_order(slot, lengths[i]);
      wait_quiet();
      check_context(slot);
    end

    $display("basic: four banks contending, with back-pressure");
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 8; i++)
        slots.push_back(bank_slot(b, 200 + 7 * i));
    for (int phase = 0; phase < 4; phase++) begin
      int percent[4] = '{50, 100, 20, 80};
      ready_percent = percent[phase];
      for (int n = 0; n < 120; n++) begin
        int          slot;
        tsn_seg_item item;
        slot = slots[pick(0, slots.size() - 1)];
        if (chance(8)) begin
          item = segment(slot, flow_next[slot] - 32'(pick(1, 700)), pick(1, 400));
          if (chance(50))
            corrupt(item, 3);
        end else if (chance(5)) begin
          item = segment(slot, flow_next[slot] + 32'(pick(-3, 3)), 0);
        end else begin
          item = segment(slot, flow_next[slot], chance(20) ? pick(1, 40) : pick(0, 1023));
          flow_next[slot] += 32'(item.length());
        end
        item.bubble_percent = 15;
        item.gap = chance(10) ? pick(1, 6) : 0;
        send(item);
        throttle(16);
      end
      if (phase == 2) begin
        ready_percent = 0;
        repeat (300) @(posedge core_clk);
      end
    end
    ready_percent = 100;
    wait_quiet();
    foreach (slots[i])
      if (i % 5 == 0)
        check_context(slots[i]);

    // Unmapped addresses read 0 and ignore writes, with the registers around them busy
    $display("basic: unmapped addresses");
    reg_write_word(REG_CMD_SEQ, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++) begin
      bit [11:0] unmapped[12] = '{12'h103, 12'h104, 12'h10F, 12'h113, 12'h11F, 12'h140, 12'h141, 12'h1FF, 12'h200,
                                  12'h400, 12'h401, 12'h7FF};
      reg_write_word(unmapped[i], $urandom | 32'h1);
      expect_read(unmapped[i], 32'h0, "unmapped address");
    end
    check_counters();
  endtask

  // A release chain from every row entry to every other, where the first range ends at a boundary
  // and the next starts at it. At 2^32 the end is reached by a carry through every upper bit.
  task automatic chain_pairs(input int bank, input int first_slot, input bit [31:0] boundary, input int length);
    int n;
    n = 0;
    $display("reorder: release chains between each pair of row entries at %08h on bank %0d", boundary, bank);
    for (int from = 0; from < RANGES; from++)
      for (int to = 0; to < RANGES; to++) begin
        int        slot;
        int        spare;
        bit [31:0] next;
        if (from == to)
          continue;
        slot = bank_slot(bank, first_slot + n);
        n++;
        next = boundary - 32'h400;
        send(segment(slot, next - 32'd1, 1));

        // Store the pair in entries from and to, and two ranges well above them elsewhere
        spare = 0;
        for (int e = 0; e < RANGES; e++) begin
          if (e == from) begin
            send(segment(slot, boundary - 32'(length), length));
          end else if (e == to) begin
            send(segment(slot, boundary, 64));
          end else begin
            send(segment(slot, boundary + 32'(256 * (spare + 1)), 10));
            spare++;
          end
        end

        // Fill the hole up to the pair, then up to each of the others
        send(segment(slot, next, int'(boundary - 32'(length) - next)));
        send(segment(slot, boundary + 32'd64, 192));
        send(segment(slot, boundary + 32'd266, 246));
        flow_next[slot] = boundary + 32'd522;
      end
  endtask

  // Reordering, retransmission, overlaps, policies, wraparound and drops
  task automatic test_reorder();
    int          slots[$];
    tsn_seg_item pieces[$];

    power_on();
    ready_low = 1'b0;
    ready_percent = seed % 2 == 0 ? 70 : 100;
    $display("reorder: policies through the register port");
    random_policies(0, 4);
    for (int w = 0; w < 4; w++)
      expect_read(12'(w), policy_table[w], "POLICY");

    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 5; i++) begin
        int slot;
        slot = bank_slot(b, 20 + 9 * i + seed);
        slots.push_back(slot);
        flow_host[slot] = pick(0, 63);
      end

    // Open some by command, two of them just below the wrap
    slot_command(CMD_OPEN, slots[0], 32'hFFFF_F000 + 32'(pick(0, 200)));
    slot_command(CMD_OPEN, slots[7], 32'hFFFF_FF00);
    slot_command(CMD_OPEN, slots[13], 32'h7FFF_FE00);

    $display("reorder: scrambled windows");
    for (int round = 0; round < 3; round++) begin
      fork
        scrambled_rounds(slots, 1, pick(1500, 4000), 1023, seed % 2 == 0 ? 20 : 0);
        begin
          repeat (pick(200, 2000)) @(posedge core_clk);
          reg_write_word(12'(pick(0, 3)), $urandom);
        end
      join
    end
    wait_quiet();
    for (int w = 0; w < 4; w++)
      expect_read(12'(w), policy_table[w], "POLICY");
    foreach (slots[i])
      if (i % 3 == 0)
        check_context(slots[i]);

    // Starts near N + 2^31, lengths 0, 1 and 1023
    $display("reorder: starts near N + 2^31");
    for (int i = 0; i < 4; i++) begin
      int        slot;
      bit [31:0] next;
      int        offsets[6] = '{-1023, -1, 0, 1, 1023, 0};
      int        sizes[6] = '{1023, 1023, 5, 1023, 1, 0};
      slot = slots[5 * i + 1];
      next = model_next(slot);
      foreach (offsets[k])
        send(segment(slot, next + 32'h8000_0000 + 32'(offsets[k]), sizes[k]));
      send(segment(slot, next + 32'h7FFF_FC01 - 32'd1, 1));
      wait_quiet();
      check_context(slot);
      check_occupancy(i);

      // A store just below N + 2^31 trims a range's head past it
      slot_command(CMD_OPEN, slot, next);
      send(segment(slot, next + 32'h8000_0000 - 32'd10, 1000));
      send(segment(slot, next + 32'h8000_0000 - 32'd20, 30));
      send(segment(slot, next + 32'h8000_0000 + 32'd10, 20));
      send(segment(slot, next + 32'h8000_0000 - 32'd40, 5));
      wait_quiet();
      check_context(slot);
      check_occupancy(i);
    end
    scrambled_rounds(slots, 1, 2000, 600, 0);
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      slot_command(CMD_CLOSE, slots[5 * i + 1], 32'h0);
      check_context(slots[5 * i + 1]);
      slot_command(CMD_OPEN, slots[5 * i + 1], flow_next[slots[5 * i + 1]]);
    end

    for (int b = 0; b < BANKS; b++) begin
      chain_pairs(b, 160, 32'h0000_0000, 128);
      chain_pairs(b, 172, 32'h5555_5400, 683);
    end
    wait_quiet();

    // Fill one bank past its buffer
    $display("reorder: buffer exhaustion");
    for (int i = 0; i < 9; i++) begin
      int slot;
      slot = bank_slot(2, 120 + i);
      send_in_order(slot, 16);
      send(segment(slot, flow_next[slot] + 32'(pick(1, 31)), 1023));
    end
    wait_quiet();
    check_occupancy(2);
    for (int i = 0; i < 9; i++) begin
      int slot;
      slot = bank_slot(2, 120 + i);
      pieces.delete();
      go_back(slot, flow_next[slot], flow_next[slot] + 32'd1100, pieces);
      foreach (pieces[k])
        send(pieces[k]);
      flow_next[slot] += 32'd1100;
    end
    wait_quiet();
    check_occupancy(2);

    overlap_cases('{seed % 2, seed % 2 + 2});

    $display("reorder: more scrambled windows");
    scrambled_rounds(slots, 2, 3000, 1023, 0);
  endtask

  // Length-0 segments mid-stream change nothing (DR-1)
  task automatic test_empty();
    power_on();
    ready_low = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      int        slot;
      bit [31:0] isn;
      bit [31:0] next;
      slot = bank_slot(b, 40 + b);
      isn = $urandom;
      $display("empty: slot %0d", slot);

      // A SYN-like segment does not open the slot
      send(segment(slot, isn, 0));
      wait_quiet();
      check_context(slot);
      flow_next[slot] = isn + 32'd1;
      send_in_order(slot, 300);

      // Buffered data above a hole
      next = flow_next[slot];
      send(segment(slot, next + 32'd100, 200));
      send(segment(slot, next + 32'd350, 50));
      wait_quiet();
      check_context(slot);
      check_occupancy(b);

      // Keepalive, acknowledges and FIN mid-stream
      send(segment(slot, next - 32'd1, 0));
      send(segment(slot, next + 32'd500, 0));
      send(segment(slot, next + 32'd150, 0));
      send(segment(slot, next + 32'd300, 0));
      send(segment(slot, next + 32'd400, 0));
      send(segment(slot, next, 0));
      wait_quiet();
      check_context(slot);
      check_occupancy(b);

      // Retransmissions complete the stream
      send(segment(slot, next, 100));
      wait_quiet();
      check_context(slot);
      send(segment(slot, next + 32'd300, 50));
      send(segment(slot, next + 32'd400, 0));
      wait_quiet();
      check_context(slot);
      check_occupancy(b);
      if (model_next(slot) != next + 32'd400)
        fail($sformatf("slot %0d: stream not complete in the model", slot));
      flow_next[slot] = next + 32'd400;

      // A closed slot stays closed under length 0
      slot_command(CMD_CLOSE, slot, 32'h0);
      send(segment(slot, flow_next[slot], 0));
      wait_quiet();
      check_context(slot);
      send_in_order(slot, 10);
      wait_quiet();
      check_context(slot);

      // Closing frees data behind a gap that never fills
      send(segment(slot, flow_next[slot] + 32'd20, 700));
      check_occupancy(b);
      slot_command(CMD_CLOSE, slot, 32'h0);
      check_occupancy(b);
      check_context(slot);
    end
  endtask

  // Send two items at a set offset, in core cycles, from the rise of reg_req of a slot command
  task automatic race(input int opcode, input int slot, input int offset, input tsn_seg_item first,
                      input tsn_seg_item second);
    int lead;
    lead = int'(REG_PERIOD / core_period) + offset;
    @(posedge reg_clk);
    fork
      reg_write_word(REG_CMD, {14'd0, 2'(opcode), 6'd0, 10'(slot)});
      begin
        if (lead > 0)
          repeat (lead) @(posedge core_clk);
        send(first);
        if (second != null)
          send(second);
      end
    join
  endtask

  // Hold rel_ready low until the segment bus stops taking one-beat segments of the filler slot
  task automatic stall_release(input int filler);
    longint start;
    ready_low = 1'b1;
    start = first_beats;
    last_accept_cycle = cycle;
    while (cycle - last_accept_cycle <= 40 && first_beats - start <= 3000) begin
      if (send_queue.size() < 2)
        send_in_order(filler, 1);
      @(posedge core_clk);
    end
    if (first_beats - start > 3000)
      fail("the segment bus never stalls with rel_ready low");
  endtask

  // Slot commands against segments in flight (DR-2, R-2)
  task automatic test_command();
    int iteration;
    power_on();
    ready_low = 1'b0;
    iteration = 0;
    for (int scenario = 0; scenario < 2; scenario++)
      for (int opcode = 1; opcode <= 2; opcode++) begin
        $display("command: %s around a same-slot %s", opcode == 1 ? "open" : "close", scenario == 0 ? "hole fill" :
                 "store");
        for (int offset = -6; offset <= 20; offset++) begin
          int          b;
          int          slot;
          int          other;
          bit [31:0]   next;
          tsn_seg_item first;
          tsn_seg_item second;
          b = iteration % BANKS;
          slot = bank_slot(b, 100);
          other = bank_slot(b, 101);
          iteration++;

          // Slot with a range above a hole
          send_in_order(slot, pick(1, 40));
          next = flow_next[slot];
          send(segment(slot, next + 32'd64, 200));
          if (opcode == 1)
            reg_write_word(REG_CMD_SEQ, next + 32'd5000);
          wait_quiet();

          // Race the command against the segment and another slot's store
          if (scenario == 0)
            first = segment(slot, next, 64);
          else
            first = segment(slot, next + 32'd300, 64);
          second = segment(other, flow_next[other] + 32'd64, pick(100, 400));
          race(opcode, slot, offset, first, second);
          check_occupancy(b);

          // Release the other slot and close this one
          send_in_order(other, 64);
          flow_next[other] += 32'd400;
          send(segment(other, flow_next[other] - 32'd400, 400));
          reg_write_word(REG_CMD, {14'd0, 2'(CMD_CLOSE), 6'd0, 10'(slot)});
          flow_next[slot] = $urandom;
          if (offset % 5 == 0) begin
            check_context(slot);
            check_context(other);
          end
        end
        check_counters();
      end

    // Commands while segments of the slot are in flight
    $display("command: commands under a stream of one-beat segments");
    for (int i = 0; i < 8; i++) begin
      int slot;
      int b;
      b = i % BANKS;
      slot = bank_slot(b, 110 + i);
      send_in_order(slot, 8);
      reg_write_word(REG_CMD_SEQ, flow_next[slot] + 32'd80);
      wait_quiet();
      send(segment(slot, flow_next[slot] + 32'd30, 20));
      for (int n = 0; n < 40; n++)
        send_in_order(slot, pick(1, 12));
      if (i % 2 == 0) begin
        repeat (pick(10, 40)) @(posedge core_clk);
        reg_write_word(REG_CMD, {14'd0, 2'(i % 4 == 2 ? CMD_CLOSE : CMD_OPEN), 6'd0, 10'(slot)});
        wait_quiet();
        check_context(slot);
      end else begin
        // Read the context right after reg_ack, with the slot's segments all accepted before reg_req
        while (!driver_idle())
          @(posedge core_clk);
        reg_write_word(REG_CMD, {14'd0, 2'(i % 4 == 3 ? CMD_CLOSE : CMD_OPEN), 6'd0, 10'(slot)});
        read_context(slot);
      end
      check_occupancy(b);
    end

    // Commands while the release bus holds the bank: no reg_ack before the slot's row is written
    for (int b = 0; b < BANKS; b++) begin
      int slot;
      int filler;
      bit read_done;
      slot = bank_slot(b, 120);
      filler = bank_slot(b, 121);
      if (b % 2 == 0)
        $display("command: open on bank %0d with rel_ready low, and a context read after reg_ack", b);
      else
        $display("command: close on bank %0d with rel_ready low, and a context read after reg_ack", b);
      send_in_order(slot, 16);
      reg_write_word(REG_CMD_SEQ, flow_next[slot] + 32'd7000);
      wait_quiet();
      stall_release(filler);

      // Read the context right after reg_ack, and raise rel_ready after the read or 2000 cycles
      read_done = 1'b0;
      fork
        begin
          reg_write_word(REG_CMD, {14'd0, 2'(b % 2 == 0 ? CMD_OPEN : CMD_CLOSE), 6'd0, 10'(slot)});
          read_context(slot);
          read_done = 1'b1;
        end
        begin
          for (int n = 0; n < 2000 && !read_done; n++)
            @(posedge core_clk);
          ready_low = 1'b0;
        end
      join
      if (b % 2 == 0)
        flow_next[slot] = cmd_seq_value;
      wait_quiet();
      check_context(slot);
    end
  endtask

  // Fill a bank with one-beat ranges, then free and retake one beat at a time, so
  // that the allocator must find every beat once below its pointer and once above it
  task automatic allocator_sweep(input int bank, input bit pair_probe);
    bit [31:0] base[64];
    int        replaced[64];
    int        spare;
    longint    drops;
    drops = flag_counts[FLAG_DROP_SPACE];
    spare = bank_slot(bank, 191);
    $display("stall: allocator sweep on bank %0d, %s", bank, pair_probe ? "probing beats 0 and 1" :
             "probing the pointer's group");

    place_pointer_at_zero(bank);

    // Open 64 slots and store four one-byte ranges in each, highest sequence first
    for (int i = 0; i < 64; i++) begin
      base[i] = flow_next[bank_slot(bank, 192 + i)];
      replaced[i] = 0;
      send(segment(bank_slot(bank, 192 + i), base[i], 1));
    end
    for (int r = 3; r >= 0; r--)
      for (int i = 0; i < 64; i++)
        send(segment(bank_slot(bank, 192 + i), base[i] + 32'(2 + 64 * r), 1));
    send_in_order(spare, 1);
    wait_quiet();
    if (checkers[bank].model().counter(BCNT_OCCUPANCY) != 256)
      fail("allocator sweep: the buffer is not full");

    // Free beats from the top down; each new range must take the one free beat, below the pointer
    for (int r = 0; r < 4; r++)
      for (int i = 63; i >= 0; i--) begin
        bit [31:0] from;
        from = r == 0 ? base[i] + 32'd1 : base[i] + 32'(3 + 64 * (r - 1));
        send(segment(bank_slot(bank, 192 + i), from, 2 + 64 * r - int'(from - base[i])));
        send(segment(bank_slot(bank, 192 + i), base[i] + 32'(200 + 2 * (3 - r)), 1));
      end

    // Free beats from the bottom up. With the pair probe, each new range must take the freed
    // beat above the pointer, and a two-beat store then takes beats 0 and 1, which drops if
    // the range took beat 0. Otherwise the pointer stays on the freed beat with beat 0 free,
    // and a two-beat store must drop, which it does not if the range took another beat.
    release_swept_beat(bank, base, 0);
    release_swept_beat(bank, base, 1);
    if (pair_probe)
      probe_low_pair(spare);
    for (int q = pair_probe ? 2 : 1; q < (pair_probe ? 256 : 255); q++) begin
      int beat;
      int i;
      beat = pair_probe ? q : q + 1;
      i = beat % 64;
      release_swept_beat(bank, base, beat);
      send(segment(bank_slot(bank, 192 + i), base[i] + 32'(300 + replaced[i]), 1));
      replaced[i]++;
      if (pair_probe)
        probe_low_pair(spare);
      else
        send(segment(spare, flow_next[spare] + 32'd100, 40));
    end

    // Release everything
    for (int i = 0; i < 64; i++) begin
      send(segment(bank_slot(bank, 192 + i), base[i] + 32'd207, 93));
      flow_next[bank_slot(bank, 192 + i)] = base[i] + 32'(300 + replaced[i]);
    end
    wait_quiet();
    check_occupancy(bank);
    if (flag_counts[FLAG_DROP_SPACE] != drops + (pair_probe ? 0 : 254))
      fail($sformatf("allocator sweep: %0d drops for space", flag_counts[FLAG_DROP_SPACE] - drops));
  endtask

  // Take and free runs up to beat 255 in an empty bank, so that the next-fit pointer wraps to 0
  task automatic place_pointer_at_zero(input int bank);
    int rest;
    wait_quiet();
    if (checkers[bank].model().counter(BCNT_OCCUPANCY) != 0)
      fail("allocator sweep: the bank is not empty");
    rest = (BUFFER_BEATS - checkers[bank].model().pointer) % BUFFER_BEATS;
    for (int h = 0; rest > 0; h++) begin
      int        slot;
      bit [31:0] start;
      bit [31:0] at;
      slot = bank_slot(bank, 186 + h);
      send_in_order(slot, 1);
      start = (flow_next[slot] + 32'd63) & ~32'd31;
      at = start;
      for (int k = 0; k < 4 && rest > 0; k++) begin
        int beats;
        beats = rest > 31 ? 31 : rest;
        send(segment(slot, at, 32 * beats));
        at += 32'(32 * beats);
        rest -= beats;
      end
      send(segment(slot, flow_next[slot], int'(start - flow_next[slot])));
      flow_next[slot] = at;
    end
    wait_quiet();
    if (checkers[bank].model().pointer != 0)
      fail("allocator sweep: the pointer did not wrap to 0");
  endtask

  // Store two beats on the spare slot and release them again
  task automatic probe_low_pair(input int spare);
    bit [31:0] probe;
    probe = (flow_next[spare] + 32'd33) & ~32'd31;
    send(segment(spare, probe, 40));
    send(segment(spare, flow_next[spare], int'(probe - flow_next[spare])));
    flow_next[spare] = probe + 32'd40;
  endtask

  // Release the range that the top-down pass left in a beat
  task automatic release_swept_beat(input int bank, input bit [31:0] base[64], input int beat);
    int        i;
    int        r;
    bit [31:0] from;
    i = beat % 64;
    r = 3 - beat / 64;
    from = r == 3 ? base[i] + 32'd195 : base[i] + 32'(201 + 2 * (2 - r));
    send(segment(bank_slot(bank, 192 + i), from, 200 + 2 * (3 - r) - int'(from - base[i])));
  endtask

  // Runs of whole beats that filler slots hold behind a hole, four a slot at most
  bit [31:0] hole_from[1024];
  bit [31:0] runs_from[1024];
  bit [31:0] runs_end[1024];
  int        runs_held[1024];

  function automatic void hold_run(int slot, int beats);
    if (runs_held[slot] == 0) begin
      hole_from[slot] = flow_next[slot];
      runs_from[slot] = (flow_next[slot] + 32'd63) & ~32'd31;
      runs_end[slot] = runs_from[slot];
    end
    send(segment(slot, runs_end[slot], 32 * beats));
    runs_end[slot] += 32'(32 * beats);
    runs_held[slot]++;
  endfunction

  // Fill the hole, which releases the slot's runs as one chain
  function automatic void free_runs(int slot);
    if (runs_held[slot] == 0)
      return;
    send(segment(slot, hole_from[slot], int'(runs_from[slot] - hole_from[slot])));
    flow_next[slot] = runs_end[slot];
    runs_held[slot] = 0;
  endfunction

  // Take the next beats of the buffer with filler runs of up to 31 beats
  function automatic void fill_beats(int bank, int beats, ref int filler);
    while (beats > 0) begin
      int run;
      run = beats > 31 ? 31 : beats;
      if (runs_held[bank_slot(bank, filler)] == 4)
        filler++;
      hold_run(bank_slot(bank, filler), run);
      beats -= run;
    end
  endfunction

  // Name the beat that holds the slot's range at a start, as the model placed it
  function automatic int beat_in_model(int slot, bit [31:0] start);
    tsn_ref_bank model;
    model = checkers[slot / BANK_SLOTS].model();
    for (int j = 0; j < RANGES; j++)
      if (model.range_valid[slot % BANK_SLOTS][j] && model.range_start[slot % BANK_SLOTS][j] == start)
        return model.range_first[slot % BANK_SLOTS][j];
    return -1;
  endfunction

  // One range of slot S frees its beats next to beats that other slots still own, in a full
  // buffer. The range sits in row entry 3 unless stated, and is freed whole, or trimmed at its
  // head or tail without losing a beat. Two one-beat stores then probe the free beats, and
  // exactly one of them must drop for space.
  localparam int FREE_WHOLE = 0;
  localparam int TRIM_HEAD = 1;
  localparam int TRIM_TAIL = 2;

  task automatic entry_free_case(input int bank, input int kind, input int entry, input int beat);
    int        slot;
    int        probe;
    int        filler;
    bit [31:0] base;
    bit [31:0] target;
    longint    drops;
    string     name;
    slot = bank_slot(bank, 100);
    probe = bank_slot(bank, 101);
    filler = 104;
    drops = flag_counts[FLAG_DROP_SPACE];
    case (kind)
      FREE_WHOLE: name = "free";
      TRIM_HEAD: name = "head trim";
      default: name = "tail trim";
    endcase
    name = $sformatf("%s of entry %0d at beat %0d on bank %0d", name, entry, beat, bank);
    $display("stall: allocator entry case, %s", name);
    place_pointer_at_zero(bank);
    base = (flow_next[slot] + 32'd95) & ~32'd31;

    // Build the row and fill the buffer around the range
    if (kind == FREE_WHOLE) begin
      target = base;
      for (int e = 0; e < RANGES; e++) begin
        if (e == entry) begin
          fill_beats(bank, beat - entry, filler);
          send(segment(slot, target, 1));
        end else begin
          send(segment(slot, base + 32'(32 + 8 * e), 1));
        end
      end
      fill_beats(bank, BUFFER_BEATS - 1 - beat - (RANGES - 1 - entry), filler);
    end else if (kind == TRIM_HEAD) begin
      target = base + 32'd8;
      hold_run(bank_slot(bank, 102), 1);
      send(segment(slot, base + 32'd2, 2));
      send(segment(slot, base + 32'd64, 1));
      send(segment(slot, base + 32'd128, 1));
      hold_run(bank_slot(bank, 103), 1);
      fill_beats(bank, BUFFER_BEATS - 5, filler);
      free_runs(bank_slot(bank, 102));
      send(segment(slot, target, 12));
    end else begin
      target = base + 32'd2;
      send(segment(slot, base + 32'd14, 2));
      send(segment(slot, base + 32'd64, 1));
      send(segment(slot, base + 32'd128, 1));
      hold_run(bank_slot(bank, 103), 1);
      fill_beats(bank, BUFFER_BEATS - 5, filler);
      send(segment(slot, target, 8));
    end
    wait_quiet();
    if (checkers[bank].model().counter(BCNT_OCCUPANCY) != 32'(BUFFER_BEATS) || beat_in_model(slot, target) != beat)
      fail($sformatf("allocator entry case, %s: the model placed the range at beat %0d with %0d beats used", name,
                     beat_in_model(slot, target), checkers[bank].model().counter(BCNT_OCCUPANCY)));

    // Free the range, or trim it with a store that also covers the range at base + 2 or base + 14
    if (kind == FREE_WHOLE) begin
      send(segment(slot, flow_next[slot], int'(target - flow_next[slot])));
      flow_next[slot] = target + 32'd1;
    end else begin
      free_runs(bank_slot(bank, 103));
      send(segment(slot, kind == TRIM_HEAD ? base + 32'd1 : base + 32'd6, kind == TRIM_HEAD ? 9 : 14));
    end

    // Probe the free beats, then release everything
    send_in_order(probe, 1);
    send(segment(probe, flow_next[probe] + 32'd40, 1));
    send(segment(probe, flow_next[probe] + 32'd80, 1));
    wait_quiet();
    if (flag_counts[FLAG_DROP_SPACE] != drops + 1)
      fail($sformatf("allocator entry case, %s: %0d drops for space, expected 1", name,
                     flag_counts[FLAG_DROP_SPACE] - drops));
    send_in_order(probe, 120);
    send_in_order(slot, int'(base + 32'd200 - flow_next[slot]));
    for (int f = 102; f <= filler; f++)
      free_runs(bank_slot(bank, f));
    check_occupancy(bank);
  endtask

  task automatic allocator_entry_cases(input int bank);
    int beats[2] = '{12, 110};
    for (int f = 102; f < 112; f++)
      send_in_order(bank_slot(bank, f), 1);
    send_in_order(bank_slot(bank, 100), 1);
    foreach (beats[i])
      for (int e = 0; e < RANGES; e++)
        entry_free_case(bank, FREE_WHOLE, e, beats[i]);
    entry_free_case(bank, TRIM_HEAD, 3, 0);
    entry_free_case(bank, TRIM_TAIL, 3, BUFFER_BEATS - 1);
  endtask

  // Back-to-back segments of one slot while the bank stalls (DR-3, R-4)
  task automatic test_stall();
    power_on();
    ready_low = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      allocator_sweep(b, 1'b0);
      allocator_sweep(b, 1'b1);
      allocator_entry_cases(b);
    end

    reg_write_word(12'(8), 32'hFFFF_FFFF);
    reg_write_word(12'(9), 32'h5555_5555);
    policy_table[8] = 32'hFFFF_FFFF;
    policy_table[9] = 32'h5555_5555;

    for (int i = 0; i < 16; i++) begin
      int        b;
      int        a;
      int        s;
      bit [31:0] next;
      b = i % BANKS;
      a = bank_slot(b, 150);
      s = bank_slot(b, 151);
      flow_host[s] = 128 + i % 32;
      ready_percent = i % 2 == 0 ? 100 : 60;
      $display("stall: round %0d on bank %0d", i, b);

      // A long range behind a hole, and ranges on the second slot
      send_in_order(a, 8);
      send(segment(a, flow_next[a] + 32'd32, 1023));
      send_in_order(s, 8);
      next = flow_next[s];
      send(segment(s, next + 32'd64, 128));
      send(segment(s, next + 32'd300, 200));
      wait_quiet();

      // Release the long range while one-beat segments of one slot follow back to back
      send(segment(a, flow_next[a], 32));
      flow_next[a] += 32'd1055;
      for (int n = 0; n < 24; n++) begin
        tsn_seg_item item;
        case (pick(0, 4))
          0: item = segment(s, next, pick(1, 32));
          1: item = segment(s, next + 32'(pick(70, 180)), pick(1, 8));
          2: item = segment(s, next + 32'(pick(300, 490)), pick(1, 10));
          3: item = segment(s, next + 32'(pick(520, 900)), pick(1, 32));
          default: item = segment(s, next + 32'(pick(0, 60)), pick(1, 32));
        endcase
        if (chance(30))
          corrupt(item, 1);
        if (item.desc[31:0] == next)
          next += 32'(item.length());
        send(item);
      end
      wait_quiet();
      check_occupancy(b);
      begin
        tsn_seg_item pieces[$];
        go_back(s, flow_next[s], next + 32'd1000, pieces);
        foreach (pieces[k])
          send(pieces[k]);
        flow_next[s] = next + 32'd1000;
      end
      wait_quiet();
    end
    ready_percent = 100;

    // Six-byte favor-new segments at lane 30 inside a buffered range
    $display("stall: six-byte favor-new segments at lane 30");
    for (int b = 0; b < BANKS; b++) begin
      int        slot;
      bit [31:0] base;
      longint    start;
      longint    t0;
      longint    t1;
      slot = bank_slot(b, 160);
      flow_host[slot] = b % 2 == 0 ? 130 : 150;
      send_in_order(slot, 8);
      base = flow_next[slot] + 32'd100;
      send(segment(slot, base, 1000));
      wait_quiet();
      start = first_beats;
      for (int n = 0; n < 90; n++) begin
        bit [31:0]   seq;
        tsn_seg_item item;
        seq = {base[31:5] + 27'(1 + n % 29), 5'd30};
        item = segment(slot, seq, 6);
        if (chance(20))
          corrupt(item, 1);
        send(item);
      end
      wait_first_beats(start + 10);
      t0 = cycle;
      wait_first_beats(start + 80);
      t1 = cycle;
      $display("stall: bank %0d accepts six-byte favor-new overlaps at %0.2f%% of one per three cycles", b,
               100.0 * 70.0 * 3.0 / real'(t1 - t0));
      if (100.0 * 70.0 * 3.0 / real'(t1 - t0) < 99.5)
        fail($sformatf("bank %0d: six-byte favor-new overlaps below one per three cycles", b));
      wait_quiet();

      // Segments across two abutting ranges
      send(segment(slot, base + 32'd1000, 200));
      send(segment(slot, base + 32'd990, 20));
      send(segment(slot, base + 32'd1190, 40));
      send(segment(slot, base + 32'd500, 700));
      wait_quiet();
      check_occupancy(b);
      send(segment(slot, flow_next[slot], 100));
      flow_next[slot] = base + 32'd1230;
      wait_quiet();
      check_context(slot);
      check_occupancy(b);
    end
  endtask

  // Framing errors and core resets at each beat on each bus (DR-11, R-3)
  task automatic test_framing();
    int slot;
    int other;

    power_on();
    ready_low = 1'b0;
    slot = bank_slot(1, 60);
    other = bank_slot(2, 61);

    $display("framing: seg_last early and late");
    for (int k = 1; k <= 34; k++) begin
      tsn_seg_item item;
      if (k == 32)
        continue;
      item = segment(slot, flow_next[slot], 1023);
      item.beats = k;
      send(item);
      flow_next[slot] += 32'd1023;
      send_in_order(other, pick(1, 200));
    end
    for (int i = 0; i < 16; i++) begin
      int          lengths[8] = '{100, 100, 100, 100, 0, 0, 1, 33};
      int          counts[16] = '{1, 3, 5, 6, 2, 3, 2, 1, 2, 4, 6, 5, 3, 2, 3, 4};
      tsn_seg_item item;
      if (i < 8) begin
        item = segment(slot, flow_next[slot], lengths[i]);
        flow_next[slot] += 32'(lengths[i]);
      end else begin
        item = segment(slot, flow_next[slot] + 32'd40, lengths[i - 8]);
      end
      item.beats = counts[i];
      send(item);
      send_in_order(other, pick(1, 64));
    end
    begin
      tsn_seg_item item;
      item = segment(slot, flow_next[slot] + 32'd3000, 1023);
      item.beats = 9;
      send(item);
      send(segment(slot, flow_next[slot], 1023));
      send(segment(slot, flow_next[slot] + 32'd1023, 1023));
      send(segment(slot, flow_next[slot] + 32'd2046, 1023));
      flow_next[slot] += 32'd3069;
    end
    wait_quiet();
    check_counters();
    check_context(slot);

    $display("framing: core reset at each beat of a segment");
    for (int k = 0; k < 32; k++) begin
      tsn_seg_item item;
      item = segment(slot, flow_next[slot], 1023);
      send(item);
      while (!(current == item && current_beat == k && seg_valid))
        @(posedge core_clk);
      core_reset(RESET_NS);
      send_queue.delete();
      flow_next[slot] = $urandom;
      send_in_order(other, pick(1, 100));
      send_in_order(slot, pick(1, 100));
      wait_sweep();
      wait_quiet();
    end
    check_counters();

    $display("framing: core reset at each beat of a release");
    for (int k = 0; k < 32; k++) begin
      longint seen;
      send_in_order(slot, 1023);
      seen = beats_released;
      while (beats_released < seen + longint'(k) + 1)
        @(posedge core_clk);
      core_reset(RESET_NS);
      send_queue.delete();
      flow_next[slot] = $urandom;
      send_in_order(slot, pick(1, 100));
      send_in_order(other, pick(1, 100));
      wait_sweep();
      wait_quiet();
    end
  endtask

  // Register access with a reset at a set time after the request rises
  task automatic access_with_reset(input int kind, input real delay_ns, input bit write, input bit [11:0] addr,
                                   input bit [31:0] wdata);
    @(posedge reg_clk);
    fork
      reg_write_word(addr, wdata);
      begin
        @(posedge reg_clk);
        #(delay_ns);
        case (kind)
          0: core_reset(RESET_NS);
          1: reg_reset(RESET_NS);
          default: both_resets(RESET_NS);
        endcase
      end
    join
  endtask

  // Register reset during a slot open while reg_req stays high
  task automatic held_request_reset(input int slot, input int delay_cycles);
    bit        acked;
    bit [31:0] seq;
    while (access_busy)
      @(posedge reg_clk);
    access_busy = 1'b1;
    seq = cmd_seq_value;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_CMD;
    reg_wdata = {14'd0, 2'(CMD_OPEN), 6'd0, 10'(slot)};
    open_windows(1'b1, REG_CMD, {14'd0, 2'(CMD_OPEN), 6'd0, 10'(slot)});
    repeat (delay_cycles) @(posedge reg_clk);
    acked = reg_ack;
    access_hit_by_reset = 1'b1;
    reg_reset(RESET_NS);
    repeat (25) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail("reg_ack rose for a request held through the register reset");
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    if (reg_ack)
      fail("reg_ack is high after the held request");
    access_busy = 1'b0;
    access_lingers = 1'b1;
    if (acked)
      $display("reset: the held open was acknowledged before the reset");
  endtask

  // Each reset alone and together, at minimum length (DR-10, R-1, R-5)
  task automatic test_reset();
    bit [31:0] value;
    int        slots[$];
    int        took_effect;

    // Counters right after the sweep, with rel_ready low through reset
    $display("reset: counters right after the first sweep");
    ready_low = 1'b1;
    assert_core_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS + 3.0);
    fork
      begin
        core_rst_n = 1'b1;
      end
      begin
        #(pick(0, 4000) * 0.001);
        reg_rst_n = 1'b1;
      end
    join
    reg_read_word(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h after the sweep", value));
    check_counters();
    ready_low = 1'b0;

    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 3; i++)
        slots.push_back(bank_slot(b, 80 + i));

    // Core reset alone in mid-traffic, then accesses in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      $display("reset: core reset in mid-traffic %0d", i);
      ready_percent = 80;
      fork
        scrambled_rounds(slots, 1, 3000, 1023, 10);
        begin
          repeat (pick(300, 2500)) @(posedge core_clk);
          core_reset(RESET_NS + real'(pick(0, 50)));
        end
      join
      send_queue.delete();
      foreach (slots[k])
        flow_next[slots[k]] = $urandom;
      send_in_order(slots[i], 100);
      wait_sweep();
      wait_quiet();
      check_counters();
    end
    fork
      core_reset(RESET_NS);
      begin
        @(posedge core_rst_n);
        reg_read_word(REG_STATUS, value);
        if (value[0] !== 1'b1)
          fail($sformatf("STATUS reads %08h after the sweep", value));
      end
    join
    wait_sweep();

    // Register reset alone while segments flow
    $display("reset: register reset in mid-traffic");
    ready_percent = 100;
    reg_write_word(REG_CMD_SEQ, 32'h0BAD_F00D);
    fork
      scrambled_rounds(slots, 1, 2000, 1023, 0);
      begin
        repeat (pick(100, 800)) @(posedge core_clk);
        fork
          reg_read_word(REG_SEGMENTS, value);
          begin
            repeat (pick(1, 5)) @(posedge reg_clk);
            reg_reset(RESET_NS + 10.0);
          end
        join
        expect_read(REG_CMD_SEQ, 32'h0BAD_F00D, "CMD_SEQ after a register reset");
      end
    join
    wait_quiet();
    check_counters();

    // Minimum-length resets in each cycle of a register access
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset: %s reset of %0.0f ns through a register access", kind == 0 ? "core" : kind == 1 ? "register" :
               "both", RESET_NS);
      for (int step = 0; step < 12; step++) begin
        bit [31:0] written;
        bit [31:0] previous;
        written = $urandom;
        previous = cmd_seq_value;
        send_in_order(slots[step % slots.size()], pick(200, 1023));
        access_with_reset(kind, real'(step) * REG_PERIOD / 1.5 + real'(pick(0, 9)), 1'b1, REG_CMD_SEQ, written);
        if (kind != 1) begin
          send_queue.delete();
          wait_sweep();
        end
        reg_read_word(REG_CMD_SEQ, value);
        if (value != written && value != (kind == 1 ? previous : 32'h0))
          fail($sformatf("CMD_SEQ reads %08h after a reset in its write, expected %08h or %08h", value, written,
                         kind == 1 ? previous : 32'h0));
        cmd_seq_value = value;
        reg_read_word(12'd5, value);
        if (value != policy_table[5])
          fail($sformatf("POLICY word 5 reads %08h", value));
        if (kind != 1)
          foreach (slots[k])
            flow_next[slots[k]] = $urandom;
        wait_quiet();
      end
      check_counters();
    end

    // A register reset in each cycle of a slot open, with reg_req held or dropped
    for (int held = 1; held >= 0; held--)
      for (int step = 0; step < 10; step++) begin
        int        slot;
        bit [31:0] next;
        slot = bank_slot(3, 90);
        $display("reset: register reset %0d cycles into a slot open, reg_req %s", step, held ? "held" : "dropped");
        send_in_order(slot, 50);
        next = flow_next[slot];
        send(segment(slot, next + 32'd100, 100));
        reg_write_word(REG_CMD_SEQ, next + 32'd40);
        wait_quiet();
        fork
          if (held)
            held_request_reset(slot, step);
          else
            access_with_reset(1, real'(step) * REG_PERIOD + real'(pick(0, 9)), 1'b1, REG_CMD,
                              {14'd0, 2'(CMD_OPEN), 6'd0, 10'(slot)});
          for (int n = 0; n < 30; n++) begin
            send_in_order(slot, 4);
            repeat (pick(2, 10)) @(posedge core_clk);
          end
        join
        check_context(slot);
        check_occupancy(3);
        flow_next[slot] = model_next(slot);
      end

    // A register reset through a slot open that the bank still holds, then the next command to that
    // bank as the first access after the reset, and a context read right after its reg_ack (F-14).
    // The release bus drains slowly, so the open is decided long after the reset and the next
    // command is decided long after the open.
    $display("reset: register reset through a slot open held in its bank, then the next command to the bank");
    took_effect = 0;
    for (int b = 0; b < BANKS; b++) begin
      int        slot;
      int        target;
      int        filler;
      bit [31:0] seq;
      bit        case_done;
      slot = bank_slot(b, 92);
      target = b % 2 == 0 ? slot : bank_slot(b, 93);
      filler = bank_slot(b, 94);

      // Open both slots with a range above a hole
      send_in_order(slot, 20);
      send(segment(slot, flow_next[slot] + 32'd100, 60));
      if (target != slot) begin
        send_in_order(target, 20);
        send(segment(target, flow_next[target] + 32'd100, 60));
      end
      seq = flow_next[slot] + 32'd9000;
      reg_write_word(REG_CMD_SEQ, seq);
      wait_quiet();

      // Fill the bank, then drain it slowly while one-beat segments follow
      stall_release(filler);
      ready_percent = 1;
      ready_low = 1'b0;
      case_done = 1'b0;
      fork
        begin
          while (!case_done) begin
            if (send_queue.size() < 2)
              send_in_order(filler, 1);
            @(posedge core_clk);
          end
        end
        begin
          access_with_reset(1, real'(pick(30, 40)) * REG_PERIOD, 1'b1, REG_CMD, {14'd0, 2'(CMD_OPEN), 6'd0, 10'(slot)});

          // Settle the cut-off open in the model, where it may or may not have run
          close_windows(1'b0, 12'h000, '0, 1'b0);
          access_lingers = 1'b0;

          // Send the next command first after the reset, and read its slot after reg_ack
          reg_write_word(REG_CMD, {14'd0, 2'(b % 2 == 0 ? CMD_CLOSE : CMD_OPEN), 6'd0, 10'(target)});
          read_context(target);
          case_done = 1'b1;
        end
      join
      ready_percent = 100;
      if (target != slot) begin
        flow_next[target] = seq;
        read_context(slot);
      end
      if (model_next(slot) == seq)
        took_effect++;
      check_occupancy(b);
      flow_next[slot] = model_next(slot);
    end
    $display("reset: %0d of %0d cut-off opens had taken effect when the next command ran", took_effect, BANKS);
  endtask

  // Everything at once
  task automatic test_random();
    int slots[$];
    power_on();
    ready_low = 1'b0;
    random_policies(0, 4);
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = bank_slot(b, pick(0, 255));
        while (slot inside {slots})
          slot = bank_slot(b, pick(0, 255));
        slots.push_back(slot);
      end
    for (int step = 0; step < 14; step++) begin
      int chosen[$];
      foreach (slots[i])
        if (chance(40))
          chosen.push_back(slots[i]);
      if (chosen.size() == 0)
        chosen.push_back(slots[0]);
      ready_percent = pick(40, 100);
      $display("random: step %0d on %0d slots, rel_ready %0d%%", step, chosen.size(), ready_percent);
      fork
        scrambled_rounds(chosen, 1, pick(500, 3000), chance(50) ? 1023 : 64, chance(30) ? 20 : 0);
        begin
          repeat (pick(50, 1500)) @(posedge core_clk);
          case (pick(0, 3))
            0: reg_write_word(12'(pick(0, 3)), $urandom);
            1: slot_command(CMD_OPEN, chosen[0], flow_next[chosen[0]]);
            2: slot_command(CMD_CLOSE, chosen[0], 32'h0);
            default: reg_write_word(REG_CMD_SEQ, $urandom);
          endcase
        end
      join
      if (step % 4 == 3) begin
        wait_quiet();
        check_counters();
        check_context(chosen[0]);
      end
      if (step == 9) begin
        $display("random: core reset");
        core_reset(RESET_NS + real'(pick(0, 40)));
        send_queue.delete();
        foreach (slots[i])
          flow_next[slots[i]] = $urandom;
        wait_sweep();
      end
    end
  endtask

  // Protocol-model cases, checked against the model and against verdicts written out by hand

  localparam bit [11:0] NO_FLAGS = 12'h000;
  localparam bit [11:0] OPENED = 12'h001;
  localparam bit [11:0] TRIMMED = 12'h002;
  localparam bit [11:0] DUPLICATE = 12'h004;
  localparam bit [11:0] BUFFERED = 12'h008;
  localparam bit [11:0] RELEASE_BUF = 12'h010;
  localparam bit [11:0] OVERLAP = 12'h020;
  localparam bit [11:0] MISMATCH = 12'h040;
  localparam bit [11:0] FAVOR_NEW = 12'h080;
  localparam bit [11:0] DROP_RANGES = 12'h100;
  localparam bit [11:0] DROP_SPACE = 12'h200;

  tsn_verdict wanted[$];
  tsn_verdict checked[$];

  function automatic void want(int slot, bit [31:0] seq, int length, bit [11:0] flags);
    tsn_verdict verdict;
    verdict = new();
    verdict.desc = {flags, 10'(slot), 10'(length), seq};
    wanted.push_back(verdict);
  endfunction

  // Compare the slot's verdicts since the last check with the wanted list
  task automatic check_wanted(input string name, input int slot);
    tsn_verdict seen[$];
    tsn_verdict others[$];
    wait_quiet();
    foreach (release_log[i])
      if (int'(release_log[i].desc[SLOT_MSB:SLOT_LSB]) == slot)
        seen.push_back(release_log[i]);
      else
        others.push_back(release_log[i]);
    release_log = others;
    if (seen.size() != wanted.size())
      fail($sformatf("%s: %0d verdicts on slot %0d, expected %0d", name, seen.size(), slot, wanted.size()));
    foreach (wanted[i])
      if (i < seen.size() && seen[i].desc != wanted[i].desc)
        fail($sformatf("%s: verdict %0d is %s, expected %s", name, i, seen[i].image(), wanted[i].image()));
    wanted.delete();
    checked = seen;
  endtask

  task automatic expect_occupancy(input int bank, input int beats, input string name);
    wait_quiet();
    if (checkers[bank].model().counter(BCNT_OCCUPANCY) != 32'(beats))
      fail($sformatf("%s: the model holds %0d beats, the case expects %0d", name,
                     checkers[bank].model().counter(BCNT_OCCUPANCY), beats));
    expect_read(REG_BANK_BASE + 12'(8 * bank + BCNT_OCCUPANCY), 32'(beats), {name, ", OCCUPANCY"});
  endtask

  task automatic expect_slot(input int slot, input bit [31:0] next, input bit [31:0] word, input string name);
    wait_quiet();
    if (model_next(slot) != next)
      fail($sformatf("%s: the model has N = %08h, the case expects %08h", name, model_next(slot), next));
    expect_read(REG_CONTEXT_BASE + 12'(2 * slot), next, {name, ", N"});
    expect_read(REG_CONTEXT_BASE + 12'(2 * slot + 1), word, {name, ", context word 1"});
    read_context(slot);
  endtask

  task automatic close_slot(input int slot);
    reg_write_word(REG_CMD, {14'd0, 2'(CMD_CLOSE), 6'd0, 10'(slot)});
  endtask

  function automatic tsn_seg_item timed(int slot, bit [31:0] seq, int length, int gap);
    tsn_seg_item item;
    item = segment(slot, seq, length);
    item.gap = gap;
    return item;
  endfunction

  // Handshake cycles of a slot's segments, counted from its first
  function automatic string handshakes(int slot, ref longint cycles[$]);
    string text;
    cycles.delete();
    foreach (accept_slots[i])
      if (accept_slots[i] == slot)
        cycles.push_back(accept_cycles[i]);
    text = "";
    foreach (cycles[i])
      text = {text, $sformatf(" %0d", cycles[i] - cycles[0])};
    accept_slots.delete();
    accept_cycles.delete();
    return text;
  endfunction

  // Chain step racing the next input, with the fourth segment 3 to 8 cycles behind the hole fill
  task automatic model_chain_race(input int bank);
    int     slot;
    bit     closest;
    longint cycles[$];
    slot = bank_slot(bank, 230);
    flow_host[slot] = 160 + bank;
    closest = 1'b0;
    for (int late = 3; late <= 8; late++) begin
      wait_quiet();
      void'(handshakes(slot, cycles));
      send(timed(slot, 32'd0, 1, 0));
      send(timed(slot, 32'd2, 1, 4));
      send(timed(slot, 32'd0, 2, 4));
      send(timed(slot, 32'd0, 1, late - 1));
      want(slot, 32'd0, 1, OPENED);
      want(slot, 32'd2, 0, BUFFERED);
      want(slot, 32'd1, 1, TRIMMED);
      want(slot, 32'd2, 1, RELEASE_BUF);
      want(slot, 32'd0, 0, DUPLICATE);
      check_wanted($sformatf("chain race on bank %0d, fourth segment %0d cycles late", bank, late), slot);
      $display("model: chain race on bank %0d, handshakes at cycles%s", bank, handshakes(slot, cycles));
      if (cycles.size() == 4 && cycles[3] - cycles[2] <= 4)
        closest = 1'b1;
      expect_slot(slot, 32'd3, 32'h0001_0101, "chain race");
      expect_occupancy(bank, 0, "chain race");
      close_slot(slot);
    end
    if (!closest)
      fail($sformatf("chain race on bank %0d: the fourth segment never followed the fill within 4 cycles", bank));
  endtask

  // Release back-pressure closing a gap. The bench does not know the depth of the release path, so
  // it sweeps the traffic ahead of the case and raises rel_ready once the bus has taken nothing for
  // 40 cycles. Two reads less than three cycles apart trip the bank's read-spacing assertion and
  // miscount the slot's duplicates.
  task automatic model_back_pressure(input int bank);
    int     slot;
    int     filler;
    longint capacity;
    longint start;
    longint cycles[$];
    int     pushed;
    slot = bank_slot(bank, 231);
    filler = bank_slot(bank, 238);
    flow_host[slot] = 160 + bank;

    // Measure how many one-beat segments the block takes with rel_ready low
    wait_quiet();
    ready_low = 1'b1;
    start = first_beats;
    last_accept_cycle = cycle;
    forever begin
      if (send_queue.size() < 2)
        send_in_order(filler, 1);
      @(posedge core_clk);
      if (cycle - last_accept_cycle > 40)
        break;
      if (first_beats - start > 3000) begin
        fail("back-pressure: the segment bus never stalls with rel_ready low");
        break;
      end
    end
    capacity = first_beats - start;
    ready_low = 1'b0;
    wait_quiet();
    $display("model: bank %0d takes %0d one-beat segments with rel_ready low", bank, capacity);
    release_log.delete();

    // Sweep the traffic ahead of the four segments of the case
    pushed = 0;
    for (int ahead = 2; ahead <= 19; ahead++) begin
      ready_low = 1'b1;
      for (longint n = 0; n < capacity - ahead; n++)
        send_in_order(filler, 1);
      for (int k = 0; k < 4; k++)
        send(timed(slot, 32'd0, 1, k == 0 ? 0 : 2));
      last_accept_cycle = cycle;
      while (!driver_idle() && cycle - last_accept_cycle <= 40)
        @(posedge core_clk);
      repeat (40) @(posedge core_clk);
      ready_low = 1'b0;
      want(slot, 32'd0, 1, OPENED);
      for (int k = 0; k < 3; k++)
        want(slot, 32'd0, 0, DUPLICATE);
      check_wanted($sformatf("back-pressure on bank %0d, %0d segments short of the stall", bank, ahead), slot);
      $display("model: back-pressure on bank %0d with %0d segments ahead, handshakes at cycles%s", bank,
               capacity - ahead, handshakes(slot, cycles));
      if (cycles.size() == 4 && cycles[3] - cycles[0] > 9)
        pushed++;
      expect_slot(slot, 32'd1, 32'h0000_0301, "back-pressure");
      close_slot(slot);
    end
    $display("model: back-pressure on bank %0d reached the segment bus inside the case in %0d of 18 sweeps", bank,
             pushed);
    if (pushed == 0)
      fail($sformatf("back-pressure on bank %0d: the stall never fell among the case's segments", bank));
  endtask

  // Register open against the opening segment. The offset is about the number of core cycles from
  // the rise of reg_req to the handshake of the segment.
  task automatic open_race_step(input int bank, input int slot, input int offset, output bit command_first);
    bit [31:0] next;
    wait_quiet();
    @(posedge reg_clk);
    fork
      reg_write_word(REG_CMD, {14'd0, 2'(CMD_OPEN), 6'd0, 10'(slot)});
      begin
        repeat (int'(REG_PERIOD / core_period) + offset)
          @(posedge core_clk);
        send(segment(slot, 32'd0, 1));
      end
    join
    wait_quiet();

    // Tell the order from N, which the open sets back to 0 after an opening segment
    next = model_next(slot);
    command_first = next != 32'd0;
    want(slot, 32'd0, 1, command_first ? NO_FLAGS : OPENED);
    check_wanted($sformatf("open race on bank %0d at offset %0d", bank, offset), slot);
    expect_slot(slot, next, 32'h0000_0001, "open race");
    expect_occupancy(bank, 0, "open race");
    close_slot(slot);
  endtask

  // Find where the command overtakes the segment, then sweep one cycle at a time across it
  task automatic model_open_race(input int bank);
    int slot;
    int coarse;
    int low;
    int high;
    int first_command;
    int last_segment;
    bit command_first;
    slot = bank_slot(bank, 232);
    flow_host[slot] = 160 + bank;
    if (cmd_seq_value != 32'd0)
      reg_write_word(REG_CMD_SEQ, 32'd0);
    command_first = 1'b0;
    for (coarse = -9; coarse < 80 && !command_first; coarse += 4)
      open_race_step(bank, slot, coarse, command_first);
    low = coarse - 14 < -9 ? -9 : coarse - 14;
    high = coarse + 4;
    first_command = high + 1;
    last_segment = low - 1;
    for (int offset = low; offset <= high; offset++) begin
      open_race_step(bank, slot, offset, command_first);
      if (!command_first)
        last_segment = offset;
      else if (first_command > high)
        first_command = offset;
    end
    $display("model: open race on bank %0d, segment decided first up to offset %0d, command first from %0d", bank,
             last_segment, first_command);
    if (first_command - 6 < low || last_segment + 6 > high || last_segment < low || first_command > high)
      fail($sformatf("open race on bank %0d: the sweep from %0d to %0d does not reach 6 cycles on both sides", bank,
                     low, high));
  endtask

  // Range pushed to N + 2^31 + 1021 by a head trim, which the next in-order segment keeps (finding 1)
  task automatic model_past_window(input int bank, input bit back_to_back);
    int          slot;
    tsn_seg_item step;
    string       name;
    slot = bank_slot(bank, 233);
    flow_host[slot] = bank % 2 == 0 ? 170 + bank : 160 + bank;
    name = $sformatf("range past 2^31 on bank %0d", bank);
    if (back_to_back)
      name = {name, ", back to back"};
    slot_command(CMD_OPEN, slot, 32'd0);
    send(segment(slot, 32'h7FFF_FFFF, 1023));
    want(slot, 32'h7FFF_FFFF, 0, BUFFERED);
    if (!back_to_back) begin
      check_wanted({name, ", step 1"}, slot);
      expect_occupancy(bank, 33, {name, ", step 1"});
    end
    step = segment(slot, 32'h7FFF_FFFE, 1023);
    if (bank % 2 == 0)
      corrupt(step, 5);
    send(step);
    want(slot, 32'h7FFF_FFFE, 0, BUFFERED | OVERLAP | FAVOR_NEW);
    if (!back_to_back) begin
      check_wanted({name, ", step 2"}, slot);
      expect_occupancy(bank, 34, {name, ", step 2"});
    end
    send(segment(slot, 32'd0, 1));
    want(slot, 32'd0, 1, NO_FLAGS);
    check_wanted({name, ", step 3"}, slot);
    expect_occupancy(bank, 34, {name, ", step 3"});
    expect_slot(slot, 32'd1, 32'h0002_0001, name);
    close_slot(slot);
    expect_occupancy(bank, 0, {name, ", closed"});
  endtask

  // Beats freed by a head trim (finding 2)
  task automatic model_trim_frees(input int bank);
    int          slot;
    tsn_seg_item step;
    string       name;
    slot = bank_slot(bank, 234);
    flow_host[slot] = bank % 2 == 0 ? 32 : 180 + bank;
    name = $sformatf("trimmed beats on bank %0d", bank);
    slot_command(CMD_OPEN, slot, 32'd0);
    send(segment(slot, 32'd64, 64));
    want(slot, 32'd64, 0, BUFFERED);
    check_wanted({name, ", step 1"}, slot);
    expect_occupancy(bank, 2, {name, ", step 1"});
    step = segment(slot, 32'd32, 68);
    if (bank % 2 == 1)
      corrupt(step, 6);
    send(step);
    want(slot, 32'd32, 0, BUFFERED | OVERLAP);
    check_wanted({name, ", step 2"}, slot);
    expect_occupancy(bank, 4, {name, ", step 2"});
    send(segment(slot, 32'd0, 32));
    want(slot, 32'd0, 32, NO_FLAGS);
    want(slot, 32'd32, 68, RELEASE_BUF);
    want(slot, 32'd100, 28, RELEASE_BUF);
    check_wanted({name, ", step 3"}, slot);
    expect_occupancy(bank, 0, {name, ", step 3"});
    expect_slot(slot, 32'd128, 32'h0002_0001, name);
    close_slot(slot);
  endtask

  // Hole fill ending inside a range (message-model variants 2 and 3). The favor-old fill carries
  // other bytes than the range, and the overlapped bytes must leave as buffered.
  task automatic model_straddle(input int bank);
    int          slot;
    tsn_seg_item fill;
    string       name;
    slot = bank_slot(bank, 240);
    flow_host[slot] = 180 + bank;
    name = $sformatf("straddling fill on bank %0d", bank);
    slot_command(CMD_OPEN, slot, 32'd0);
    send(segment(slot, 32'd10, 40));
    fill = segment(slot, 32'd0, 30);
    corrupt(fill, 8);
    send(fill);
    want(slot, 32'd10, 0, BUFFERED);
    want(slot, 32'd0, 30, OVERLAP);
    want(slot, 32'd30, 20, RELEASE_BUF);
    check_wanted(name, slot);
    expect_occupancy(bank, 0, name);
    expect_slot(slot, 32'd50, 32'h0001_0001, name);
    close_slot(slot);
  endtask

  // Range across 0xFFFFFFFF, trimmed at its head and released
  task automatic model_wrap_beats(input int bank);
    int    slot;
    string name;
    slot = bank_slot(bank, 239);
    flow_host[slot] = 33;
    name = $sformatf("range across 2^32 on bank %0d", bank);
    slot_command(CMD_OPEN, slot, 32'hFFFF_FFC0);
    send(segment(slot, 32'hFFFF_FFF0, 100));
    want(slot, 32'hFFFF_FFF0, 0, BUFFERED);
    check_wanted({name, ", store"}, slot);
    expect_occupancy(bank, 4, {name, ", store"});
    send(segment(slot, 32'hFFFF_FFE8, 40));
    want(slot, 32'hFFFF_FFE8, 0, BUFFERED | OVERLAP);
    check_wanted({name, ", head trim"}, slot);
    expect_occupancy(bank, 5, {name, ", head trim"});
    send(segment(slot, 32'hFFFF_FFC0, 40));
    want(slot, 32'hFFFF_FFC0, 40, NO_FLAGS);
    want(slot, 32'hFFFF_FFE8, 40, RELEASE_BUF);
    want(slot, 32'h0000_0010, 68, RELEASE_BUF);
    check_wanted({name, ", fill"}, slot);
    expect_occupancy(bank, 0, {name, ", fill"});
    expect_slot(slot, 32'h0000_0054, 32'h0002_0001, name);
    close_slot(slot);
  endtask

  // Full buffer. A fifth range gives DROP_RANGES alone, and in-order segments still pass
  // (message-model variant 4).
  task automatic model_full_buffer(input int bank);
    int    slot;
    int    other;
    int    late;
    string name;
    slot = bank_slot(bank, 235);
    other = bank_slot(bank, 236);
    late = bank_slot(bank, 237);
    name = $sformatf("full buffer on bank %0d", bank);
    place_pointer_at_zero(bank);
    slot_command(CMD_OPEN, slot, 32'd0);
    slot_command(CMD_OPEN, other, 32'd0);
    for (int i = 0; i < 4; i++) begin
      send(segment(slot, 32'(1024 + 2048 * i), 1023));
      send(segment(other, 32'(1024 + 2048 * i), 1023));
      want(slot, 32'(1024 + 2048 * i), 0, BUFFERED);
    end
    expect_occupancy(bank, 256, {name, ", filled"});
    send(segment(slot, 32'd9216, 1));
    want(slot, 32'd9216, 0, DROP_RANGES);
    send(segment(late, 32'd0, 1));
    send(segment(late, 32'd100, 1));
    send(segment(slot, 32'd0, 1023));
    want(slot, 32'd0, 1023, NO_FLAGS);
    send(segment(slot, 32'd1023, 1));
    want(slot, 32'd1023, 1, NO_FLAGS);
    want(slot, 32'd1024, 1023, RELEASE_BUF);
    check_wanted(name, slot);
    want(late, 32'd0, 1, OPENED);
    want(late, 32'd100, 0, DROP_SPACE);
    check_wanted(name, late);
    expect_occupancy(bank, 224, {name, ", after the release"});
    expect_slot(slot, 32'd2047, 32'h0104_0001, name);
    close_slot(slot);
    close_slot(other);
    close_slot(late);
    expect_occupancy(bank, 0, {name, ", closed"});
  endtask

  // Held by other runs: the payload stall with full spine and port registers (stall) and a
  // command read three cycles after a segment (command).
  task automatic test_model();
    power_on();
    ready_low = 1'b0;
    ready_percent = 100;
    keep_logs = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      set_policy(160 + b, 2'b11);
      set_policy(170 + b, 2'b01);
      set_policy(180 + b, 2'b00);
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("model: bank %0d", b);
      release_log.delete();
      model_past_window(b, 1'b0);
      model_past_window(b, 1'b1);
      model_trim_frees(b);
      model_straddle(b);
      model_wrap_beats(b);
      model_chain_race(b);
      model_open_race(b);
      model_back_pressure(b);
      model_full_buffer(b);
    end
  endtask

  // Overlapped byte in the 33rd beat of a segment, counted from the 16-byte boundary below its
  // first byte. The range that holds it ends more than 2047 bytes above that boundary.
  task automatic overlap_last_beat(input int bank, input bit favor_new);
    int           slot;
    bit [31:0]    next;
    bit [31:0]    start;
    bit [11:0]    flags;
    byte unsigned kept;
    tsn_seg_item  range;
    tsn_seg_item  item;
    tsn_seg_item  pieces[$];
    string        name;
    flags = OVERLAP | MISMATCH | (favor_new ? FAVOR_NEW : NO_FLAGS);

    // Send an in-order segment at lane 4 whose byte 1022 lies over the first byte of a range
    slot = bank_slot(bank, 244 + int'(favor_new));
    flow_host[slot] = favor_new ? 191 : 190;
    name = $sformatf("in order at lane 4, %s, bank %0d", favor_new ? "favor-new" : "favor-old", bank);
    $display("overlap: 33rd beat, %s", name);
    next = ($urandom & ~32'd31) | 32'd4;
    slot_command(CMD_OPEN, slot, next);
    range = segment(slot, next + 32'd1022, 1023);
    item = segment(slot, next, 1023);
    item.payload[1022] = range.payload[0] ^ 8'h5a;
    send(range);
    send(item);
    want(slot, next + 32'd1022, 0, BUFFERED);
    want(slot, next, 1023, flags);
    want(slot, next + 32'd1023, 1022, RELEASE_BUF);
    check_wanted({"overlap in the 33rd beat, ", name}, slot);
    kept = favor_new ? item.payload[1022] : range.payload[0];
    if (checked.size() > 1 && checked[1].data.size() == 1023 && checked[1].data[1022] != kept)
      fail($sformatf("overlap in the 33rd beat, %s: released byte 1022 is %02h, expected %02h", name,
                     checked[1].data[1022], kept));
    flow_next[slot] = next + 32'd2045;
    check_occupancy(bank);

    // Store a segment at lane 9 over the head of a range that starts 1022 bytes above it
    slot = bank_slot(bank, 246 + int'(favor_new));
    flow_host[slot] = favor_new ? 191 : 190;
    name = $sformatf("stored at lane 9, %s, bank %0d", favor_new ? "favor-new" : "favor-old", bank);
    $display("overlap: 33rd beat, %s", name);
    next = $urandom;
    start = ((next + 32'd3000) & ~32'd31) | 32'd9;
    slot_command(CMD_OPEN, slot, next);
    range = segment(slot, start + 32'd1022, 1022);
    item = segment(slot, start, 1023);
    item.payload[1022] = range.payload[0] ^ 8'h5a;
    send(range);
    send(item);
    want(slot, start + 32'd1022, 0, BUFFERED);
    want(slot, start, 0, BUFFERED | flags);

    // Fill the hole, which releases the new range and the rest of the old one
    go_back(slot, next, start, pieces);
    foreach (pieces[k]) begin
      send(pieces[k]);
      want(slot, pieces[k].desc[SEQ_MSB:SEQ_LSB], pieces[k].length(), NO_FLAGS);
    end
    want(slot, start, 1023, RELEASE_BUF);
    want(slot, start + 32'd1023, 1021, RELEASE_BUF);
    check_wanted({"overlap in the 33rd beat, ", name}, slot);
    kept = favor_new ? item.payload[1022] : range.payload[0];
    if (checked.size() > 1 && checked[checked.size() - 2].data.size() == 1023 &&
        checked[checked.size() - 2].data[1022] != kept)
      fail($sformatf("overlap in the 33rd beat, %s: released byte 1022 of the new range is %02h, expected %02h",
                     name, checked[checked.size() - 2].data[1022], kept));
    flow_next[slot] = start + 32'd2044;
    check_occupancy(bank);
  endtask

  task automatic overlap_cases(input int banks[$]);
    set_policy(190, 2'b10);
    set_policy(191, 2'b11);
    keep_logs = 1'b1;
    release_log.delete();
    foreach (banks[i]) begin
      overlap_last_beat(banks[i], 1'b0);
      overlap_last_beat(banks[i], 1'b1);
    end
    keep_logs = 1'b0;
    release_log.delete();
    accept_cycles.delete();
    accept_slots.delete();
  endtask

  // A unit of the bank's output: the bytes that leave, the part of them read from the payload
  // buffer, and whether it leaves straight from the input (a segment without overlap or a verdict
  // of length 0)
  typedef struct {
    bit [31:0] seq;
    int        length;
    bit [31:0] read_seq;
    int        read_length;
    int        window_cycles;
    bit        direct;
  } release_unit_t;

  // Steps of 32 bytes from the 16-byte boundary below the first byte
  function automatic int windows(bit [31:0] first, int length);
    if (length == 0)
      return 0;
    return (int'(first[3:0]) + length + 31) / 32;
  endfunction

  function automatic int unit_beats(release_unit_t unit);
    return unit.length == 0 ? 1 : (unit.length + 31) / 32;
  endfunction

  // Idle cycles that the macros force on a unit. Every unit that reads takes one cycle a step over
  // its released bytes, whether or not its last step reads the buffer. A unit that compares at
  // 16 bytes takes two cycles for each window of its read part instead. A direct unit takes its
  // beats, and a segment of fewer than three beats the three cycles of the start spacing.
  function automatic int forced_idle(release_unit_t unit);
    int idle;
    int compared;
    if (unit.direct)
      return unit_beats(unit) < 3 ? 3 - unit_beats(unit) : 0;
    idle = windows(unit.seq, unit.length) - (unit.length + 31) / 32;
    if (unit.window_cycles > 1 && unit.read_length > 0) begin
      compared = unit.window_cycles * windows(unit.read_seq, unit.read_length) - (unit.read_length + 31) / 32;
      if (compared > idle)
        idle = compared;
    end
    return idle > 0 ? idle : 0;
  endfunction

  // Beats, cycles and idle cycles beyond the rule, for each figure
  longint rate_beats[string];
  longint rate_cycles[string];
  longint rate_excess[string];

  function automatic void judge_span(string name, string figure, longint beats, longint span, longint allowed);
    longint idle;
    idle = span - beats;
    $display("release rate: %s: %0d beats in %0d cycles, %0d idle, %0d allowed", name, beats, span, idle, allowed);
    if (!rate_beats.exists(figure)) begin
      rate_beats[figure] = 0;
      rate_cycles[figure] = 0;
      rate_excess[figure] = 0;
    end
    rate_beats[figure] += beats;
    rate_cycles[figure] += span;
    if (idle > allowed) begin
      rate_excess[figure] += idle - allowed;
      $display("release rate: %s: %0d idle cycles where the rule allows %0d", name, idle, allowed);
    end
  endfunction

  // A rate case that misses is reported and does not fail the run. The own bench holds each
  // report against its list of misses, so a case that misses must be listed there.
  function automatic void print_rates();
    foreach (rate_beats[figure]) begin
      $display("FIGURE %s_beat_rate_pct %0.2f", figure, 100.0 * real'(rate_beats[figure]) / real'(rate_cycles[figure]));
      $display("FIGURE %s_idle_beyond_rule_cycles %0d", figure, rate_excess[figure]);
    end
    foreach (rate_beats[figure])
      if (rate_excess[figure] > 0)
        $display("MISS (listed): %s: %0.2f%% of one beat a cycle, %0d idle cycles beyond the rule", figure,
                 100.0 * real'(rate_beats[figure]) / real'(rate_cycles[figure]), rate_excess[figure]);
    rate_beats.delete();
    rate_cycles.delete();
    rate_excess.delete();
  endfunction

  // Whole releases of one bank that left back to back, at the release bus and at the bank's
  // output. Each unit may leave the idle cycles that its windows force, and no more. At the bank
  // an idle cycle is one with out_valid low, so cycles in which the arbiter holds a beat are left out.
  function automatic void judge_units(string name, string figure, tsn_verdict releases[$], release_unit_t units[$]);
    int     bank;
    longint beats;
    longint allowed;
    longint span;
    bank = int'(releases[0].desc[BANK_MSB:BANK_LSB]);
    beats = 0;
    allowed = 0;
    foreach (units[u]) begin
      beats += longint'(unit_beats(units[u]));
      allowed += longint'(forced_idle(units[u]));
    end
    foreach (releases[i])
      if (releases[i].ordinal != releases[0].ordinal + i || int'(releases[i].desc[BANK_MSB:BANK_LSB]) != bank) begin
        fail($sformatf("release rate: %s: another verdict of the bank left between the measured ones", name));
        return;
      end
    span = releases[releases.size() - 1].finish - releases[0].stamp + 1;
    judge_span({name, ", release bus"}, figure, beats, span, allowed);
    if (bank_probes) begin
      longint last;
      longint first;
      int     held;
      last = releases[releases.size() - 1].ordinal;
      if (last >= longint'(bank_group_last[bank].size())) begin
        fail($sformatf("release rate: %s: the bank's output shows %0d releases", name, bank_group_last[bank].size()));
        return;
      end
      first = bank_group_first[bank][releases[0].ordinal];
      span = bank_group_last[bank][last] - first + 1;
      held = 0;
      foreach (bank_held[bank][i])
        if (bank_held[bank][i] >= first && bank_held[bank][i] <= bank_group_last[bank][last])
          held++;
      judge_span($sformatf("%s, bank output, %0d cycles held by out_ready left out", name, held), {"bank_", figure},
                 beats, span - held, allowed);
    end
  endfunction

  // Segments that entered back to back, at the segment bus, each with the idle cycles of its unit
  function automatic void judge_segments(string name, string figure, tsn_seg_item items[$], release_unit_t units[$]);
    longint beats;
    longint allowed;
    longint span;
    beats = 0;
    allowed = 0;
    foreach (items[k]) begin
      beats += longint'(items[k].beats);
      allowed += longint'(forced_idle(units[k]));
    end
    span = items[items.size() - 1].last_cycle - items[0].first_cycle + 1;
    judge_span({name, ", segment bus"}, figure, beats, span, allowed);
  endfunction

  // The verdicts of some slots in the order in which they left, with the flag given, or all of
  // them for a flag of -1
  function automatic void take_releases(int slots[$], int flag, ref tsn_verdict found[$]);
    found.delete();
    foreach (release_log[i])
      if (int'(release_log[i].desc[SLOT_MSB:SLOT_LSB]) inside {slots} && (flag < 0 || release_log[i].desc[FLAG_LSB + flag]))
        found.push_back(release_log[i]);
    release_log.delete();
  endfunction

  // Four buffered ranges released by a one-byte segment. An aligned chain has every range
  // start at a 16-byte boundary, so that each reads exactly its beats and no idle cycle is allowed.
  task automatic release_chain(input int bank, input int index, input bit aligned);
    int            slot;
    int            lengths[4];
    bit [31:0]     next;
    bit [31:0]     at;
    release_unit_t units[$];
    tsn_verdict    found[$];
    string         name;
    slot = bank_slot(bank, index);

    // Open the slot so that N + 1 lies at the lane wanted
    if (aligned)
      send_in_order(slot, 16 + int'((32'd15 - flow_next[slot]) & 32'd15));
    else
      send_in_order(slot, pick(1, 40));
    next = flow_next[slot];

    // Store four ranges from N + 1 on, then send the one-byte segment at N
    at = next + 32'd1;
    foreach (lengths[k]) begin
      release_unit_t unit;
      lengths[k] = aligned ? 16 * pick(57, 63) : pick(900, 1023);
      send(segment(slot, at, lengths[k]));
      unit = '{seq: at, length: lengths[k], read_seq: at, read_length: lengths[k], window_cycles: 1, direct: 1'b0};
      units.push_back(unit);
      at += 32'(lengths[k]);
    end
    wait_quiet();
    release_log.delete();
    send(segment(slot, next, 1));
    flow_next[slot] = at;
    wait_quiet();

    // Judge the four releases
    take_releases('{slot}, FLAG_RELEASE_BUF, found);
    name = $sformatf("chain on bank %0d, first range at lane %0d, lengths %0d %0d %0d %0d", bank, (next + 32'd1) % 32,
                     lengths[0], lengths[1], lengths[2], lengths[3]);
    if (found.size() != 4)
      fail($sformatf("release rate: %s: %0d releases", name, found.size()));
    else
      judge_units(name, aligned ? "release_chain_aligned" : "release_chain", found, units);
  endtask

  // In-order segments of 13 beats back to back on one bank, each over a range that it covers
  // but for its first and last byte. Each segment starts 15 bytes above a 16-byte boundary, so
  // it takes 14 steps and one idle cycle at 32 bytes, and two cycles a read window at 16. An
  // aligned stream starts each segment at a boundary, so its 13 steps allow no idle cycle at 32.
  task automatic overlap_stream(input int bank, input int first_index, input bit aligned);
    int            slots[$];
    release_unit_t units[$];
    tsn_verdict    found[$];
    tsn_verdict    window[$];
    release_unit_t middle[$];
    bit [31:0]     lane;
    string         name;
    lane = aligned ? 32'd0 : 32'd15;

    // Open six slots with N at the lane wanted and store two ranges in each
    for (int i = 0; i < 6; i++) begin
      int slot;
      slot = bank_slot(bank, first_index + i);
      slots.push_back(slot);
      send_in_order(slot, 16 + int'((lane - flow_next[slot]) & 32'd15));
    end
    foreach (slots[i])
      for (int round = 0; round < 2; round++)
        send(segment(slots[i], flow_next[slots[i]] + 32'(416 * round + 1), 414));
    wait_quiet();

    // Send the twelve segments back to back
    release_log.delete();
    for (int round = 0; round < 2; round++)
      foreach (slots[i]) begin
        release_unit_t unit;
        unit = '{seq: flow_next[slots[i]], length: 416, read_seq: flow_next[slots[i]] + 32'd1, read_length: 414,
                 window_cycles: compare_bytes < 32 ? 2 : 1, direct: 1'b0};
        units.push_back(unit);
        send_in_order(slots[i], 416);
      end
    wait_quiet();
    take_releases(slots, FLAG_OVERLAP, found);
    name = $sformatf("overlapped segments of 13 beats at lane %0d on bank %0d", lane, bank);
    if (found.size() != units.size()) begin
      fail($sformatf("release rate: %s: %0d releases", name, found.size()));
      return;
    end

    // Judge all but the first and the last
    for (int u = 1; u + 1 < units.size(); u++) begin
      window.push_back(found[u]);
      middle.push_back(units[u]);
    end
    judge_units($sformatf("%0d %s", middle.size(), name), aligned ? "overlap_stream_aligned" : "overlap_stream",
                window, middle);
  endtask

  // In-order segments on some banks, six slots each, over ranges [n + 1, n + len - 1) with len
  // from the shortest given to 996, the longest first and the rest in random order, so that no
  // release waits for a longer segment after it. Idle cycles beyond those that the units' steps
  // force are judged on the release bus and on the segment bus, leaving out the margin's first and
  // last segments, whose releases on several banks wait for their round-robin turn.
  task automatic overlap_banks(input int banks[$], input int first_index, input int margin, input int shortest,
                               input string figure);
    int            slots[$];
    int            lengths[$];
    int            order[$];
    tsn_seg_item   items[$];
    release_unit_t units[$];
    tsn_verdict    found[$];
    longint        beats;
    longint        forced;
    longint        span;
    int            longest;
    string         where;
    where = banks.size() == BANKS ? "four banks" : $sformatf("bank %0d", banks[0]);

    // Open six slots a bank and store a range [n + 1, n + len - 1) in each
    foreach (banks[b])
      for (int i = 0; i < 6; i++) begin
        int slot;
        slot = bank_slot(banks[b], first_index + i);
        slots.push_back(slot);
        lengths.push_back(pick(shortest, 996));
        send_in_order(slot, pick(1, 40));
      end
    foreach (slots[i])
      send(segment(slots[i], flow_next[slots[i]] + 32'd1, lengths[i] - 2));
    wait_quiet();

    // Send the segments, the longest first and the rest in a random order
    longest = 0;
    foreach (lengths[i])
      if (lengths[i] > lengths[longest])
        longest = i;
    foreach (slots[i])
      if (i != longest)
        order.push_back(i);
    order.shuffle();
    order.push_front(longest);
    release_log.delete();
    foreach (order[k]) begin
      int            i;
      release_unit_t unit;
      i = order[k];
      unit = '{seq: flow_next[slots[i]], length: lengths[i], read_seq: flow_next[slots[i]] + 32'd1,
               read_length: lengths[i] - 2, window_cycles: compare_bytes < 32 ? 2 : 1, direct: 1'b0};
      units.push_back(unit);
      items.push_back(segment(slots[i], flow_next[slots[i]], lengths[i]));
      flow_next[slots[i]] += 32'(lengths[i]);
      send(items[k]);
    end
    wait_quiet();
    take_releases(slots, FLAG_OVERLAP, found);
    if (found.size() != units.size()) begin
      fail($sformatf("release rate: overlaps on %s: %0d releases", where, found.size()));
      return;
    end

    // Judge the release bus without the first and last releases of the margin
    beats = 0;
    forced = 0;
    for (int k = margin; k + margin < found.size(); k++)
      foreach (units[u])
        if (units[u].seq == found[k].desc[SEQ_MSB:SEQ_LSB] && units[u].length == found[k].length()) begin
          beats += longint'(unit_beats(units[u]));
          forced += longint'(forced_idle(units[u]));
        end
    span = found[found.size() - 1 - margin].finish - found[margin].stamp + 1;
    judge_span($sformatf("%0d overlapped segments on %s, release bus", found.size() - 2 * margin, where), figure,
               beats, span, forced);

    // Judge the segment bus over the same segments
    beats = 0;
    forced = 0;
    for (int k = margin; k + margin < items.size(); k++) begin
      beats += longint'(items[k].beats);
      forced += longint'(forced_idle(units[k]));
    end
    span = items[items.size() - 1 - margin].last_cycle - items[margin].first_cycle + 1;
    judge_span($sformatf("%0d overlapped segments on %s, segment bus", items.size() - 2 * margin, where),
               {figure, "_input"}, beats, span, forced);
  endtask

  // Queue an in-order segment of a slot, with its unit. A covering segment merges the range
  // [n + 1, n + length - 1) that is stored under it, and any other leaves directly.
  function automatic void queue_unit(int slot, int length, bit covers, ref tsn_seg_item items[$],
                                     ref release_unit_t units[$]);
    release_unit_t unit;
    unit = '{seq: flow_next[slot], length: length, read_seq: flow_next[slot] + 32'd1,
             read_length: covers ? length - 2 : 0, window_cycles: compare_bytes < 32 ? 2 : 1, direct: !covers};
    units.push_back(unit);
    items.push_back(segment(slot, flow_next[slot], length));
    flow_next[slot] += 32'(length);
    send(items[items.size() - 1]);
  endfunction

  // Judge a bank's verdicts at the release bus, the bank's output and the segment bus
  task automatic judge_direct(input string name, input string figure, input int slots[$], input tsn_seg_item items[$],
                              input release_unit_t units[$]);
    tsn_verdict found[$];
    take_releases(slots, -1, found);
    if (found.size() != units.size()) begin
      fail($sformatf("release rate: %s: %0d verdicts for %0d segments", name, found.size(), units.size()));
      return;
    end
    judge_units(name, figure, found, units);
    judge_segments(name, {figure, "_input"}, items, units);
  endtask

  // Sixteen segments of 12 beats back to back on one bank, each on a 32-byte boundary, in the
  // order X1, Y1, X2 and so on to Y8. Each Xi covers a range [n + 1, n + 383) and Yi has no
  // overlap. With the verdicts set, a segment of length 0 on Yi's slot comes between Xi and Yi.
  // No unit takes a step more than its beats, so only the cycles that the compare width and the
  // start spacing force are allowed.
  task automatic direct_after_overlap(input int bank, input int first_index, input bit verdicts, input string figure);
    int            x_slots[$];
    int            y_slots[$];
    int            slots[$];
    tsn_seg_item   items[$];
    release_unit_t units[$];

    // Open the sixteen slots on 32-byte boundaries and store a range in each Xi
    for (int i = 0; i < 16; i++) begin
      int slot;
      slot = bank_slot(bank, first_index + i);
      slots.push_back(slot);
      if (i % 2 == 0)
        x_slots.push_back(slot);
      else
        y_slots.push_back(slot);
      send_in_order(slot, 32 + int'((32'd0 - flow_next[slot]) & 32'd31));
    end
    foreach (x_slots[i])
      send(segment(x_slots[i], flow_next[x_slots[i]] + 32'd1, 382));
    wait_quiet();

    // Send the segments back to back
    release_log.delete();
    for (int i = 0; i < 8; i++) begin
      queue_unit(x_slots[i], 384, 1'b1, items, units);
      if (verdicts)
        queue_unit(y_slots[i], 0, 1'b0, items, units);
      queue_unit(y_slots[i], 384, 1'b0, items, units);
    end
    wait_quiet();
    judge_direct($sformatf("%0d segments of 12 beats on bank %0d, alternately overlapped%s", items.size(), bank,
                           verdicts ? " and of length 0, each before one without overlap" : " and without overlap"),
                 figure, slots, items, units);
  endtask

  // Rounds of 36 in-order segments back to back on six slots of one bank, alternately covering
  // a range [n + 1, n + len - 1) of at most 12 beats and without overlap, each slot's own
  // segments alternating as well. Each round begins with a covering segment of 12 beats, so
  // that no later release waits for its descriptor.
  task automatic direct_after_overlap_random(input int bank, input int first_index, input int rounds,
                                             input string figure);
    int            slots[$];
    int            lengths[6][6];
    bit            covers[6][6];
    int            sent[6];
    bit            want_cover;
    tsn_seg_item   items[$];
    release_unit_t units[$];
    for (int i = 0; i < 6; i++)
      slots.push_back(bank_slot(bank, first_index + i));
    for (int round = 0; round < rounds; round++) begin

      // Plan six segments a slot, half of the slots starting with a covering one, and store the ranges
      foreach (slots[i]) begin
        bit [31:0] at;
        at = flow_next[slots[i]];
        sent[i] = 0;
        for (int k = 0; k < 6; k++) begin
          lengths[i][k] = i == 0 && k == 0 ? pick(353, 384) : pick(65, 384);
          covers[i][k] = (i + k) % 2 == 0;
          if (covers[i][k])
            send(segment(slots[i], at + 32'd1, lengths[i][k] - 2));
          at += 32'(lengths[i][k]);
        end
      end
      wait_quiet();

      // Send them, alternating the kinds where the slots' own orders allow
      release_log.delete();
      items.delete();
      units.delete();
      want_cover = 1'b1;
      for (int n = 0; n < 36; n++) begin
        int candidates[$];
        int i;
        foreach (slots[j])
          if (sent[j] < 6 && covers[j][sent[j]] == want_cover)
            candidates.push_back(j);
        if (candidates.size() == 0)
          foreach (slots[j])
            if (sent[j] < 6)
              candidates.push_back(j);
        i = n == 0 ? 0 : candidates[pick(0, candidates.size() - 1)];
        queue_unit(slots[i], lengths[i][sent[i]], covers[i][sent[i]], items, units);
        want_cover = !covers[i][sent[i]];
        sent[i]++;
      end
      wait_quiet();
      judge_direct($sformatf("round %0d of 36 segments on bank %0d, alternately overlapped and without overlap", round,
                             bank), figure, slots, items, units);
    end
  endtask

  // Release rates of read data, with rel_ready high
  task automatic release_rates(input int chains, input int rounds);
    keep_logs = 1'b1;
    release_log.delete();
    $display("release rate: chains of four buffered ranges, CMP_BYTES %0d", compare_bytes);
    for (int c = 0; c < chains; c++)
      release_chain(c % BANKS, 100 + c, c % 2 == 1);
    $display("release rate: in-order overlapped segments back to back on one bank");
    overlap_stream(1, 90, 1'b0);
    $display("release rate: aligned in-order overlapped segments back to back on one bank");
    overlap_stream(2, 90, 1'b1);
    $display("release rate: in-order overlapped segments on four banks");
    overlap_banks('{0, 1, 2, 3}, 80, 2, 97, "overlap_four_banks");
    $display("release rate: segments without overlap after in-order overlapped segments on one bank");
    direct_after_overlap(3, 120, 1'b0, "cut_through_after_overlap");
    $display("release rate: verdicts of length 0 after in-order overlapped segments on one bank");
    direct_after_overlap(0, 120, 1'b1, "empty_after_overlap");
    $display("release rate: random rounds of overlapped segments and segments without overlap on one bank");
    direct_after_overlap_random(1, 140, rounds, "cut_through_after_overlap_random");
    $display("release rate: rounds of in-order overlapped segments on four banks and on one bank");
    for (int round = 0; round < rounds; round++) begin
      overlap_banks('{0, 1, 2, 3}, 150, 2, 97, "overlap_four_banks_rounds");
      overlap_banks('{2}, 160, 0, 865, "overlap_one_bank_rounds");
    end
    print_rates();
    keep_logs = 1'b0;
    release_log.delete();
    accept_cycles.delete();
    accept_slots.delete();
  endtask

  task automatic test_overlap();
    power_on();
    ready_low = 1'b0;
    overlap_cases('{0, 1, 2, 3});
  endtask

  task automatic test_rates();
    power_on();
    ready_low = 1'b0;
    ready_percent = 100;
    release_rates(12, 8);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "reorder": test_reorder();
      "empty": test_empty();
      "command": test_command();
      "stall": test_stall();
      "framing": test_framing();
      "reset": test_reset();
      "random": test_random();
      "model": test_model();
      "overlap": test_overlap();
      "rates": test_rates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    tsn_ref_self_test self_test;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (checkers[b])
      checkers[b] = new(b);
    foreach (bank_first_beats[b]) begin
      bank_first_beats[b] = 0;
      bank_verdicts_seen[b] = 0;
      bank_group_open[b] = 1'b0;
    end
    ack_checker = new(REG_PERIOD);
    foreach (policy_table[w])
      policy_table[w] = 32'hAAAA_AAAA;
    foreach (flag_counts[f])
      flag_counts[f] = 0;
    foreach (flow_next[s]) begin
      flow_next[s] = 32'(s) * 32'h0100_0000 + 32'h1000;
      flow_host[s] = s % 64;
      flow_epoch[s] = 32'(s) * 32'h3779;
    end
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);

    self_test = new();
    if (self_test.run() != 0)
      fail("the reference model fails its own cases");
    else
      $display("model self-test passed");

    run_test();
    finish_run();
  end

endmodule
