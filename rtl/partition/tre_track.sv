// One track: delay line, loop and output interpolators, detectors, phase loop,
// the saved forward end state and the tail of the previous window.
// Every register here is on the track's gated clock, so one edge is one tick.
// A forward pass starts from the saved state less the common slip, or from the
// reset state in a fresh window, and a backward pass from the stored phase of
// its first beat and the saved state with the offsets negated. The loop, the
// detectors and the delay line stop at the end of the window's span. The
// output interpolator samples the stream at the mean of the backward phase and
// the negated stored forward phase, one tick behind the loop interpolator.
module tre_track
  import tre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_forward,
  input  logic               load_backward,
  input  logic               fresh,
  input  logic               fill_sample,
  input  logic               fill_tail,
  input  logic               fill_reverse,
  input  logic               early_shift,
  input  logic               step,
  input  logic               detect,
  input  logic               in_span,
  input  logic               save,
  input  logic signed [3:0]  slip,
  input  logic        [7:0]  buffer_word,
  input  logic               tail_select,
  input  logic        [3:0]  tail_index,
  input  logic [TAIL_LENGTH-1:0] tail_capture,
  input  logic signed [15:0] stored_phase,
  input  logic signed [15:0] velocity,
  input  logic               all_drop,
  input  logic               lower_present,
  input  logic               lower_usable,
  input  logic signed [15:0] lower_phase,
  input  logic               upper_present,
  input  logic               upper_usable,
  input  logic signed [15:0] upper_phase,
  input  logic        [7:0]  slice_threshold,
  input  logic        [7:0]  drop_low,
  input  logic        [7:0]  drop_high,
  input  logic        [3:0]  kp_shift,
  input  logic        [3:0]  off_shift,
  output logic signed [15:0] phase,
  output logic        [16:0] exchange,
  output logic signed [9:0]  error,
  output logic               usable,
  output logic               dropout,
  output logic signed [7:0]  sample_out
);

  // One more entry for the output interpolator, which runs a tick later
  localparam int LINE_STORE = LINE_LENGTH + 1;

  logic                       load;
  logic [LINE_STORE-1:0][7:0] line;
  logic                       shift;
  logic [2:0]                 in_span_delayed;
  logic                       step_in_span;
  logic                       detect_in_span;

  logic [TAIL_LENGTH-1:0][7:0] tail;
  logic [TAIL_LENGTH-1:0][7:0] next_tail;
  logic [7:0]                  tail_word_next;
  logic [7:0]                  tail_word;
  logic [7:0]                  word;

  logic signed [16:0] smoothed_difference;
  logic signed [15:0] smoothed_phase;
  logic signed [7:0]  loop_sample;

  logic signed [9:0]  error_scaled;
  logic        [11:0] envelope;
  logic signed [7:0]  sample_last;
  logic signed [1:0]  decision_last;
  logic signed [15:0] lower_offset;
  logic signed [15:0] upper_offset;

  logic signed [15:0] saved_phase;
  logic signed [15:0] saved_lower_offset;
  logic signed [15:0] saved_upper_offset;
  logic        [11:0] saved_envelope;
  logic               saved_dropout;
  logic signed [7:0]  saved_sample;
  logic signed [1:0]  saved_decision;

  logic signed [17:0] slipped_phase;
  logic signed [15:0] phase_start;
  logic signed [15:0] lower_offset_start;
  logic signed [15:0] upper_offset_start;
  logic        [11:0] envelope_start;
  logic               dropout_start;
  logic signed [7:0]  sample_start;
  logic signed [1:0]  decision_start;

  assign load = load_forward || load_backward;

  // Span. The detectors run three ticks behind the loop step they serve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_span_delayed <= '0;
    end else begin
      in_span_delayed <= {in_span_delayed[1:0], in_span};
    end
  end

  assign step_in_span = step && in_span;
  assign detect_in_span = detect && in_span_delayed[2];

  // Tail of the previous window. Forward reads of the last buffer addresses
  // fill next_tail, which becomes the tail at the next forward start.
  always_ff @(posedge clk) begin
    if (load_forward && !fresh) begin
      tail <= next_tail;
    end
    for (int k = 0; k < TAIL_LENGTH; k++) begin
      if (tail_capture[k]) begin
        next_tail[k] <= buffer_word;
      end
    end
  end

  always_comb begin
    tail_word_next = tail[TAIL_LENGTH-1];
    for (int k = 0; k < TAIL_LENGTH - 1; k++) begin
      if (tail_index == 4'(k)) begin
        tail_word_next = tail[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_word <= tail_word_next;
  end

  assign word = tail_select ? tail_word : buffer_word;

  // Delay line. A forward pass starts with the tail in the line, a fresh one
  // with its first sample, and a backward pass with the frozen forward line
  // reversed. The line holds once the span has ended.
  assign shift = early_shift || detect_in_span;

  always_ff @(posedge clk) begin
    if (fill_sample) begin
      line <= {LINE_STORE{word}};
    end else if (fill_tail) begin
      for (int k = 0; k < LINE_STORE; k++) begin
        line[k] <= tail[k <= 5 ? 5 - k : 0];
      end
    end else if (fill_reverse) begin
      for (int k = 0; k < LINE_STORE; k++) begin
        line[k] <= line[k <= 7 ? 7 - k : 0];
      end
    end else if (shift) begin
      line <= {line[LINE_STORE-2:0], word};
    end
  end

  // Loop interpolator and detectors
  tre_interpolator u_loop_interpolator (
    .clk   (clk),
    .phase (phase),
    .line  (line[LINE_LENGTH-1:0]),
    .newest(word),
    .sample(loop_sample)
  );

  tre_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .detect         (detect_in_span),
    .envelope_start (envelope_start),
    .dropout_start  (dropout_start),
    .sample_start   (sample_start),
    .decision_start (decision_start),
    .sample         (loop_sample),
    .slice_threshold(slice_threshold),
    .drop_low       (drop_low),
    .drop_high      (drop_high),
    .kp_shift       (kp_shift),
    .error          (error),
    .error_scaled   (error_scaled),
    .dropout        (dropout),
    .envelope       (envelope),
    .sample_last    (sample_last),
    .decision_last  (decision_last)
  );

  assign usable = !dropout;

  // Phase loop
  tre_phase_loop u_phase_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (load),
    .step              (step_in_span),
    .phase_start       (phase_start),
    .lower_offset_start(lower_offset_start),
    .upper_offset_start(upper_offset_start),
    .velocity          (velocity),
    .all_drop          (all_drop),
    .usable            (usable),
    .error_scaled      (error_scaled),
    .lower_present     (lower_present),
    .lower_usable      (lower_usable),
    .lower_phase       (lower_phase),
    .upper_present     (upper_present),
    .upper_usable      (upper_usable),
    .upper_phase       (upper_phase),
    .off_shift         (off_shift),
    .phase             (phase),
    .lower_offset      (lower_offset),
    .upper_offset      (upper_offset)
  );

  // Neighbor exchange, first register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange <= '0;
    end else begin
      exchange <= {usable, phase};
    end
  end

  // Output interpolator at the smoothed phase
  assign smoothed_difference = 17'(phase) - 17'(stored_phase);

  always_ff @(posedge clk) begin
    smoothed_phase <= 16'(smoothed_difference >>> 1);
  end

  tre_interpolator u_output_interpolator (
    .clk   (clk),
    .phase (smoothed_phase),
    .line  (line[LINE_STORE-1:1]),
    .newest(line[0]),
    .sample(sample_out)
  );

  // Forward end state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_phase <= '0;
      saved_lower_offset <= '0;
      saved_upper_offset <= '0;
      saved_envelope <= ENVELOPE_RESET;
      saved_dropout <= 1'b0;
      saved_sample <= '0;
      saved_decision <= '0;
    end else if (save) begin
      saved_phase <= phase;
      saved_lower_offset <= lower_offset;
      saved_upper_offset <= upper_offset;
      saved_envelope <= envelope;
      saved_dropout <= dropout;
      saved_sample <= sample_last;
      saved_decision <= decision_last;
    end
  end

  // Start values
  assign slipped_phase = 18'(saved_phase) - (18'(slip) <<< 12);

  always_comb begin
    if (load_backward) begin
      phase_start = saturate_phase(-20'(stored_phase));
      lower_offset_start = saturate_phase(-20'(saved_lower_offset));
      upper_offset_start = saturate_phase(-20'(saved_upper_offset));
      envelope_start = saved_envelope;
      dropout_start = saved_dropout;
      sample_start = '0;
      decision_start = '0;
    end else if (fresh) begin
      phase_start = '0;
      lower_offset_start = '0;
      upper_offset_start = '0;
      envelope_start = ENVELOPE_RESET;
      dropout_start = 1'b0;
      sample_start = '0;
      decision_start = '0;
    end else begin
      phase_start = saturate_phase(20'(slipped_phase));
      lower_offset_start = saved_lower_offset;
      upper_offset_start = saved_upper_offset;
      envelope_start = saved_envelope;
      dropout_start = saved_dropout;
      sample_start = saved_sample;
      decision_start = saved_decision;
    end
  end

endmodule
