// Complex multiply-accumulate lane

module cmac_lane (
  input  logic               clk,
  input  logic               rst_n,
  // operand capture
  input  logic               a_cap,
  input  logic               a_self,
  input  logic [31:0]        a_data,
  input  logic [4:0]         a_shift,
  input  logic               b_cap,
  input  logic [31:0]        b_data,
  input  logic               c_cap,
  input  logic [63:0]        c_data,
  input  logic [2:0]         c_mode,
  input  logic               c_conj,
  input  logic signed [6:0]  c_shift,
  input  logic [16:0]        c_add,
  // term control
  input  logic               fire,
  input  logic               first,
  input  logic               last,
  input  logic               conj,
  input  logic               negate,
  input  logic               slot,
  input  logic               scale,
  // rounding of a held result
  input  logic               round,
  input  logic               round_slot,
  input  logic signed [6:0]  round_shift,
  output logic               round_valid,
  output logic [31:0]        round_out,
  // product rounded by 14 for a real second operand
  output logic [31:0]        scale_out,
  // result status
  output logic               result_valid,
  output logic               bits_valid,
  output logic [5:0]         bits,
  input  logic               raw_slot,
  output logic signed [39:0] raw_re
);

  localparam logic [2:0] INIT_ZERO    = 3'd0;
  localparam logic [2:0] INIT_LOW     = 3'd1;
  localparam logic [2:0] INIT_HIGH    = 3'd2;
  localparam logic [2:0] INIT_REAL_LO = 3'd3;
  localparam logic [2:0] INIT_REAL_HI = 3'd4;
  localparam logic [2:0] INIT_RAW     = 3'd5;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [39:0] init_re;
  logic signed [39:0] init_im;

  logic signed [17:0] base_re;
  logic signed [17:0] base_im;
  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;

  logic        fire_0;
  logic        first_0;
  logic        last_0;
  logic        conj_0;
  logic        negate_0;
  logic        slot_0;
  logic        scale_0;

  logic        fire_1;
  logic        first_1;
  logic        last_1;
  logic        conj_1;
  logic        negate_1;
  logic        slot_1;
  logic        scale_1;
  logic signed [23:0] rr_high_1;
  logic signed [23:0] ii_high_1;
  logic signed [23:0] ri_high_1;
  logic signed [23:0] ir_high_1;
  logic signed [24:0] rr_low_1;
  logic signed [24:0] ii_low_1;
  logic signed [24:0] ri_low_1;
  logic signed [24:0] ir_low_1;

  logic        fire_2;
  logic        first_2;
  logic        last_2;
  logic        conj_2;
  logic        negate_2;
  logic        slot_2;
  logic        scale_2;
  logic signed [31:0] rr_2;
  logic signed [31:0] ii_2;
  logic signed [31:0] ri_2;
  logic signed [31:0] ir_2;

  logic        fire_3;
  logic        first_3;
  logic        last_3;
  logic        slot_3;
  logic        negate_3;
  logic        scale_3;
  logic signed [33:0] sum_re_3;
  logic signed [33:0] sum_im_3;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;
  logic signed [39:0] result_re [2];
  logic signed [39:0] result_im [2];
  logic        result_slot;

  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  // Limit a product rounded by 14 to 16 bits
  function automatic logic [15:0] scale14(input logic signed [31:0] p);
    logic signed [18:0] half;
    logic signed [19:0] sum;
    half = 19'(p >>> 13);
    sum  = 20'(half) + 20'sd1;
    sum  = sum >>> 1;
    if (sum > 20'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -20'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // Shift a 16-bit value by a signed amount into 40 bits
  function automatic logic signed [39:0] align(input logic signed [17:0] x, input logic signed [6:0] s);
    logic signed [56:0] wide;
    wide = 57'(x);
    if (s >= 0) begin
      return 40'(wide >>> s);
    end
    return 40'(wide <<< (-s));
  endfunction

  // Capture operands with the row-exponent shift on the first
  always_ff @(posedge clk) begin
    if (a_cap || a_self) begin
      if (a_self) begin
        a_re <= rounded_re;
        a_im <= rounded_im;
      end else begin
        a_re <= $signed(a_data[15:0]) >>> a_shift;
        a_im <= $signed(a_data[31:16]) >>> a_shift;
      end
    end
    if (b_cap) begin
      b_re <= b_data[15:0];
      b_im <= b_data[31:16];
    end
  end

  // Form the initial value of the accumulator
  always_comb begin
    base_re = 18'sd0;
    base_im = 18'sd0;
    case (c_mode)
      INIT_LOW: begin
        base_re = 18'($signed(c_data[15:0]));
        base_im = 18'($signed(c_data[31:16]));
      end
      INIT_HIGH: begin
        base_re = 18'($signed(c_data[47:32]));
        base_im = 18'($signed(c_data[63:48]));
      end
      INIT_REAL_LO: begin
        base_re = 18'($signed(c_data[15:0])) + 18'($signed({1'b0, c_add}));
      end
      INIT_REAL_HI: begin
        base_re = 18'($signed(c_data[31:16])) + 18'($signed({1'b0, c_add}));
      end
      default: begin
        base_re = 18'sd0;
        base_im = 18'sd0;
      end
    endcase
    if (c_conj) begin
      base_im = -base_im;
    end
  end

  assign shifted_re = align(base_re, c_shift);
  assign shifted_im = align(base_im, c_shift);

  always_ff @(posedge clk) begin
    if (c_cap) begin
      if (c_mode == INIT_RAW) begin
        init_re <= c_data[39:0];
        init_im <= 40'sd0;
      end else begin
        init_re <= shifted_re;
        init_im <= shifted_im;
      end
    end
  end

  // Register the term control with the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_0 <= 1'b0;
    end else begin
      fire_0 <= fire;
    end
  end

  always_ff @(posedge clk) begin
    first_0  <= first;
    last_0   <= last;
    conj_0   <= conj;
    negate_0 <= negate;
    slot_0   <= slot;
    scale_0  <= scale;
  end

  // Start the four products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_1 <= 1'b0;
    end else begin
      fire_1 <= fire_0;
    end
  end

  always_ff @(posedge clk) begin
    first_1   <= first_0;
    last_1    <= last_0;
    conj_1    <= conj_0;
    negate_1  <= negate_0;
    slot_1    <= slot_0;
    scale_1   <= scale_0;
    rr_high_1 <= a_re * $signed(b_re[15:8]);
    ii_high_1 <= a_im * $signed(b_im[15:8]);
    ri_high_1 <= a_re * $signed(b_im[15:8]);
    ir_high_1 <= a_im * $signed(b_re[15:8]);
    rr_low_1  <= a_re * $signed({1'b0, b_re[7:0]});
    ii_low_1  <= a_im * $signed({1'b0, b_im[7:0]});
    ri_low_1  <= a_re * $signed({1'b0, b_im[7:0]});
    ir_low_1  <= a_im * $signed({1'b0, b_re[7:0]});
  end

  // Finish the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_2 <= 1'b0;
    end else begin
      fire_2 <= fire_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2  <= first_1;
    last_2   <= last_1;
    conj_2   <= conj_1;
    negate_2 <= negate_1;
    slot_2   <= slot_1;
    scale_2  <= scale_1;
    rr_2     <= 32'(rr_high_1 <<< 8) + 32'(rr_low_1);
    ii_2     <= 32'(ii_high_1 <<< 8) + 32'(ii_low_1);
    ri_2     <= 32'(ri_high_1 <<< 8) + 32'(ri_low_1);
    ir_2     <= 32'(ir_high_1 <<< 8) + 32'(ir_low_1);
  end

  // Combine into one complex product, conjugated as asked; the negation is
  // left to the accumulator, where it costs no adder of its own
  always_comb begin
    if (conj_2) begin
      sum_re = 34'(rr_2) + 34'(ii_2);
      sum_im = 34'(ir_2) - 34'(ri_2);
    end else begin
      sum_re = 34'(rr_2) - 34'(ii_2);
      sum_im = 34'(ir_2) + 34'(ri_2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_3 <= 1'b0;
    end else begin
      fire_3 <= fire_2;
    end
  end

  always_ff @(posedge clk) begin
    first_3  <= first_2;
    last_3   <= last_2;
    negate_3 <= negate_2;
    slot_3   <= slot_2;
    scale_3  <= scale_2;
    sum_re_3 <= sum_re;
    sum_im_3 <= sum_im;
  end

  // Round a product by a real operand in parallel, for the scaled column; a
  // scaling term leaves the accumulator alone, so it can pass between the
  // terms of another wave
  always_ff @(posedge clk) begin
    if (fire_2 && scale_2) begin
      scale_out <= {scale14(ir_2), scale14(rr_2)};
    end
  end

  // Accumulate in one cycle
  assign next_re = (first_3 ? init_re : acc_re) + (negate_3 ? ~40'(sum_re_3) : 40'(sum_re_3)) + 40'(negate_3);
  assign next_im = (first_3 ? init_im : acc_im) + (negate_3 ? ~40'(sum_im_3) : 40'(sum_im_3)) + 40'(negate_3);

  always_ff @(posedge clk) begin
    if (fire_3 && !scale_3) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
    if (fire_3 && last_3 && !scale_3) begin
      result_re[slot_3] <= next_re;
      result_im[slot_3] <= next_im;
      result_slot       <= slot_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fire_3 & last_3 & ~scale_3;
    end
  end

  assign raw_re = result_re[raw_slot];

  // Measure and round held results
  blk_exp u_exp (
    .clk         (clk),
    .rst_n       (rst_n),
    .measure     (result_valid),
    .measure_re  (result_re[result_slot]),
    .measure_im  (result_im[result_slot]),
    .bits_valid  (bits_valid),
    .bits        (bits),
    .round       (round),
    .round_re    (result_re[round_slot]),
    .round_im    (result_im[round_slot]),
    .round_shift (round_shift),
    .out_valid   (round_valid),
    .out_re      (rounded_re),
    .out_im      (rounded_im)
  );

  assign round_out = {rounded_im, rounded_re};

endmodule
