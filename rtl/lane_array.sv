// Array of complex MAC lanes

module lane_array #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        a_data      [LANES],
  input  logic [31:0]        b_data      [LANES],
  input  logic [63:0]        c_data,
  input  logic               a_cap       [LANES],
  input  logic               a_self      [LANES],
  input  logic [4:0]         a_shift     [LANES],
  input  logic               b_cap       [LANES],
  input  logic               c_cap       [LANES],
  input  logic [2:0]         c_mode      [LANES],
  input  logic               c_conj      [LANES],
  input  logic signed [6:0]  c_shift     [LANES],
  input  logic [16:0]        c_add       [LANES],
  input  logic               fire        [LANES],
  input  logic               first       [LANES],
  input  logic               last        [LANES],
  input  logic               conj        [LANES],
  input  logic               negate      [LANES],
  input  logic               slot        [LANES],
  input  logic               scale       [LANES],
  input  logic               round       [LANES],
  input  logic               round_slot  [LANES],
  input  logic signed [6:0]  round_shift,
  input  logic               raw_slot,
  output logic [31:0]        round_out   [LANES],
  output logic [31:0]        scale_out   [LANES],
  output logic [5:0]         bits        [LANES],
  output logic signed [39:0] raw_re      [LANES]
);

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic round_valid;
    logic result_valid;
    logic bits_valid;

    cmac_lane u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .a_cap        (a_cap[l]),
      .a_self       (a_self[l]),
      .a_data       (a_data[l]),
      .a_shift      (a_shift[l]),
      .b_cap        (b_cap[l]),
      .b_data       (b_data[l]),
      .c_cap        (c_cap[l]),
      .c_data       (c_data),
      .c_mode       (c_mode[l]),
      .c_conj       (c_conj[l]),
      .c_shift      (c_shift[l]),
      .c_add        (c_add[l]),
      .fire         (fire[l]),
      .first        (first[l]),
      .last         (last[l]),
      .conj         (conj[l]),
      .negate       (negate[l]),
      .slot         (slot[l]),
      .scale        (scale[l]),
      .round        (round[l]),
      .round_slot   (round_slot[l]),
      .round_shift  (round_shift),
      .round_valid  (round_valid),
      .round_out    (round_out[l]),
      .scale_out    (scale_out[l]),
      .result_valid (result_valid),
      .bits_valid   (bits_valid),
      .bits         (bits[l]),
      .raw_slot     (raw_slot),
      .raw_re       (raw_re[l])
    );
  end

endmodule
