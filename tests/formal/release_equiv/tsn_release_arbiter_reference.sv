// Release arbiter reference

// The release arbiter as it stood at commit 8ee17f8, before its control was written bank by bank
// with one-hot selects, kept as the reference of the release arbiter equivalence proof. Apart from
// its module name it differs from that version only where both versions later changed together:
// a beat whose descriptor waits for its grant is staged while earlier beats wait in the region, and
// a staging write that meets the read's macro skips to the next address.

module tsn_release_arbiter_reference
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
  logic [3:0][6:0]         lead_after;
  logic [3:0]              stage_wanted;
  logic                    write_skip;
  logic [3:0]              skip_passed;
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

  // A bank may start when its descriptor is here and the release's first beat is staged or at its spine.
  // The lead of a bank counts descriptors taken minus groups whose last beat has left its spine, so the
  // beat at the spine belongs to the release in progress when it is 1 and to the waiting descriptor at 0.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      startable[b] = desc_valid[b] && (count[b] != 6'd0 || (data_valid[b] && lead[b] == 7'd0));
    end
  end

  // Pick round robin, starting after the bank served last
  always_comb begin
    selecting = 1'b0;
    next_bank = current;
    for (int k = 4; k >= 1; k--) begin
      if (!busy && startable[current + 2'(k)]) begin
        selecting = 1'b1;
        next_bank = current + 2'(k);
      end
    end
  end

  assign active = busy || selecting;
  assign active_bank = busy ? current : next_bank;
  assign active_lead = lead[active_bank] + {6'd0, selecting};
  assign region_empty = (count[active_bank] == 6'd0);

  // Commit staged beats first. A staged read lands in the output stage two cycles after its commit,
  // so it needs room for itself and for the beat already on its way. Three entries keep reads at
  // full rate.
  assign read_commit = active && !region_empty && ({1'b0, release_count} + {2'd0, read_pending} <= 3'd2);
  assign cut_commit = active && region_empty && data_valid[active_bank] && active_lead == 7'd1
                      && release_count != 2'd3 && !read_pending;
  assign commit = read_commit || cut_commit;
  assign read_address = {active_bank, read_pointer[active_bank]};
  assign commit_first = selecting || first_pending;
  assign commit_last = read_commit ? last_flags[read_address] : data_last[active_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      desc_pop[b] = selecting && next_bank == 2'(b);
    end
  end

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
    current_desc <= desc[next_bank];
  end

  // Stage a beat whose descriptor is not here yet, or that follows a group staged before it. A beat
  // whose descriptor waits for its grant, or of the release in progress, is also staged while earlier
  // beats wait in the region. The bank then keeps returning beats while another bank is read out, and
  // the release ends with staged reads, so the next staged release follows without a gap. A write
  // that meets the read's macro skips to the next address, in the other macro, while the region
  // has room for both and holds fewer than four skipped addresses.
  assign read_parity = read_address[0];

  for (genvar b = 0; b < 4; b++) begin : g_stage
    assign lead_after[b] = lead[b] + {6'd0, desc_pop[b]};
    assign stage_wanted[b] = data_valid[b]
                             && count[b] != 6'd32
                             && (lead_after[b][6]
                                 || (lead_after[b] == 7'd0
                                     && (!(desc_valid[b] && !desc_pop[b]) || count[b] != 6'd0))
                                 || (lead_after[b] == 7'd1 && count[b] != 6'd0))
                             && (!(read_commit && write_pointer[b][0] == read_parity)
                                 || (count[b] <= 6'd30 && skip_count[b] < 3'd4));
  end

  always_comb begin
    write_enable = 1'b0;
    writer = last_writer;
    for (int k = 4; k >= 1; k--) begin
      if (stage_wanted[last_writer + 2'(k)]) begin
        write_enable = 1'b1;
        writer = last_writer + 2'(k);
      end
    end
  end

  assign write_skip = read_commit && write_pointer[writer][0] == read_parity;
  assign write_address = {writer, write_pointer[writer] + 5'(write_skip)};
  assign write_data = data[writer];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_pop[b] = (cut_commit && active_bank == 2'(b)) || (write_enable && writer == 2'(b));
    end
  end

  // A read passes the skipped address behind its beat, and a skip into an empty region passes its own
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (read_commit && active_bank == 2'(b)) begin
        skip_passed[b] = count[b] >= 6'd2 && skip_flags[{2'(b), read_pointer[b] + 5'd1}];
      end else begin
        skip_passed[b] = write_enable && writer == 2'(b) && write_skip && count[b] == 6'd0;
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
        automatic logic [1:0] written = 2'd0;
        automatic logic [1:0] passed = {1'b0, skip_passed[b]};
        if (write_enable && writer == 2'(b)) begin
          written = write_skip ? 2'd2 : 2'd1;
        end
        if (read_commit && active_bank == 2'(b)) begin
          passed = passed + 2'd1;
        end
        count[b] <= count[b] + 6'(written) - 6'(passed);
        write_pointer[b] <= write_pointer[b] + 5'(written);
        read_pointer[b] <= read_pointer[b] + 5'(passed);
        skip_count[b] <= skip_count[b] + 3'(written == 2'd2) - 3'(skip_passed[b]);
        lead[b] <= lead_after[b] - {6'd0, data_pop[b] && data_last[b]};
      end
      if (write_enable) begin
        last_writer <= writer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      last_flags[write_address] <= data_last[writer];
      skip_flags[write_address] <= 1'b0;
    end
    if (write_enable && write_skip) begin
      skip_flags[{writer, write_pointer[writer]}] <= 1'b1;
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
      release_entry = {commit_first, data_last[active_bank], busy ? current_desc : desc[next_bank],
                       data[active_bank]};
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

  // Leads stay between -32 and 1
  assert property (@(posedge clk) disable iff (reset)
                   (lead[0][6] || lead[0] <= 7'd1) && (lead[1][6] || lead[1] <= 7'd1)
                   && (lead[2][6] || lead[2] <= 7'd1) && (lead[3][6] || lead[3] <= 7'd1));

endmodule
