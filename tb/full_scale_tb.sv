// Full-scale channel testbench
module full_scale_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dottyback_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Channel stream
  logic [63:0] chan_tdata = '0;
  logic chan_tvalid = 1'b0;
  logic chan_tready;
  logic chan_tlast = 1'b0;
  logic [7:0] chan_tuser = '0;

  // Weight stream
  logic [63:0] wgt_tdata;
  logic wgt_tvalid;
  logic wgt_tready = 1'b1;
  logic wgt_tlast;
  logic [7:0] wgt_tuser;

  // Configuration port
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

  // Test access and scan, idle
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dottyback dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .tck         (tck),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .trst_n      (trst_n),
    .chan_tdata  (chan_tdata),
    .chan_tvalid (chan_tvalid),
    .chan_tready (chan_tready),
    .chan_tlast  (chan_tlast),
    .chan_tuser  (chan_tuser),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (wgt_tlast),
    .wgt_tuser   (wgt_tuser),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  longint subband_budget = 150000;
  real period_ns = 1.0172;

  function automatic void note(string text);
    $display("%9d  %s", cycle, text);
  endfunction

  function automatic void tb_error(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Generate clk and the aligned half-rate reg_clk in one process
  initial begin : clock_gen
    int unsigned period_ps;
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
    #(low_ps * 1ps);
    forever begin
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // Run TCK at 20 ns, asynchronous to clk
  initial begin : tck_gen
    #5.9ns;
    forever begin
      tck = 1'b1;
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  // Case data: results of six words (set, SERVED, ITERATIONS, NOISE_FLOOR, DIAG_FLOOR, clamped pivots)
  localparam int MAX_RESULTS = 4;
  localparam int RESULT_WORDS = 6;

  logic [63:0] case_chan [1024];
  logic [31:0] case_results [MAX_RESULTS * RESULT_WORDS];
  logic [63:0] case_wgt [MAX_RESULTS * 16];
  logic [7:0] case_flags [MAX_RESULTS];
  logic [7:0] case_pivots [MAX_RESULTS];
  int result_total = 0;

  function automatic int result_field(int result, int word);
    return int'(case_results[result * RESULT_WORDS + word]);
  endfunction

  // Read the case; every result is one served user of channel set 0
  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    foreach (case_results[i]) begin
      case_results[i] = 32'hFFFF_FFFF;
    end
    foreach (case_wgt[i]) begin
      case_wgt[i] = 64'hBAD0_BAD0_BAD0_BAD0;
    end
    foreach (case_flags[i]) begin
      case_flags[i] = 8'hFF;
      case_pivots[i] = 8'hFF;
    end
    $readmemh({dir, "results.hex"}, case_results);
    $readmemh({dir, "chan.hex"}, case_chan);
    $readmemh({dir, "wgt.hex"}, case_wgt);
    $readmemh({dir, "flags.hex"}, case_flags);
    $readmemh({dir, "pivots.hex"}, case_pivots);
    result_total = 0;
    while (result_total < MAX_RESULTS && case_results[result_total * RESULT_WORDS] != 32'hFFFF_FFFF) begin
      if (result_field(result_total, 0) != 0 || result_field(result_total, 1) != 1) begin
        tb_error($sformatf("case %s: result %0d is not one served user of set 0", name, result_total));
      end
      result_total++;
    end
    if (result_total == 0 || case_flags[result_total - 1] == 8'hFF || case_pivots[result_total - 1] == 8'hFF
        || case_wgt[result_total * 16 - 1] == 64'hBAD0_BAD0_BAD0_BAD0) begin
      tb_error($sformatf("case %s: results.hex missing or wgt.hex, flags.hex or pivots.hex short", name));
      result_total = 0;
    end
    note($sformatf("case %s: %0d results", name, result_total));
  endtask

  // Channel source

  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;

  task automatic queue_set(input logic [6:0] index);
    channel_beat_t beat;
    for (int b = 0; b < 1024; b++) begin
      beat.data = case_chan[b];
      beat.user = (b == 0) ? {index, 1'b1} : 8'h00;
      beat.last = b == 1023;
      chan_q.push_back(beat);
    end
  endtask

  always @(posedge clk) begin
    channel_beat_t beat;
    cycle = cycle + 1;
    if (chan_tvalid && chan_tready) begin
      chan_offering = 1'b0;
    end
    if (!chan_offering && chan_q.size() > 0) begin
      beat = chan_q.pop_front();
      chan_tdata <= beat.data;
      chan_tuser <= beat.user;
      chan_tlast <= beat.last;
      chan_offering = 1'b1;
    end
    chan_tvalid <= chan_offering;
    if (cycle >= watchdog_limit) begin
      $display("ERROR at cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Weight sink

  logic [63:0] got_data [16];
  logic [7:0] got_user [16];
  int wgt_beat = 0;
  int packets_done = 0;

  always @(posedge clk) begin
    if (wgt_tvalid && wgt_tready) begin
      got_data[wgt_beat] = wgt_tdata;
      got_user[wgt_beat] = wgt_tuser;
      if (wgt_tlast !== (wgt_beat == 15)) begin
        tb_error($sformatf("wgt_tlast %0b on beat %0d of a weight packet", wgt_tlast, wgt_beat));
      end
      wgt_beat = (wgt_beat == 15) ? 0 : wgt_beat + 1;
      packets_done += int'(wgt_beat == 0);
    end
  end

  // The probe reads the sequencer's writes of Q's diagonal, so it is built only into the runs of the RTL that name it
`ifdef Q_DIAGONAL_PROBE
  q_diagonal_probe probe (
    .clk (clk)
  );
`endif

  // Values that the test thread drives, applied at fixed offsets from the edges
  logic rst_n_drive = 1'b0;
  logic [11:0] cfg_awaddr_drive = '0;
  logic cfg_awvalid_drive = 1'b0;
  logic [31:0] cfg_wdata_drive = '0;
  logic cfg_wvalid_drive = 1'b0;
  logic cfg_bready_drive = 1'b0;
  logic [11:0] cfg_araddr_drive = '0;
  logic cfg_arvalid_drive = 1'b0;
  logic cfg_rready_drive = 1'b0;

  always @(posedge clk) begin
    #0.3ns;
    rst_n = rst_n_drive;
  end

  always @(posedge reg_clk) begin
    #0.2ns;
    reg_rst_n = rst_n_drive;
    cfg_awaddr = cfg_awaddr_drive;
    cfg_awvalid = cfg_awvalid_drive;
    cfg_wdata = cfg_wdata_drive;
    cfg_wstrb = 4'hF;
    cfg_wvalid = cfg_wvalid_drive;
    cfg_bready = cfg_bready_drive;
    cfg_araddr = cfg_araddr_drive;
    cfg_arvalid = cfg_arvalid_drive;
    cfg_rready = cfg_rready_drive;
  end

  always @(posedge tck) begin
    #2ns;
    trst_n = rst_n_drive;
  end

  localparam realtime DRIVE_SKEW = 0.1ns;

  // Register access

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_fire;
    bit w_fire;
    bit done;
    logic [1:0] resp;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_awaddr_drive = addr;
    cfg_awvalid_drive = 1'b1;
    cfg_wdata_drive = data;
    cfg_wvalid_drive = 1'b1;
    cfg_bready_drive = 1'b1;
    done = 1'b0;
    for (int n = 0; n < 200 && !done; n++) begin
      @(posedge reg_clk);
      aw_fire = cfg_awvalid && cfg_awready;
      w_fire = cfg_wvalid && cfg_wready;
      done = cfg_bvalid && cfg_bready;
      resp = cfg_bresp;
      #(DRIVE_SKEW);
      if (aw_fire) begin
        cfg_awvalid_drive = 1'b0;
      end
      if (w_fire) begin
        cfg_wvalid_drive = 1'b0;
      end
      if (done && resp !== RESP_OKAY) begin
        tb_error($sformatf("write to 0x%03h: response %0d", addr, resp));
      end
    end
    if (!done) begin
      tb_error($sformatf("write to 0x%03h: no response", addr));
    end
    cfg_awvalid_drive = 1'b0;
    cfg_wvalid_drive = 1'b0;
    cfg_bready_drive = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_fire;
    bit done;
    data = 'x;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_araddr_drive = addr;
    cfg_arvalid_drive = 1'b1;
    cfg_rready_drive = 1'b1;
    done = 1'b0;
    for (int n = 0; n < 200 && !done; n++) begin
      @(posedge reg_clk);
      ar_fire = cfg_arvalid && cfg_arready;
      done = cfg_rvalid && cfg_rready;
      data = cfg_rdata;
      #(DRIVE_SKEW);
      if (ar_fire) begin
        cfg_arvalid_drive = 1'b0;
      end
    end
    if (!done) begin
      tb_error($sformatf("read of 0x%03h: no response", addr));
    end
    cfg_arvalid_drive = 1'b0;
    cfg_rready_drive = 1'b0;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      tb_error($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  // Antenna 0's weight from the first beat of a packet
  function automatic string antenna0(logic [63:0] beat);
    return $sformatf("(%0d, %0d)", $signed(beat[15:0]), $signed(beat[31:16]));
  endfunction

  // Run one result: configure, send the set, and compare the packet and the counters with the model
  task automatic run_result(input int result, input logic [6:0] index);
    string what;
    longint start;
    logic [31:0] status;
    logic [7:0] flags;
    int done_before;
    what = $sformatf("result %0d (NOISE_FLOOR 0x%08h, DIAG_FLOOR %0d)", result, result_field(result, 3),
                     result_field(result, 4));
    reg_write(REG_SERVED, 32'(result_field(result, 1)));
    reg_write(REG_ITERATIONS, 32'(result_field(result, 2)));
    reg_write(REG_NOISE_FLOOR, 32'(result_field(result, 3)));
    reg_write(REG_DIAG_FLOOR, 32'(result_field(result, 4)));
    reg_write(REG_COMMAND, 32'h1);
`ifdef Q_DIAGONAL_PROBE
    probe.clear();
`endif
    done_before = packets_done;
    queue_set(index);
    note($sformatf("%s: channel set sent as subband %0d", what, index));

    // Wait for the packet
    start = cycle;
    while (packets_done == done_before && cycle - start < subband_budget) begin
      @(posedge clk);
    end
    if (packets_done == done_before) begin
      tb_error($sformatf("%s: no weight packet within %0d cycles", what, subband_budget));
      return;
    end

    // Compare the packet
    flags = case_flags[result];
    note($sformatf("%s: antenna 0 weight %s, model %s", what, antenna0(got_data[0]), antenna0(case_wgt[result * 16])));
    for (int b = 0; b < 16; b++) begin
      if (got_data[b] !== case_wgt[result * 16 + b]) begin
        tb_error($sformatf("%s: beat %0d wgt_tdata 0x%016h, expected 0x%016h", what, b, got_data[b],
                           case_wgt[result * 16 + b]));
      end
    end
    if (got_user[0] !== {2'b00, flags[1:0], 3'd0, 1'b1} || got_user[1] !== {index, 1'b0}) begin
      tb_error($sformatf("%s: tuser 0x%02h 0x%02h, expected 0x%02h 0x%02h (clamp flag is bit 4)", what, got_user[0],
                         got_user[1], {2'b00, flags[1:0], 3'd0, 1'b1}, {index, 1'b0}));
    end

    // Compare the counters once the core is idle
    start = cycle;
    do begin
      repeat (32) @(posedge reg_clk);
      reg_read(REG_STATUS, status);
    end while (status[STATUS_CORE_BUSY] && cycle - start < subband_budget);
    reg_check(REG_SUBBAND_COUNT, 32'd1, {what, ": SUBBAND_COUNT"});
    reg_check(REG_PIVOT_COUNT, 32'(case_pivots[result]), {what, ": PIVOT_COUNT"});
    reg_check(REG_LAST_SUBBAND, 32'(index), {what, ": LAST_SUBBAND"});
    if (status[STATUS_PIVOT_SEEN] !== (case_pivots[result] != 0)) begin
      tb_error($sformatf("%s: STATUS 0x%08h, model clamps %0d pivots", what, status, case_pivots[result]));
    end

`ifdef Q_DIAGONAL_PROBE
    if (probe.writes != 32 || probe.wrong != 0) begin
      tb_error($sformatf("%s: %0d writes of Q's diagonal, %0d not 32767 (first %0d)", what, probe.writes, probe.wrong,
                         probe.first_wrong));
    end
    note($sformatf("%s: %0d writes of Q's diagonal, %0d not 32767", what, probe.writes, probe.wrong));
`endif
    note($sformatf("%s: flags 0x%02h, %0d clamped pivots by the model", what, flags, case_pivots[result]));
  endtask

  // Run the test named on the command line
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_scale";
    end
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    repeat (60) @(posedge clk);
    rst_n_drive = 1'b1;
    repeat (8) @(posedge reg_clk);
    note("resets released");
    case (test_name)
      "full_scale": begin
        load_case("full_scale");
        reg_write(REG_CONTROL, 32'h1);
        for (int r = 0; r < result_total; r++) begin
          run_result(r, 7'(40 + r));
        end
      end
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
