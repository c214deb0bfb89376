// One query lane: score, online softmax and value accumulators.
module xsa_lane (
  input  logic         clk,
  input  logic         reset_sync_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic         key_first,
  input  logic         key_last,
  input  logic [127:0] key,
  input  logic [127:0] value,
  input  logic [127:0] query_data,
  input  logic [11:0]  query_scale,
  input  logic         shadow_load,
  input  logic         query_swap,
  output logic         row_done,
  output logic [687:0] row_acc,
  output logic [23:0]  row_sum
);

  // RESET AND CLOCK GATE
  logic reset_q;
  logic enable;
  logic gated_clock;
  logic score_active;
  logic softmax_active;

  always_ff @(posedge clk) reset_q <= ~reset_sync_n;

  assign enable = reset_q | key_valid | shadow_load | query_swap | score_active | softmax_active;

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // QUERY REGISTERS
  logic [127:0] shadow_query;
  logic [11:0]  shadow_scale;
  logic [127:0] query;
  logic [11:0]  scale;

  always_ff @(posedge gated_clock) begin
    if (shadow_load) begin
      shadow_query <= query_data;
      shadow_scale <= query_scale;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (query_swap) begin
      query <= shadow_query;
      scale <= shadow_scale;
    end
  end

  // SCORE
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [15:0] score;

  xsa_score u_score (
    .clk         (gated_clock),
    .reset       (reset_q),
    .key_valid   (key_valid),
    .key_first   (key_first),
    .key_last    (key_last),
    .key         (key),
    .query       (query),
    .query_scale (scale),
    .score_valid (score_valid),
    .score_first (score_first),
    .score_last  (score_last),
    .score       (score),
    .active      (score_active)
  );

  // SOFTMAX
  logic        weight_valid;
  logic [15:0] weight;
  logic        accumulate_valid;
  logic        accumulate_clear;
  logic        accumulate_last;
  logic [5:0]  accumulate_rise;
  logic [23:0] sum;
  logic [687:0] accumulator;

  xsa_softmax u_softmax (
    .clk              (gated_clock),
    .reset            (reset_q),
    .score_valid      (score_valid),
    .score_first      (score_first),
    .score_last       (score_last),
    .score            (score),
    .weight_valid     (weight_valid),
    .weight           (weight),
    .accumulate_valid (accumulate_valid),
    .accumulate_clear (accumulate_clear),
    .accumulate_last  (accumulate_last),
    .accumulate_rise  (accumulate_rise),
    .row_done         (row_done),
    .row_sum          (sum),
    .active           (softmax_active)
  );

  // ACCUMULATORS
  xsa_accum u_accum (
    .clk              (gated_clock),
    .weight_valid     (weight_valid),
    .weight           (weight),
    .value            (value),
    .accumulate_valid (accumulate_valid),
    .accumulate_clear (accumulate_clear),
    .accumulate_rise  (accumulate_rise),
    .row_acc          (accumulator)
  );

  // RESULT ISOLATION
  // A finished row stays in the accumulators until the first key of the next
  // pass, and the normalizer copies it in that time. The outputs are zero
  // while a row is being accumulated, so the long nets to the normalizer and
  // their hold buffers switch once a row instead of on every key.
  logic row_held;

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      row_held <= 1'b0;
    else if (accumulate_valid)
      row_held <= accumulate_last;
  end

  assign row_acc = row_held ? accumulator : '0;
  assign row_sum = row_held ? sum : '0;

endmodule
