// Reciprocal square root

module rsqrt_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [39:0]       in_p,
  input  logic [5:0]        in_bits,
  output logic              out_valid,
  output logic [15:0]       out_y,
  output logic signed [5:0] out_t
);

  logic signed [6:0]  p_shift;
  logic signed [5:0]  t_norm;
  logic [55:0]        p_wide;
  logic [15:0]        x_norm;

  logic               valid_1;
  logic signed [5:0]  t_1;
  logic [15:0]        x_1;

  logic [14:0]        seed;
  logic [15:0]        square;
  logic               valid_2;
  logic signed [5:0]  t_2;
  logic [14:0]        y0_2;
  logic [23:0]        xs_low_2;
  logic [23:0]        xs_high_2;

  logic [31:0]        xs_3;
  logic               valid_3;
  logic signed [5:0]  t_3;
  logic [14:0]        y0_3;
  logic signed [17:0] r_3;

  logic               valid_4;
  logic signed [5:0]  t_4;
  logic [23:0]        yr_low_4;
  logic signed [25:0] yr_high_4;

  logic signed [34:0] yr_5;
  logic signed [19:0] y1_5;

  // Normalize P into 2^14 .. 2^16; the caller gives the bit length of P
  assign t_norm  = 6'(($signed({1'b0, in_bits}) - 7'sd15) >>> 1);
  assign p_shift = 7'(2 * t_norm);
  assign p_wide  = (p_shift >= 0) ? (56'(in_p) >> p_shift) : (56'(in_p) << (-p_shift));
  assign x_norm  = p_wide[15:0];

  // Clear the valid bits in reset, so that no result from before it arrives after the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_4   <= valid_3;
      out_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    t_1     <= t_norm;
    x_1     <= x_norm;
  end

  // Look up the seed and its square
  always_comb begin
    case (x_1[15:10])
      6'd16: begin seed = 15'd32268; square = 16'd63551; end
      6'd17: begin seed = 15'd31332; square = 16'd59917; end
      6'd18: begin seed = 15'd30474; square = 16'd56681; end
      6'd19: begin seed = 15'd29682; square = 16'd53773; end
      6'd20: begin seed = 15'd28949; square = 16'd51150; end
      6'd21: begin seed = 15'd28268; square = 16'd48771; end
      6'd22: begin seed = 15'd27632; square = 16'd46602; end
      6'd23: begin seed = 15'd27038; square = 16'd44619; end
      6'd24: begin seed = 15'd26481; square = 16'd42800; end
      6'd25: begin seed = 15'd25956; square = 16'd41120; end
      6'd26: begin seed = 15'd25462; square = 16'd39569; end
      6'd27: begin seed = 15'd24994; square = 16'd38128; end
      6'd28: begin seed = 15'd24552; square = 16'd36792; end
      6'd29: begin seed = 15'd24132; square = 16'd35544; end
      6'd30: begin seed = 15'd23733; square = 16'd34378; end
      6'd31: begin seed = 15'd23354; square = 16'd33289; end
      6'd32: begin seed = 15'd22992; square = 16'd32265; end
      6'd33: begin seed = 15'd22646; square = 16'd31301; end
      6'd34: begin seed = 15'd22315; square = 16'd30393; end
      6'd35: begin seed = 15'd21999; square = 16'd29538; end
      6'd36: begin seed = 15'd21695; square = 16'd28727; end
      6'd37: begin seed = 15'd21404; square = 16'd27962; end
      6'd38: begin seed = 15'd21124; square = 16'd27235; end
      6'd39: begin seed = 15'd20855; square = 16'd26546; end
      6'd40: begin seed = 15'd20596; square = 16'd25890; end
      6'd41: begin seed = 15'd20346; square = 16'd25266; end
      6'd42: begin seed = 15'd20106; square = 16'd24673; end
      6'd43: begin seed = 15'd19873; square = 16'd24104; end
      6'd44: begin seed = 15'd19649; square = 16'd23564; end
      6'd45: begin seed = 15'd19431; square = 16'd23044; end
      6'd46: begin seed = 15'd19221; square = 16'd22549; end
      6'd47: begin seed = 15'd19018; square = 16'd22075; end
      6'd48: begin seed = 15'd18821; square = 16'd21620; end
      6'd49: begin seed = 15'd18630; square = 16'd21183; end
      6'd50: begin seed = 15'd18444; square = 16'd20763; end
      6'd51: begin seed = 15'd18264; square = 16'd20359; end
      6'd52: begin seed = 15'd18090; square = 16'd19973; end
      6'd53: begin seed = 15'd17920; square = 16'd19600; end
      6'd54: begin seed = 15'd17755; square = 16'd19240; end
      6'd55: begin seed = 15'd17594; square = 16'd18893; end
      6'd56: begin seed = 15'd17438; square = 16'd18559; end
      6'd57: begin seed = 15'd17285; square = 16'd18235; end
      6'd58: begin seed = 15'd17137; square = 16'd17924; end
      6'd59: begin seed = 15'd16992; square = 16'd17622; end
      6'd60: begin seed = 15'd16851; square = 16'd17331; end
      6'd61: begin seed = 15'd16714; square = 16'd17050; end
      6'd62: begin seed = 15'd16579; square = 16'd16776; end
      6'd63: begin seed = 15'd16448; square = 16'd16512; end
      default: begin seed = 15'd0; square = 16'd0; end
    endcase
  end

  // Start x times the squared seed
  always_ff @(posedge clk) begin
    t_2       <= t_1;
    y0_2      <= seed;
    xs_low_2  <= x_1 * square[7:0];
    xs_high_2 <= x_1 * square[15:8];
  end

  // Finish x s and form r
  assign xs_3 = {xs_high_2, 8'd0} + {8'd0, xs_low_2};

  always_ff @(posedge clk) begin
    t_3     <= t_2;
    y0_3    <= y0_2;
    r_3     <= 18'sd49152 - $signed({2'b00, xs_3[31:16]});
  end

  // Start y0 times r
  always_ff @(posedge clk) begin
    t_4       <= t_3;
    yr_low_4  <= y0_3 * r_3[7:0];
    yr_high_4 <= $signed({1'b0, y0_3}) * (r_3 >>> 8);
  end

  // Finish the Newton step and limit y
  assign yr_5 = 35'(yr_high_4 <<< 8) + $signed({11'd0, yr_low_4});
  assign y1_5 = 20'(yr_5 >>> 15);

  always_ff @(posedge clk) begin
    out_t     <= t_4;
    out_y     <= (y1_5 > 20'sd32767) ? 16'd32767 : y1_5[15:0];
  end

endmodule
