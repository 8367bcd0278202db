// MBIST status captures that meet rst_n
module mbist_status_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dottyback_tb_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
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

  int errors = 0;
  real period_ns = 1.0172;

  // Status word of a finished run with the macro fault of the plusarg, and the offsets of rst_n's fall from the
  // TCK edge that enters Capture-DR, in ns, one run of MBIST each
  logic [15:0] expected = 16'h1000;
  string offsets_text = "2";
  real offsets [$];

  task automatic tb_error(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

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
    #2ms;
    $display("ERROR: watchdog at %0t", $time);
    $display("BENCH FAIL: watchdog");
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
  task automatic tap_load_ir(input logic [3:0] code);
    logic tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift 16 bits of the data register from Run-Test/Idle and return there. The first bit is taken on the edge
  // after the capture edge. With a pulse, rst_n falls at the given offset from the edge that enters Capture-DR,
  // two TCK periods after the anchor edge, and is held for 40 clk cycles.
  task automatic tap_read_dr(input bit pulse, input real offset_ns, output logic [15:0] bits_out);
    logic tdo;
    tap_move(1'b0);
    if (pulse) begin
      fork
        begin
          #(40ns + offset_ns * 1ns);
          rst_n = 1'b0;
          repeat (40) @(posedge clk);
          #0.3ns;
          rst_n = 1'b1;
        end
      join_none
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, tdo);
      bits_out[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Read a register: outputs are taken at the falling edge of reg_clk, inputs change after the rising edge
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    @(posedge reg_clk);
    #0.2ns;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge reg_clk);
      taken = cfg_arready === 1'b1;
      @(posedge reg_clk);
      #0.2ns;
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge reg_clk);
      taken = cfg_rvalid === 1'b1;
      data = cfg_rdata;
      @(posedge reg_clk);
      #0.2ns;
    end
    cfg_rready = 1'b0;
  endtask

  // Run March C- through the TAP and return in MBIST_STATUS
  task automatic run_mbist();
    logic [31:0] data;
    int reads;
    tap_load_ir(IR_MBIST_RUN);
    reads = 0;
    do begin
      reg_read(REG_STATUS, data);
      reads++;
    end while (data[STATUS_TEST_HOLD] !== 1'b1 && reads < 200);
    if (data[STATUS_TEST_HOLD] !== 1'b1) begin
      tb_error($sformatf("STATUS.TEST_HOLD not seen after %0d reads", reads));
    end
    repeat (3500) @(posedge clk);
    tap_load_ir(IR_MBIST_STATUS);
  endtask

  // Split the comma-separated offsets
  function automatic void parse_offsets();
    string part = "";
    for (int i = 0; i <= offsets_text.len(); i++) begin
      if (i == offsets_text.len() || offsets_text[i] == ",") begin
        offsets.push_back(part.atoreal());
        part = "";
      end else begin
        part = {part, offsets_text[i]};
      end
    end
  endfunction

  initial begin : main
    logic [15:0] status;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("expected=%h", expected));
    void'($value$plusargs("offsets=%s", offsets_text));
    parse_offsets();
    foreach (offsets[k]) begin
      if (offsets[k] < -40.0 || offsets[k] >= 40.0) begin
        $display("BENCH FAIL: offset %0.1f ns outside -40 to 40 ns", offsets[k]);
        $finish;
      end
    end

    // Reset everything, then release the TAP with TMS high
    #0.1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (60) @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    tap_move(1'b0);

    // Status before the first run
    tap_load_ir(IR_MBIST_STATUS);
    tap_read_dr(1'b0, 0.0, status);
    $display("MBIST_STATUS before the first run 0x%04h", status);
    if (status !== 16'h0000) begin
      tb_error($sformatf("MBIST_STATUS 0x%04h before the first run, expected 0x0000", status));
    end

    foreach (offsets[k]) begin
      run_mbist();
      for (int r = 0; r < 2; r++) begin
        tap_read_dr(1'b0, 0.0, status);
        if (status !== expected) begin
          tb_error($sformatf("MBIST_STATUS 0x%04h after the run, expected 0x%04h", status, expected));
        end
      end

      // Capture with rst_n falling near the Capture-DR edge: either the run's word or, once DONE has left, zero
      tap_read_dr(1'b1, offsets[k], status);
      $display("rst_n at %+0.1f ns from the edge into Capture-DR: MBIST_STATUS 0x%04h", offsets[k], status);
      if (status !== expected && status !== 16'h0000) begin
        tb_error($sformatf("MBIST_STATUS 0x%04h with rst_n at %+0.1f ns, expected 0x%04h or 0x0000", status,
                           offsets[k], expected));
      end
      tap_read_dr(1'b0, 0.0, status);
      if (status !== 16'h0000) begin
        tb_error($sformatf("MBIST_STATUS 0x%04h after rst_n, expected 0x0000", status));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
