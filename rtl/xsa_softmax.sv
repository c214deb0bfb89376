// Online softmax stage of one lane.
module xsa_softmax (
  input  logic        clk,
  input  logic        reset,
  input  logic        score_valid,
  input  logic        score_first,
  input  logic        score_last,
  input  logic [15:0] score,
  output logic        weight_valid,
  output logic [15:0] weight,
  output logic        accumulate_valid,
  output logic        accumulate_clear,
  output logic        accumulate_last,
  output logic [5:0]  accumulate_rise,
  output logic        row_done,
  output logic [23:0] row_sum,
  output logic        active
);

  // MAXIMUM LOOP
  logic signed [9:0]  integer_part;
  logic        [5:0]  fraction;
  logic signed [9:0]  maximum;
  logic        [9:0]  rise_full;
  logic        [9:0]  distance_full;
  logic               above;
  logic               take;
  logic        [5:0]  rise;
  logic        [9:0]  distance;

  assign integer_part = score[15:6];
  assign fraction = score[5:0];
  assign above = integer_part > maximum;
  assign take = score_first | above;
  assign rise_full = integer_part - maximum;
  assign distance_full = maximum - integer_part;

  always_comb begin
    rise = 6'd0;
    if (above) begin
      rise = (rise_full > 10'd63) ? 6'd63 : rise_full[5:0];
    end
    distance = take ? 10'd0 : distance_full;
  end

  logic       m1_valid;
  logic       m1_first;
  logic       m1_last;
  logic [5:0] m1_fraction;
  logic [5:0] m1_rise;
  logic [3:0] m1_distance;
  logic       m1_below;  // distance above 15, weight is zero

  always_ff @(posedge clk) begin
    if (score_valid) begin
      maximum <= take ? integer_part : maximum;
      m1_first <= score_first;
      m1_last <= score_last;
      m1_fraction <= fraction;
      m1_rise <= rise;
      m1_distance <= distance[3:0];
      m1_below <= distance > 10'd15;
    end
  end

  // EXPONENT TABLE
  logic [15:0] table_weight;

  always_comb begin
    case (m1_fraction)
      6'd0: table_weight = 16'd32768;
      6'd1: table_weight = 16'd33125;
      6'd2: table_weight = 16'd33486;
      6'd3: table_weight = 16'd33850;
      6'd4: table_weight = 16'd34219;
      6'd5: table_weight = 16'd34591;
      6'd6: table_weight = 16'd34968;
      6'd7: table_weight = 16'd35349;
      6'd8: table_weight = 16'd35734;
      6'd9: table_weight = 16'd36123;
      6'd10: table_weight = 16'd36516;
      6'd11: table_weight = 16'd36914;
      6'd12: table_weight = 16'd37316;
      6'd13: table_weight = 16'd37722;
      6'd14: table_weight = 16'd38133;
      6'd15: table_weight = 16'd38548;
      6'd16: table_weight = 16'd38968;
      6'd17: table_weight = 16'd39392;
      6'd18: table_weight = 16'd39821;
      6'd19: table_weight = 16'd40255;
      6'd20: table_weight = 16'd40693;
      6'd21: table_weight = 16'd41136;
      6'd22: table_weight = 16'd41584;
      6'd23: table_weight = 16'd42037;
      6'd24: table_weight = 16'd42495;
      6'd25: table_weight = 16'd42958;
      6'd26: table_weight = 16'd43425;
      6'd27: table_weight = 16'd43898;
      6'd28: table_weight = 16'd44376;
      6'd29: table_weight = 16'd44859;
      6'd30: table_weight = 16'd45348;
      6'd31: table_weight = 16'd45842;
      6'd32: table_weight = 16'd46341;
      6'd33: table_weight = 16'd46846;
      6'd34: table_weight = 16'd47356;
      6'd35: table_weight = 16'd47871;
      6'd36: table_weight = 16'd48393;
      6'd37: table_weight = 16'd48920;
      6'd38: table_weight = 16'd49452;
      6'd39: table_weight = 16'd49991;
      6'd40: table_weight = 16'd50535;
      6'd41: table_weight = 16'd51085;
      6'd42: table_weight = 16'd51642;
      6'd43: table_weight = 16'd52204;
      6'd44: table_weight = 16'd52773;
      6'd45: table_weight = 16'd53347;
      6'd46: table_weight = 16'd53928;
      6'd47: table_weight = 16'd54515;
      6'd48: table_weight = 16'd55109;
      6'd49: table_weight = 16'd55709;
      6'd50: table_weight = 16'd56316;
      6'd51: table_weight = 16'd56929;
      6'd52: table_weight = 16'd57549;
      6'd53: table_weight = 16'd58176;
      6'd54: table_weight = 16'd58809;
      6'd55: table_weight = 16'd59449;
      6'd56: table_weight = 16'd60097;
      6'd57: table_weight = 16'd60751;
      6'd58: table_weight = 16'd61413;
      6'd59: table_weight = 16'd62081;
      6'd60: table_weight = 16'd62757;
      6'd61: table_weight = 16'd63441;
      6'd62: table_weight = 16'd64132;
      6'd63: table_weight = 16'd64830;
    endcase
  end

  logic       e1_valid;
  logic       e1_first;
  logic       e1_last;
  logic       e1_clear;
  logic [5:0] e1_rise;
  logic [15:0] e1_weight;

  // A rise of 43 or more clears the accumulators as a first key does, because
  // an arithmetic shift alone would leave -1 in a negative accumulator.
  always_ff @(posedge clk) begin
    if (m1_valid) begin
      e1_weight <= m1_below ? 16'd0 : table_weight >> m1_distance;
      e1_first <= m1_first;
      e1_last <= m1_last;
      e1_rise <= m1_rise;
      e1_clear <= m1_first | (m1_rise >= 6'd43);
    end
  end

  assign weight_valid = e1_valid;
  assign weight = e1_weight;

  // SUM LOOP
  logic        a1_valid;
  logic        a1_first;
  logic        a1_last;
  logic        a1_clear;
  logic [5:0]  a1_rise;
  logic [15:0] a1_weight;
  logic [23:0] sum;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      a1_weight <= e1_weight;
      a1_first <= e1_first;
      a1_last <= e1_last;
      a1_clear <= e1_clear;
      a1_rise <= e1_rise;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_valid) begin
      sum <= (a1_first ? 24'd0 : sum >> a1_rise) + 24'(a1_weight);
    end
  end

  assign accumulate_valid = a1_valid;
  assign accumulate_clear = a1_clear;
  assign accumulate_last = a1_last;
  assign accumulate_rise = a1_rise;
  assign row_sum = sum;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      e1_valid <= 1'b0;
      a1_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      m1_valid <= score_valid;
      e1_valid <= m1_valid;
      a1_valid <= e1_valid;
      row_done <= a1_valid & a1_last;
    end
  end

  assign active = m1_valid | e1_valid | a1_valid | row_done;

endmodule
