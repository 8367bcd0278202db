// Registered bank crossbar

module bank_xbar #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      chan_rdata [8],
  input  logic [63:0]      work_rdata [4],
  // per-lane selects, valid in the cycle the data is taken
  input  logic [3:0]       a_source [LANES],
  input  logic             a_half   [LANES],
  input  logic [31:0]      a_value  [LANES],
  input  logic [3:0]       b_source [LANES],
  input  logic             b_half   [LANES],
  input  logic [31:0]      b_value  [LANES],
  input  logic [3:0]       c_source,
  input  logic [63:0]      c_value,
  input  logic             diag_take,
  // registered outputs
  output logic [31:0]      a_data [LANES],
  output logic [31:0]      b_data [LANES],
  output logic [63:0]      c_data,
  output logic             diag_valid,
  output logic [39:0]      diag_data,
  output logic [5:0]       diag_bits
);

  localparam logic [3:0] SOURCE_REG = 4'd12;

  // Pick one of the twelve words or a sequencer value
  function automatic logic [63:0] word(input logic [3:0] source,
                                       input logic [63:0] chan [8],
                                       input logic [63:0] work [4],
                                       input logic [63:0] value);
    if (source < 4'd8) begin
      return chan[source[2:0]];
    end else if (source < SOURCE_REG) begin
      return work[source[1:0]];
    end else if (source == SOURCE_REG) begin
      return value;
    end
    return 64'd0;
  endfunction

  function automatic logic [31:0] half(input logic [63:0] w, input logic upper);
    return upper ? w[63:32] : w[31:0];
  endfunction

  // Register the lane operands
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      a_data[l] <= half(word(a_source[l], chan_rdata, work_rdata, {32'd0, a_value[l]}), a_half[l]);
      b_data[l] <= half(word(b_source[l], chan_rdata, work_rdata, {32'd0, b_value[l]}), b_half[l]);
    end
    c_data <= word(c_source, chan_rdata, work_rdata, c_value);
  end

  // Register the running diagonal for the reciprocal unit, with its bit
  // length found here so that the unit's first stage only shifts
  logic [5:0] length;

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (work_rdata[3][i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    diag_valid <= diag_take;
    diag_data  <= work_rdata[3][39:0];
    diag_bits  <= length;
    if (!rst_n) diag_valid <= 1'b0;
  end

endmodule
