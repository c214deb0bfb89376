// Exact dot product and scaled score of one lane.
module xsa_score (
  input  logic         clk,
  input  logic         reset,
  input  logic         key_valid,
  input  logic         key_first,
  input  logic         key_last,
  input  logic [127:0] key,
  input  logic [127:0] query,
  input  logic [11:0]  query_scale,
  output logic         score_valid,
  output logic         score_first,
  output logic         score_last,
  output logic [15:0]  score,
  output logic         active
);

  // PRODUCTS
  // Each element keeps its significand product, shift and sign in the first
  // stage, and the shifted term is formed in front of the tree, so that 14
  // bits an element are registered instead of 37.
  logic [15:0][7:0]  d1_product;
  logic [15:0][4:0]  d1_shift;
  logic [15:0]       d1_negative;
  logic [15:0]       negative;
  logic [4:0]        d1_count;
  logic              d1_valid;
  logic              d1_first;
  logic              d1_last;

  for (genvar j = 0; j < 16; j++) begin : element
    logic [3:0] query_exponent;
    logic [3:0] key_exponent;
    logic [3:0] query_significand;
    logic [3:0] key_significand;
    logic [4:0] shift;

    assign query_exponent = query[8*j+6 -: 4];
    assign key_exponent = key[8*j+6 -: 4];
    assign query_significand = (query[8*j+6 -: 7] == 7'h7f) ? 4'd0 : {query_exponent != 4'd0, query[8*j+2 -: 3]};
    assign key_significand = (key[8*j+6 -: 7] == 7'h7f) ? 4'd0 : {key_exponent != 4'd0, key[8*j+2 -: 3]};
    assign shift = 5'(query_exponent - (query_exponent != 4'd0)) + 5'(key_exponent - (key_exponent != 4'd0));
    assign negative[j] = query[8*j+7] ^ key[8*j+7];

    always_ff @(posedge clk) begin
      if (key_valid) begin
        d1_product[j] <= query_significand * key_significand;
        d1_shift[j] <= shift;
        d1_negative[j] <= negative[j];
      end
    end
  end

  logic [4:0] count;

  always_comb begin
    count = 5'd0;
    for (int j = 0; j < 16; j++) begin
      count = count + 5'(negative[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid) begin
      d1_count <= count;
      d1_first <= key_first;
      d1_last <= key_last;
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [81:0] compress(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    logic [40:0] sum;
    logic [40:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[39:0] & b[39:0]) | (a[39:0] & c[39:0]) | (b[39:0] & c[39:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [16:0][40:0] level0;
  logic [11:0][40:0] level1;
  logic [7:0][40:0]  level2;
  logic [5:0][40:0]  level3;
  logic [3:0][40:0]  level4;
  logic [2:0][40:0]  level5;
  logic [1:0][40:0]  level6;

  // Each term is held in one's complement with its bit 36 inverted. The
  // missing ones of the negation and the removed sign extension come back
  // through the correction row of the tree (count of negatives, plus 2^40).
  for (genvar j = 0; j < 16; j++) begin : row
    logic [35:0] magnitude;

    assign magnitude = 36'(d1_product[j]) << d1_shift[j];
    assign level0[j] = 41'({~d1_negative[j], magnitude ^ {36{d1_negative[j]}}});
  end
  assign level0[16] = {1'b1, 35'd0, d1_count};

  for (genvar k = 0; k < 5; k++) begin : stage1
    assign level1[2*k+1 -: 2] = compress(level0[3*k], level0[3*k+1], level0[3*k+2]);
  end
  assign level1[11:10] = level0[16:15];

  for (genvar k = 0; k < 4; k++) begin : stage2
    assign level2[2*k+1 -: 2] = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
  end

  for (genvar k = 0; k < 2; k++) begin : stage3
    assign level3[2*k+1 -: 2] = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
  end
  assign level3[5:4] = level2[7:6];

  for (genvar k = 0; k < 2; k++) begin : stage4
    assign level4[2*k+1 -: 2] = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
  end

  assign level5[1:0] = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign level6 = compress(level5[0], level5[1], level5[2]);

  logic [1:0][40:0] d2_rows;
  logic             d2_valid;
  logic             d2_first;
  logic             d2_last;

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_rows <= level6;
      d2_first <= d1_first;
      d2_last <= d1_last;
    end
  end

  // FINAL ADD
  // The scale is taken when the first key of a pass enters this stage, so a
  // pass that follows with no bubble keeps the scale of its own query.
  logic signed [40:0] d3_sum;
  logic        [11:0] d3_scale;
  logic               d3_valid;
  logic               d3_first;
  logic               d3_last;

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      d3_sum <= d2_rows[0] + d2_rows[1];
      d3_first <= d2_first;
      d3_last <= d2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid & d2_first) begin
      d3_scale <= query_scale;
    end
  end

  // SCALE AND SATURATION
  logic signed [52:0] scaled_product;
  logic signed [32:0] scaled;
  logic        [15:0] saturated;

  assign scaled_product = d3_sum * $signed({1'b0, d3_scale});
  assign scaled = 33'(scaled_product >>> 20);

  always_comb begin
    saturated = scaled[15:0];
    if (scaled > 33'sd32767) begin
      saturated = 16'h7fff;
    end
    if (scaled < -33'sd32768) begin
      saturated = 16'h8000;
    end
  end

  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic [15:0] s1_score;

  always_ff @(posedge clk) begin
    if (d3_valid) begin
      s1_score <= saturated;
      s1_first <= d3_first;
      s1_last <= d3_last;
    end
  end

  assign score_valid = s1_valid;
  assign score_first = s1_first;
  assign score_last = s1_last;
  assign score = s1_score;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      d1_valid <= key_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      s1_valid <= d3_valid;
    end
  end

  assign active = d1_valid | d2_valid | d3_valid | s1_valid;

endmodule
