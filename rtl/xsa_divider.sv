// Pipelined division of an accumulator by its row sum, rounded to BF16.
module xsa_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [42:0] in_accumulator,
  input  logic [23:0] in_sum,
  input  logic        in_last,
  input  logic        in_error,
  output logic        busy,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_last,
  output logic        out_error
);

  localparam int STAGES = 5;  // two quotient bits a stage

  // MAGNITUDE AND DIVISOR
  logic        valid_1;
  logic        last_1;
  logic        error_1;
  logic        sign_1;
  logic [42:0] magnitude_1;
  logic [23:0] divisor_1;
  logic [3:0]  divisor_shift_1;
  logic [3:0]  divisor_shift;

  always_comb begin
    divisor_shift = 4'd8;
    for (int i = 15; i <= 23; i++)
      if (in_sum[i])
        divisor_shift = 4'(23 - i);
  end

  always_ff @(posedge clk)
    if (reset)
      valid_1 <= 1'b0;
    else if (advance)
      valid_1 <= in_valid;

  always_ff @(posedge clk)
    if (advance & in_valid) begin
      last_1 <= in_last;
      error_1 <= in_error;
      sign_1 <= in_accumulator[42];
      magnitude_1 <= in_accumulator[42] ? -in_accumulator : in_accumulator;
      divisor_1 <= in_sum << divisor_shift;
      divisor_shift_1 <= divisor_shift;
    end

  // DIVIDEND NORMALIZATION
  logic        valid_2;
  logic        last_2;
  logic        error_2;
  logic        sign_2;
  logic [32:0] dividend_2;  // normalized magnitude, bits 42:10
  logic        sticky_2;    // normalized magnitude, bits 9:0
  logic [23:0] divisor_2;
  logic [7:0]  exponent_2;  // biased, for a quotient below 1
  logic [5:0]  dividend_shift;
  logic [42:0] dividend;

  always_comb begin
    dividend_shift = 6'd0;
    for (int i = 0; i <= 42; i++)
      if (magnitude_1[i])
        dividend_shift = 6'(42 - i);
  end

  assign dividend = magnitude_1 << dividend_shift;

  always_ff @(posedge clk)
    if (reset)
      valid_2 <= 1'b0;
    else if (advance)
      valid_2 <= valid_1;

  always_ff @(posedge clk)
    if (advance & valid_1) begin
      last_2 <= last_1;
      error_2 <= error_1;
      sign_2 <= sign_1;
      dividend_2 <= dividend[42:10];
      sticky_2 <= |dividend[9:0];
      divisor_2 <= divisor_1;
      exponent_2 <= 8'd136 - 8'(dividend_shift) + 8'(divisor_shift_1);
    end

  // RESTORING DIVISION
  // The divisor is normalized to 24 bits and sits at the top of the 43-bit
  // dividend, so its low 19 bits are zero and each step compares and
  // subtracts only 25 bits. The quotient bits shift into the low end of the
  // word that feeds the dividend bits in from its high end.
  logic        valid_d     [STAGES+1];
  logic [STAGES:0] last_d;
  logic [STAGES:0] error_d;
  logic [STAGES:0] sign_d;
  logic [23:0] remainder_d [STAGES+1];
  logic [9:0]  quotient_d  [STAGES+1];
  logic [STAGES:0] sticky_d;
  logic [23:0] divisor_d   [STAGES+1];
  logic [7:0]  exponent_d  [STAGES+1];

  assign valid_d[0] = valid_2;
  assign last_d[0] = last_2;
  assign error_d[0] = error_2;
  assign sign_d[0] = sign_2;
  assign remainder_d[0] = {1'b0, dividend_2[32:10]};
  assign quotient_d[0] = dividend_2[9:0];
  assign sticky_d[0] = sticky_2;
  assign divisor_d[0] = divisor_2;
  assign exponent_d[0] = exponent_2;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [23:0] remainder_step [3];
    logic [9:0]  quotient_step  [3];

    always_comb begin
      logic [24:0] shifted;
      logic [24:0] difference;
      remainder_step[0] = remainder_d[s];
      quotient_step[0] = quotient_d[s];
      for (int k = 0; k < 2; k++) begin
        shifted = {remainder_step[k], quotient_step[k][9]};
        difference = shifted - {1'b0, divisor_d[s]};
        remainder_step[k+1] = difference[24] ? shifted[23:0] : difference[23:0];
        quotient_step[k+1] = {quotient_step[k][8:0], ~difference[24]};
      end
    end

    always_ff @(posedge clk)
      if (reset)
        valid_d[s+1] <= 1'b0;
      else if (advance)
        valid_d[s+1] <= valid_d[s];

    always_ff @(posedge clk)
      if (advance & valid_d[s]) begin
        last_d[s+1] <= last_d[s];
        error_d[s+1] <= error_d[s];
        sign_d[s+1] <= sign_d[s];
        remainder_d[s+1] <= remainder_step[2];
        quotient_d[s+1] <= quotient_step[2];
        sticky_d[s+1] <= sticky_d[s];
        divisor_d[s+1] <= divisor_d[s];
        exponent_d[s+1] <= exponent_d[s];
      end
  end

  // ROUNDING
  logic [9:0]  quotient;
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [14:0] rounded;

  assign quotient = quotient_d[STAGES];
  assign fraction = quotient[9] ? quotient[8:2] : quotient[7:1];
  assign guard = quotient[9] ? quotient[1] : quotient[0];
  assign sticky = (quotient[9] & quotient[0]) | (|remainder_d[STAGES]) | sticky_d[STAGES];
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {exponent_d[STAGES], fraction} + 15'({quotient[9], 7'd0}) + 15'(round_up);

  // A zero accumulator is the only operand whose quotient starts with two zeros.
  always_ff @(posedge clk)
    if (reset)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= valid_d[STAGES];

  always_ff @(posedge clk)
    if (advance & valid_d[STAGES]) begin
      out_last <= last_d[STAGES];
      out_error <= error_d[STAGES];
      out_data <= (quotient[9] | quotient[8]) ? {sign_d[STAGES], rounded} : 16'h0000;
    end

  // ACTIVITY
  always_comb begin
    busy = valid_1 | valid_2 | out_valid;
    for (int s = 1; s <= STAGES; s++)
      busy = busy | valid_d[s];
  end

endmodule
