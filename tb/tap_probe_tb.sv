// TAP register probe
module tap_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;
  logic [63:0] chan_tdata = '0;
  logic chan_tvalid = 1'b0;
  logic chan_tready;
  logic chan_tlast = 1'b0;
  logic [7:0] chan_tuser = '0;
  logic [63:0] wgt_tdata;
  logic wgt_tvalid;
  logic wgt_tready = 1'b1;
  logic wgt_tlast;
  logic [7:0] wgt_tuser;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic cfg_irq;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dottyback dut (.*);

  localparam int IR_BITS = 4;

  // Registers longer than this read as having no length
  localparam int MAX_BITS = 64;

  real period_ns = 1.0172;

  // Run clk and the aligned half-rate reg_clk
  initial begin : clock_gen
    int unsigned period_ps;
    int unsigned high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Run tck at 50 MHz with an offset against clk
  initial begin : tck_gen
    #7.3ns;
    forever begin
      tck = 1'b1;
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  initial begin : watchdog
    #400us;
    $display("ERROR: watchdog at %0t", $time);
    $finish;
  end

  // Step the TAP: change TMS and TDI after the falling edge, take TDO at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    #1ns;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_move(input bit tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_load_ir(input logic [IR_BITS-1:0] code);
    logic tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < IR_BITS; i++) begin
      tap_step(i == IR_BITS - 1, code[i], tdo);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Measure the register in a shift state and leave through Exit1, Update and Run-Test/Idle. The first
  // MAX_BITS bits out are the captured value followed by the zeros shifted in, which leave the register
  // empty. A single 1 then takes exactly the register's length in cycles to reach TDO. The last bits shifted
  // in are the fill value, so that an instruction register is left holding all ones.
  task automatic tap_measure(input bit fill, output string first_out, output int bits);
    logic tdo;
    int waited;
    first_out = "";
    for (int i = 0; i < MAX_BITS; i++) begin
      tap_step(1'b0, 1'b0, tdo);
      first_out = {first_out, $sformatf("%b", tdo)};
    end

    // Send one 1 and count the cycles until it reaches TDO
    tap_step(1'b0, 1'b1, tdo);
    bits = -1;
    waited = 0;
    while (bits < 0 && waited < MAX_BITS) begin
      waited++;
      tap_step(1'b0, 1'b0, tdo);
      if (tdo === 1'b1) begin
        bits = waited;
      end
    end

    // Fill and leave the shift state
    for (int i = 0; i < MAX_BITS; i++) begin
      tap_step(i == MAX_BITS - 1, fill, tdo);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  function automatic string length_text(input int bits);
    return bits < 0 ? "none" : $sformatf("%0d", bits);
  endfunction

  initial begin : main
    string first_out;
    int bits;

    // Hold the core and register resets for the whole probe, and release the TAP with TMS high
    #0.1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (60) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    tap_move(1'b0);

    // Instruction register
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_measure(1'b1, first_out, bits);
    $display("TAP IR bits %s first_out %s", length_text(bits), first_out);

    // Data register of every code
    for (int code = 0; code < 2 ** IR_BITS; code++) begin
      tap_load_ir(code[IR_BITS-1:0]);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_measure(1'b0, first_out, bits);
      $display("TAP DR %b bits %s first_out %s", code[IR_BITS-1:0], length_text(bits), first_out);
    end

    $display("TAP probe done at %0t", $time);
    $finish;
  end

endmodule
