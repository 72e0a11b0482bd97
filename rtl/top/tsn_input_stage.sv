// Segment bus input stage

module tsn_input_stage
  import tsn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         traffic_enable,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [63:0]  seg_desc,
  input  logic [255:0] seg_data,
  input  logic         seg_last,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_kind,
  output logic [63:0]  beat_desc,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_start,
  output logic         beat_lookup,
  output logic         at_boundary,
  input  logic         start_taken,

  input  logic         fence_arm,
  output logic         fence_done,

  output logic [31:0]  segments_count,
  output logic [31:0]  framing_count
);

  typedef enum logic [2:0] {
    FRAME_START,
    FRAME_BODY,
    FRAME_PAD,
    FRAME_DISCARD,
    FRAME_REPORT
  } frame_state_e;

  frame_state_e state;
  frame_state_e state_next;

  logic         accept;
  logic         bus_first;
  logic         bus_first_next;
  logic         pins_enable;
  logic         head_valid;
  logic         head_pop;
  logic [63:0]  head_desc;
  logic [255:0] head_data;
  logic         head_last;
  logic [9:0]   head_length;
  logic [5:0]   head_beats;
  logic [5:0]   beats_left;
  logic [5:0]   beats_left_next;
  logic [63:0]  held_desc;
  logic [63:0]  report_desc;
  logic         held_load;
  logic         held_clk;
  logic         segment_push;
  logic         report_push;
  logic [1:0]   bus_starts;
  logic [1:0]   bus_starts_next;
  logic [1:0]   pushed_starts;
  logic [1:0]   pushed_starts_next;
  logic [1:0]   fence_target;
  logic         unused_main_load;
  logic         unused_main_from_skid;
  logic         unused_skid_load;

  // Take a first beat only when it can start in the next cycle. Start spacing then shows as
  // back-pressure on the bus instead of latency inside.
  assign bus_first_next = accept ? seg_last : bus_first;
  assign pins_enable = traffic_enable
                       && !(bus_first_next && (start_taken || bus_starts_next != pushed_starts_next));

  // Pin registers
  tsn_skid_stage #(
    .WIDTH (321)
  ) u_pins (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .enable         (pins_enable),
    .in_valid       (seg_valid),
    .in_ready       (seg_ready),
    .in_data        ({seg_last, seg_desc, seg_data}),
    .out_valid      (head_valid),
    .out_ready      (head_pop),
    .out_data       ({head_last, head_desc, head_data}),
    .main_load      (unused_main_load),
    .main_from_skid (unused_main_from_skid),
    .skid_load      (unused_skid_load)
  );

  // Track segment starts on the bus
  assign accept = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_first <= 1'b1;
    end else begin
      bus_first <= bus_first_next;
    end
  end

  // Count beats from the length
  assign head_length = head_desc[LEN_MSB:LEN_LSB];
  assign head_beats = (head_length == 10'd0) ? 6'd1 : {1'b0, head_length[9:5]} + {5'd0, |head_length[4:0]};

  assign report_desc = {12'd0, held_desc[SLOT_MSB:SLOT_LSB], 10'd0, held_desc[SEQ_MSB:SEQ_LSB]};

  // Frame the bank's segment by its length
  always_comb begin
    beat_valid = 1'b0;
    beat_kind = KIND_SEGMENT;
    beat_desc = held_desc;
    beat_data = '0;
    beat_last = 1'b0;
    beat_start = 1'b0;
    beat_lookup = 1'b0;
    head_pop = 1'b0;
    held_load = 1'b0;
    segment_push = 1'b0;
    report_push = 1'b0;
    state_next = state;
    beats_left_next = beats_left;

    case (state)
      // Segment start, also taken by unused codes
      default: begin
        beat_valid = head_valid;
        beat_desc = head_desc;
        beat_data = head_data;
        beat_last = (head_beats == 6'd1);
        beat_start = 1'b1;
        beat_lookup = 1'b1;
        if (head_valid && beat_ready) begin
          head_pop = 1'b1;
          held_load = 1'b1;
          segment_push = 1'b1;
          beats_left_next = head_beats - 6'd1;
          if (head_beats == 6'd1 && !head_last) begin
            state_next = FRAME_DISCARD;
          end else if (head_beats != 6'd1 && head_last) begin
            state_next = FRAME_PAD;
          end else if (head_beats != 6'd1) begin
            state_next = FRAME_BODY;
          end
        end
      end

      FRAME_BODY: begin
        beat_valid = head_valid;
        beat_data = head_data;
        beat_last = (beats_left == 6'd1);
        if (head_valid && beat_ready) begin
          head_pop = 1'b1;
          beats_left_next = beats_left - 6'd1;
          if (beats_left == 6'd1 && head_last) begin
            state_next = FRAME_START;
          end else if (beats_left == 6'd1) begin
            state_next = FRAME_DISCARD;
          end else if (head_last) begin
            state_next = FRAME_PAD;
          end
        end
      end

      // Pad an early last with zero beats
      FRAME_PAD: begin
        beat_valid = 1'b1;
        beat_last = (beats_left == 6'd1);
        if (beat_ready) begin
          beats_left_next = beats_left - 6'd1;
          if (beats_left == 6'd1) begin
            state_next = FRAME_REPORT;
          end
        end
      end

      // Drop beats after the expected last
      FRAME_DISCARD: begin
        head_pop = head_valid;
        if (head_valid && head_last) begin
          state_next = FRAME_REPORT;
        end
      end

      FRAME_REPORT: begin
        beat_valid = 1'b1;
        beat_kind = KIND_FRAMING;
        beat_desc = report_desc;
        beat_last = 1'b1;
        beat_start = 1'b1;
        if (beat_ready) begin
          report_push = 1'b1;
          state_next = FRAME_START;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FRAME_START;
      beats_left <= 6'd0;
    end else begin
      state <= state_next;
      beats_left <= beats_left_next;
    end
  end

  // Hold the descriptor for the rest of the segment
  tsn_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_desc <= head_desc;
  end

  assign at_boundary = (state == FRAME_START);

  // Fence register accesses behind the segments already accepted
  assign bus_starts_next = bus_starts + {1'b0, accept && bus_first};
  assign pushed_starts_next = pushed_starts + {1'b0, segment_push};

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_starts <= 2'd0;
      pushed_starts <= 2'd0;
      fence_target <= 2'd0;
      fence_done <= 1'b1;
    end else begin
      bus_starts <= bus_starts_next;
      pushed_starts <= pushed_starts_next;
      if (fence_arm) begin
        fence_target <= bus_starts_next;
        fence_done <= (pushed_starts_next == bus_starts_next);
      end else if (pushed_starts_next == fence_target) begin
        fence_done <= 1'b1;
      end
    end
  end

  // Count segments and framing errors
  tsn_event_counter u_segments (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .event_pulse (accept && bus_first),
    .count       (segments_count)
  );

  tsn_event_counter u_framing (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .event_pulse (report_push),
    .count       (framing_count)
  );

  // Started segments in the pin registers never exceed two, so a two-bit fence cannot wrap
  assert property (@(posedge clk) disable iff (reset) (bus_starts - pushed_starts) <= 2'd2);

endmodule
