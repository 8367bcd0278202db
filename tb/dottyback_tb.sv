// Dottyback top-level testbench
module dottyback_tb;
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
  logic wgt_tready = 1'b0;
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

  // Test access and scan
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
  bit abort_run = 1'b0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;
  int reg_reset_edges = 0;
  longint watchdog_limit = 1000000;
  longint subband_budget = 150000;
  real period_ns = 1.0172;

  function automatic void note(string text);
    $display("%9d  %s", cycle, text);
  endfunction

  function automatic void tb_error(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 30) begin
      abort_run = 1'b1;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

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

  // Run TCK at 20 ns with an offset that drifts against clk
  initial begin : tck_gen
    #7.3ns;
    forever begin
      tck = 1'b1;
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  // Case data

  localparam int MAX_SUBBANDS = 8;

  logic [31:0] case_config [5];
  logic [63:0] case_chan [MAX_SUBBANDS * 1024];
  logic [63:0] case_wgt [MAX_SUBBANDS * 8 * 16];
  logic [7:0] case_flags [MAX_SUBBANDS * 8];
  string case_name = "";
  int case_served = 0;
  int case_subbands = 0;

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    $readmemh({dir, "config.hex"}, case_config);
    case_name = name;
    case_served = int'(case_config[0]);
    case_subbands = int'(case_config[4]);
    if (case_served < 1 || case_served > 8 || case_subbands < 1 || case_subbands > MAX_SUBBANDS) begin
      tb_error($sformatf("case %s: config.hex missing or out of range (SERVED %0d, subbands %0d)",
                         name, case_served, case_subbands));
      case_served = 1;
      case_subbands = 1;
      return;
    end
    for (int i = 0; i < MAX_SUBBANDS * 1024; i++) begin
      case_chan[i] = '0;
    end
    for (int i = 0; i < MAX_SUBBANDS * 128; i++) begin
      case_wgt[i] = 64'hBAD0_BAD0_BAD0_BAD0;
    end
    for (int i = 0; i < MAX_SUBBANDS * 8; i++) begin
      case_flags[i] = 8'hFF;
    end
    $readmemh({dir, "chan.hex"}, case_chan);
    $readmemh({dir, "wgt.hex"}, case_wgt);
    $readmemh({dir, "flags.hex"}, case_flags);
    if (case_flags[case_subbands * case_served - 1] == 8'hFF
        || case_wgt[case_subbands * case_served * 16 - 1] == 64'hBAD0_BAD0_BAD0_BAD0) begin
      tb_error($sformatf("case %s: wgt.hex or flags.hex shorter than %0d subbands of %0d users",
                         name, case_subbands, case_served));
    end
    note($sformatf("case %s: SERVED %0d ITERATIONS %0d NOISE_FLOOR 0x%08h DIAG_FLOOR %0d, %0d subbands",
                   name, case_served, case_config[1], case_config[2], case_config[3], case_subbands));
  endtask

  function automatic logic [6:0] index_of(int subband);
    return 7'((subband + 5) % 128);
  endfunction

  // Channel source

  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;
  bit junk_user = 1'b0;
  bit chan_gaps = 1'b0;
  longint chan_accepted = 0;
  longint chan_packets = 0;
  longint chan_stall_run = 0;
  int since_release = 1000;
  int reset_edges = 0;

  // Checks that the current test arms
  bit hold_expected = 1'b0;
  bit no_new_packet = 1'b0;
  bit scan_hold_check = 1'b0;
  bit scan_active = 1'b0;

  task automatic queue_beat(input logic [63:0] data, input logic [7:0] user, input logic last);
    channel_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    chan_q.push_back(beat);
  endtask

  // Queue beats first..last of a case subband
  task automatic queue_beats(input int subband, input logic [6:0] index, input int first, input int last,
                             input bit mark_first, input bit end_with_tlast);
    logic [7:0] user;
    for (int b = first; b <= last; b++) begin
      if (b == first && mark_first) begin
        user = {index, 1'b1};
      end else if (junk_user) begin
        user = {7'($urandom), 1'b0};
      end else begin
        user = 8'h00;
      end
      queue_beat(case_chan[subband * 1024 + b], user, end_with_tlast && b == last);
    end
  endtask

  // Drop everything queued; the offered beat goes at the next edge, so call this only in reset
  task automatic chan_flush();
    chan_q.delete();
    chan_offering = 1'b0;
  endtask

  task automatic chan_step();
    channel_beat_t beat;
    if (chan_tvalid && chan_tready) begin
      if (checks_on && !rst_n && reset_edges >= 4) begin
        tb_error("channel beat accepted while rst_n is asserted");
      end else if (checks_on && rst_n && since_release <= 2) begin
        tb_error($sformatf("channel beat accepted on clk edge %0d after rst_n release", since_release));
      end
      if (hold_expected) begin
        tb_error("channel beat accepted while the core is held for MBIST");
      end
      if (no_new_packet && chan_tuser[0]) begin
        tb_error("new channel packet accepted after MBIST_RUN was loaded");
      end
      chan_accepted++;
      if (chan_tlast) begin
        chan_packets++;
      end
      chan_offering = 1'b0;
    end
    if (chan_tvalid && !chan_tready) begin
      chan_stall_run++;
    end else begin
      chan_stall_run = 0;
    end
    if (!chan_offering && chan_q.size() > 0 && !(chan_gaps && $urandom_range(0, 3) == 0)) begin
      beat = chan_q.pop_front();
      chan_tdata <= beat.data;
      chan_tuser <= beat.user;
      chan_tlast <= beat.last;
      chan_offering = 1'b1;
    end
    chan_tvalid <= chan_offering;
  endtask

  // Weight sink and checker

  weight_packet exp_q [$];
  weight_packet wgt_current;
  int wgt_beat = 0;
  bit wgt_packet_bad = 1'b0;
  longint wgt_packets = 0;
  longint wgt_done_cycle [$];
  int stall_at_beat = -1;

  // Counts seen since the last CLEAR_COUNTS
  int seen_subbands = 0;
  int seen_zero = 0;
  int seen_pivot = 0;
  int seen_short = 0;
  logic [6:0] seen_last_subband = '0;

  ready_mode_t wgt_ready_mode = READY_ALWAYS;
  int ready_stretch = 0;

  task automatic expect_subband(input int subband, input logic [6:0] index);
    weight_packet packet;
    logic [7:0] flags;
    for (int user = 0; user < case_served; user++) begin
      packet = new;
      flags = case_flags[subband * case_served + user];
      packet.user = 3'(user);
      packet.subband = index;
      packet.pivot = flags[0];
      packet.zero = flags[1];
      packet.closes_subband = (user == case_served - 1);
      packet.label = $sformatf("%s subband %0d (index %0d) user %0d", case_name, subband, index, user);
      for (int b = 0; b < 16; b++) begin
        packet.data[b] = case_wgt[(subband * case_served + user) * 16 + b];
      end
      exp_q.push_back(packet);
    end
  endtask

  task automatic queue_subband(input int subband, input logic [6:0] index);
    queue_beats(subband, index, 0, 1023, 1'b1, 1'b1);
    expect_subband(subband, index);
  endtask

  task automatic weight_step();
    string label;
    logic [7:0] expected_user;
    if (!rst_n) begin
      if (checks_on && wgt_tvalid && reset_edges >= 4) begin
        tb_error("wgt_tvalid high while rst_n is asserted");
      end
      wgt_beat = 0;
      wgt_current = null;
      return;
    end
    if (scan_hold_check) begin
      if (wgt_tvalid) begin
        tb_error("wgt_tvalid high in scan mode");
      end
      if (chan_tready) begin
        tb_error("chan_tready high in scan mode");
      end
    end
    if (hold_expected && chan_tready) begin
      tb_error("chan_tready high while the core is held for MBIST");
    end
    if (!(wgt_tvalid && wgt_tready)) begin
      return;
    end
    if (hold_expected) begin
      tb_error("weight beat sent while the core is held for MBIST");
    end
    if (wgt_beat == 0) begin
      wgt_packet_bad = 1'b0;
      if (exp_q.size() == 0) begin
        wgt_current = null;
        tb_error($sformatf("unexpected weight packet (beat 0 tuser 0x%02h, data 0x%016h)", wgt_tuser, wgt_tdata));
      end else begin
        wgt_current = exp_q.pop_front();
      end
    end
    if (wgt_current != null && !wgt_packet_bad) begin
      label = wgt_current.label;
      expected_user = wgt_current.tuser(wgt_beat);
      if (wgt_tuser !== expected_user) begin
        tb_error($sformatf("%s beat %0d: wgt_tuser 0x%02h, expected 0x%02h", label, wgt_beat, wgt_tuser, expected_user));
        wgt_packet_bad = 1'b1;
      end else if (wgt_tdata !== wgt_current.data[wgt_beat]) begin
        tb_error($sformatf("%s beat %0d: wgt_tdata 0x%016h, expected 0x%016h", label, wgt_beat, wgt_tdata,
                           wgt_current.data[wgt_beat]));
        wgt_packet_bad = 1'b1;
      end
    end
    if (wgt_tlast !== (wgt_beat == 15)) begin
      tb_error($sformatf("wgt_tlast %0b on beat %0d of a weight packet", wgt_tlast, wgt_beat));
    end
    if (stall_at_beat == wgt_beat) begin
      wgt_ready_mode = READY_HOLD;
      stall_at_beat = -1;
    end
    if (wgt_tlast || wgt_beat == 15) begin
      wgt_packets++;
      wgt_done_cycle.push_back(cycle);
      if (wgt_current != null) begin
        seen_zero += int'(wgt_current.zero);
        seen_pivot += int'(wgt_current.pivot);
        if (wgt_current.closes_subband) begin
          seen_subbands++;
          seen_last_subband = wgt_current.subband;
        end
      end
      wgt_beat = 0;
      wgt_current = null;
    end else begin
      wgt_beat++;
    end
  endtask

  task automatic ready_step();
    case (wgt_ready_mode)
      READY_ALWAYS: begin
        wgt_tready <= 1'b1;
      end
      READY_HOLD: begin
        wgt_tready <= 1'b0;
      end
      default: begin
        if (ready_stretch > 0) begin
          ready_stretch--;
        end else if ($urandom_range(0, 255) == 0) begin
          ready_stretch = $urandom_range(200, 4000);
          wgt_tready <= 1'b0;
        end else begin
          wgt_tready <= 1'($urandom_range(0, 1));
        end
      end
    endcase
  endtask

  // Clock-edge bookkeeping and watchdog

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      since_release = 0;
      if (reset_edges < 1000) begin
        reset_edges++;
      end
    end else begin
      reset_edges = 0;
      if (since_release < 1000) begin
        since_release++;
      end
    end
    chan_step();
    weight_step();
    ready_step();
    if (cycle >= watchdog_limit) begin
      $display("ERROR at cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (abort_run) begin
      $display("BENCH FAIL: %0d errors in test %s, run stopped", errors, test_name);
      $finish;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n) begin
      if (reg_reset_edges < 1000) begin
        reg_reset_edges++;
      end
    end else begin
      reg_reset_edges = 0;
    end

    // The synchronizer takes two edges to assert the reset, so the outputs fall after the second
    if (checks_on && !reg_rst_n && !scan_active && reg_reset_edges >= 3) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        tb_error("AXI4-Lite ready or valid output high while reg_rst_n is asserted");
      end
    end
  end

  // Stream and handshake rules

  weight_held: assert property (@(posedge clk) disable iff (!checks_on || !rst_n || scan_active)
      wgt_tvalid && !wgt_tready |=> wgt_tvalid && $stable(wgt_tdata) && $stable(wgt_tuser) && $stable(wgt_tlast))
    else tb_error("weight beat changed or withdrawn while wgt_tready was low");

  weight_no_gap: assert property (@(posedge clk) disable iff (!checks_on || !rst_n || scan_active)
      wgt_tvalid && wgt_tready && !wgt_tlast |=> wgt_tvalid)
    else tb_error("wgt_tvalid dropped inside a weight packet");

  weight_known: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      !$isunknown({chan_tready, wgt_tvalid}) && (!wgt_tvalid || !$isunknown({wgt_tdata, wgt_tuser, wgt_tlast})))
    else tb_error("unknown value on a stream output");

  scan_low: assert property (@(posedge clk) disable iff (!checks_on || scan_active)
      scan_out == 16'h0000)
    else tb_error("scan_out not low in functional mode");

  write_response_held: assert property (@(posedge reg_clk) disable iff (!checks_on || !reg_rst_n || scan_active)
      cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp))
    else tb_error("write response changed or withdrawn while cfg_bready was low");

  read_response_held: assert property (@(posedge reg_clk) disable iff (!checks_on || !reg_rst_n || scan_active)
      cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata) && $stable(cfg_rresp))
    else tb_error("read response changed or withdrawn while cfg_rready was low");

  config_known: assert property (@(posedge reg_clk) disable iff (!checks_on || !reg_rst_n || scan_active)
      !$isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq})
      && (!cfg_rvalid || !$isunknown({cfg_rdata, cfg_rresp})) && (!cfg_bvalid || !$isunknown(cfg_bresp)))
    else tb_error("unknown value on an AXI4-Lite output");

  // Test thread

  // Values that the test thread drives, applied below at fixed offsets from the edges
  logic rst_n_drive = 1'b0;
  logic reg_rst_n_drive = 1'b0;
  logic trst_n_drive = 1'b0;
  logic [11:0] cfg_awaddr_drive = '0;
  logic cfg_awvalid_drive = 1'b0;
  logic [31:0] cfg_wdata_drive = '0;
  logic [3:0] cfg_wstrb_drive = '0;
  logic cfg_wvalid_drive = 1'b0;
  logic cfg_bready_drive = 1'b0;
  logic [11:0] cfg_araddr_drive = '0;
  logic cfg_arvalid_drive = 1'b0;
  logic cfg_rready_drive = 1'b0;
  logic jtag_tms_drive = 1'b1;
  logic jtag_tdi_drive = 1'b0;

  // Apply the drive values from module processes, because the simulator does not propagate
  // a port input that class code writes directly
  always @(posedge clk) begin
    #0.3ns;
    rst_n = rst_n_drive;
  end

  always @(posedge reg_clk) begin
    #0.2ns;
    reg_rst_n = reg_rst_n_drive;
    cfg_awaddr = cfg_awaddr_drive;
    cfg_awvalid = cfg_awvalid_drive;
    cfg_wdata = cfg_wdata_drive;
    cfg_wstrb = cfg_wstrb_drive;
    cfg_wvalid = cfg_wvalid_drive;
    cfg_bready = cfg_bready_drive;
    cfg_araddr = cfg_araddr_drive;
    cfg_arvalid = cfg_arvalid_drive;
    cfg_rready = cfg_rready_drive;
  end

  always @(negedge tck) begin
    #1ns;
    jtag_tms = jtag_tms_drive;
    jtag_tdi = jtag_tdi_drive;
  end

  always @(posedge tck) begin
    #2ns;
    trst_n = trst_n_drive;
  end

  // In strict mode every handshake and response must come on the edge that the interface gives
  bit axi_strict = 1'b0;
  bit axi_aw_taken = 1'b0;
  tap_state_t tap_state = TAP_RESET;

  // Drive from the test thread a little after the edge, so no flop sees the change on that edge
  localparam realtime DRIVE_SKEW = 0.1ns;

  // Keep these procedures in a class so that they are compiled out of line
  class bench;

    static task wait_chan_drained(input longint timeout, input string what);
      longint start;
      start = cycle;
      while (chan_q.size() > 0 || chan_offering) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          tb_error($sformatf("%s: channel source still holds %0d beats after %0d cycles",
                             what, chan_q.size() + int'(chan_offering), timeout));
          return;
        end
      end
    endtask

    static task wait_weights(input longint timeout, input string what);
      longint start;
      start = cycle;
      while (exp_q.size() > 0 || wgt_beat != 0) begin
        @(posedge clk);
        if (abort_run) begin
          return;
        end
        if (cycle - start > timeout) begin
          tb_error($sformatf("%s: %0d weight packets still missing after %0d cycles", what, exp_q.size(), timeout));
          exp_q.delete();
          return;
        end
      end
      note($sformatf("%s: every expected weight packet received", what));
    endtask

    // Stop the weight stream right after the given beat of the next packet
    static task stall_weights_after_beat(input int beat, input longint timeout);
      longint start;
      start = cycle;
      stall_at_beat = beat;
      while (wgt_ready_mode != READY_HOLD) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          tb_error($sformatf("no weight beat %0d within %0d cycles", beat, timeout));
          stall_at_beat = -1;
          return;
        end
      end
    endtask

    static task axi_drop();
      #(DRIVE_SKEW);
      cfg_awvalid_drive = 1'b0;
      cfg_wvalid_drive = 1'b0;
      cfg_arvalid_drive = 1'b0;
      cfg_bready_drive = 1'b0;
      cfg_rready_drive = 1'b0;
    endtask

    static task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input axi_order_t order, input int gap, input int bdelay,
                             output logic [1:0] resp, output bit ok);
      int n;
      int aw_edge;
      int w_edge;
      int aw_offer;
      int w_offer;
      int both;
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      n = 0;
      aw_edge = -1;
      w_edge = -1;
      aw_offer = -1;
      w_offer = -1;
      ok = 1'b0;
      resp = 2'b11;
      axi_aw_taken = 1'b0;
      @(posedge reg_clk);
      #(DRIVE_SKEW);
      if (order != AXI_W_FIRST) begin
        cfg_awaddr_drive = addr;
        cfg_awvalid_drive = 1'b1;
        aw_offer = 0;
      end
      if (order != AXI_AW_FIRST) begin
        cfg_wdata_drive = data;
        cfg_wstrb_drive = strb;
        cfg_wvalid_drive = 1'b1;
        w_offer = 0;
      end
      while (aw_edge < 0 || w_edge < 0) begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) begin
          axi_drop();
          return;
        end
        aw_fire = cfg_awvalid && cfg_awready;
        w_fire = cfg_wvalid && cfg_wready;
        #(DRIVE_SKEW);
        if (aw_fire) begin
          aw_edge = n;
          axi_aw_taken = 1'b1;
          cfg_awvalid_drive = 1'b0;
          if (axi_strict && aw_edge != aw_offer + 1) begin
            tb_error($sformatf("write to 0x%03h: address taken %0d edges after it was offered", addr, aw_edge - aw_offer));
          end
        end
        if (w_fire) begin
          w_edge = n;
          cfg_wvalid_drive = 1'b0;
          if (axi_strict && w_edge != w_offer + 1) begin
            tb_error($sformatf("write to 0x%03h: data taken %0d edges after it was offered", addr, w_edge - w_offer));
          end
        end
        if (order == AXI_AW_FIRST && w_offer < 0 && aw_edge >= 0 && n >= aw_edge + gap) begin
          cfg_wdata_drive = data;
          cfg_wstrb_drive = strb;
          cfg_wvalid_drive = 1'b1;
          w_offer = n;
        end
        if (order == AXI_W_FIRST && aw_offer < 0 && w_edge >= 0 && n >= w_edge + gap) begin
          cfg_awaddr_drive = addr;
          cfg_awvalid_drive = 1'b1;
          aw_offer = n;
        end
        if (n > gap + 400) begin
          tb_error($sformatf("write to 0x%03h: address or data not taken", addr));
          axi_drop();
          return;
        end
      end
      both = (aw_edge > w_edge) ? aw_edge : w_edge;
      if (bdelay == 0) begin
        cfg_bready_drive = 1'b1;
      end
      forever begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) begin
          axi_drop();
          return;
        end
        if (axi_strict && n == both + 1 && cfg_bvalid) begin
          tb_error($sformatf("write to 0x%03h: cfg_bvalid high on the edge that takes the write", addr));
        end
        if (axi_strict && n == both + 2 && !cfg_bvalid) begin
          tb_error($sformatf("write to 0x%03h: cfg_bvalid did not rise on the edge after the write was taken", addr));
        end
        b_fire = cfg_bvalid && cfg_bready;
        resp = cfg_bresp;
        #(DRIVE_SKEW);
        if (b_fire) begin
          cfg_bready_drive = 1'b0;
          ok = 1'b1;
          return;
        end
        if (bdelay > 0 && n >= both + bdelay) begin
          cfg_bready_drive = 1'b1;
        end
        if (n > both + bdelay + 400) begin
          tb_error($sformatf("write to 0x%03h: no write response", addr));
          axi_drop();
          return;
        end
      end
    endtask

    static task axi_read(input logic [11:0] addr, input int rdelay,
                            output logic [31:0] data, output logic [1:0] resp, output bit ok);
      int n;
      int ar_edge;
      bit ar_fire;
      bit r_fire;
      n = 0;
      ar_edge = -1;
      ok = 1'b0;
      data = 'x;
      resp = 2'b11;
      @(posedge reg_clk);
      #(DRIVE_SKEW);
      cfg_araddr_drive = addr;
      cfg_arvalid_drive = 1'b1;
      while (ar_edge < 0) begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) begin
          axi_drop();
          return;
        end
        ar_fire = cfg_arvalid && cfg_arready;
        #(DRIVE_SKEW);
        if (ar_fire) begin
          ar_edge = n;
          cfg_arvalid_drive = 1'b0;
          if (rdelay == 0) begin
            cfg_rready_drive = 1'b1;
          end
          if (axi_strict && ar_edge != 1) begin
            tb_error($sformatf("read of 0x%03h: address taken %0d edges after it was offered", addr, ar_edge));
          end
        end else if (n > 400) begin
          tb_error($sformatf("read of 0x%03h: address not taken", addr));
          axi_drop();
          return;
        end
      end
      forever begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) begin
          axi_drop();
          return;
        end
        if (axi_strict && n == ar_edge + 1 && cfg_rvalid) begin
          tb_error($sformatf("read of 0x%03h: cfg_rvalid high on the edge that takes the address", addr));
        end
        if (axi_strict && n == ar_edge + 2 && !cfg_rvalid) begin
          tb_error($sformatf("read of 0x%03h: cfg_rvalid did not rise on the edge after the address was taken", addr));
        end
        r_fire = cfg_rvalid && cfg_rready;
        data = cfg_rdata;
        resp = cfg_rresp;
        #(DRIVE_SKEW);
        if (r_fire) begin
          cfg_rready_drive = 1'b0;
          ok = 1'b1;
          return;
        end
        if (rdelay > 0 && n >= ar_edge + rdelay) begin
          cfg_rready_drive = 1'b1;
        end
        if (n > ar_edge + rdelay + 400) begin
          tb_error($sformatf("read of 0x%03h: no read response", addr));
          axi_drop();
          return;
        end
      end
    endtask

    static task reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      bit ok;
      axi_write(addr, data, strb, AXI_TOGETHER, 0, 0, resp, ok);
      if (ok && resp !== RESP_OKAY) begin
        tb_error($sformatf("write to 0x%03h: response %0d, expected OKAY", addr, resp));
      end
    endtask

    static task reg_read(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      bit ok;
      axi_read(addr, 0, data, resp, ok);
      if (ok && resp !== RESP_OKAY) begin
        tb_error($sformatf("read of 0x%03h: response %0d, expected OKAY", addr, resp));
      end
    endtask

    static task reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask)) begin
        tb_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, addr, data, expected, mask));
      end
    endtask

    static task write_case_config();
      reg_write(REG_SERVED, case_config[0]);
      reg_write(REG_ITERATIONS, case_config[1]);
      reg_write(REG_NOISE_FLOOR, case_config[2]);
      reg_write(REG_DIAG_FLOOR, case_config[3]);
    endtask

    static task check_case_config(input string what);
      reg_check(REG_SERVED, case_config[0], 32'hFFFF_FFFF, what);
      reg_check(REG_ITERATIONS, case_config[1], 32'hFFFF_FFFF, what);
      reg_check(REG_NOISE_FLOOR, case_config[2], 32'hFFFF_FFFF, what);
      reg_check(REG_DIAG_FLOOR, case_config[3], 32'hFFFF_FFFF, what);
    endtask

    static task check_defaults(input string what);
      reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
      reg_check(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, what);
      reg_check(REG_SERVED, 32'd8, 32'hFFFF_FFFF, what);
      reg_check(REG_ITERATIONS, 32'd8, 32'hFFFF_FFFF, what);
      reg_check(REG_NOISE_FLOOR, 32'h0, 32'hFFFF_FFFF, what);
      reg_check(REG_DIAG_FLOOR, 32'd12, 32'hFFFF_FFFF, what);
    endtask

    static task clear_counts();
      reg_write(REG_COMMAND, 32'h1);
      seen_subbands = 0;
      seen_zero = 0;
      seen_pivot = 0;
      seen_short = 0;
    endtask

    // Wait until the core has nothing in hand
    static task wait_core_idle(input longint timeout, input string what);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_CORE_BUSY] && !status[STATUS_SET_FULL]) begin
          return;
        end
        if (cycle - start > timeout) begin
          tb_error($sformatf("%s: core still busy (STATUS 0x%08h) after %0d cycles", what, status, timeout));
          return;
        end
        repeat (64) @(posedge reg_clk);
      end
    endtask

    // Compare the counters and flags with what the weight stream showed
    static task check_counters(input string what);
      logic [31:0] status;
      logic [31:0] control;
      logic [31:0] value;
      bit any_seen;
      wait_core_idle(subband_budget, what);
      reg_check(REG_SUBBAND_COUNT, 32'(seen_subbands), 32'hFFFF_FFFF, {what, ": SUBBAND_COUNT"});
      reg_check(REG_ZERO_COUNT, 32'(seen_zero), 32'hFFFF_FFFF, {what, ": ZERO_COUNT"});
      reg_check(REG_SHORT_COUNT, 32'(seen_short), 32'hFFFF_FFFF, {what, ": SHORT_COUNT"});
      if (seen_subbands > 0) begin
        reg_check(REG_LAST_SUBBAND, 32'(seen_last_subband), 32'hFFFF_FFFF, {what, ": LAST_SUBBAND"});
      end
      reg_read(REG_PIVOT_COUNT, value);
      if (value[31:16] != 0 || value < 32'(seen_pivot) || (value != 0) != (seen_pivot != 0)) begin
        tb_error($sformatf("%s: PIVOT_COUNT %0d with %0d weight packets flagged", what, value, seen_pivot));
      end
      reg_read(REG_STATUS, status);
      if (status[STATUS_SHORT_SEEN] !== (seen_short != 0) || status[STATUS_PIVOT_SEEN] !== (seen_pivot != 0)
          || status[STATUS_ZERO_SEEN] !== (seen_zero != 0) || status[STATUS_CORE_RESET] || status[STATUS_TEST_HOLD]) begin
        tb_error($sformatf("%s: STATUS 0x%08h with %0d short, %0d pivot and %0d zero seen", what, status,
                           seen_short, seen_pivot, seen_zero));
      end
      reg_read(REG_CONTROL, control);
      any_seen = (seen_short != 0) || (seen_pivot != 0) || (seen_zero != 0);
      repeat (2) @(posedge reg_clk);
      if (cfg_irq !== (control[CONTROL_IRQ_ENABLE] && any_seen)) begin
        tb_error($sformatf("%s: cfg_irq %0b with IRQ_ENABLE %0b and SEEN bits %0b", what, cfg_irq,
                           control[CONTROL_IRQ_ENABLE], any_seen));
      end
      note($sformatf("%s: counters %0d subbands, %0d zero, %0d pivot packets, %0d short", what, seen_subbands,
                     seen_zero, seen_pivot, seen_short));
    endtask

    static task poll_status_bit(input int bit_index, input logic level, input longint timeout, input string what);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[bit_index] === level) begin
          return;
        end
        if (cycle - start > timeout) begin
          tb_error($sformatf("%s: STATUS bit %0d not %0b after %0d cycles (0x%08h)", what, bit_index, level,
                             timeout, status));
          return;
        end
        repeat (32) @(posedge reg_clk);
      end
    endtask

    static task tap_step(input bit tms, input bit tdi, output logic tdo);
      bit shifting;
      @(negedge tck);
      jtag_tms_drive = tms;
      jtag_tdi_drive = tdi;
      @(posedge tck);
      tdo = jtag_tdo;
      shifting = trst_n && (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR);
      if (trst_n) begin
        if (jtag_tdo_en !== shifting) begin
          tb_error($sformatf("jtag_tdo_en %0b in TAP state %s", jtag_tdo_en, tap_state.name()));
        end
        tap_state = tap_next(tap_state, tms);
      end else begin
        tap_state = TAP_RESET;
      end
      #1ns;
      if (shifting && jtag_tdo !== tdo) begin
        tb_error("jtag_tdo changed after a rising tck edge");
      end
    endtask

    static task tap_move(input bit tms);
      logic tdo;
      tap_step(tms, 1'b0, tdo);
    endtask

    static task tap_to_idle();
      if (tap_state == TAP_RESET) begin
        tap_move(1'b0);
      end
      if (tap_state != TAP_IDLE) begin
        tb_error($sformatf("TAP master lost track (state %s)", tap_state.name()));
      end
    endtask

    // Shift length bits into IR from Run-Test/Idle and return what came out
    static task tap_shift_ir(input int length, input logic [63:0] bits_in, output logic [63:0] bits_out);
      logic tdo;
      bits_out = '0;
      tap_to_idle();
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, bits_in[i], tdo);
        bits_out[i] = tdo;
      end
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    static task tap_load_ir(input logic [3:0] code);
      logic [63:0] bits_out;
      tap_shift_ir(4, 64'(code), bits_out);
      if (bits_out[3:0] !== IR_CAPTURE) begin
        tb_error($sformatf("IR captured 0b%04b, expected 0b0001", bits_out[3:0]));
      end
    endtask

    static task tap_shift_dr(input int length, input logic [63:0] bits_in, output logic [63:0] bits_out);
      logic tdo;
      bits_out = '0;
      tap_to_idle();
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, bits_in[i], tdo);
        bits_out[i] = tdo;
      end
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    static task tap_check_idcode(input string what);
      logic [63:0] bits_out;
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_shift_dr(40, pattern, bits_out);
      if (bits_out[31:0] !== IDCODE_VALUE || bits_out[39:32] !== pattern[7:0]) begin
        tb_error($sformatf("%s: IDCODE scan gave 0x%010h, expected 0x%02h%08h", what, bits_out[39:0], pattern[7:0],
                           IDCODE_VALUE));
      end
    endtask

    static task tap_check_bypass(input string what);
      logic [63:0] bits_out;
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_shift_dr(16, pattern, bits_out);
      if (bits_out[15:0] !== {pattern[14:0], 1'b0}) begin
        tb_error($sformatf("%s: one-bit register gave 0x%04h for 0x%04h shifted in", what, bits_out[15:0],
                           pattern[15:0]));
      end
    endtask

    static task tap_read_mbist(output logic [15:0] status);
      logic [63:0] bits_out;
      tap_load_ir(IR_MBIST_STATUS);
      tap_shift_dr(16, 64'h0, bits_out);
      status = bits_out[15:0];
    endtask

    // Run MBIST with the core idle or busy and compare the result
    static task mbist_run(input logic [11:0] expected_fails, input string what);
      logic [15:0] status;
      logic [15:0] expected;
      tap_load_ir(IR_MBIST_RUN);
      note($sformatf("%s: MBIST_RUN loaded", what));
      poll_status_bit(STATUS_TEST_HOLD, 1'b1, subband_budget, what);
      hold_expected = 1'b1;
      note($sformatf("%s: core held for MBIST", what));
      repeat (3500) @(posedge clk);
      hold_expected = 1'b0;
      tap_read_mbist(status);
      expected = {2'b00, 1'b0, 1'b1, expected_fails};
      if (status !== expected) begin
        tb_error($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", what, status, expected));
      end else begin
        note($sformatf("%s: MBIST_STATUS 0x%04h as expected", what, status));
      end
    endtask

    static task core_reset_assert();
      @(posedge clk);
      rst_n_drive = 1'b0;

      // Wait for the synchronizer's two edges and the edge that resets the core
      repeat (3) @(posedge clk);
      #0.5ns;
      exp_q.delete();
    endtask

    static task core_reset_release();
      @(posedge clk);
      rst_n_drive = 1'b1;
      #0.5ns;
    endtask

    static task initial_reset();
      rst_n_drive = 1'b0;
      reg_rst_n_drive = 1'b0;
      trst_n_drive = 1'b0;
      jtag_tms_drive = 1'b1;
      repeat (60) @(posedge clk);
      trst_n_drive = 1'b1;
      rst_n_drive = 1'b1;
      reg_rst_n_drive = 1'b1;
      repeat (4) @(posedge tck);
      tap_state = TAP_RESET;
      repeat (8) @(posedge reg_clk);
      checks_on = 1'b1;
      note("resets released");
    endtask

    static task test_workload();
      logic [31:0] value;
      int lanes;
      int base;
      int last;
      int middle;
      longint done [MAX_SUBBANDS];
      longint interval;
      longint per_user;
      longint users;
      longint period_ps;
      realtime edge_ns;
      realtime from_ns;
      realtime to_ns;
      string role;
      watchdog_limit = 1200000;
      load_case("workload_long");
      junk_user = 1'b1;
      reg_read(REG_CAPABILITY, value);
      lanes = int'(value[3:0]);
      $display("FIGURE lanes %0d", lanes);
      write_case_config();
      for (int s = 0; s < case_subbands; s++) begin
        queue_subband(s, index_of(s));
      end
      repeat (64) @(posedge clk);
      if (chan_accepted != 0) begin
        tb_error("channel beats accepted while CONTROL.ENABLE is 0");
      end
      base = wgt_done_cycle.size();
      reg_write(REG_CONTROL, 32'h1);
      note("workload: streaming");
      wait_weights(case_subbands * subband_budget, "workload");
      if (wgt_done_cycle.size() < base + case_subbands * case_served) begin
        tb_error("workload: too few weight packets for the figure");
        return;
      end
      for (int s = 0; s < case_subbands; s++) begin
        done[s] = wgt_done_cycle[base + (s + 1) * case_served - 1];
        note($sformatf("workload: subband %0d weights complete at cycle %0d", s, done[s]));
      end
      if (case_subbands < 4) begin
        tb_error("workload: fewer than four subbands, no steady-state interval");
        return;
      end

      // Print every interval between subband completions
      last = case_subbands - 1;
      for (int s = 1; s <= last; s++) begin
        interval = done[s] - done[s - 1];
        if (s == 1) begin
          role = "pipeline fill, left out";
        end else if (s == last) begin
          role = "no next R beside it, left out";
        end else begin
          role = "steady state";
        end
        note($sformatf("workload: subbands %0d to %0d, %0d cycles, %0d a user (%s)", s - 1, s, interval,
                       (interval + case_served / 2) / case_served, role));
      end

      // Take the steady state from the end of subband 1 to the end of the one before the last
      users = longint'((last - 2) * case_served);
      per_user = (done[last - 1] - done[1] + users / 2) / users;
      $display("FIGURE user_subband_cycles %0d", per_user);
      note($sformatf("workload: %0d lane-cycles per user-subband over %0d intervals", lanes * per_user, last - 2));

      // Take the power window as the middle interval of the steady state, which holds every phase of a subband
      // once, and time its ends from a clock edge whose cycle number is known
      middle = (last + 1) / 2;
      period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
      @(posedge clk);
      #(DRIVE_SKEW);
      edge_ns = $realtime - DRIVE_SKEW;
      from_ns = edge_ns - real'((cycle - done[middle - 1]) * period_ps) / 1000.0;
      to_ns = edge_ns - real'((cycle - done[middle]) * period_ps) / 1000.0;
      $display("FIGURE power_from_ns %0.3f", from_ns);
      $display("FIGURE power_to_ns %0.3f", to_ns);

      // Hold the steady state to the schedule
      if (lanes < 3 || lanes > 5) begin
        tb_error($sformatf("workload: %0d lanes, outside the schedule's 3 to 5", lanes));
      end else if (per_user > longint'(SCHEDULE_CYCLES[lanes - 3])) begin
        tb_error($sformatf("workload: %0d cycles per user-subband, over the schedule's %0d", per_user,
                           SCHEDULE_CYCLES[lanes - 3]));
      end
      check_counters("workload");
    endtask

    static task test_rst_core();
      longint accepted;
      watchdog_limit = 600000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h3);

      // Run one subband, then stop inside weights and inside a channel packet
      queue_subband(0, index_of(0));
      queue_subband(1, index_of(1));
      queue_beats(0, 7'd40, 0, 499, 1'b1, 1'b0);
      while (exp_q.size() > case_served || wgt_beat != 0) begin
        @(posedge clk);
        if (abort_run) begin
          return;
        end
      end
      stall_weights_after_beat(7, 3 * subband_budget);
      if (exp_q.size() != case_served - 1) begin
        tb_error($sformatf("rst_core: stall fell in the wrong packet (%0d expected packets left)", exp_q.size()));
      end
      queue_beats(0, 7'd40, 500, 1023, 1'b0, 1'b1);
      accepted = chan_accepted;
      while (chan_accepted < accepted + 24) begin
        @(posedge clk);
      end
      note("rst_core: rst_n asserted inside a weight packet and a channel packet");
      core_reset_assert();
      repeat (4) @(posedge clk);
      wgt_ready_mode = READY_ALWAYS;
      seen_subbands = 0;
      seen_zero = 0;
      seen_pivot = 0;
      reg_check(REG_STATUS, 32'h2, 32'h0000_070F, "rst_core: STATUS in reset");
      reg_check(REG_SUBBAND_COUNT, 32'h0, 32'hFFFF_FFFF, "rst_core: SUBBAND_COUNT in reset");
      reg_check(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "rst_core: CONTROL in reset");
      check_case_config("rst_core: configuration in reset");
      if (!chan_offering) begin
        tb_error("rst_core: channel source idle at release");
      end

      // Release with the rest of the old packet still offered
      core_reset_release();
      note("rst_core: rst_n released with a channel beat offered");
      queue_subband(1, index_of(1));
      queue_subband(0, 7'd77);
      wait_weights(3 * subband_budget, "rst_core: after release");
      check_counters("rst_core: after release");
      check_case_config("rst_core: configuration after release");
      reg_check(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "rst_core: CONTROL after release");

      // Reset again with a first beat waiting through the release
      core_reset_assert();
      queue_subband(0, 7'd99);
      repeat (20) @(posedge clk);
      core_reset_release();
      note("rst_core: second release with a first beat offered");
      seen_subbands = 0;
      seen_zero = 0;
      seen_pivot = 0;
      wait_weights(2 * subband_budget, "rst_core: second release");
      check_counters("rst_core: second release");
    endtask

    static task test_rst_reg();
      logic [31:0] status;
      logic [31:0] data;
      int n;
      watchdog_limit = 700000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      queue_subband(0, index_of(0));
      queue_beats(1, index_of(1), 0, 1023, 1'b1, 1'b1);
      while (chan_packets < 1) begin
        @(posedge clk);
      end
      repeat (300) @(posedge clk);
      reg_check(REG_STATUS, 32'h1, 32'h1, "rst_reg: CORE_BUSY before reset");

      // Reset the registers between the address and the data of a write
      fork
        begin
          logic [1:0] resp;
          bit ok;
          axi_write(REG_NOISE_FLOOR, 32'h0000_55AA, 4'hF, AXI_AW_FIRST, 100000, 0, resp, ok);
        end
      join_none
      while (!axi_aw_taken) begin
        @(posedge reg_clk);
      end
      repeat (3) @(posedge reg_clk);
      reg_rst_n_drive = 1'b0;
      repeat (2) @(posedge reg_clk);
      #0.3ns;
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        tb_error("rst_reg: AXI4-Lite ready or valid output not low after the second reg_clk edge in reg_rst_n");
      end
      note("rst_reg: reg_rst_n asserted inside a write and a subband");
      repeat (10) @(posedge reg_clk);

      // Offer a read in the first reg_clk cycle after release
      @(posedge reg_clk);
      reg_rst_n_drive = 1'b1;
      cfg_araddr_drive = REG_SERVED;
      cfg_arvalid_drive = 1'b1;
      n = 0;
      forever begin
        bit fire;
        @(posedge reg_clk);
        n++;
        fire = cfg_arvalid && cfg_arready;
        if (n < 4 && cfg_arready) begin
          tb_error($sformatf("rst_reg: cfg_arready high on reg_clk edge %0d after release", n));
        end
        #(DRIVE_SKEW);
        if (fire) begin
          cfg_arvalid_drive = 1'b0;
          cfg_rready_drive = 1'b1;
          if (n != 4) begin
            tb_error($sformatf("rst_reg: first read taken on reg_clk edge %0d after release, expected 4", n));
          end
          note($sformatf("rst_reg: read offered at release taken on reg_clk edge %0d", n));
          break;
        end
        if (n > 100) begin
          tb_error("rst_reg: read after release not taken");
          break;
        end
      end
      n = 0;
      forever begin
        bit fire;
        @(posedge reg_clk);
        n++;
        fire = cfg_rvalid && cfg_rready;
        data = cfg_rdata;
        #(DRIVE_SKEW);
        if (fire) begin
          cfg_rready_drive = 1'b0;
          if (data !== 32'd8) begin
            tb_error($sformatf("rst_reg: first read after release gave 0x%08h, expected 8", data));
          end
          break;
        end
        if (n > 100) begin
          tb_error("rst_reg: no response to the first read after release");
          break;
        end
      end
      note("rst_reg: first access after release answered");
      check_defaults("rst_reg: registers after reset");

      // The subband in progress finishes with its own configuration
      wait_weights(2 * subband_budget, "rst_reg: subband in progress");
      queue_beats(0, 7'd50, 0, 1023, 1'b1, 1'b1);
      repeat (4000) @(posedge clk);
      reg_read(REG_STATUS, status);
      if (status[STATUS_CORE_BUSY] || !status[STATUS_SET_FULL]) begin
        tb_error($sformatf("rst_reg: core did not hold with a full set (STATUS 0x%08h)", status));
      end
      if (chan_accepted != 2048) begin
        tb_error($sformatf("rst_reg: %0d channel beats accepted with ENABLE 0, expected 2048", chan_accepted));
      end
      reg_check(REG_SUBBAND_COUNT, 32'h1, 32'hFFFF_FFFF, "rst_reg: SUBBAND_COUNT kept through reg_rst_n");

      // Enable again and see the held set and the next one through
      write_case_config();
      expect_subband(1, index_of(1));
      expect_subband(0, 7'd50);
      reg_write(REG_CONTROL, 32'h1);
      wait_weights(3 * subband_budget, "rst_reg: after enable");
      check_counters("rst_reg");
    endtask

    static task test_rst_tap();
      logic tdo;
      logic [63:0] bits_out;
      watchdog_limit = 500000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      queue_subband(0, index_of(0));
      queue_subband(1, index_of(1));
      tap_to_idle();
      tap_check_idcode("rst_tap: before reset");

      // Stop inside an instruction shift
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_step(1'b0, IR_SCAN_MODE[0], tdo);
      tap_step(1'b0, IR_SCAN_MODE[1], tdo);
      @(posedge tck);
      trst_n_drive = 1'b0;
      note("rst_tap: trst_n asserted inside an IR shift");
      repeat (4) begin
        @(negedge tck);
        jtag_tms_drive = 1'($urandom_range(0, 1));
        jtag_tdi_drive = 1'($urandom_range(0, 1));
        @(posedge tck);
        if (jtag_tdo_en !== 1'b0) begin
          tb_error("rst_tap: jtag_tdo_en high while trst_n is asserted");
        end
      end
      @(negedge tck);
      jtag_tms_drive = 1'b1;
      @(posedge tck);
      trst_n_drive = 1'b1;
      tap_state = TAP_RESET;

      // Reach Shift-IR on the first five edges after release
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      bits_out = '0;
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, IR_IDCODE[i], tdo);
        bits_out[i] = tdo;
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (bits_out[3:0] !== IR_CAPTURE) begin
        tb_error($sformatf("rst_tap: IR captured 0b%04b after release, expected 0b0001", bits_out[3:0]));
      end
      tap_check_idcode("rst_tap: after release");
      note("rst_tap: IDCODE read after release");

      // Reset again with BYPASS current; IDCODE must be current afterwards
      tap_load_ir(IR_BYPASS);
      @(posedge tck);
      trst_n_drive = 1'b0;
      repeat (2) @(posedge tck);
      @(negedge tck);
      jtag_tms_drive = 1'b1;
      @(posedge tck);
      trst_n_drive = 1'b1;
      repeat (2) @(posedge tck);
      tap_state = TAP_RESET;
      tap_to_idle();
      tap_check_idcode("rst_tap: IDCODE current after a second trst_n");
      wait_weights(3 * subband_budget, "rst_tap: traffic");
      check_counters("rst_tap");
    endtask

    static task test_backpressure();
      logic [31:0] status;
      longint period;
      longint window;
      longint start;
      longint packets_before;
      logic [6:0] indices [2];
      watchdog_limit = 1200000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      junk_user = 1'b1;

      // Random ready with long low stretches, and idle cycles inside the channel packets
      wgt_ready_mode = READY_RANDOM;
      chan_gaps = 1'b1;
      indices[0] = 7'd127;
      indices[1] = 7'd0;
      for (int k = 0; k < 2; k++) begin
        queue_subband(k % case_subbands, indices[k]);
      end
      wait_weights(3 * subband_budget, "backpressure: random ready");
      period = wgt_done_cycle[wgt_done_cycle.size() - 1] - wgt_done_cycle[case_served - 1];
      note($sformatf("backpressure: %0d cycles a subband under random ready", period));

      // Hold the weight stream off until the channel stream stops
      chan_gaps = 1'b0;
      wgt_ready_mode = READY_HOLD;
      packets_before = chan_packets;
      for (int k = 0; k < 5; k++) begin
        queue_subband(k % case_subbands, 7'(42 + 17 * k));
      end
      window = period + period / 4;
      if (window < 20000) begin
        window = 20000;
      end
      start = cycle;
      while (chan_stall_run < window) begin
        @(posedge clk);
        if (chan_packets - packets_before >= 5) begin
          tb_error("backpressure: five packets accepted with the weight stream held off");
          break;
        end
        if (cycle - start > 10 * window) begin
          tb_error("backpressure: chan_tready did not stay low with the weight stream held off");
          break;
        end
      end
      note($sformatf("backpressure: channel stream stalled after %0d more packets", chan_packets - packets_before));
      if (!chan_tuser[0] || !chan_tvalid) begin
        tb_error("backpressure: channel stream stalled inside a packet");
      end
      reg_read(REG_STATUS, status);
      if (!status[STATUS_SET_FULL] || !status[STATUS_CORE_BUSY]) begin
        tb_error($sformatf("backpressure: STATUS 0x%08h while stalled, expected CORE_BUSY and SET_FULL", status));
      end

      // Drain with random ready
      wgt_ready_mode = READY_RANDOM;
      wait_weights(6 * subband_budget, "backpressure: drain");
      wgt_ready_mode = READY_ALWAYS;
      check_counters("backpressure");
    endtask

    static task test_short_packet();
      longint taken;
      watchdog_limit = 900000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h3);
      clear_counts();
      repeat (8) @(posedge reg_clk);
      if (cfg_irq !== 1'b0) begin
        tb_error("short_packet: cfg_irq high with clear counters");
      end

      // Packet ending early with tlast
      queue_beats(1, 7'd20, 0, 599, 1'b1, 1'b1);
      wait_chan_drained(subband_budget, "short_packet: short packet");
      repeat (20) @(posedge clk);
      seen_short = 1;
      reg_check(REG_SHORT_COUNT, 32'h1, 32'hFFFF_FFFF, "short_packet: after a short packet");
      reg_check(REG_STATUS, 32'h100, 32'h100, "short_packet: SHORT_SEEN");
      repeat (4) @(posedge reg_clk);
      if (cfg_irq !== 1'b1) begin
        tb_error("short_packet: cfg_irq low after a short packet with IRQ_ENABLE");
      end
      reg_write(REG_CONTROL, 32'h1);
      repeat (4) @(posedge reg_clk);
      if (cfg_irq !== 1'b0) begin
        tb_error("short_packet: cfg_irq high with IRQ_ENABLE 0");
      end
      reg_write(REG_CONTROL, 32'h3);
      repeat (4) @(posedge reg_clk);
      if (cfg_irq !== 1'b1) begin
        tb_error("short_packet: cfg_irq low after IRQ_ENABLE set again");
      end
      queue_subband(0, 7'd21);

      // Packet with no tlast at beat 1,023, then stray beats
      queue_beats(1, 7'd22, 0, 1023, 1'b1, 1'b0);
      for (int i = 0; i < 40; i++) begin
        queue_beat({$urandom, $urandom}, {7'($urandom), 1'b0}, i == 20);
      end
      queue_subband(1, 7'd23);

      // First mark inside a packet
      queue_beats(0, 7'd24, 0, 399, 1'b1, 1'b0);
      queue_subband(0, 7'd25);

      // One beat short
      queue_beats(1, 7'd26, 0, 1022, 1'b1, 1'b1);
      queue_subband(1, 7'd27);

      wait_weights(6 * subband_budget, "short_packet");
      seen_short = 4;
      check_counters("short_packet");
      clear_counts();
      repeat (8) @(posedge reg_clk);
      reg_check(REG_SHORT_COUNT, 32'h0, 32'hFFFF_FFFF, "short_packet: after CLEAR_COUNTS");
      reg_check(REG_STATUS, 32'h0, 32'h700, "short_packet: SEEN bits after CLEAR_COUNTS");
      if (cfg_irq !== 1'b0) begin
        tb_error("short_packet: cfg_irq high after CLEAR_COUNTS");
      end

      // Offer a one-beat packet while ENABLE is 0, which counts only once it is taken
      reg_write(REG_CONTROL, 32'h2);
      taken = chan_accepted;
      queue_beat(case_chan[0], {7'd28, 1'b1}, 1'b1);
      repeat (200) @(posedge clk);
      if (chan_accepted != taken) begin
        tb_error("short_packet: one-beat packet taken while CONTROL.ENABLE is 0");
      end
      reg_check(REG_SHORT_COUNT, 32'h0, 32'hFFFF_FFFF, "short_packet: one-beat packet not yet taken");
      reg_write(REG_CONTROL, 32'h3);
      wait_chan_drained(subband_budget, "short_packet: one-beat packet");

      // Leave first and last set on the idle lines, which tvalid low makes meaningless
      repeat (200) @(posedge clk);
      seen_short = 1;
      reg_check(REG_SHORT_COUNT, 32'h1, 32'hFFFF_FFFF, "short_packet: after a one-beat packet");
      queue_subband(0, 7'd29);
      wait_weights(2 * subband_budget, "short_packet: after a one-beat packet");
      check_counters("short_packet: after a one-beat packet");
    endtask

    static task test_lone_user();
      string names [5] = '{"lone_user", "pivot", "crosspol", "faint", "headroom"};
      string name;
      watchdog_limit = 1500000;
      for (int c = 0; c < 5; c++) begin
        name = names[c];
        load_case(name);
        write_case_config();
        reg_write(REG_CONTROL, 32'h3);
        clear_counts();
        for (int s = 0; s < case_subbands; s++) begin
          queue_subband(s, index_of(s));
        end
        wait_weights(subband_budget * (longint'(case_subbands) + 1), name);
        if (c == 1 && seen_pivot == 0) begin
          tb_error("pivot: the case flags no clamped pivot");
        end
        check_counters(name);
      end
    endtask

    static task test_mbist_traffic();
      int sent;
      longint base_beats;
      longint base_packets;
      logic [15:0] status;
      watchdog_limit = 800000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);

      // Ask for MBIST inside a packet while the core is idle
      queue_beats(1, 7'd60, 0, 1023, 1'b1, 1'b1);
      while (chan_accepted < 300) begin
        @(posedge clk);
      end
      tap_load_ir(IR_MBIST_RUN);
      no_new_packet = 1'b1;
      note("mbist_traffic: MBIST_RUN loaded inside a channel packet");
      poll_status_bit(STATUS_TEST_HOLD, 1'b1, subband_budget, "mbist_traffic: idle core");
      if (chan_packets != 1) begin
        tb_error("mbist_traffic: core held before the packet in progress was finished");
      end
      hold_expected = 1'b1;
      repeat (3500) @(posedge clk);
      hold_expected = 1'b0;
      no_new_packet = 1'b0;
      tap_read_mbist(status);
      if (status !== 16'h1000) begin
        tb_error($sformatf("mbist_traffic: MBIST_STATUS 0x%04h after the first run, expected 0x1000", status));
      end
      repeat (200) @(posedge clk);

      // Ask again while a subband is computed and the next packet arrives
      base_beats = chan_accepted;
      base_packets = chan_packets;
      queue_subband(0, index_of(0));
      queue_beats(1, index_of(1), 0, 1023, 1'b1, 1'b1);
      queue_beats(0, 7'd30, 0, 1023, 1'b1, 1'b1);
      while (chan_accepted < base_beats + 1024 + 300) begin
        @(posedge clk);
      end

      // Ask for MBIST with the second packet half in
      tap_load_ir(IR_MBIST_RUN);
      no_new_packet = 1'b1;
      note("mbist_traffic: MBIST_RUN loaded in mid-traffic");
      poll_status_bit(STATUS_TEST_HOLD, 1'b1, 2 * subband_budget, "mbist_traffic");
      if (chan_packets != base_packets + 2) begin
        tb_error($sformatf("mbist_traffic: %0d channel packets complete at the hold, expected 2",
                           chan_packets - base_packets));
      end
      if (wgt_beat != 0) begin
        tb_error("mbist_traffic: core held with a weight packet open");
      end
      sent = case_served - exp_q.size();
      note($sformatf("mbist_traffic: core held after %0d of %0d weight packets", sent, case_served));
      exp_q.delete();
      hold_expected = 1'b1;
      repeat (3500) @(posedge clk);
      hold_expected = 1'b0;
      no_new_packet = 1'b0;

      // Leave MBIST and check the restart
      expect_subband(0, 7'd30);
      seen_subbands = 0;
      seen_zero = 0;
      seen_pivot = 0;
      seen_short = 0;
      tap_read_mbist(status);
      if (status !== 16'h1000) begin
        tb_error($sformatf("mbist_traffic: MBIST_STATUS 0x%04h, expected 0x1000", status));
      end else begin
        note("mbist_traffic: MBIST passed");
      end
      queue_subband(1, 7'd31);
      wait_weights(3 * subband_budget, "mbist_traffic: after restart");
      check_counters("mbist_traffic: after restart");
    endtask

    static task test_cfg_change();
      watchdog_limit = 700000;
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      clear_counts();
      queue_subband(0, index_of(0));
      load_case("cfg_b");
      queue_subband(1, index_of(1));
      while (chan_packets < 1) begin
        @(posedge clk);
      end
      repeat (200) @(posedge clk);
      reg_check(REG_STATUS, 32'h1, 32'h1, "cfg_change: CORE_BUSY when the configuration changes");
      write_case_config();
      note("cfg_change: cfg_b values written during the first subband");

      // Clear the counters while the second subband runs
      while (seen_subbands < 1) begin
        @(posedge clk);
        if (abort_run || exp_q.size() == 0) begin
          break;
        end
      end
      repeat (100) @(posedge clk);
      reg_check(REG_SUBBAND_COUNT, 32'h1, 32'hFFFF_FFFF, "cfg_change: SUBBAND_COUNT after the first subband");
      clear_counts();
      reg_check(REG_SUBBAND_COUNT, 32'h0, 32'hFFFF_FFFF, "cfg_change: SUBBAND_COUNT after CLEAR_COUNTS");
      wait_weights(3 * subband_budget, "cfg_change");
      check_counters("cfg_change");

      // Writes that must not clear
      reg_write(REG_COMMAND, 32'h1, 4'h0);
      reg_write(REG_COMMAND, 32'h0);
      reg_write(REG_COMMAND, 32'hFFFF_FFFE);
      reg_check(REG_SUBBAND_COUNT, 32'h1, 32'hFFFF_FFFF, "cfg_change: SUBBAND_COUNT after writes without CLEAR_COUNTS");
      reg_check(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "cfg_change: COMMAND reads");
      clear_counts();
      reg_check(REG_SUBBAND_COUNT, 32'h0, 32'hFFFF_FFFF, "cfg_change: SUBBAND_COUNT after the second clear");
    endtask

    static task axi_rw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input logic [31:0] expected, input string what);
      reg_write(addr, data, strb);
      reg_check(addr, expected, 32'hFFFF_FFFF, what);
    endtask

    static task test_axi();
      logic [31:0] data;
      logic [1:0] resp;
      bit ok;
      logic [11:0] unmapped [8];
      watchdog_limit = 300000;
      axi_strict = 1'b1;

      // Reset values
      reg_check(REG_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "axi: IDENT");
      reg_read(REG_CAPABILITY, data);
      if (data[31:4] !== 28'h0010208 || data[3:0] < 3 || data[3:0] > 5) begin
        tb_error($sformatf("axi: CAPABILITY 0x%08h", data));
      end
      check_defaults("axi: reset values");
      reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "axi: STATUS");
      reg_check(REG_SUBBAND_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: SUBBAND_COUNT");
      reg_check(REG_SHORT_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: SHORT_COUNT");
      reg_check(REG_PIVOT_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: PIVOT_COUNT");
      reg_check(REG_ZERO_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: ZERO_COUNT");
      reg_check(REG_LAST_SUBBAND, 32'h0, 32'hFFFF_FFFF, "axi: LAST_SUBBAND");
      note("axi: reset values checked");

      // Low address bits ignored
      reg_check(12'h003, IDENT_VALUE, 32'hFFFF_FFFF, "axi: IDENT at 0x003");
      reg_write(12'h012, 32'd3);
      reg_check(REG_SERVED, 32'd3, 32'hFFFF_FFFF, "axi: SERVED written at 0x012");
      reg_check(12'h011, 32'd3, 32'hFFFF_FFFF, "axi: SERVED read at 0x011");

      // Read-only registers
      reg_write(REG_IDENT, 32'h0);
      reg_write(REG_CAPABILITY, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_SUBBAND_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_SHORT_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_PIVOT_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_ZERO_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_LAST_SUBBAND, 32'hFFFF_FFFF);
      reg_check(REG_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "axi: IDENT after a write");
      reg_check(REG_CAPABILITY, 32'h0010_2080, 32'hFFFF_FFF0, "axi: CAPABILITY after a write");
      reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "axi: STATUS after a write");
      reg_check(REG_SUBBAND_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: SUBBAND_COUNT after a write");
      reg_check(REG_SHORT_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: SHORT_COUNT after a write");
      reg_check(REG_PIVOT_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: PIVOT_COUNT after a write");
      reg_check(REG_ZERO_COUNT, 32'h0, 32'hFFFF_FFFF, "axi: ZERO_COUNT after a write");
      reg_check(REG_LAST_SUBBAND, 32'h0, 32'hFFFF_FFFF, "axi: LAST_SUBBAND after a write");
      axi_rw(REG_COMMAND, 32'h1, 4'hF, 32'h0, "axi: COMMAND reads 0");
      note("axi: read-only registers checked");

      // CONTROL
      axi_rw(REG_CONTROL, 32'hFFFF_FFFF, 4'hF, 32'h3, "axi: CONTROL all ones");
      axi_rw(REG_CONTROL, 32'h0000_0002, 4'hF, 32'h2, "axi: CONTROL IRQ_ENABLE");
      axi_rw(REG_CONTROL, 32'h0000_0001, 4'hE, 32'h2, "axi: CONTROL without byte 0");
      axi_rw(REG_CONTROL, 32'h0000_0000, 4'hF, 32'h0, "axi: CONTROL cleared");

      // SERVED range
      axi_rw(REG_SERVED, 32'd1, 4'hF, 32'd1, "axi: SERVED 1");
      axi_rw(REG_SERVED, 32'd8, 4'hF, 32'd8, "axi: SERVED 8");
      axi_rw(REG_SERVED, 32'd5, 4'hF, 32'd5, "axi: SERVED 5");
      axi_rw(REG_SERVED, 32'd0, 4'hF, 32'd5, "axi: SERVED write of 0");
      axi_rw(REG_SERVED, 32'd9, 4'hF, 32'd5, "axi: SERVED write of 9");
      axi_rw(REG_SERVED, 32'd15, 4'hF, 32'd5, "axi: SERVED write of 15");
      axi_rw(REG_SERVED, 32'hFFFF_FFFF, 4'hF, 32'd5, "axi: SERVED all ones");
      axi_rw(REG_SERVED, 32'd3, 4'h0, 32'd5, "axi: SERVED with no strobe");
      axi_rw(REG_SERVED, 32'd3, 4'hE, 32'd5, "axi: SERVED without byte 0");
      axi_rw(REG_SERVED, 32'h0000_0102, 4'h1, 32'd2, "axi: SERVED byte 0 only");
      axi_rw(REG_SERVED, 32'h0000_0016, 4'hF, 32'd6, "axi: SERVED judged by bits 3:0");
      axi_rw(REG_SERVED, 32'h0000_0020, 4'hF, 32'd6, "axi: SERVED write with bits 3:0 zero");
      axi_rw(REG_SERVED, 32'd8, 4'hF, 32'd8, "axi: SERVED back to 8");

      // ITERATIONS range
      axi_rw(REG_ITERATIONS, 32'd1, 4'hF, 32'd1, "axi: ITERATIONS 1");
      axi_rw(REG_ITERATIONS, 32'd15, 4'hF, 32'd15, "axi: ITERATIONS 15");
      axi_rw(REG_ITERATIONS, 32'd0, 4'hF, 32'd15, "axi: ITERATIONS write of 0");
      axi_rw(REG_ITERATIONS, 32'd9, 4'h0, 32'd15, "axi: ITERATIONS with no strobe");
      axi_rw(REG_ITERATIONS, 32'd7, 4'hF, 32'd7, "axi: ITERATIONS 7");
      axi_rw(REG_ITERATIONS, 32'hFFFF_FFFF, 4'hF, 32'd15, "axi: ITERATIONS all ones");
      axi_rw(REG_ITERATIONS, 32'd8, 4'hF, 32'd8, "axi: ITERATIONS back to 8");

      // NOISE_FLOOR bytes
      axi_rw(REG_NOISE_FLOOR, 32'hFFFF_FFFF, 4'hF, 32'hFFFF_FFFF, "axi: NOISE_FLOOR all ones");
      axi_rw(REG_NOISE_FLOOR, 32'h1234_5678, 4'hF, 32'h1234_5678, "axi: NOISE_FLOOR word");
      axi_rw(REG_NOISE_FLOOR, 32'hAABB_CCDD, 4'h1, 32'h1234_56DD, "axi: NOISE_FLOOR byte 0");
      axi_rw(REG_NOISE_FLOOR, 32'hAABB_CCDD, 4'h2, 32'h1234_CCDD, "axi: NOISE_FLOOR byte 1");
      axi_rw(REG_NOISE_FLOOR, 32'hAABB_CCDD, 4'h4, 32'h12BB_CCDD, "axi: NOISE_FLOOR byte 2");
      axi_rw(REG_NOISE_FLOOR, 32'hAABB_CCDD, 4'h8, 32'hAABB_CCDD, "axi: NOISE_FLOOR byte 3");
      axi_rw(REG_NOISE_FLOOR, 32'h1122_3344, 4'h5, 32'hAA22_CC44, "axi: NOISE_FLOOR bytes 0 and 2");
      axi_rw(REG_NOISE_FLOOR, 32'h1122_3344, 4'hA, 32'h1122_3344, "axi: NOISE_FLOOR bytes 1 and 3");
      axi_rw(REG_NOISE_FLOOR, 32'h0, 4'hF, 32'h0, "axi: NOISE_FLOOR cleared");

      // DIAG_FLOOR bytes
      axi_rw(REG_DIAG_FLOOR, 32'hFFFF_FFFF, 4'hF, 32'h0000_FFFF, "axi: DIAG_FLOOR all ones");
      axi_rw(REG_DIAG_FLOOR, 32'h0000_1234, 4'h1, 32'h0000_FF34, "axi: DIAG_FLOOR byte 0");
      axi_rw(REG_DIAG_FLOOR, 32'h0000_1234, 4'h2, 32'h0000_1234, "axi: DIAG_FLOOR byte 1");
      axi_rw(REG_DIAG_FLOOR, 32'hFFFF_FFFF, 4'hC, 32'h0000_1234, "axi: DIAG_FLOOR upper bytes");
      axi_rw(REG_DIAG_FLOOR, 32'd12, 4'hF, 32'd12, "axi: DIAG_FLOOR back to 12");
      note("axi: writable registers and strobes checked");

      // Unmapped addresses
      unmapped[0] = 12'h038;
      unmapped[1] = 12'h03C;
      unmapped[2] = 12'h040;
      unmapped[3] = 12'h100;
      unmapped[4] = 12'h418;
      unmapped[5] = 12'h808;
      unmapped[6] = 12'hFF0;
      unmapped[7] = 12'hFFC;
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], 0, data, resp, ok);
        if (ok && resp !== RESP_SLVERR) begin
          tb_error($sformatf("axi: read of unmapped 0x%03h gave response %0d", unmapped[i], resp));
        end
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, AXI_TOGETHER, 0, 0, resp, ok);
        if (ok && resp !== RESP_SLVERR) begin
          tb_error($sformatf("axi: write to unmapped 0x%03h gave response %0d", unmapped[i], resp));
        end
      end
      check_defaults("axi: after unmapped writes");
      note("axi: unmapped addresses checked");

      // Address before data, with a read in the gap
      reg_write(REG_NOISE_FLOOR, 32'h0000_0011);
      fork
        axi_write(REG_NOISE_FLOOR, 32'hCAFE_0001, 4'hF, AXI_AW_FIRST, 8, 0, resp, ok);
        begin
          repeat (2) @(posedge reg_clk);
          reg_check(REG_NOISE_FLOOR, 32'h0000_0011, 32'hFFFF_FFFF, "axi: NOISE_FLOOR with only the address taken");
        end
      join
      reg_check(REG_NOISE_FLOOR, 32'hCAFE_0001, 32'hFFFF_FFFF, "axi: NOISE_FLOOR after address first");

      // Data before address
      fork
        axi_write(REG_NOISE_FLOOR, 32'hCAFE_0002, 4'hF, AXI_W_FIRST, 8, 0, resp, ok);
        begin
          repeat (2) @(posedge reg_clk);
          reg_check(REG_NOISE_FLOOR, 32'hCAFE_0001, 32'hFFFF_FFFF, "axi: NOISE_FLOOR with only the data taken");
        end
      join
      reg_check(REG_NOISE_FLOOR, 32'hCAFE_0002, 32'hFFFF_FFFF, "axi: NOISE_FLOOR after data first");

      // Both on one edge after a one-cycle gap
      axi_write(REG_NOISE_FLOOR, 32'hCAFE_0003, 4'hF, AXI_AW_FIRST, 0, 0, resp, ok);
      reg_check(REG_NOISE_FLOOR, 32'hCAFE_0003, 32'hFFFF_FFFF, "axi: NOISE_FLOOR after back-to-back halves");
      note("axi: write orders checked");

      // Read and write of one register on one edge
      begin
        int n;
        bit aw_done;
        bit w_done;
        bit ar_done;
        bit b_done;
        bit r_done;
        bit aw_fire;
        bit w_fire;
        bit ar_fire;
        bit b_fire;
        bit r_fire;
        logic [31:0] read_value;
        @(posedge reg_clk);
        #(DRIVE_SKEW);
        cfg_awaddr_drive = REG_DIAG_FLOOR;
        cfg_awvalid_drive = 1'b1;
        cfg_wdata_drive = 32'h0000_0777;
        cfg_wstrb_drive = 4'hF;
        cfg_wvalid_drive = 1'b1;
        cfg_araddr_drive = REG_DIAG_FLOOR;
        cfg_arvalid_drive = 1'b1;
        cfg_bready_drive = 1'b1;
        cfg_rready_drive = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        b_done = 1'b0;
        r_done = 1'b0;
        read_value = '0;
        n = 0;
        while (!(b_done && r_done) && n < 50) begin
          @(posedge reg_clk);
          n++;
          aw_fire = cfg_awvalid && cfg_awready;
          w_fire = cfg_wvalid && cfg_wready;
          ar_fire = cfg_arvalid && cfg_arready;
          b_fire = cfg_bvalid && cfg_bready;
          r_fire = cfg_rvalid && cfg_rready;
          if (r_fire) begin
            read_value = cfg_rdata;
          end
          #(DRIVE_SKEW);
          aw_done |= aw_fire;
          w_done |= w_fire;
          ar_done |= ar_fire;
          if (aw_fire) begin
            cfg_awvalid_drive = 1'b0;
          end
          if (w_fire) begin
            cfg_wvalid_drive = 1'b0;
          end
          if (ar_fire) begin
            cfg_arvalid_drive = 1'b0;
          end
          if (n == 1 && !(aw_done && w_done && ar_done)) begin
            tb_error("axi: write and read offered together not taken on one edge");
          end
          if (b_fire) begin
            b_done = 1'b1;
            cfg_bready_drive = 1'b0;
          end
          if (r_fire) begin
            r_done = 1'b1;
            cfg_rready_drive = 1'b0;
          end
        end
        if (!(b_done && r_done)) begin
          tb_error("axi: write and read on one edge did not complete");
          axi_drop();
        end else if (read_value !== 32'd12) begin
          tb_error($sformatf("axi: read on the edge of a write returned 0x%08h, expected the old value 12", read_value));
        end
        reg_check(REG_DIAG_FLOOR, 32'h777, 32'hFFFF_FFFF, "axi: DIAG_FLOOR after the same-edge write");
      end
      note("axi: same-edge read and write checked");

      // Write response held off with a second write waiting
      begin
        int n;
        bit aw_fire;
        bit w_fire;
        bit b_fire;
        int responses;
        @(posedge reg_clk);
        #(DRIVE_SKEW);
        cfg_awaddr_drive = REG_NOISE_FLOOR;
        cfg_awvalid_drive = 1'b1;
        cfg_wdata_drive = 32'h0000_0A0A;
        cfg_wstrb_drive = 4'hF;
        cfg_wvalid_drive = 1'b1;
        n = 0;
        while (cfg_awvalid_drive || cfg_wvalid_drive) begin
          @(posedge reg_clk);
          n++;
          aw_fire = cfg_awvalid && cfg_awready;
          w_fire = cfg_wvalid && cfg_wready;
          #(DRIVE_SKEW);
          if (aw_fire) begin
            cfg_awvalid_drive = 1'b0;
          end
          if (w_fire) begin
            cfg_wvalid_drive = 1'b0;
          end
          if (n > 50) begin
            tb_error("axi: first write of the held pair not taken");
            axi_drop();
            break;
          end
        end
        repeat (2) @(posedge reg_clk);
        #(DRIVE_SKEW);
        cfg_awaddr_drive = REG_NOISE_FLOOR;
        cfg_awvalid_drive = 1'b1;
        cfg_wdata_drive = 32'h0000_0B0B;
        cfg_wvalid_drive = 1'b1;
        repeat (12) begin
          @(posedge reg_clk);
          if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)) begin
            tb_error("axi: second write taken while the first response was held off");
          end
          if (!cfg_bvalid) begin
            tb_error("axi: cfg_bvalid not held while cfg_bready was low");
          end
        end
        #(DRIVE_SKEW);
        cfg_bready_drive = 1'b1;
        n = 0;
        responses = 0;
        while (responses < 2 && n < 60) begin
          @(posedge reg_clk);
          n++;
          aw_fire = cfg_awvalid && cfg_awready;
          w_fire = cfg_wvalid && cfg_wready;
          b_fire = cfg_bvalid && cfg_bready;
          #(DRIVE_SKEW);
          if (aw_fire) begin
            cfg_awvalid_drive = 1'b0;
            if (responses == 0) begin
              tb_error("axi: second write address taken before the first response");
            end
          end
          if (w_fire) begin
            cfg_wvalid_drive = 1'b0;
            if (responses == 0) begin
              tb_error("axi: second write data taken before the first response");
            end
          end
          if (b_fire) begin
            responses++;
          end
        end
        if (responses < 2) begin
          tb_error("axi: held write pair did not complete");
        end
        axi_drop();
        reg_check(REG_NOISE_FLOOR, 32'h0B0B, 32'hFFFF_FFFF, "axi: NOISE_FLOOR after the held pair");
      end

      // Read response held off with a second read waiting
      begin
        int n;
        bit ar_fire;
        bit r_fire;
        int responses;
        logic [31:0] second_data;
        @(posedge reg_clk);
        #(DRIVE_SKEW);
        cfg_araddr_drive = REG_IDENT;
        cfg_arvalid_drive = 1'b1;
        n = 0;
        while (cfg_arvalid_drive) begin
          @(posedge reg_clk);
          n++;
          ar_fire = cfg_arvalid && cfg_arready;
          #(DRIVE_SKEW);
          if (ar_fire) begin
            cfg_arvalid_drive = 1'b0;
          end
          if (n > 50) begin
            tb_error("axi: first read of the held pair not taken");
            axi_drop();
            break;
          end
        end
        repeat (2) @(posedge reg_clk);
        #(DRIVE_SKEW);
        cfg_araddr_drive = REG_NOISE_FLOOR;
        cfg_arvalid_drive = 1'b1;
        repeat (12) begin
          @(posedge reg_clk);
          if (cfg_arvalid && cfg_arready) begin
            tb_error("axi: second read taken while the first response was held off");
          end
          if (!cfg_rvalid || cfg_rdata !== IDENT_VALUE) begin
            tb_error($sformatf("axi: read response not held (rvalid %0b, rdata 0x%08h)", cfg_rvalid, cfg_rdata));
          end
        end
        #(DRIVE_SKEW);
        cfg_rready_drive = 1'b1;
        n = 0;
        responses = 0;
        second_data = '0;
        while (responses < 2 && n < 60) begin
          @(posedge reg_clk);
          n++;
          ar_fire = cfg_arvalid && cfg_arready;
          r_fire = cfg_rvalid && cfg_rready;
          if (r_fire) begin
            second_data = cfg_rdata;
          end
          #(DRIVE_SKEW);
          if (ar_fire) begin
            cfg_arvalid_drive = 1'b0;
            if (responses == 0) begin
              tb_error("axi: second read address taken before the first response");
            end
          end
          if (r_fire) begin
            responses++;
          end
        end
        if (responses < 2 || second_data !== 32'h0B0B) begin
          tb_error($sformatf("axi: held read pair gave %0d responses, second 0x%08h", responses, second_data));
        end
        axi_drop();
      end
      note("axi: held responses checked");

      // Responses held through the task interface
      axi_write(REG_ITERATIONS, 32'd4, 4'hF, AXI_TOGETHER, 0, 7, resp, ok);
      axi_read(REG_ITERATIONS, 5, data, resp, ok);
      if (data !== 32'd4) begin
        tb_error($sformatf("axi: ITERATIONS 0x%08h after a delayed response, expected 4", data));
      end
      reg_write(REG_CONTROL, 32'h2);
      repeat (4) @(posedge reg_clk);
      if (cfg_irq !== 1'b0) begin
        tb_error("axi: cfg_irq high with no counter set");
      end
    endtask

    static task test_tap();
      logic [63:0] bits_out;
      logic [63:0] pattern;
      logic [15:0] status;
      logic [3:0] unused [11];
      watchdog_limit = 600000;

      // IDCODE is current after reset
      tap_to_idle();
      tap_check_idcode("tap: IDCODE after reset");

      // Eight bits through IR leave the last four loaded
      pattern = 64'b1111_0101;
      tap_shift_ir(8, pattern, bits_out);
      if (bits_out[7:0] !== 8'b0101_0001) begin
        tb_error($sformatf("tap: eight-bit IR shift gave 0b%08b, expected 0b01010001", bits_out[7:0]));
      end
      tap_check_bypass("tap: BYPASS loaded by a long IR shift");
      tap_load_ir(IR_IDCODE);
      tap_check_idcode("tap: IDCODE loaded");
      tap_load_ir(IR_BYPASS);
      tap_check_bypass("tap: BYPASS");
      note("tap: IDCODE, IR and BYPASS checked");

      // Unused codes
      unused = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
      foreach (unused[i]) begin
        tap_load_ir(unused[i]);
        tap_check_bypass($sformatf("tap: code 0b%04b", unused[i]));
      end
      note("tap: unused codes checked");

      // MBIST status before any run
      tap_read_mbist(status);
      if (status !== 16'h0000) begin
        tb_error($sformatf("tap: MBIST_STATUS 0x%04h before any run, expected 0", status));
      end
      tap_load_ir(IR_IDCODE);

      // Scan mode with weights waiting and ENABLE set
      load_case("small");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      wgt_ready_mode = READY_HOLD;
      queue_beats(0, index_of(0), 0, 1023, 1'b1, 1'b1);
      queue_beats(1, index_of(1), 0, 1023, 1'b1, 1'b1);
      begin
        longint start;
        start = cycle;
        while (!wgt_tvalid) begin
          @(posedge clk);
          if (cycle - start > 2 * subband_budget) begin
            tb_error("tap: no weights waiting before scan mode");
            break;
          end
        end
      end

      // Enter scan mode with the weights waiting; the core must drop them
      scan_active = 1'b1;
      tap_load_ir(IR_SCAN_MODE);
      repeat (4) @(posedge clk);
      scan_hold_check = 1'b1;
      note("tap: SCAN_MODE loaded with weights waiting");

      // Offer a packet that scan mode must keep out
      queue_beats(0, 7'd70, 0, 1023, 1'b1, 1'b1);
      tap_check_bypass("tap: SCAN_MODE data register");
      repeat (300) @(posedge clk);
      if (chan_accepted != 2048) begin
        tb_error($sformatf("tap: %0d channel beats accepted, expected 2048", chan_accepted));
      end

      // Leave scan mode with both resets held
      scan_hold_check = 1'b0;
      core_reset_assert();
      reg_rst_n_drive = 1'b0;
      chan_flush();
      tap_load_ir(IR_BYPASS);
      repeat (4) @(posedge reg_clk);
      core_reset_release();
      reg_rst_n_drive = 1'b1;
      repeat (8) @(posedge reg_clk);
      scan_active = 1'b0;
      note("tap: scan mode left");

      // Start again from reset
      check_defaults("tap: registers after scan mode");
      reg_check(REG_STATUS, 32'h0, 32'h0000_070F, "tap: STATUS after scan mode");
      write_case_config();
      reg_write(REG_CONTROL, 32'h1);
      wgt_ready_mode = READY_ALWAYS;
      queue_subband(0, 7'd70);
      wait_weights(2 * subband_budget, "tap: after scan mode");
    endtask

    static task test_mbist_fault();
      string fault;
      int macro;
      logic [11:0] expected;
      logic [15:0] status;
      watchdog_limit = 300000;
      expected = '0;
      if ($value$plusargs("sram_fault=%s", fault)) begin
        macro = -1;
        for (int i = 0; i < 8; i++) begin
          if (fault == $sformatf("u_chan_buf[%0d]", i)) begin
            macro = i;
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (fault == $sformatf("u_work[%0d]", i)) begin
            macro = 8 + i;
          end
        end
        if (macro < 0) begin
          tb_error($sformatf("mbist_fault: unknown macro %s", fault));
        end else begin
          expected[macro] = 1'b1;
          note($sformatf("mbist_fault: %s is macro %0d", fault, macro));
        end
      end
      tap_to_idle();
      tap_read_mbist(status);
      if (status !== 16'h0000) begin
        tb_error($sformatf("mbist_fault: MBIST_STATUS 0x%04h before any run, expected 0", status));
      end
      mbist_run(expected, "mbist_fault");

      // Flags hold until the next run
      begin
        logic [63:0] bits_out;
        tap_shift_dr(16, 64'h0, bits_out);
        if (bits_out[15:0] !== {4'b0001, expected}) begin
          tb_error($sformatf("mbist_fault: second MBIST_STATUS read 0x%04h", bits_out[15:0]));
        end
      end
    endtask
  endclass

  // Run the test named on the command line
  initial begin : main
    int unsigned seed;
    seed = 1017;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    bench::initial_reset();
    case (test_name)
      "workload":      bench::test_workload();
      "rst_core":      bench::test_rst_core();
      "rst_reg":       bench::test_rst_reg();
      "rst_tap":       bench::test_rst_tap();
      "backpressure":  bench::test_backpressure();
      "short_packet":  bench::test_short_packet();
      "lone_user":     bench::test_lone_user();
      "mbist_traffic": bench::test_mbist_traffic();
      "cfg_change":    bench::test_cfg_change();
      "axi":           bench::test_axi();
      "tap":           bench::test_tap();
      "mbist_fault":   bench::test_mbist_fault();
      default:         tb_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (200) @(posedge clk);
    if (exp_q.size() != 0 || wgt_beat != 0) begin
      tb_error($sformatf("%0d weight packets outstanding at the end", exp_q.size()));
    end
    finish_run();
  end

endmodule
