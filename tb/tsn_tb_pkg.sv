// Bench checkers and stimulus items

package tsn_tb_pkg;

  import tsn_pkg::*;
  import tsn_ref_pkg::*;

  // One segment as the tracker sends it
  class tsn_seg_item;
    bit [63:0]    desc;
    byte unsigned payload[$];
    int           beats;
    int           gap;
    int           bubble_percent;
    bit           measure;
    longint       first_cycle;
    longint       last_cycle;

    function new(bit [63:0] desc);
      this.desc = desc;
      beats = natural_beats();
      gap = 0;
      bubble_percent = 0;
      measure = 0;
      first_cycle = 0;
      last_cycle = 0;
    endfunction

    function int length();
      return int'(desc[LEN_MSB:LEN_LSB]);
    endfunction

    function int natural_beats();
      int count;
      count = (length() + BEAT_BYTES - 1) / BEAT_BYTES;
      return count < 1 ? 1 : count;
    endfunction

    function bit framing_error();
      return beats != natural_beats();
    endfunction

    // Bytes that the bank sees: missing beats read as zeros
    function byte_queue_t seen_payload();
      byte_queue_t seen;
      for (int i = 0; i < length(); i++)
        seen.push_back(i < beats * BEAT_BYTES ? payload[i] : 8'h00);
      return seen;
    endfunction
  endclass

  // One possible history of a bank, kept while the order is free
  class tsn_candidate;
    tsn_ref_bank model;
    tsn_verdict  expected[$];
    bit          command_pending;
    bit          policy_pending;

    function new(tsn_ref_bank model);
      this.model = model;
      command_pending = 0;
      policy_pending = 0;
    endfunction

    function tsn_candidate copy();
      tsn_candidate twin;
      twin = new(model.copy());
      twin.expected = expected;
      twin.command_pending = command_pending;
      twin.policy_pending = policy_pending;
      return twin;
    endfunction

    function bit same(tsn_candidate other);
      if (command_pending != other.command_pending || policy_pending != other.policy_pending)
        return 0;
      if (expected.size() != other.expected.size())
        return 0;
      foreach (expected[i])
        if (!expected[i].same(other.expected[i]))
          return 0;
      return model.same(other.model);
    endfunction

    function void take(longint stamp);
      foreach (model.produced[i]) begin
        model.produced[i].stamp = i == 0 ? stamp : -1;
        expected.push_back(model.produced[i]);
      end
      model.produced.delete();
    endfunction
  endclass

  class tsn_bank_checker;
    int           index;
    tsn_candidate candidates[$];
    tsn_verdict   observed[$];
    int           errors;
    longint       matched;
    longint       latencies[$];
    int           most_candidates;

    bit           command_active;
    int           command_kind;
    int           command_slot;
    bit [31:0]    command_seq;
    bit           policy_active;

    function new(int index);
      this.index = index;
      errors = 0;
      matched = 0;
      most_candidates = 1;
      restart();
    endfunction

    // Forget everything, as a core reset does
    function void restart();
      tsn_candidate fresh;
      tsn_ref_bank  bank;
      bank = new(index);
      fresh = new(bank);
      candidates.delete();
      candidates.push_back(fresh);
      observed.delete();
      command_active = 0;
      policy_active = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR bank %0d: %s", index, text);
    endfunction

    function void apply_command(tsn_candidate candidate);
      if (command_kind == int'(CMD_OPEN))
        candidate.model.open_command(command_slot, command_seq);
      else if (command_kind == int'(CMD_CLOSE))
        candidate.model.close_command(command_slot);
      candidate.command_pending = 0;
    endfunction

    // A slot command may be decided anywhere between its request and its acknowledge
    function void open_command(int kind, int slot, bit [31:0] seq);
      command_active = 1;
      command_kind = kind;
      command_slot = slot;
      command_seq = seq;
      foreach (candidates[i])
        candidates[i].command_pending = 1;
    endfunction

    function void close_command(bit may_skip);
      tsn_candidate next[$];
      if (!command_active)
        return;
      foreach (candidates[i]) begin
        if (candidates[i].command_pending && may_skip) begin
          tsn_candidate skipped;
          skipped = candidates[i].copy();
          skipped.command_pending = 0;
          next.push_back(skipped);
        end
        if (candidates[i].command_pending)
          apply_command(candidates[i]);
        next.push_back(candidates[i]);
      end
      candidates = next;
      command_active = 0;
      prune();
    endfunction

    function void open_policy();
      policy_active = 1;
      foreach (candidates[i])
        candidates[i].policy_pending = 1;
    endfunction

    function void close_policy();
      policy_active = 0;
      foreach (candidates[i])
        candidates[i].policy_pending = 0;
      prune();
    endfunction

    // A segment accepted on the bus; current and written are the host's policy before and after a pending write
    function void segment(bit [63:0] desc, bit [1:0] current, bit [1:0] written, bit in_window,
                          byte_queue_t payload, longint stamp, bit framing);
      tsn_candidate work[$];
      tsn_candidate next[$];

      // Fork for a command that may come before this segment
      foreach (candidates[i]) begin
        if (command_active && in_window && candidates[i].command_pending) begin
          tsn_candidate early;
          early = candidates[i].copy();
          apply_command(early);
          work.push_back(early);
        end
        work.push_back(candidates[i]);
      end

      // Fork for a policy write where it changes the outcome
      foreach (work[i]) begin
        tsn_candidate candidate;
        candidate = work[i];
        if (policy_active && candidate.policy_pending && current != written) begin
          tsn_candidate applied;
          applied = candidate.copy();
          candidate.model.segment(desc, current, payload);
          applied.model.segment(desc, written, payload);
          if (!same_lists(candidate.model.produced, applied.model.produced)) begin
            applied.policy_pending = 0;
            finish(applied, desc, stamp, framing);
            next.push_back(applied);
          end
        end else begin
          candidate.model.segment(desc, candidate.policy_pending || !policy_active ? current : written, payload);
        end
        finish(candidate, desc, stamp, framing);
        next.push_back(candidate);
      end
      candidates = next;
      if (candidates.size() > most_candidates)
        most_candidates = candidates.size();
      if (candidates.size() > 24)
        prune();
      if (candidates.size() > 400) begin
        tsn_candidate first;
        fail("too many possible orders to follow");
        first = candidates[0];
        candidates.delete();
        candidates.push_back(first);
      end
    endfunction

    function void finish(tsn_candidate candidate, bit [63:0] desc, longint stamp, bit framing);
      candidate.take(stamp);
      if (framing) begin
        candidate.model.framing_report(int'(desc[SLOT_MSB:SLOT_LSB]), desc[SEQ_MSB:SEQ_LSB]);
        candidate.take(-1);
      end
    endfunction

    static function bit same_lists(tsn_verdict a[$], tsn_verdict b[$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (!a[i].same(b[i]))
          return 0;
      return 1;
    endfunction

    // Drop candidates that equal an earlier one
    function void prune();
      tsn_candidate next[$];
      foreach (candidates[i]) begin
        bit twin;
        twin = 0;
        foreach (next[j])
          if (!twin && next[j].same(candidates[i]))
            twin = 1;
        if (!twin)
          next.push_back(candidates[i]);
      end
      candidates = next;
    endfunction

    // A release seen on the bus
    function void observe(tsn_verdict verdict);
      observed.push_back(verdict);
      match();
    endfunction

    function void match();
      while (observed.size() > 0) begin
        tsn_verdict   seen;
        tsn_candidate kept[$];
        seen = observed.pop_front();
        foreach (candidates[i])
          if (candidates[i].expected.size() > 0 && candidates[i].expected[0].same(seen))
            kept.push_back(candidates[i]);
        if (kept.size() == 0) begin
          report_mismatch(seen);
          foreach (candidates[i])
            if (candidates[i].expected.size() > 0)
              void'(candidates[i].expected.pop_front());
        end else begin
          tsn_verdict wanted;
          candidates = kept;
          wanted = candidates[0].expected[0];
          if (wanted.stamp >= 0 && wanted.length() > 0 && wanted.desc[FLAG_LSB + FLAG_OVERLAP] == 0)
            latencies.push_back(seen.stamp - wanted.stamp);
          foreach (candidates[i])
            void'(candidates[i].expected.pop_front());
          matched++;
        end
      end
    endfunction

    function void report_mismatch(tsn_verdict seen);
      tsn_verdict wanted;
      if (candidates[0].expected.size() == 0) begin
        fail($sformatf("unexpected release %s", seen.image()));
        return;
      end
      wanted = candidates[0].expected[0];
      if (wanted.desc != seen.desc)
        fail($sformatf("release %s, expected %s (%0d possible orders)", seen.image(), wanted.image(),
                       candidates.size()));
      else
        fail($sformatf("release %s: byte %0d is %02h, expected %02h", seen.image(), seen.first_difference(wanted),
                       seen.data[seen.first_difference(wanted)], wanted.data[seen.first_difference(wanted)]));
    endfunction

    function int outstanding();
      int most;
      most = 0;
      foreach (candidates[i])
        if (candidates[i].expected.size() > most)
          most = candidates[i].expected.size();
      return most;
    endfunction

    function bit quiet();
      if (observed.size() > 0)
        return 0;
      foreach (candidates[i])
        if (candidates[i].expected.size() > 0)
          return 0;
      return 1;
    endfunction

    // Register reads keep the candidates that agree with them
    function void check_counter(int k, bit [31:0] value);
      tsn_candidate kept[$];
      foreach (candidates[i])
        if (candidates[i].model.counter(k) == value)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        fail($sformatf("counter %0d reads %0d, expected %0d", k, value, candidates[0].model.counter(k)));
      else
        candidates = kept;
    endfunction

    function void check_context(int slot, int word, bit [31:0] value);
      tsn_candidate kept[$];
      foreach (candidates[i])
        if (candidates[i].model.context_word(slot, word) == value)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        fail($sformatf("context of slot %0d word %0d reads %08h, expected %08h", slot, word, value,
                       candidates[0].model.context_word(slot, word)));
      else
        candidates = kept;
    endfunction

    function tsn_ref_bank model();
      return candidates[0].model;
    endfunction
  endclass

  // Register access kinds, by the acknowledge of the specification, section Register access
  typedef enum int {
    ACK_REGISTER,
    ACK_POLICY_READ,
    ACK_POLICY_WRITE,
    ACK_BANK,
    ACK_CONTEXT,
    ACK_COMMAND
  } ack_kind_t;

  localparam int ACK_KINDS = 6;
  localparam int ACK_EDGES = 12;

  // Acknowledge edges of the register port
  class tsn_ack_checker;
    real reg_period;
    int  errors;
    int  judged;
    int  exact;
    int  skipped;
    int  counts[ACK_KINDS][ACK_EDGES];

    function new(real reg_period);
      this.reg_period = reg_period;
      errors = 0;
      judged = 0;
      exact = 0;
      skipped = 0;
      foreach (counts[k, e])
        counts[k][e] = 0;
    endfunction

    static function ack_kind_t kind_of(bit write, bit [11:0] addr, bit [31:0] wdata);
      if (addr < REG_STATUS)
        return write ? ACK_POLICY_WRITE : ACK_POLICY_READ;
      if (write)
        return addr == REG_CMD && (wdata[17:16] == CMD_OPEN || wdata[17:16] == CMD_CLOSE) ? ACK_COMMAND : ACK_REGISTER;
      if (addr >= REG_CONTEXT_BASE)
        return ACK_CONTEXT;
      if (addr >= REG_BANK_BASE && addr < REG_BANK_BASE + 12'h020)
        return ACK_BANK;
      return ACK_REGISTER;
    endfunction

    static function string name_of(ack_kind_t kind);
      case (kind)
        ACK_POLICY_READ: return "POLICY read";
        ACK_POLICY_WRITE: return "POLICY write";
        ACK_BANK: return "BANK read";
        ACK_CONTEXT: return "CONTEXT read";
        ACK_COMMAND: return "slot command";
        default: return "register";
      endcase
    endfunction

    // The core acknowledges at this edge after the start of the access, exactly for the kinds
    // that the specification gives an edge. A POLICY write waits for a free cycle of the table.
    // A slot command enters the pipeline at the dispatcher's stage (edge 1) and writes its row
    // at edge 6 (specification, sections Slot commands and Cycles and latency). Its acknowledge
    // therefore comes no earlier than core edge 6.
    static function int core_edge(ack_kind_t kind);
      case (kind)
        ACK_POLICY_READ: return 2;
        ACK_BANK: return 5;
        ACK_CONTEXT: return 6;
        ACK_COMMAND: return 6;
        default: return 0;
      endcase
    endfunction

    static function bit core_exact(ack_kind_t kind);
      return kind != ACK_POLICY_WRITE && kind != ACK_COMMAND;
    endfunction

    // Kinds that may wait for segments in flight, and are then held to their earliest edge
    static function bit may_wait(ack_kind_t kind);
      return kind != ACK_REGISTER && kind != ACK_BANK;
    endfunction

    // reg_ack edges of the interface page, section Register port. A last edge of 0 means none.
    static function int first_edge(ack_kind_t kind);
      return 5;
    endfunction

    static function int last_edge(ack_kind_t kind);
      case (kind)
        ACK_CONTEXT: return 6;
        ACK_POLICY_WRITE: return 0;
        ACK_COMMAND: return 0;
        default: return 5;
      endcase
    endfunction

    // The specification's rule. The request toward the core rises at reg_clk edge 2, the access
    // starts at the third core_clk edge after it, and reg_ack rises at the third reg_clk edge
    // after the core's acknowledge. An edge at the same instant as a change samples the old
    // value. Gives 0 when the core edge has not come yet.
    function int derived_edge(realtime first_reg_edge, realtime core_edges[$], int edge_in_core);
      realtime acknowledged;
      if (core_edges.size() <= 2 + edge_in_core)
        return 0;
      acknowledged = core_edges[2 + edge_in_core];
      for (int n = 1; n < 1000; n++)
        if (first_reg_edge + real'(n - 1) * reg_period > acknowledged + 0.0005)
          return n + 2;
      return 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR %0.1f ns reg_ack: %s", $realtime, text);
    endfunction

    // Judge one acknowledged access. Quiet means that nothing was in flight that it may wait for.
    function void judge(ack_kind_t kind, bit [11:0] addr, int measured, int derived, bit quiet);
      int    last;
      string what;
      judged++;
      counts[kind][measured < ACK_EDGES ? measured : ACK_EDGES - 1]++;
      what = $sformatf("%s at %03h", name_of(kind), addr);
      last = quiet || !may_wait(kind) ? last_edge(kind) : 0;

      // Interface page
      if (measured < first_edge(kind) && last == 0)
        fail($sformatf("%s rose at edge %0d, the interface page states edge %0d at the earliest", what, measured,
                       first_edge(kind)));
      else if (measured < first_edge(kind) || last > 0 && measured > last)
        fail($sformatf("%s rose at edge %0d, the interface page states edges %0d to %0d", what, measured,
                       first_edge(kind), last));

      // Specification
      if (derived == 0)
        fail($sformatf("%s rose at edge %0d, before the core reached its edge %0d", what, measured, core_edge(kind)));
      else if (core_exact(kind) && (quiet || !may_wait(kind))) begin
        exact++;
        if (measured != derived)
          fail($sformatf("%s rose at edge %0d, the specification's core edge %0d gives edge %0d", what, measured,
                         core_edge(kind), derived));
      end else if (measured < derived)
        fail($sformatf("%s rose at edge %0d, the specification's core edge %0d gives edge %0d at the earliest", what,
                       measured, core_edge(kind), derived));
    endfunction

    function void report();
      for (int k = 0; k < ACK_KINDS; k++) begin
        string line;
        line = "";
        for (int e = 0; e < ACK_EDGES - 1; e++)
          if (counts[k][e] > 0)
            line = {line, $sformatf(" %0d at edge %0d", counts[k][e], e)};
        if (counts[k][ACK_EDGES - 1] > 0)
          line = {line, $sformatf(" %0d at edge %0d or later", counts[k][ACK_EDGES - 1], ACK_EDGES - 1)};
        if (line != "")
          $display("reg_ack latency, %s:%s", name_of(ack_kind_t'(k)), line);
      end
      $display("reg_ack latency: %0d accesses judged, %0d to an exact edge, %0d near a reset not judged, %0d errors",
               judged, exact, skipped, errors);
    endfunction
  endclass

endpackage
