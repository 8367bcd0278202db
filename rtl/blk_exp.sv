// Block exponent and rounding

module blk_exp (
  input  logic               clk,
  input  logic               rst_n,
  // bit length of a new result
  input  logic               measure,
  input  logic signed [39:0] measure_re,
  input  logic signed [39:0] measure_im,
  output logic               bits_valid,
  output logic [5:0]         bits,
  // rounding to 16 bits
  input  logic               round,
  input  logic signed [39:0] round_re,
  input  logic signed [39:0] round_im,
  input  logic signed [6:0]  round_shift,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic               measure_q;
  logic [39:0]        magnitude_re;
  logic [39:0]        magnitude_im;
  logic [39:0]        magnitude_or;
  logic [5:0]         length;

  logic               round_q;
  logic signed [17:0] half_re;
  logic signed [17:0] half_im;
  logic signed [18:0] limit_re;
  logic signed [18:0] limit_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  // Shift by s - 1 and keep one fraction bit, then limit to 18 bits
  function automatic logic signed [17:0] pre_round(input logic signed [39:0] x, input logic signed [6:0] s);
    logic signed [56:0] wide;
    logic signed [56:0] shifted;
    wide = 57'(x);
    if (s > 0) begin
      shifted = wide >>> (s - 7'sd1);
    end else begin
      shifted = wide <<< (7'sd1 - s);
    end
    if (shifted > 57'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -57'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  // Limit a rounded value to 16 bits
  function automatic logic signed [15:0] limit16(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (x < -18'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  // Take magnitudes of a new result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_q <= 1'b0;
    end else begin
      measure_q <= measure;
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      magnitude_re <= measure_re[39] ? 40'(-measure_re) : measure_re;
      magnitude_im <= measure_im[39] ? 40'(-measure_im) : measure_im;
    end
  end

  // Find the bit length of the larger part
  assign magnitude_or = magnitude_re | magnitude_im;

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (magnitude_or[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= measure_q;
    end
  end

  always_ff @(posedge clk) begin
    if (measure_q) begin
      bits <= length;
    end
  end

  // Shift and limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_q <= 1'b0;
    end else begin
      round_q <= round;
    end
  end

  always_ff @(posedge clk) begin
    half_re <= pre_round(round_re, round_shift);
    half_im <= pre_round(round_im, round_shift);
  end

  // Add the rounding bit, drop it and saturate
  assign limit_re = 19'(half_re) + 19'sd1;
  assign limit_im = 19'(half_im) + 19'sd1;
  assign sum_re   = limit_re[18:1];
  assign sum_im   = limit_im[18:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_q;
    end
  end

  always_ff @(posedge clk) begin
    if (round_q) begin
      out_re <= limit16(sum_re);
      out_im <= limit16(sum_im);
    end
  end

endmodule
