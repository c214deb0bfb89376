// Value accumulators of one lane.
module xsa_accum (
  input  logic         clk,
  input  logic         weight_valid,
  input  logic [15:0]  weight,
  input  logic [127:0] value,
  input  logic         accumulate_valid,
  input  logic         accumulate_clear,
  input  logic [5:0]   accumulate_rise,
  output logic [687:0] row_acc
);

  logic [15:0][34:0] product;
  logic [15:0][42:0] accumulator;

  for (genvar i = 0; i < 16; i++) begin : element

    // VALUE DECODE
    logic [3:0] exponent;
    logic [2:0] mantissa;
    logic [3:0] significand;
    logic signed [4:0] factor;
    logic [3:0] shift;

    assign exponent = value[8*i+6 -: 4];
    assign mantissa = value[8*i+2 -: 3];
    assign significand = ({exponent, mantissa} == 7'h7f) ? 4'd0 : {exponent != 4'd0, mantissa};
    assign factor = value[8*i+7] ? -$signed({1'b0, significand}) : $signed({1'b0, significand});
    assign shift = (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;

    // PRODUCT
    always_ff @(posedge clk) begin
      if (weight_valid) begin
        product[i] <= 35'($signed({1'b0, weight}) * factor) <<< shift;
      end
    end

    // ACCUMULATOR LOOP
    logic signed [42:0] shifted;

    assign shifted = accumulate_clear ? 43'sd0 : $signed(accumulator[i]) >>> accumulate_rise;

    always_ff @(posedge clk) begin
      if (accumulate_valid) begin
        accumulator[i] <= shifted + 43'($signed(product[i]));
      end
    end

  end

  assign row_acc = accumulator;

endmodule
