// Memory wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] wdata_q;

  logic        bist_mode_q;
  logic        bist_request_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic        bist_data_q;
  logic        bist_check_q;
  logic        bist_clear_q;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  logic        read_at_macro;
  logic        check_at_macro;
  logic        expect_at_macro;
  logic        check_at_output;
  logic        expect_at_output;
  logic        mismatch;

  // Register the functional request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      request_q <= req;
      write_q   <= we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= addr;
    wdata_q   <= wdata;
  end

  // Register the BIST request in its own stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q    <= 1'b0;
      bist_request_q <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_check_q   <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      bist_mode_q    <= bist_mode;
      bist_request_q <= bist_req;
      bist_write_q   <= bist_we;
      bist_check_q   <= bist_check;
      bist_clear_q   <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_addr;
    bist_data_q    <= bist_data;
  end

  // Select the macro's owner with one mux behind the registers
  assign macro_enable  = bist_mode_q ? bist_request_q : request_q;
  assign macro_write   = bist_mode_q ? bist_write_q : write_q;
  assign macro_address = bist_mode_q ? bist_address_q : address_q;
  assign macro_wdata   = bist_mode_q ? {64{bist_data_q}} : wdata_q;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Track reads through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at_macro   <= 1'b0;
      check_at_macro  <= 1'b0;
      check_at_output <= 1'b0;
    end else begin
      read_at_macro   <= macro_enable & ~macro_write;
      check_at_macro  <= bist_mode_q & bist_request_q & ~bist_write_q & bist_check_q;
      check_at_output <= check_at_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_at_macro  <= bist_data_q;
    expect_at_output <= expect_at_macro;
  end

  // Load the output register one cycle after a read
  always_ff @(posedge clk) begin
    if (read_at_macro) begin
      rdata <= macro_rdata;
    end
  end

  // Compare the BIST read locally
  assign mismatch = check_at_output & (rdata != {64{expect_at_output}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
