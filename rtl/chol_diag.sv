// Cholesky diagonal unit

module chol_diag (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              diag_valid,
  input  logic [39:0]       diag_data,
  input  logic [5:0]        diag_bits,
  input  logic [1:0]        take_kind,
  input  logic              take_bank,
  input  logic [1:0]        take_request,
  output logic              early_valid,
  output logic              early_pivot,
  output logic signed [5:0] early_t,
  output logic              out_valid,
  output logic [15:0]       out_y,
  output logic signed [5:0] out_t,
  output logic              out_pivot,
  output logic [1:0]        out_tag
);

  // Kinds of request
  localparam logic [1:0] KIND_PIVOT = 2'd1;
  localparam logic [1:0] KIND_CLAMP = 2'd2;

  logic [1:0]        kind;
  logic              bank;
  logic [1:0]        request;
  logic [1:0]        tag_pipe [5];
  logic [4:0]        bank_pipe;

  logic signed [5:0] t_direct;
  logic              not_positive;
  logic              pivot_now;
  logic [15:0]       clamp_y [2];
  logic signed [5:0] clamp_t [2];
  logic [4:0]        pivot_pipe;
  logic [4:0]        load_pipe;
  logic              rsqrt_valid;
  logic [15:0]       rsqrt_y;
  logic signed [5:0] rsqrt_t;

  // Align the request with the read data from the crossbar
  always_ff @(posedge clk) begin
    kind    <= take_kind;
    bank    <= take_bank;
    request <= take_request;
  end

  // Check the pivot and find its shift ahead of the reciprocal unit
  assign t_direct     = 6'(($signed({1'b0, diag_bits}) - 7'sd15) >>> 1);
  assign not_positive = diag_data[39] | (diag_data == 40'd0);
  assign pivot_now    = kind == KIND_PIVOT && not_positive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= diag_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_pivot <= pivot_now;
    early_t     <= pivot_now ? clamp_t[bank] : t_direct;
  end

  // Reciprocal square root
  rsqrt_unit u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (diag_valid),
    .in_p      (diag_data),
    .in_bits   (diag_bits),
    .out_valid (rsqrt_valid),
    .out_y     (rsqrt_y),
    .out_t     (rsqrt_t)
  );

  // Carry the clamp decision beside the reciprocal unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_pipe <= 5'd0;
      load_pipe  <= 5'd0;
    end else begin
      pivot_pipe <= {pivot_pipe[3:0], diag_valid & pivot_now};
      load_pipe  <= {load_pipe[3:0], diag_valid && kind == KIND_CLAMP};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= request;
    bank_pipe   <= {bank_pipe[3:0], bank};
    for (int s = 1; s < 5; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  // Hold the reciprocal of the clamp value of each subband parity, loaded once a subband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        clamp_y[b] <= 16'd16384;
        clamp_t[b] <= 6'sd0;
      end
    end else if (rsqrt_valid && load_pipe[4]) begin
      clamp_y[bank_pipe[4]] <= rsqrt_y;
      clamp_t[bank_pipe[4]] <= rsqrt_t;
    end
  end

  assign out_valid = rsqrt_valid;
  assign out_pivot = pivot_pipe[4];
  assign out_y     = pivot_pipe[4] ? clamp_y[bank_pipe[4]] : rsqrt_y;
  assign out_t     = pivot_pipe[4] ? clamp_t[bank_pipe[4]] : rsqrt_t;
  assign out_tag   = tag_pipe[4];

endmodule
