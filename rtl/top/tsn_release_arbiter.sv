// Release arbiter

module tsn_release_arbiter
  import tsn_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_mode,

  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][255:0] out_data,
  input  logic [3:0]        out_last,
  input  logic [3:0]        out_dvalid,
  output logic [3:0]        out_dready,
  input  logic [3:0][63:0]  out_desc,

  output logic              rel_valid,
  input  logic              rel_ready,
  output logic [63:0]       rel_desc,
  output logic [255:0]      rel_data,
  output logic              rel_last,

  output logic [31:0]       verdicts_count
);

  localparam int RELEASE_WIDTH = 1 + 1 + 64 + 256;

  // Returns at the spine
  logic [3:0]              data_valid;
  logic [3:0]              data_pop;
  logic [3:0][255:0]       data;
  logic [3:0]              data_last;
  logic [3:0]              desc_valid;
  logic [3:0]              desc_pop;
  logic [3:0][63:0]        desc;

  // Release in progress
  logic                    busy;
  logic [1:0]              current;
  logic [63:0]             current_desc;
  logic                    current_clk;
  logic                    first_pending;

  // Staging regions, 32 beats for each bank
  logic [3:0][5:0]         count;
  logic [3:0][4:0]         write_pointer;
  logic [3:0][4:0]         read_pointer;
  logic [3:0][6:0]         lead;
  logic [127:0]            last_flags;
  logic [127:0]            skip_flags;
  logic [3:0][2:0]         skip_count;
  logic [1:0]              last_writer;

  // Selection and commit
  logic [3:0]              startable;
  logic                    selecting;
  logic [1:0]              next_bank;
  logic [1:0]              active_bank;
  logic                    active;
  logic [6:0]              active_lead;
  logic                    region_empty;
  logic                    read_commit;
  logic                    cut_commit;
  logic                    commit;
  logic                    commit_first;
  logic                    commit_last;
  logic [6:0]              read_address;
  logic                    read_parity;
  logic                    read_pending;
  logic                    read_first;
  logic                    read_last;
  logic [255:0]            staged_data;

  // Staging writes
  logic [3:0]              stage_wanted;
  logic                    write_enable;
  logic [1:0]              writer;
  logic [6:0]              write_address;
  logic [255:0]            write_data;

  // Output pin registers
  logic                    release_valid;
  logic [1:0]              release_count;
  logic [RELEASE_WIDTH-1:0] release_entry;
  logic                    release_first;

  // Spine registers above each bank
  tsn_return_stage u_return0 (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .bank_valid  (out_valid[0]),
    .bank_ready  (out_ready[0]),
    .bank_data   (out_data[0]),
    .bank_last   (out_last[0]),
    .bank_dvalid (out_dvalid[0]),
    .bank_dready (out_dready[0]),
    .bank_desc   (out_desc[0]),
    .data_valid  (data_valid[0]),
    .data_pop    (data_pop[0]),
    .data        (data[0]),
    .data_last   (data_last[0]),
    .desc_valid  (desc_valid[0]),
    .desc_pop    (desc_pop[0]),
    .desc        (desc[0])
  );

  tsn_return_stage u_return1 (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .bank_valid  (out_valid[1]),
    .bank_ready  (out_ready[1]),
    .bank_data   (out_data[1]),
    .bank_last   (out_last[1]),
    .bank_dvalid (out_dvalid[1]),
    .bank_dready (out_dready[1]),
    .bank_desc   (out_desc[1]),
    .data_valid  (data_valid[1]),
    .data_pop    (data_pop[1]),
    .data        (data[1]),
    .data_last   (data_last[1]),
    .desc_valid  (desc_valid[1]),
    .desc_pop    (desc_pop[1]),
    .desc        (desc[1])
  );

  tsn_return_stage u_return2 (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .bank_valid  (out_valid[2]),
    .bank_ready  (out_ready[2]),
    .bank_data   (out_data[2]),
    .bank_last   (out_last[2]),
    .bank_dvalid (out_dvalid[2]),
    .bank_dready (out_dready[2]),
    .bank_desc   (out_desc[2]),
    .data_valid  (data_valid[2]),
    .data_pop    (data_pop[2]),
    .data        (data[2]),
    .data_last   (data_last[2]),
    .desc_valid  (desc_valid[2]),
    .desc_pop    (desc_pop[2]),
    .desc        (desc[2])
  );

  tsn_return_stage u_return3 (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .bank_valid  (out_valid[3]),
    .bank_ready  (out_ready[3]),
    .bank_data   (out_data[3]),
    .bank_last   (out_last[3]),
    .bank_dvalid (out_dvalid[3]),
    .bank_dready (out_dready[3]),
    .bank_desc   (out_desc[3]),
    .data_valid  (data_valid[3]),
    .data_pop    (data_pop[3]),
    .data        (data[3]),
    .data_last   (data_last[3]),
    .desc_valid  (desc_valid[3]),
    .desc_pop    (desc_pop[3]),
    .desc        (desc[3])
  );

  // The control below is written bank by bank with one-hot selects and the register compares taken
  // first, so that the late signals (the release grant, the read commit) only steer a few gates each.
  // The staging write select drives the 256-bit write mux, the return stages' pops and the region
  // bookkeeping, and the indexed forms (lead[active_bank] + selecting, count[active_bank],
  // read_pointer[active_bank], last_writer + k) had put about forty cells between the spine registers
  // and the staging macros. The behaviour is the same cycle for cycle, with the same registers.
  logic [3:0]              current_onehot;
  logic [3:0]              last_writer_onehot;
  logic [3:0]              count_zero;
  logic [3:0]              count_one;
  logic [3:0]              count_full;
  logic [3:0]              count_two_free;
  logic [3:0]              skip_allowed;
  logic [3:0]              lead_zero;
  logic [3:0]              lead_one;
  logic [3:0]              lead_minus_one;
  logic [3:0]              lead_neg_after_pop;
  logic [3:0]              grant;
  logic [3:0]              next_onehot;
  logic [3:0]              active_onehot;
  logic [3:0]              active_select;
  logic [3:0]              read_bank;
  logic [3:0]              cut_bank;
  logic [3:0]              write_grant;
  logic [3:0]              write_select;
  logic [3:0]              write_conflict;
  logic [3:0][4:0]         write_target;
  logic [3:0][1:0]         write_step;
  logic [3:0][1:0]         read_step;
  logic [3:0]              skip_taken;
  logic [3:0]              skip_passed;
  logic [3:0]              last_at_read;
  logic [3:0]              skip_after_read;
  logic                    room_read;
  logic                    room_cut;
  logic [4:0]              read_pointer_selected;
  logic [4:0]              write_pointer_selected;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      current_onehot[b]     = (current == 2'(b));
      last_writer_onehot[b] = (last_writer == 2'(b));
      count_zero[b]         = (count[b] == 6'd0);
      count_one[b]          = (count[b] == 6'd1);
      count_full[b]         = (count[b] == 6'd32);
      count_two_free[b]     = (count[b] <= 6'd30);
      skip_allowed[b]       = count_two_free[b] && !skip_count[b][2];
      lead_zero[b]          = (lead[b] == 7'd0);
      lead_one[b]           = (lead[b] == 7'd1);
      lead_minus_one[b]     = (lead[b] == 7'h7f);
      lead_neg_after_pop[b] = lead[b][6] ^ (&lead[b][5:0]);
      last_at_read[b]       = last_flags[{2'(b), read_pointer[b]}];
      skip_after_read[b]    = !count_zero[b] && !count_one[b] && skip_flags[{2'(b), read_pointer[b] + 5'd1}];
    end
  end

  // A bank may start when its descriptor is here and the release's first beat is staged or at its spine.
  // The lead of a bank counts descriptors taken minus groups whose last beat has left its spine, so the
  // beat at the spine belongs to the release in progress when it is 1 and to the waiting descriptor at 0.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      startable[b] = desc_valid[b] && (!count_zero[b] || (data_valid[b] && lead_zero[b]));
    end
  end

  // Pick round robin, starting after the bank served last: the bank c + j wins when c is current and
  // none of c + 1 to c + j - 1 may start
  always_comb begin
    grant = '0;
    for (int c = 0; c < 4; c++) begin
      for (int j = 1; j <= 4; j++) begin
        automatic logic free = 1'b1;
        for (int i = 1; i < j; i++) begin
          free = free && !startable[(c + i) % 4];
        end
        if (!busy && current_onehot[c] && free && startable[(c + j) % 4]) begin
          grant[(c + j) % 4] = 1'b1;
        end
      end
    end
  end

  assign selecting = |grant;
  assign next_onehot = selecting ? grant : current_onehot;
  assign next_bank = {next_onehot[2] | next_onehot[3], next_onehot[1] | next_onehot[3]};
  assign active = busy || selecting;
  assign active_onehot = busy ? current_onehot : grant;
  assign active_select = busy ? current_onehot : next_onehot;
  assign active_bank = {active_select[2] | active_select[3], active_select[1] | active_select[3]};
  assign region_empty = |(active_select & count_zero);

  // Commit staged beats first. A staged read lands in the output stage two cycles after its commit,
  // so it needs room for itself and for the beat already on its way. Three entries keep reads at
  // full rate. A beat is cut through when its bank's lead after this cycle's grant is 1.
  assign room_read = ({1'b0, release_count} + {2'd0, read_pending} <= 3'd2);
  assign room_cut = release_count != 2'd3 && !read_pending;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = active_onehot[b] && !count_zero[b] && room_read;
      cut_bank[b]  = (busy ? current_onehot[b] && lead_one[b] : grant[b] && lead_zero[b])
                     && count_zero[b] && data_valid[b] && room_cut;
    end
  end

  assign read_commit = |read_bank;
  assign cut_commit = |cut_bank;
  assign commit = read_commit || cut_commit;

  always_comb begin
    read_pointer_selected = '0;
    for (int b = 0; b < 4; b++) begin
      read_pointer_selected = read_pointer_selected | (active_select[b] ? read_pointer[b] : 5'd0);
    end
  end

  assign read_address = {active_bank, read_pointer_selected};
  assign commit_first = selecting || first_pending;
  assign commit_last = |((read_bank & last_at_read) | (cut_bank & data_last));
  assign desc_pop = grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      current <= 2'd3;
      first_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (commit && commit_last) begin
        busy <= 1'b0;
      end else if (selecting) begin
        busy <= 1'b1;
      end
      if (selecting) begin
        current <= next_bank;
      end
      if (commit) begin
        first_pending <= 1'b0;
      end else if (selecting) begin
        first_pending <= 1'b1;
      end
      read_pending <= read_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_commit) begin
      read_first <= commit_first;
      read_last <= commit_last;
    end
  end

  tsn_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (selecting || reset),
    .test_enable (scan_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_desc <= (next_onehot[0] ? desc[0] : 64'd0) | (next_onehot[1] ? desc[1] : 64'd0)
                    | (next_onehot[2] ? desc[2] : 64'd0) | (next_onehot[3] ? desc[3] : 64'd0);
  end

  // Stage a beat whose descriptor is not here yet, or that follows a group staged before it. A beat
  // whose descriptor waits for its grant, or of the release in progress, is also staged while earlier
  // beats wait in the region. The bank then keeps returning beats while another bank is read out, and
  // the release ends with staged reads, so the next staged release follows without a gap. The lead
  // after this cycle's grant is read from the lead's own compares, so no adder stands in the path.
  //
  // A write whose address lies in the macro of this cycle's read skips that address and takes the
  // next one, in the other macro. The skipped address is flagged, and the read pointer steps over
  // it. Holding the write instead stalls the bank for a cycle, and each idle read cycle at a release
  // boundary flips the parity of a region that is written and read at once. A region holds at most
  // four skipped addresses. It then still takes 28 beats, and with the five beats that the return
  // stage and the bank's out queue hold, the last beat of a 32-beat release and its descriptor
  // leave the bank before the release needs its grant.
  assign read_parity = read_address[0];

  for (genvar b = 0; b < 4; b++) begin : g_stage
    always_comb begin
      write_conflict[b] = 1'b0;
      for (int a = 0; a < 4; a++) begin
        write_conflict[b] = write_conflict[b] || (read_bank[a] && write_pointer[b][0] == read_pointer[a][0]);
      end
    end
    assign stage_wanted[b] = data_valid[b]
                             && !count_full[b]
                             && ((grant[b] ? lead_neg_after_pop[b] : lead[b][6])
                                 || ((grant[b] ? lead_minus_one[b] : lead_zero[b])
                                     && (!(desc_valid[b] && !grant[b]) || !count_zero[b]))
                                 || ((grant[b] ? lead_zero[b] : lead_one[b]) && !count_zero[b]))
                             && (!write_conflict[b] || skip_allowed[b]);
    assign write_target[b] = write_conflict[b] ? write_pointer[b] + 5'd1 : write_pointer[b];
  end

  // Round robin over the staging writes, starting after the bank that wrote last
  always_comb begin
    write_grant = '0;
    for (int c = 0; c < 4; c++) begin
      for (int j = 1; j <= 4; j++) begin
        automatic logic free = 1'b1;
        for (int i = 1; i < j; i++) begin
          free = free && !stage_wanted[(c + i) % 4];
        end
        if (last_writer_onehot[c] && free && stage_wanted[(c + j) % 4]) begin
          write_grant[(c + j) % 4] = 1'b1;
        end
      end
    end
  end

  assign write_enable = |stage_wanted;
  assign write_select = write_enable ? write_grant : last_writer_onehot;
  assign writer = {write_select[2] | write_select[3], write_select[1] | write_select[3]};

  always_comb begin
    write_pointer_selected = '0;
    write_data = '0;
    for (int b = 0; b < 4; b++) begin
      write_pointer_selected = write_pointer_selected | (write_select[b] ? write_target[b] : 5'd0);
      write_data = write_data | (write_select[b] ? data[b] : 256'd0);
    end
  end

  assign write_address = {writer, write_pointer_selected};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_pop[b] = cut_bank[b] || write_grant[b];
    end
  end

  // Count addresses, a skipped one included. The read pointer passes a skipped address with the
  // read before it, or at once when the skip leaves the region's only address.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      skip_taken[b] = write_grant[b] && write_conflict[b];
      skip_passed[b] = read_bank[b] ? skip_after_read[b] : skip_taken[b] && count_zero[b];
      write_step[b] = write_grant[b] ? (write_conflict[b] ? 2'd2 : 2'd1) : 2'd0;
      if (read_bank[b]) begin
        read_step[b] = skip_after_read[b] ? 2'd2 : 2'd1;
      end else begin
        read_step[b] = {1'b0, skip_passed[b]};
      end
    end
  end

  // Region and lead bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      lead <= '0;
      skip_count <= '0;
      last_writer <= 2'd3;
    end else begin
      for (int b = 0; b < 4; b++) begin
        count[b] <= count[b] + 6'(write_step[b]) - 6'(read_step[b]);
        write_pointer[b] <= write_pointer[b] + 5'(write_step[b]);
        read_pointer[b] <= read_pointer[b] + 5'(read_step[b]);
        skip_count[b] <= skip_count[b] + 3'(skip_taken[b]) - 3'(skip_passed[b]);
        case ({desc_pop[b], data_pop[b] && data_last[b]})
          2'b10:   lead[b] <= lead[b] + 7'd1;
          2'b01:   lead[b] <= lead[b] - 7'd1;
          default: lead[b] <= lead[b];
        endcase
      end
      if (write_enable) begin
        last_writer <= writer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 32; p++) begin
        if (write_grant[b] && write_target[b] == 5'(p)) begin
          last_flags[b * 32 + p] <= data_last[b];
        end
        if (write_grant[b] && write_pointer[b] == 5'(p)) begin
          skip_flags[b * 32 + p] <= write_conflict[b];
        end else if (write_grant[b] && write_target[b] == 5'(p)) begin
          skip_flags[b * 32 + p] <= 1'b0;
        end
      end
    end
  end

  tsn_staging_buffer u_staging (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_commit),
    .read_address  (read_address),
    .read_data     (staged_data)
  );

  // Feed the output pin registers
  always_comb begin
    if (read_pending) begin
      release_entry = {read_first, read_last, current_desc, staged_data};
    end else begin
      release_entry = {commit_first, |(active_select & data_last), busy ? current_desc : desc[next_bank],
                       (active_select[0] ? data[0] : 256'd0) | (active_select[1] ? data[1] : 256'd0)
                       | (active_select[2] ? data[2] : 256'd0) | (active_select[3] ? data[3] : 256'd0)};
    end
  end

  tsn_output_stage #(
    .WIDTH (RELEASE_WIDTH)
  ) u_pins (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (read_pending || cut_commit),
    .in_data   (release_entry),
    .count     (release_count),
    .out_valid (release_valid),
    .out_ready (rel_ready),
    .out_data  ({release_first, rel_last, rel_desc, rel_data})
  );

  assign rel_valid = release_valid;

  tsn_event_counter u_verdicts (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .event_pulse (release_valid && rel_ready && release_first),
    .count       (verdicts_count)
  );

  // A beat cut through is never also staged, because cutting needs a lead of 1
  assert property (@(posedge clk) disable iff (reset) !(cut_commit && write_enable && writer == active_bank));

  // A skip never meets the read of its own region's next address
  assert property (@(posedge clk) disable iff (reset)
                   !(|(read_bank & count_one & write_grant & write_conflict)));

  // Skipped addresses stay at four or fewer in each region
  assert property (@(posedge clk) disable iff (reset)
                   skip_count[0] <= 3'd4 && skip_count[1] <= 3'd4 && skip_count[2] <= 3'd4 && skip_count[3] <= 3'd4);

  // Leads stay between -32 and 1
  assert property (@(posedge clk) disable iff (reset)
                   (lead[0][6] || lead[0] <= 7'd1) && (lead[1][6] || lead[1] <= 7'd1)
                   && (lead[2][6] || lead[2] <= 7'd1) && (lead[3][6] || lead[3] <= 7'd1));

endmodule
