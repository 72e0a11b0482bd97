// Input and output funnels around the payload buffer

module tsn_byte_aligner #(
  parameter int CMP_BYTES = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // First stage: input beats to a window
  input  logic [255:0]      head_beat,
  input  logic              beat_pop,
  input  logic [4:0]        input_select,
  input  logic [5:0]        direct_count,
  input  logic              window_load,

  // Second stage: merge with buffered bytes and release
  input  logic              step_valid,
  input  logic              step_complete,
  input  logic              step_parity,
  input  logic [31:0]       step_cover,
  input  logic [31:0]       step_span,
  input  logic              step_input,
  input  logic              step_favor_new,
  input  logic              step_compare,
  input  logic [1:0][127:0] stored,
  output logic              step_mismatch,
  input  logic [3:0]        release_select,
  input  logic [5:0]        release_count,
  input  logic              beat_from_release,

  // Third stage: write-back
  input  logic              merged_parity,
  output logic [1:0][127:0] write_data,

  output logic [255:0]      beat_data
);

  // Keep the bytes below the count, zero the rest
  function automatic logic [255:0] keep_bytes(input logic [255:0] data, input logic [5:0] count);
    for (int l = 0; l < 32; l++) begin
      keep_bytes[8*l +: 8] = (6'(l) < count) ? data[8*l +: 8] : 8'd0;
    end
  endfunction

  // Hold the previous input beat; its first byte is never needed
  logic [247:0] held_beat;
  logic         held_clk;
  logic [255:0] window;

  tsn_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_pop || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat <= head_beat[255:8];
  end

  tsn_byte_funnel u_input_funnel (
    .low    (held_beat),
    .high   (head_beat),
    .select (input_select),
    .window (window)
  );

  // Hold the segment window; a window that takes several reads gathers here
  logic [255:0] segment;
  logic         segment_clk;
  logic [255:0] merged;
  logic         gather;

  assign gather = step_valid && !step_complete;

  tsn_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (window_load || gather || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= gather ? merged : window;
  end

  tsn_comparator #(
    .CMP_BYTES (CMP_BYTES)
  ) u_comparator (
    .parity     (step_parity),
    .segment    (segment),
    .stored     (stored),
    .lanes_read (step_cover),
    .span       (step_span),
    .has_input  (step_input),
    .favor_new  (step_favor_new),
    .compare    (step_compare),
    .merged     (merged),
    .mismatch   (step_mismatch)
  );

  // Keep the merged window for the write-back and the next released beat
  logic [255:0] current;
  logic         current_clk;
  logic [311:0] by_8;
  logic [279:0] by_4;
  logic [263:0] by_2;
  logic [255:0] released;

  tsn_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((step_valid && step_complete) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= merged;
  end

  assign write_data = merged_parity ? {current[127:0], current[255:128]} : current;

  // Start the released beat release_select bytes into the previous window
  assign by_8     = release_select[3] ? {merged[119:0], current[255:64]} : {merged[55:0], current};
  assign by_4     = release_select[2] ? by_8[32 +: 280] : by_8[0 +: 280];
  assign by_2     = release_select[1] ? by_4[16 +: 264] : by_4[0 +: 264];
  assign released = release_select[0] ? by_2[8 +: 256] : by_2[0 +: 256];

  assign beat_data = keep_bytes(beat_from_release ? released : window,
                                beat_from_release ? release_count : direct_count);

endmodule
