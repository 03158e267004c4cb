// Extension datapath: one child state from one sweep of the parent's eight words.
// The sweep set-up is captured with the first read request. Each parent word gets its four
// transfers on arrival and passes through the look-ahead recursion, whose new words are held
// until the window shift is applied and then written back at a fixed latency. The word sums
// feed the predicted signal and the child's metric, which leave exactly METRIC_LATENCY cycles
// after the last read request, with the child's fraction in phase. The first sweep of a pop also
// feeds its new words to the lag signal of the pop's children.
module bc_extend
  import bc_pkg::*;
#(
  parameter int TAG_W = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_start,
  input  logic             sweep_first,
  input  logic [3:0]       sweep_call,
  input  logic [4:0]       sweep_fill,
  input  logic [63:0]      sweep_bases,
  input  logic [1:0]       sweep_nuc,
  input  logic [1:0]       sweep_prev_nuc,
  input  logic [1:0]       sweep_next_nuc,
  input  logic             sweep_prev_valid,
  input  logic [15:0]      sweep_pe,
  input  logic [15:0]      sweep_cf,
  input  logic [15:0]      sweep_observed,
  input  logic [23:0]      sweep_metric,
  input  logic [15:0]      sweep_bias,
  input  logic [TAG_W-1:0] sweep_tag,
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  output logic             wr_valid,
  output logic [2:0]       wr_word,
  output logic [63:0]      wr_data,
  output logic [TAG_W-1:0] wr_tag,
  output logic             child_valid,
  output logic [23:0]      child_metric,
  output logic [15:0]      child_pred,
  output logic [63:0]      child_bases,
  output logic [4:0]       child_fill,
  output logic [7:0]       child_inphase,
  output logic [TAG_W-1:0] child_tag,
  output logic             lag_valid,
  output logic [11:0]      lag_signal,
  output logic [TAG_W-1:0] lag_tag
);

  // Cycles counted from a word's arrival (one after its read request)
  localparam int OUT_STEP = 6;
  localparam int METRIC_STEP = 8;
  localparam int WRITE_STEP = STATE_WRITE_LATENCY - 2;

  // Child word j is new word j + s, which left the recursion WORD_CYCLES * s cycles after word j.
  // New words are kept in a free-running delay line and picked by their age.
  localparam int HOLD_TAPS = WRITE_STEP - OUT_STEP;
  localparam int TAP_W = $clog2(HOLD_TAPS + 1);

  // The next sweep overwrites the set-up while this sweep's writes and result are still due, so
  // they read a copy taken when this word arrives, the last cycle before the first write is formed.
  localparam int RESULT_WORD = (STATE_WRITE_LATENCY - 3) / WORD_CYCLES;

  // Sweep set-up
  logic [3:0]       setup_call;
  logic [4:0]       setup_fill;
  logic [63:0]      setup_bases;
  logic [1:0]       setup_nuc;
  logic [1:0]       setup_prev_nuc;
  logic [1:0]       setup_next_nuc;
  logic             setup_first;
  logic             setup_prev_valid;
  logic [15:0]      setup_pe;
  logic [15:0]      setup_cf;
  logic [15:0]      setup_observed;
  logic [23:0]      setup_metric;
  logic [15:0]      setup_bias;
  logic [TAG_W-1:0] setup_tag;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      setup_call <= sweep_call;
      setup_fill <= sweep_fill;
      setup_bases <= sweep_bases;
      setup_nuc <= sweep_nuc;
      setup_prev_nuc <= sweep_prev_nuc;
      setup_next_nuc <= sweep_next_nuc;
      setup_first <= sweep_first;
      setup_prev_valid <= sweep_prev_valid;
      setup_pe <= sweep_pe;
      setup_cf <= sweep_cf;
      setup_observed <= sweep_observed;
      setup_metric <= sweep_metric;
      setup_bias <= sweep_bias;
      setup_tag <= sweep_tag;
    end
  end

  // Appended bases and transfer kinds of every position
  logic [5:0]  grown_fill;
  logic [63:0] grown_bases;
  logic [31:0] incorporates;
  logic [31:0] carries;

  assign grown_fill = {1'b0, setup_fill} + {2'b00, setup_call};

  for (genvar i = 0; i < 32; i++) begin : g_position
    logic [1:0] base;
    logic       occupied;

    assign base = (i >= setup_fill && i < grown_fill) ? setup_nuc : setup_bases[2*i +: 2];
    assign occupied = i < grown_fill;
    assign grown_bases[2*i +: 2] = base;
    assign incorporates[i] = occupied && base == setup_nuc;
    assign carries[i] = occupied && setup_prev_valid && base == setup_prev_nuc;
  end

  // Word counter
  logic [2:0] word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 3'd0;
    end else if (sweep_start) begin
      word_index <= 3'd0;
    end else if (word_valid) begin
      word_index <= word_index + 3'd1;
    end
  end

  // Transfers of the arriving word
  logic [3:0]  word_incorporates;
  logic [3:0]  word_carries;
  logic [63:0] word_transfers;

  assign word_incorporates = incorporates[4*word_index +: 4];
  assign word_carries = carries[4*word_index +: 4];

  for (genvar k = 0; k < 4; k++) begin : g_transfer
    assign word_transfers[16*k +: 16] = word_incorporates[k] ? setup_pe : (word_carries[k] ? setup_cf : 16'd0);
  end

  // Recursion
  logic [63:0] new_word;
  logic [17:0] word_sum;

  if (WINDOW_LANES == 4) begin : g_wide
    bc_phasing_wide u_phasing (
      .clk          (clk),
      .in_valid     (word_valid),
      .in_first     (word_index == 3'd0),
      .in_fraction  (word_data),
      .in_transfer  (word_transfers),
      .out_fraction (new_word),
      .out_sum      (word_sum)
    );
  end else begin : g_narrow
    bc_phasing_narrow u_phasing (
      .clk          (clk),
      .in_valid     (word_valid),
      .in_first     (word_index == 3'd0),
      .in_fraction  (word_data),
      .in_transfer  (word_transfers),
      .out_fraction (new_word),
      .out_sum      (word_sum)
    );
  end

  // Word timing, with the word that holds the child's fill position and its lane
  logic [WRITE_STEP:1] step_valid;
  logic [2:0]          step_word [WRITE_STEP:1];
  logic [WRITE_STEP:1] step_front;
  logic [WRITE_STEP:1] step_first;
  logic [1:0]          step_lane [WRITE_STEP:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[WRITE_STEP-1:1], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    step_word[1] <= word_index;
    step_front[1] <= word_index == grown_fill[4:2];
    step_first[1] <= setup_first;
    step_lane[1] <= grown_fill[1:0];
    for (int n = 2; n <= WRITE_STEP; n++) begin
      step_word[n] <= step_word[n-1];
      step_front[n] <= step_front[n-1];
      step_first[n] <= step_first[n-1];
      step_lane[n] <= step_lane[n-1];
    end
  end

  // Result context
  logic [1:0]       window_shift;
  logic [1:0]       result_shift;
  logic [63:0]      result_bases;
  logic [4:0]       result_fill;
  logic [15:0]      result_observed;
  logic [24:0]      result_base_metric;
  logic [TAG_W-1:0] result_tag;

  assign window_shift = (grown_fill >= 6'd24) ? 2'(grown_fill[4:2] - 3'd5) : 2'd0;

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 3'(RESULT_WORD)) begin
      result_shift <= window_shift;
      result_bases <= grown_bases >> (8 * window_shift);
      result_fill <= 5'(grown_fill - {2'b00, window_shift, 2'b00});
      result_observed <= setup_observed;
      result_base_metric <= {1'b0, setup_metric} - {9'd0, setup_bias};
      result_tag <= setup_tag;
    end
  end

  // Held new words
  logic [63:0] held [1:HOLD_TAPS];
  logic [63:0] candidates [0:HOLD_TAPS];
  logic [3:0]  source_word;
  logic [TAP_W-1:0] hold_tap;

  always_ff @(posedge clk) begin
    held[1] <= new_word;
    for (int n = 2; n <= HOLD_TAPS; n++) begin
      held[n] <= held[n-1];
    end
  end

  always_comb begin
    candidates[0] = new_word;
    for (int n = 1; n <= HOLD_TAPS; n++) begin
      candidates[n] = held[n];
    end
  end

  // State writes, zero past the end of the shifted window
  assign source_word = {1'b0, step_word[WRITE_STEP]} + {2'b00, result_shift};
  assign hold_tap = TAP_W'(HOLD_TAPS - WORD_CYCLES * int'(result_shift));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_word <= 3'd0;
    end else begin
      wr_valid <= step_valid[WRITE_STEP];
      if (step_valid[WRITE_STEP]) begin
        wr_word <= step_word[WRITE_STEP];
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= (source_word > 4'd7) ? 64'd0 : candidates[hold_tap];
    wr_tag <= result_tag;
  end

  // Fraction in phase: position grown_fill of the new words, which the shift moves to the child's fill
  logic [15:0] front_fraction;
  logic [15:0] inphase_q;
  logic [15:0] result_inphase;

  assign front_fraction = new_word[16*step_lane[OUT_STEP] +: 16];

  always_ff @(posedge clk) begin
    if (step_valid[OUT_STEP] && step_front[OUT_STEP]) begin
      inphase_q <= front_fraction;
    end
    if (step_valid[OUT_STEP] && step_word[OUT_STEP] == 3'd7) begin
      result_inphase <= step_front[OUT_STEP] ? front_fraction : inphase_q;
    end
  end

  // Lag signal of the pop, from its first sweep
  bc_lag_signal #(
    .TAG_W (TAG_W)
  ) u_lag (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (word_valid && word_index == 3'd0 && setup_first),
    .fill       (setup_fill),
    .bases      (setup_bases),
    .nuc        (setup_nuc),
    .next_nuc   (setup_next_nuc),
    .pe         (setup_pe),
    .cf         (setup_cf),
    .tag        (setup_tag),
    .word_valid (step_valid[OUT_STEP] && step_first[OUT_STEP]),
    .word_index (step_word[OUT_STEP]),
    .word       (new_word),
    .lag_valid  (lag_valid),
    .lag_signal (lag_signal),
    .lag_tag    (lag_tag)
  );

  // Predicted signal and metric
  logic last_metric;

  assign last_metric = step_valid[METRIC_STEP] && step_word[METRIC_STEP] == 3'd7;

  bc_metric u_metric (
    .clk         (clk),
    .word_valid  (step_valid[OUT_STEP]),
    .word_first  (step_word[OUT_STEP] == 3'd0),
    .word_sum    (word_sum),
    .observed    (result_observed),
    .base_metric (result_base_metric),
    .metric      (child_metric),
    .pred        (child_pred)
  );

  // Child result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_valid <= 1'b0;
    end else begin
      child_valid <= last_metric;
    end
  end

  always_ff @(posedge clk) begin
    child_bases <= result_bases;
    child_fill <= result_fill;
    child_inphase <= result_inphase[15:8];
    child_tag <= result_tag;
  end

endmodule
