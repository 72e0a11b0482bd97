// Normalizer reference model

package tsn_ref_pkg;

  import tsn_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  class tsn_verdict;
    bit [63:0]    desc;
    byte unsigned data[$];
    longint       stamp;
    longint       finish;
    longint       ordinal;

    function new();
      desc = '0;
      stamp = 0;
      finish = 0;
      ordinal = 0;
    endfunction

    function int length();
      return int'(desc[LEN_MSB:LEN_LSB]);
    endfunction

    function bit same(tsn_verdict other);
      if (desc != other.desc)
        return 0;
      if (data.size() != other.data.size())
        return 0;
      foreach (data[i])
        if (data[i] != other.data[i])
          return 0;
      return 1;
    endfunction

    function string image();
      string text;
      text = $sformatf("slot %0d seq %08h len %0d flags %03h", desc[SLOT_MSB:SLOT_LSB], desc[SEQ_MSB:SEQ_LSB],
                       desc[LEN_MSB:LEN_LSB], desc[63:FLAG_LSB]);
      return text;
    endfunction

    function int first_difference(tsn_verdict other);
      int count;
      count = data.size() < other.data.size() ? data.size() : other.data.size();
      for (int i = 0; i < count; i++)
        if (data[i] != other.data[i])
          return i;
      return count;
    endfunction
  endclass

  class tsn_ref_bank;
    int           index;
    bit           slot_open       [BANK_SLOTS];
    bit [31:0]    next_seq        [BANK_SLOTS];
    bit [7:0]     duplicates      [BANK_SLOTS];
    bit [7:0]     buffered        [BANK_SLOTS];
    bit [7:0]     drops           [BANK_SLOTS];
    bit           range_valid     [BANK_SLOTS][RANGES];
    bit [31:0]    range_start     [BANK_SLOTS][RANGES];
    int           range_length    [BANK_SLOTS][RANGES];
    int           range_first     [BANK_SLOTS][RANGES];
    byte unsigned buffer          [BUFFER_BEATS][BEAT_BYTES];
    bit           beat_used       [BUFFER_BEATS];
    int           pointer;
    bit [31:0]    counters        [8];
    tsn_verdict   produced[$];

    function new(int index);
      this.index = index;
      reset();
    endfunction

    // Clear everything, as the sweep after a core reset does
    function void reset();
      for (int s = 0; s < BANK_SLOTS; s++) begin
        slot_open[s] = 0;
        next_seq[s] = '0;
        duplicates[s] = '0;
        buffered[s] = '0;
        drops[s] = '0;
        for (int j = 0; j < RANGES; j++) begin
          range_valid[s][j] = 0;
          range_start[s][j] = '0;
          range_length[s][j] = 0;
          range_first[s][j] = 0;
        end
      end
      for (int b = 0; b < BUFFER_BEATS; b++) begin
        beat_used[b] = 0;
        for (int i = 0; i < BEAT_BYTES; i++)
          buffer[b][i] = 8'h00;
      end
      pointer = 0;
      for (int k = 0; k < 8; k++)
        counters[k] = '0;
      produced.delete();
    endfunction

    function tsn_ref_bank copy();
      tsn_ref_bank twin;
      twin = new(index);
      twin.slot_open = slot_open;
      twin.next_seq = next_seq;
      twin.duplicates = duplicates;
      twin.buffered = buffered;
      twin.drops = drops;
      twin.range_valid = range_valid;
      twin.range_start = range_start;
      twin.range_length = range_length;
      twin.range_first = range_first;
      twin.buffer = buffer;
      twin.beat_used = beat_used;
      twin.pointer = pointer;
      twin.counters = counters;
      return twin;
    endfunction

    // Compare the visible state; range entries are compared as sets
    function bit same(tsn_ref_bank other);
      if (pointer != other.pointer)
        return 0;
      if (counters != other.counters || beat_used != other.beat_used)
        return 0;
      if (slot_open != other.slot_open || next_seq != other.next_seq)
        return 0;
      if (duplicates != other.duplicates || buffered != other.buffered || drops != other.drops)
        return 0;
      for (int s = 0; s < BANK_SLOTS; s++)
        for (int j = 0; j < RANGES; j++)
          if (range_valid[s][j] && other.find_entry(s, range_start[s][j], range_length[s][j], range_first[s][j]) < 0)
            return 0;
      for (int s = 0; s < BANK_SLOTS; s++)
        if (range_count(s) != other.range_count(s))
          return 0;
      for (int b = 0; b < BUFFER_BEATS; b++)
        if (beat_used[b] && buffer[b] != other.buffer[b])
          return 0;
      return 1;
    endfunction

    function int find_entry(int s, bit [31:0] start, int length, int first);
      for (int j = 0; j < RANGES; j++)
        if (range_valid[s][j] && range_start[s][j] == start && range_length[s][j] == length && range_first[s][j] == first)
          return j;
      return -1;
    endfunction

    function int range_count(int s);
      int count;
      count = 0;
      for (int j = 0; j < RANGES; j++)
        if (range_valid[s][j])
          count++;
      return count;
    endfunction

    // Sequence arithmetic
    static function longint offset(bit [31:0] x, bit [31:0] y);
      bit [31:0] difference;
      difference = x - y;
      return longint'($signed(difference));
    endfunction

    static function longint distance(bit [31:0] x, bit [31:0] y);
      bit [31:0] difference;
      difference = x - y;
      return longint'({32'd0, difference});
    endfunction

    static function int beats_of(bit [31:0] start, int length);
      return (int'(start[4:0]) + length + 31) / 32;
    endfunction

    function int beat_of(int s, int j, bit [31:0] x);
      bit [31:0] lead;
      lead = x - {range_start[s][j][31:5], 5'd0};
      return range_first[s][j] + int'(lead >> 5);
    endfunction

    function byte unsigned stored(int s, int j, bit [31:0] x);
      return buffer[beat_of(s, j, x)][x[4:0]];
    endfunction

    function int find_range(int s, bit [31:0] x);
      for (int j = 0; j < RANGES; j++)
        if (range_valid[s][j] && distance(x, range_start[s][j]) < range_length[s][j])
          return j;
      return -1;
    endfunction

    // Allocator
    function int allocate(int beats);
      int found;
      found = -1;
      for (int i = pointer; i <= BUFFER_BEATS - beats && found < 0; i++)
        if (run_free(i, beats))
          found = i;
      for (int i = 0; i <= BUFFER_BEATS - beats && found < 0; i++)
        if (run_free(i, beats))
          found = i;
      if (found >= 0) begin
        for (int b = found; b < found + beats; b++)
          beat_used[b] = 1;
        pointer = (found + beats) % BUFFER_BEATS;
      end
      return found;
    endfunction

    function bit run_free(int first, int beats);
      for (int b = first; b < first + beats; b++)
        if (beat_used[b])
          return 0;
      return 1;
    endfunction

    function void free_beats(int first, int beats);
      for (int b = first; b < first + beats; b++)
        beat_used[b] = 0;
    endfunction

    function void free_range(int s, int j);
      free_beats(range_first[s][j], beats_of(range_start[s][j], range_length[s][j]));
      range_valid[s][j] = 0;
    endfunction

    function void free_slot(int s);
      for (int j = 0; j < RANGES; j++)
        if (range_valid[s][j])
          free_range(s, j);
    endfunction

    // Move a range's bounds; beats that it no longer covers are freed
    function void trim_range(int s, int j, bit [31:0] start, int length);
      int old_first;
      int old_last;
      int new_first;
      int new_last;
      old_first = range_first[s][j];
      old_last = old_first + beats_of(range_start[s][j], range_length[s][j]) - 1;
      new_first = beat_of(s, j, start);
      new_last = new_first + beats_of(start, length) - 1;
      for (int b = old_first; b <= old_last; b++)
        if (b < new_first || b > new_last)
          beat_used[b] = 0;
      range_start[s][j] = start;
      range_length[s][j] = length;
      range_first[s][j] = new_first;
    endfunction

    // Verdicts and the bank counters that follow from their flags
    function void emit(int slot, bit [31:0] seq, byte_queue_t data, bit [11:0] flags);
      tsn_verdict verdict;
      verdict = new();
      verdict.desc[SEQ_MSB:SEQ_LSB] = seq;
      verdict.desc[LEN_MSB:LEN_LSB] = 10'(data.size());
      verdict.desc[SLOT_MSB:SLOT_LSB] = 10'(slot);
      verdict.desc[63:FLAG_LSB] = flags;
      verdict.data = data;
      produced.push_back(verdict);
      counters[BCNT_VERDICTS]++;
      if (flags[FLAG_RELEASE_BUF])
        counters[BCNT_RELEASES]++;
      if (flags[FLAG_DUPLICATE])
        counters[BCNT_DUPLICATES]++;
      if (flags[FLAG_BUFFERED])
        counters[BCNT_BUFFERED]++;
      if (flags[FLAG_DROP_RANGES])
        counters[BCNT_DROP_RANGES]++;
      if (flags[FLAG_DROP_SPACE])
        counters[BCNT_DROP_SPACE]++;
      if (flags[FLAG_MISMATCH])
        counters[BCNT_MISMATCHES]++;
    endfunction

    function void clear_slot_counters(int s);
      duplicates[s] = '0;
      buffered[s] = '0;
      drops[s] = '0;
    endfunction

    // Slot commands
    function void open_command(int slot, bit [31:0] seq);
      int s;
      s = slot % BANK_SLOTS;
      produced.delete();
      free_slot(s);
      slot_open[s] = 1;
      next_seq[s] = seq;
      clear_slot_counters(s);
    endfunction

    function void close_command(int slot);
      int s;
      s = slot % BANK_SLOTS;
      produced.delete();
      free_slot(s);
      slot_open[s] = 0;
      clear_slot_counters(s);
    endfunction

    function void framing_report(int slot, bit [31:0] seq);
      byte_queue_t nothing;
      produced.delete();
      emit(slot, seq, nothing, 12'(1) << FLAG_FRAMING);
    endfunction

    // One segment, payload holding exactly the descriptor's length
    function void segment(bit [63:0] desc, bit [1:0] policy, byte_queue_t payload);
      bit [31:0]   seq;
      int          length;
      int          slot;
      int          s;
      bit [11:0]   flags;
      longint      d;
      byte_queue_t nothing;

      produced.delete();
      seq = desc[SEQ_MSB:SEQ_LSB];
      length = int'(desc[LEN_MSB:LEN_LSB]);
      slot = int'(desc[SLOT_MSB:SLOT_LSB]);
      s = slot % BANK_SLOTS;
      flags = '0;

      // Length 0 changes nothing
      if (length == 0) begin
        emit(slot, seq, nothing, 12'(1) << FLAG_EMPTY);
        return;
      end

      // Open a closed slot at the segment
      if (!slot_open[s]) begin
        slot_open[s] = 1;
        next_seq[s] = seq;
        clear_slot_counters(s);
        flags[FLAG_OPENED] = 1;
      end

      // Trim or drop bytes below N
      d = offset(seq, next_seq[s]);
      if (d < 0) begin
        if (-d >= length) begin
          duplicates[s]++;
          emit(slot, seq, nothing, 12'(1) << FLAG_DUPLICATE);
          return;
        end
        for (longint i = 0; i < -d; i++)
          void'(payload.pop_front());
        seq = next_seq[s];
        length = length + int'(d);
        flags[FLAG_TRIMMED] = 1;
      end

      if (seq == next_seq[s])
        release_segment(slot, seq, length, policy, payload, flags);
      else
        store_segment(slot, seq, length, policy, payload);
    endfunction

    function void release_segment(int slot, bit [31:0] seq, int length, bit [1:0] policy, byte_queue_t payload,
                                  bit [11:0] flags);
      int          s;
      byte_queue_t out;
      bit [31:0]   old_next;
      longint      start;
      longint      finish;
      int          j;

      s = slot % BANK_SLOTS;

      // Merge overlapped bytes by policy
      for (int i = 0; i < length; i++) begin
        byte unsigned value;
        int           k;
        value = payload[i];
        k = find_range(s, seq + 32'(i));
        if (k >= 0) begin
          byte unsigned old_value;
          old_value = stored(s, k, seq + 32'(i));
          flags[FLAG_OVERLAP] = 1;
          if (policy[POLICY_COMPARE] && old_value != value)
            flags[FLAG_MISMATCH] = 1;
          if (!policy[POLICY_FAVOR_NEW])
            value = old_value;
        end
        out.push_back(value);
      end
      if (flags[FLAG_OVERLAP] && policy[POLICY_FAVOR_NEW])
        flags[FLAG_FAVOR_NEW] = 1;
      emit(slot, seq, out, flags);

      // Advance N, free covered ranges, trim the one that straddles
      old_next = next_seq[s];
      next_seq[s] = seq + 32'(length);
      for (int k = 0; k < RANGES; k++) begin
        if (!range_valid[s][k])
          continue;
        start = distance(range_start[s][k], old_next);
        finish = start + range_length[s][k];
        if (finish <= length)
          free_range(s, k);
        else if (start < length)
          trim_range(s, k, next_seq[s], int'(finish - length));
      end

      // Release the chain of contiguous ranges
      do begin
        j = -1;
        for (int k = 0; k < RANGES; k++)
          if (range_valid[s][k] && range_start[s][k] == next_seq[s])
            j = k;
        if (j >= 0) begin
          byte_queue_t data;
          for (int i = 0; i < range_length[s][j]; i++)
            data.push_back(stored(s, j, range_start[s][j] + 32'(i)));
          emit(slot, range_start[s][j], data, 12'(1) << FLAG_RELEASE_BUF);
          next_seq[s] = range_start[s][j] + 32'(range_length[s][j]);
          free_range(s, j);
        end
      end while (j >= 0);
    endfunction

    function void store_segment(int slot, bit [31:0] seq, int length, bit [1:0] policy, byte_queue_t payload);
      int          s;
      bit [11:0]   flags;
      longint      x_start;
      longint      x_end;
      longint      start;
      longint      finish;
      int          holder;
      int          kept;
      int          first;
      int          beats;
      int          entry;
      byte_queue_t nothing;
      byte_queue_t content;

      s = slot % BANK_SLOTS;
      flags = '0;
      x_start = distance(seq, next_seq[s]);
      x_end = x_start + length;

      // Find a range that holds the whole segment
      holder = -1;
      for (int k = 0; k < RANGES; k++) begin
        if (!range_valid[s][k])
          continue;
        start = distance(range_start[s][k], next_seq[s]);
        finish = start + range_length[s][k];
        if (start <= x_start && x_end <= finish)
          holder = k;
      end

      // Compare and merge inside one range
      if (holder >= 0) begin
        for (int i = 0; i < length; i++) begin
          bit [31:0] x;
          x = seq + 32'(i);
          if (policy[POLICY_COMPARE] && stored(s, holder, x) != payload[i])
            flags[FLAG_MISMATCH] = 1;
          if (policy[POLICY_FAVOR_NEW])
            buffer[beat_of(s, holder, x)][x[4:0]] = payload[i];
        end
        flags[FLAG_BUFFERED] = 1;
        flags[FLAG_OVERLAP] = 1;
        flags[FLAG_FAVOR_NEW] = policy[POLICY_FAVOR_NEW];
        buffered[s]++;
        emit(slot, seq, nothing, flags);
        return;
      end

      // Check the range limit, then the allocator
      kept = 0;
      for (int k = 0; k < RANGES; k++) begin
        if (!range_valid[s][k])
          continue;
        start = distance(range_start[s][k], next_seq[s]);
        finish = start + range_length[s][k];
        if (!(x_start <= start && finish <= x_end))
          kept++;
      end
      if (kept + 1 > RANGES) begin
        drops[s]++;
        emit(slot, seq, nothing, 12'(1) << FLAG_DROP_RANGES);
        return;
      end
      beats = beats_of(seq, length);
      first = allocate(beats);
      if (first < 0) begin
        drops[s]++;
        emit(slot, seq, nothing, 12'(1) << FLAG_DROP_SPACE);
        return;
      end

      // Build the new range from buffered and new bytes
      for (int i = 0; i < length; i++) begin
        byte unsigned value;
        int           k;
        value = payload[i];
        k = find_range(s, seq + 32'(i));
        if (k >= 0) begin
          byte unsigned old_value;
          old_value = stored(s, k, seq + 32'(i));
          flags[FLAG_OVERLAP] = 1;
          if (policy[POLICY_COMPARE] && old_value != value)
            flags[FLAG_MISMATCH] = 1;
          if (!policy[POLICY_FAVOR_NEW])
            value = old_value;
        end
        content.push_back(value);
      end

      // Free covered ranges and trim the ones at either end
      for (int k = 0; k < RANGES; k++) begin
        if (!range_valid[s][k])
          continue;
        start = distance(range_start[s][k], next_seq[s]);
        finish = start + range_length[s][k];
        if (x_start <= start && finish <= x_end)
          free_range(s, k);
        else if (x_start <= start && start < x_end)
          trim_range(s, k, seq + 32'(length), int'(finish - x_end));
        else if (start < x_start && x_start < finish)
          trim_range(s, k, range_start[s][k], int'(x_start - start));
      end

      // Record the new range
      entry = -1;
      for (int k = RANGES - 1; k >= 0; k--)
        if (!range_valid[s][k])
          entry = k;
      range_valid[s][entry] = 1;
      range_start[s][entry] = seq;
      range_length[s][entry] = length;
      range_first[s][entry] = first;
      for (int i = 0; i < length; i++) begin
        bit [31:0] x;
        x = seq + 32'(i);
        buffer[beat_of(s, entry, x)][x[4:0]] = content[i];
      end

      flags[FLAG_BUFFERED] = 1;
      if (flags[FLAG_OVERLAP] && policy[POLICY_FAVOR_NEW])
        flags[FLAG_FAVOR_NEW] = 1;
      buffered[s]++;
      emit(slot, seq, nothing, flags);
    endfunction

    // Register views
    function bit [31:0] context_word(int slot, int word);
      int s;
      s = slot % BANK_SLOTS;
      if (word == 0)
        return next_seq[s];
      return {drops[s], buffered[s], duplicates[s], 7'd0, slot_open[s]};
    endfunction

    function bit [31:0] counter(int k);
      bit [31:0] count;
      if (k != BCNT_OCCUPANCY)
        return counters[k];
      count = '0;
      foreach (beat_used[b])
        count += 32'(beat_used[b]);
      return count;
    endfunction
  endclass

  // Hand-worked cases of the model, run at the start of every bench run
  class tsn_ref_self_test;
    int          errors;
    tsn_ref_bank bank;

    function new();
      errors = 0;
      bank = new(1);
    endfunction

    static function bit [63:0] descriptor(bit [31:0] seq, int length, int slot, int host);
      return {12'(host), 10'(slot), 10'(length), seq};
    endfunction

    static function byte_queue_t fill(int length, byte unsigned base);
      byte_queue_t data;
      for (int i = 0; i < length; i++)
        data.push_back(base + 8'(i));
      return data;
    endfunction

    function void expect_verdicts(string name, int count);
      if (bank.produced.size() != count) begin
        $display("ERROR model self-test %s: %0d verdicts, expected %0d", name, bank.produced.size(), count);
        errors++;
      end
    endfunction

    function void expect_verdict(string name, int i, bit [31:0] seq, int length, bit [11:0] flags);
      tsn_verdict verdict;
      if (i >= bank.produced.size()) begin
        $display("ERROR model self-test %s: verdict %0d missing", name, i);
        errors++;
        return;
      end
      verdict = bank.produced[i];
      if (verdict.desc[31:0] != seq || verdict.length() != length || verdict.desc[63:52] != flags) begin
        $display("ERROR model self-test %s: verdict %0d is %s, expected seq %08h len %0d flags %03h", name, i,
                 verdict.image(), seq, length, flags);
        errors++;
      end
    endfunction

    function void expect_value(string name, longint got, longint expected);
      if (got != expected) begin
        $display("ERROR model self-test %s: %0d, expected %0d", name, got, expected);
        errors++;
      end
    endfunction

    function void expect_byte(string name, int i, byte unsigned expected);
      byte unsigned got;
      got = bank.produced[i / 1024].data[i % 1024];
      if (got != expected) begin
        $display("ERROR model self-test %s: byte %0d is %02h, expected %02h", name, i, got, expected);
        errors++;
      end
    endfunction

    function int run();
      localparam bit [11:0] OPENED = 12'h001;
      localparam bit [11:0] TRIMMED = 12'h002;
      localparam bit [11:0] DUPLICATE = 12'h004;
      localparam bit [11:0] BUFFERED = 12'h008;
      localparam bit [11:0] RELEASE = 12'h010;
      localparam bit [11:0] OVERLAP = 12'h020;
      localparam bit [11:0] MISMATCH = 12'h040;
      localparam bit [11:0] FAVOR_NEW = 12'h080;
      localparam bit [11:0] DROP_RANGES = 12'h100;
      localparam bit [11:0] DROP_SPACE = 12'h200;
      localparam bit [11:0] EMPTY = 12'h800;
      byte_queue_t data;

      // Open by the first segment with payload, in order
      bank.segment(descriptor(1000, 100, 300, 0), 2'b10, fill(100, 8'h10));
      expect_verdicts("open", 1);
      expect_verdict("open", 0, 1000, 100, OPENED);
      expect_value("open N", bank.next_seq[44], 1100);

      // Store above a hole, then the hole fill releases both
      bank.segment(descriptor(1200, 50, 300, 0), 2'b10, fill(50, 8'h80));
      expect_verdict("store", 0, 1200, 0, BUFFERED);
      expect_value("store beats", bank.counter(BCNT_OCCUPANCY), 3);
      expect_value("store pointer", bank.pointer, 3);
      bank.segment(descriptor(1100, 100, 300, 0), 2'b10, fill(100, 8'h40));
      expect_verdicts("fill", 2);
      expect_verdict("fill", 0, 1100, 100, 0);
      expect_verdict("fill", 1, 1200, 50, RELEASE);
      expect_byte("fill data", 1024, 8'h80);
      expect_byte("fill data", 1024 + 49, 8'h80 + 49);
      expect_value("fill N", bank.next_seq[44], 1250);
      expect_value("fill beats", bank.counter(BCNT_OCCUPANCY), 0);

      // Keepalive at N - 1 changes nothing
      bank.segment(descriptor(1249, 0, 300, 0), 2'b10, data);
      expect_verdict("keepalive", 0, 1249, 0, EMPTY);
      expect_value("keepalive N", bank.next_seq[44], 1250);

      // Duplicate and trimmed retransmission
      bank.segment(descriptor(1200, 50, 300, 0), 2'b10, fill(50, 8'h00));
      expect_verdict("duplicate", 0, 1200, 0, DUPLICATE);
      bank.segment(descriptor(1240, 20, 300, 0), 2'b10, fill(20, 8'h00));
      expect_verdict("trim", 0, 1250, 10, TRIMMED);
      expect_byte("trim data", 0, 8'h0a);
      expect_value("trim N", bank.next_seq[44], 1260);

      // Favor-old overlap inside a range with a mismatch, then favor-new
      bank.segment(descriptor(1300, 64, 300, 0), 2'b10, fill(64, 8'h20));
      expect_verdict("base range", 0, 1300, 0, BUFFERED);
      bank.segment(descriptor(1310, 10, 300, 0), 2'b10, fill(10, 8'h2a));
      expect_verdict("old inside", 0, 1310, 0, BUFFERED | OVERLAP);
      bank.segment(descriptor(1310, 10, 300, 0), 2'b10, fill(10, 8'h00));
      expect_verdict("old mismatch", 0, 1310, 0, BUFFERED | OVERLAP | MISMATCH);
      bank.segment(descriptor(1310, 10, 300, 0), 2'b11, fill(10, 8'h00));
      expect_verdict("new mismatch", 0, 1310, 0, BUFFERED | OVERLAP | MISMATCH | FAVOR_NEW);
      bank.segment(descriptor(1310, 10, 300, 0), 2'b01, fill(10, 8'h55));
      expect_verdict("new no compare", 0, 1310, 0, BUFFERED | OVERLAP | FAVOR_NEW);
      expect_value("mismatches", bank.counter(BCNT_MISMATCHES), 2);

      // In-order favor-old over the range keeps the buffered bytes, and the
      // straddling range, trimmed to start at N, is released at once
      bank.segment(descriptor(1260, 60, 300, 0), 2'b10, fill(60, 8'h00));
      expect_verdicts("in order over range", 2);
      expect_verdict("in order over range", 0, 1260, 60, OVERLAP | MISMATCH);
      expect_verdict("in order over range", 1, 1320, 44, RELEASE);
      expect_byte("new byte", 39, 8'd39);
      expect_byte("buffered byte", 40, 8'h20);
      expect_byte("buffered byte", 50, 8'h55);
      expect_byte("buffered byte", 59, 8'h5e);
      expect_byte("released byte", 1024, 8'h34);
      expect_value("straddle N", bank.next_seq[44], 1364);
      expect_value("straddle beats", bank.counter(BCNT_OCCUPANCY), 0);

      // In-order favor-new releases the new bytes
      bank.segment(descriptor(1400, 10, 300, 0), 2'b10, fill(10, 8'h90));
      bank.segment(descriptor(1364, 41, 300, 0), 2'b11, fill(41, 8'h00));
      expect_verdicts("favor-new in order", 2);
      expect_verdict("favor-new in order", 0, 1364, 41, OVERLAP | MISMATCH | FAVOR_NEW);
      expect_verdict("favor-new in order", 1, 1405, 5, RELEASE);
      expect_byte("new byte", 36, 8'd36);
      expect_byte("released byte", 1024, 8'h95);
      expect_value("favor-new N", bank.next_seq[44], 1410);

      // Five ranges are refused, and a covering segment replaces ranges
      for (int i = 0; i < 4; i++) begin
        bank.segment(descriptor(2000 + 100 * i, 10, 300, 0), 2'b10, fill(10, 8'(i)));
        expect_verdict("four ranges", 0, 2000 + 100 * i, 0, BUFFERED);
      end
      bank.segment(descriptor(2500, 10, 300, 0), 2'b10, fill(10, 8'h00));
      expect_verdict("fifth range", 0, 2500, 0, DROP_RANGES);
      bank.segment(descriptor(1995, 120, 300, 0), 2'b10, fill(120, 8'h00));
      expect_verdict("cover two", 0, 1995, 0, BUFFERED | OVERLAP | MISMATCH);
      expect_value("ranges", bank.range_count(44), 3);
      bank.segment(descriptor(2205, 100, 300, 0), 2'b10, fill(100, 8'h00));
      expect_verdict("head and tail", 0, 2205, 0, BUFFERED | OVERLAP | MISMATCH);
      expect_value("ranges", bank.range_count(44), 4);
      expect_value("tail trim", bank.range_length[44][2], 5);
      expect_value("head trim", bank.range_start[44][3], 2305);
      expect_value("head trim length", bank.range_length[44][3], 5);
      expect_value("drops", bank.context_word(300, 1) >> 24, 1);

      // Close frees the ranges
      bank.close_command(300);
      expect_value("close beats", bank.counter(BCNT_OCCUPANCY), 0);
      expect_value("close word", bank.context_word(300, 1), 0);
      expect_value("close N", bank.context_word(300, 0), 1410);

      // Open by command, then a 1023-byte store across 0xFFFFFFFF
      bank.open_command(301, 32'hFFFF_FF00);
      bank.segment(descriptor(32'hFFFF_FFF0, 1023, 301, 0), 2'b10, fill(1023, 8'h00));
      expect_verdict("wrap store", 0, 32'hFFFF_FFF0, 0, BUFFERED);
      expect_value("wrap beats", bank.counter(BCNT_OCCUPANCY), 33);
      bank.segment(descriptor(32'hFFFF_FF00, 240, 301, 0), 2'b10, fill(240, 8'h00));
      expect_verdicts("wrap fill", 2);
      expect_verdict("wrap fill", 1, 32'hFFFF_FFF0, 1023, RELEASE);
      expect_byte("wrap data", 1024 + 1022, 8'(1022));
      expect_value("wrap N", bank.next_seq[45], 32'h0000_03EF);

      // Starts near N + 2^31
      bank.segment(descriptor(32'h8000_03EE, 5, 301, 0), 2'b10, fill(5, 8'h00));
      expect_verdict("2^31 - 1", 0, 32'h8000_03EE, 0, BUFFERED);
      bank.segment(descriptor(32'h8000_03EF, 5, 301, 0), 2'b10, fill(5, 8'h00));
      expect_verdict("2^31", 0, 32'h8000_03EF, 0, DUPLICATE);

      // A store near the top of the window trims a range's head past N + 2^31
      bank.segment(descriptor(32'h8000_03E5, 1000, 301, 0), 2'b10, fill(1000, 8'h00));
      bank.segment(descriptor(32'h8000_03DB, 30, 301, 0), 2'b10, fill(30, 8'h00));
      expect_verdict("head past 2^31", 0, 32'h8000_03DB, 0, BUFFERED | OVERLAP | MISMATCH);
      expect_value("head past 2^31", bank.find_entry(45, 32'h8000_03F9, 980, bank.range_first[45][0]), 0);

      // An overlapped byte in the 33rd beat of a segment, with the range ending more than 2047
      // bytes above the 16-byte boundary below the segment, in order and stored
      bank.open_command(302, 32'h84A5_9904);
      bank.segment(descriptor(32'h84A5_9904 + 32'd1022, 1023, 302, 0), 2'b10, fill(1023, 8'h00));
      bank.segment(descriptor(32'h84A5_9904, 1023, 302, 0), 2'b10, fill(1023, 8'h01));
      expect_verdicts("33rd beat in order", 2);
      expect_verdict("33rd beat in order", 0, 32'h84A5_9904, 1023, OVERLAP | MISMATCH);
      expect_verdict("33rd beat in order", 1, 32'h84A5_9904 + 32'd1023, 1022, RELEASE);
      expect_byte("33rd beat in order", 1022, 8'h00);
      bank.open_command(303, 32'h1000_0000);
      bank.segment(descriptor(32'h1000_0049 + 32'd1022, 1022, 303, 0), 2'b10, fill(1022, 8'h00));
      bank.segment(descriptor(32'h1000_0049, 1023, 303, 0), 2'b10, fill(1023, 8'h01));
      expect_verdict("33rd beat stored", 0, 32'h1000_0049, 0, BUFFERED | OVERLAP | MISMATCH);
      bank.segment(descriptor(32'h1000_0000, 73, 303, 0), 2'b10, fill(73, 8'h00));
      expect_verdicts("33rd beat stored", 3);
      expect_verdict("33rd beat stored", 1, 32'h1000_0049, 1023, RELEASE);
      expect_verdict("33rd beat stored", 2, 32'h1000_0049 + 32'd1023, 1021, RELEASE);
      expect_byte("33rd beat stored", 1024 + 1022, 8'h00);
      expect_byte("33rd beat stored", 1024 + 1021, 8'hfe);

      // Next fit wraps to the lowest run, and a full buffer drops
      bank.reset();
      for (int i = 0; i < 7; i++)
        bank.segment(descriptor(1000 + 2000 * i, 1023, i, 0), 2'b10, fill(1023, 8'h00));
      for (int i = 0; i < 7; i++)
        bank.segment(descriptor(1000 + 2000 * i + 1024, 1023, i, 0), 2'b10, fill(1023, 8'h00));
      expect_verdict("store 7", 0, 14024, 0, BUFFERED);
      expect_value("full beats", bank.counter(BCNT_OCCUPANCY), 231);
      bank.segment(descriptor(20000, 1023, 7, 0), 2'b10, fill(1023, 8'h00));
      expect_verdict("open 8", 0, 20000, 1023, OPENED);
      bank.segment(descriptor(30000, 1023, 7, 0), 2'b10, fill(1023, 8'h00));
      expect_verdict("no space", 0, 30000, 0, DROP_SPACE);
      bank.segment(descriptor(21023, 1000, 7, 0), 2'b10, fill(1000, 8'h00));
      expect_verdict("release 0", 0, 21023, 1000, 0);
      bank.segment(descriptor(2023, 1, 0, 0), 2'b10, fill(1, 8'h00));
      expect_verdicts("free first run", 2);
      expect_value("free first run", bank.counter(BCNT_OCCUPANCY), 198);
      bank.segment(descriptor(30000, 900, 7, 0), 2'b10, fill(900, 8'h00));
      expect_verdict("wrapped fit", 0, 30000, 0, BUFFERED);
      expect_value("wrapped fit first", bank.range_first[7][0], 0);
      expect_value("pointer", bank.pointer, 29);

      return errors;
    endfunction
  endclass

endpackage
