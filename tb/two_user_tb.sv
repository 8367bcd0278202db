// Second user in flight testbench
module two_user_tb;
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

  // The probe reads the RTL's own signals, so it is built only into the runs of the RTL that name it
`ifdef INGRESS_PROBE
  ingress_probe probe (
    .clk (clk)
  );
`endif

  // Packets that the core may still send after MBIST_RUN is loaded: the interface (Memory BIST) has the core
  // finish the user-subbands in flight, at most two, and then hold
  localparam int MBIST_USER_SUBBANDS = 2;

  // Run state
  string test_name = "";
  int errors = 0;
  bit abort_run = 1'b0;
  bit checks_on = 1'b0;
  longint cycle = 0;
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

  // Case data

  localparam int MAX_SETS = 10;
  localparam int MAX_RESULTS = 20;
  localparam int RESULT_WORDS = 6;

  logic [63:0] case_chan [MAX_SETS * 1024];
  logic [31:0] case_results [MAX_RESULTS * RESULT_WORDS];
  logic [63:0] case_wgt [MAX_RESULTS * 8 * 16];
  logic [7:0] case_flags [MAX_RESULTS * 8];
  logic [7:0] case_pivots [MAX_RESULTS * 8];
  int result_first [MAX_RESULTS];
  int result_total = 0;
  string case_name = "";

  function automatic int result_field(int result, int word);
    return int'(case_results[result * RESULT_WORDS + word]);
  endfunction

  function automatic int set_of(int result);
    return result_field(result, 0);
  endfunction

  function automatic int served_of(int result);
    return result_field(result, 1);
  endfunction

  task automatic load_case(input string name);
    string dir;
    int packets;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_RESULTS * RESULT_WORDS; i++) begin
      case_results[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_SETS * 1024; i++) begin
      case_chan[i] = '0;
    end
    for (int i = 0; i < MAX_RESULTS * 8 * 16; i++) begin
      case_wgt[i] = 64'hBAD0_BAD0_BAD0_BAD0;
    end
    for (int i = 0; i < MAX_RESULTS * 8; i++) begin
      case_flags[i] = 8'hFF;
      case_pivots[i] = 8'hFF;
    end
    $readmemh({dir, "results.hex"}, case_results);
    $readmemh({dir, "chan.hex"}, case_chan);
    $readmemh({dir, "wgt.hex"}, case_wgt);
    $readmemh({dir, "flags.hex"}, case_flags);
    $readmemh({dir, "pivots.hex"}, case_pivots);
    case_name = name;

    // Count the results and place their packets
    result_total = 0;
    packets = 0;
    while (result_total < MAX_RESULTS && case_results[result_total * RESULT_WORDS] != 32'hFFFF_FFFF) begin
      if (served_of(result_total) < 1 || served_of(result_total) > 8 || set_of(result_total) >= MAX_SETS) begin
        tb_error($sformatf("case %s: result %0d out of range", name, result_total));
        return;
      end
      result_first[result_total] = packets;
      packets += served_of(result_total);
      result_total++;
    end
    if (result_total == 0 || case_flags[packets - 1] == 8'hFF || case_pivots[packets - 1] == 8'hFF
        || case_wgt[packets * 16 - 1] == 64'hBAD0_BAD0_BAD0_BAD0) begin
      tb_error($sformatf("case %s: results.hex missing or wgt.hex, flags.hex or pivots.hex short of %0d packets",
                         name, packets));
      abort_run = 1'b1;
      return;
    end
    note($sformatf("case %s: %0d results, %0d weight packets", name, result_total, packets));
  endtask

  // Channel source

  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;
  longint chan_accepted = 0;
  longint chan_packets = 0;
  longint chan_packet_done [$];
  bit no_new_packet = 1'b0;
  bit ingress_closed = 1'b0;
  bit hold_expected = 1'b0;

  task automatic queue_beat(input logic [63:0] data, input logic [7:0] user, input logic last);
    channel_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    chan_q.push_back(beat);
  endtask

  // Queue beats first..last of a channel set
  task automatic queue_set(input int set, input logic [6:0] index, input int first, input int last,
                           input bit mark_first, input bit end_with_tlast);
    for (int b = first; b <= last; b++) begin
      queue_beat(case_chan[set * 1024 + b], (b == first && mark_first) ? {index, 1'b1} : 8'h00,
                 end_with_tlast && b == last);
    end
  endtask

  task automatic chan_step();
    channel_beat_t beat;
    if (chan_tvalid && chan_tready) begin
      if (hold_expected) begin
        tb_error("channel beat accepted while the core is held for MBIST");
      end
      if (chan_tuser[0] && no_new_packet) begin
        tb_error("new channel packet accepted while MBIST holds the core");
      end
      chan_accepted++;
      if (chan_tlast) begin
        chan_packets++;
        chan_packet_done.push_back(cycle);
      end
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
  endtask

  // Weight sink and checker

  // One expected weight packet: a user of a result, or of a second result that the bench also accepts
  typedef struct packed {
    logic [7:0] result;
    logic [7:0] other;
    logic [3:0] user;
    logic [6:0] index;
  } expected_t;

  localparam logic [7:0] NO_RESULT = 8'hFF;

  expected_t exp_q [$];
  expected_t wgt_current;
  bit wgt_open = 1'b0;
  int wgt_beat = 0;
  logic [63:0] got_data [16];
  logic [7:0] got_user [16];

  // The result that each subband index turned out to follow: 0 not yet known, 1 its own, 2 the other
  logic [1:0] index_choice [128];

  // Every packet received
  longint packet_start [$];
  longint packet_end [$];
  int packet_user [$];
  logic [6:0] packet_index [$];

  // Counts seen since the last clear of the counters
  int seen_subbands = 0;
  int seen_zero = 0;
  int seen_pivots = 0;
  int seen_short = 0;
  logic [6:0] seen_last_subband = '0;

  bit ready_hold = 1'b0;
  int stall_at_beat = -1;

  function automatic bit packet_matches(int result, int user, logic [6:0] index);
    int packet;
    logic [7:0] flags;
    packet = result_first[result] + user;
    flags = case_flags[packet];
    for (int b = 0; b < 16; b++) begin
      if (got_data[b] !== case_wgt[packet * 16 + b]) begin
        return 1'b0;
      end
    end
    return got_user[0] === {2'b00, flags[1], flags[0], 3'(user), 1'b1} && got_user[1] === {index, 1'b0};
  endfunction

  function automatic string packet_text(int result, int user, logic [6:0] index);
    return $sformatf("%s result %0d (set %0d, SERVED %0d, ITERATIONS %0d, NOISE_FLOOR 0x%08h, DIAG_FLOOR %0d) user %0d, subband index %0d",
                     case_name, result, set_of(result), served_of(result), result_field(result, 2),
                     result_field(result, 3), result_field(result, 4), user, index);
  endfunction

  // Judge a whole packet against its own result and, where allowed, the other one
  task automatic judge_packet();
    int result;
    int user;
    bit own;
    bit other;
    int packet;
    user = int'(wgt_current.user);
    own = packet_matches(int'(wgt_current.result), user, wgt_current.index);
    other = wgt_current.other != NO_RESULT && packet_matches(int'(wgt_current.other), user, wgt_current.index);
    result = -1;
    if (own && index_choice[wgt_current.index] != 2'd2) begin
      result = int'(wgt_current.result);
      index_choice[wgt_current.index] = 2'd1;
    end else if (other && index_choice[wgt_current.index] != 2'd1) begin
      result = int'(wgt_current.other);
      index_choice[wgt_current.index] = 2'd2;
    end
    if (result < 0) begin
      packet = result_first[wgt_current.result] + user;
      for (int b = 0; b < 16; b++) begin
        if (got_data[b] !== case_wgt[packet * 16 + b]) begin
          tb_error($sformatf("%s: beat %0d wgt_tdata 0x%016h, expected 0x%016h",
                             packet_text(wgt_current.result, user, wgt_current.index), b, got_data[b],
                             case_wgt[packet * 16 + b]));
          break;
        end
      end
      tb_error($sformatf("%s: packet differs (tuser 0x%02h 0x%02h, expected 0x%02h 0x%02h)%s",
                         packet_text(wgt_current.result, user, wgt_current.index), got_user[0], got_user[1],
                         {2'b00, case_flags[packet][1:0], 3'(user), 1'b1}, {wgt_current.index, 1'b0},
                         wgt_current.other == NO_RESULT ? "" : $sformatf(", and from result %0d", wgt_current.other)));
      return;
    end
    packet = result_first[result] + user;
    seen_zero += int'(case_flags[packet][1]);
    seen_pivots += int'(case_pivots[packet]);
    if (user == served_of(result) - 1) begin
      seen_subbands++;
      seen_last_subband = wgt_current.index;
    end
  endtask

  task automatic weight_step();
    if (!rst_n) begin
      wgt_beat = 0;
      wgt_open = 1'b0;
      return;
    end
    if ((hold_expected || ingress_closed) && chan_tready) begin
      tb_error("chan_tready high after MBIST_RUN was loaded");
    end
    if (!(wgt_tvalid && wgt_tready)) begin
      return;
    end
    if (hold_expected) begin
      tb_error("weight beat sent while the core is held for MBIST");
    end
    if (wgt_beat == 0) begin
      packet_start.push_back(cycle);
      packet_user.push_back(int'(wgt_tuser[3:1]));
      wgt_open = exp_q.size() > 0;
      if (wgt_open) begin
        wgt_current = exp_q.pop_front();
      end else begin
        tb_error($sformatf("unexpected weight packet (beat 0 tuser 0x%02h, data 0x%016h)", wgt_tuser, wgt_tdata));
      end
    end
    got_data[wgt_beat] = wgt_tdata;
    got_user[wgt_beat] = wgt_tuser;
    if (wgt_beat >= 2 && wgt_tuser !== 8'h00) begin
      tb_error($sformatf("wgt_tuser 0x%02h on beat %0d of a weight packet", wgt_tuser, wgt_beat));
    end
    if (wgt_tlast !== (wgt_beat == 15)) begin
      tb_error($sformatf("wgt_tlast %0b on beat %0d of a weight packet", wgt_tlast, wgt_beat));
    end
    if (stall_at_beat == wgt_beat) begin
      ready_hold = 1'b1;
      stall_at_beat = -1;
    end
    if (wgt_beat == 1) begin
      packet_index.push_back(wgt_tuser[7:1]);
    end
    if (wgt_beat == 15) begin
      packet_end.push_back(cycle);
      if (wgt_open) begin
        judge_packet();
      end
      wgt_beat = 0;
      wgt_open = 1'b0;
    end else begin
      wgt_beat++;
    end
  endtask

  // Clock-edge bookkeeping and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    chan_step();
    weight_step();
    wgt_tready <= !ready_hold;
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

  // Stream rules
  weight_held: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      wgt_tvalid && !wgt_tready |=> wgt_tvalid && $stable(wgt_tdata) && $stable(wgt_tuser) && $stable(wgt_tlast))
    else tb_error("weight beat changed or withdrawn while wgt_tready was low");

  weight_no_gap: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      wgt_tvalid && wgt_tready && !wgt_tlast |=> wgt_tvalid)
    else tb_error("wgt_tvalid dropped inside a weight packet");

  weight_known: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      !$isunknown({chan_tready, wgt_tvalid}) && (!wgt_tvalid || !$isunknown({wgt_tdata, wgt_tuser, wgt_tlast})))
    else tb_error("unknown value on a stream output");

  // Values that the test thread drives, applied at fixed offsets from the edges
  logic rst_n_drive = 1'b0;
  logic reg_rst_n_drive = 1'b0;
  logic trst_n_drive = 1'b0;
  logic [11:0] cfg_awaddr_drive = '0;
  logic cfg_awvalid_drive = 1'b0;
  logic [31:0] cfg_wdata_drive = '0;
  logic cfg_wvalid_drive = 1'b0;
  logic cfg_bready_drive = 1'b0;
  logic [11:0] cfg_araddr_drive = '0;
  logic cfg_arvalid_drive = 1'b0;
  logic cfg_rready_drive = 1'b0;
  logic jtag_tms_drive = 1'b1;
  logic jtag_tdi_drive = 1'b0;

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
    cfg_wstrb = 4'hF;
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

  // Drive from the test thread a little after the edge, so no flop sees the change on that edge
  localparam realtime DRIVE_SKEW = 0.1ns;

  tap_state_t tap_state = TAP_RESET;
  longint tap_update_cycle = 0;

  // Register access

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int n;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    logic [1:0] resp;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_awaddr_drive = addr;
    cfg_awvalid_drive = 1'b1;
    cfg_wdata_drive = data;
    cfg_wvalid_drive = 1'b1;
    cfg_bready_drive = 1'b1;
    n = 0;
    forever begin
      @(posedge reg_clk);
      n++;
      aw_fire = cfg_awvalid && cfg_awready;
      w_fire = cfg_wvalid && cfg_wready;
      b_fire = cfg_bvalid && cfg_bready;
      resp = cfg_bresp;
      #(DRIVE_SKEW);
      if (aw_fire) begin
        cfg_awvalid_drive = 1'b0;
      end
      if (w_fire) begin
        cfg_wvalid_drive = 1'b0;
      end
      if (b_fire) begin
        cfg_bready_drive = 1'b0;
        if (resp !== RESP_OKAY) begin
          tb_error($sformatf("write to 0x%03h: response %0d", addr, resp));
        end
        return;
      end
      if (n > 200) begin
        tb_error($sformatf("write to 0x%03h: no response", addr));
        cfg_awvalid_drive = 1'b0;
        cfg_wvalid_drive = 1'b0;
        cfg_bready_drive = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int n;
    bit ar_fire;
    bit r_fire;
    data = 'x;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_araddr_drive = addr;
    cfg_arvalid_drive = 1'b1;
    cfg_rready_drive = 1'b1;
    n = 0;
    forever begin
      @(posedge reg_clk);
      n++;
      ar_fire = cfg_arvalid && cfg_arready;
      r_fire = cfg_rvalid && cfg_rready;
      data = cfg_rdata;
      #(DRIVE_SKEW);
      if (ar_fire) begin
        cfg_arvalid_drive = 1'b0;
      end
      if (r_fire) begin
        cfg_rready_drive = 1'b0;
        return;
      end
      if (n > 200) begin
        tb_error($sformatf("read of 0x%03h: no response", addr));
        cfg_arvalid_drive = 1'b0;
        cfg_rready_drive = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      tb_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic write_config(input int result);
    reg_write(REG_SERVED, 32'(served_of(result)));
    reg_write(REG_ITERATIONS, 32'(result_field(result, 2)));
    reg_write(REG_NOISE_FLOOR, 32'(result_field(result, 3)));
    reg_write(REG_DIAG_FLOOR, 32'(result_field(result, 4)));
  endtask

  task automatic clear_counts();
    reg_write(REG_COMMAND, 32'h1);
    seen_subbands = 0;
    seen_zero = 0;
    seen_pivots = 0;
    seen_short = 0;
  endtask

  task automatic wait_core_idle(input longint timeout, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CORE_BUSY]) begin
        return;
      end
      if (cycle - start > timeout) begin
        tb_error($sformatf("%s: core still busy (STATUS 0x%08h) after %0d cycles", what, status, timeout));
        return;
      end
      repeat (32) @(posedge reg_clk);
    end
  endtask

  // Compare every counter with what the weight stream showed; PIVOT_COUNT counts clamped pivots, as the model does
  task automatic check_counters(input string what);
    logic [31:0] status;
    logic [31:0] control;
    bit any_seen;
    wait_core_idle(subband_budget, what);
    reg_check(REG_SUBBAND_COUNT, 32'(seen_subbands), {what, ": SUBBAND_COUNT"});
    reg_check(REG_ZERO_COUNT, 32'(seen_zero), {what, ": ZERO_COUNT"});
    reg_check(REG_SHORT_COUNT, 32'(seen_short), {what, ": SHORT_COUNT"});
    reg_check(REG_PIVOT_COUNT, 32'(seen_pivots), {what, ": PIVOT_COUNT"});
    if (seen_subbands > 0) begin
      reg_check(REG_LAST_SUBBAND, 32'(seen_last_subband), {what, ": LAST_SUBBAND"});
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_SHORT_SEEN] !== (seen_short != 0) || status[STATUS_PIVOT_SEEN] !== (seen_pivots != 0)
        || status[STATUS_ZERO_SEEN] !== (seen_zero != 0) || status[STATUS_CORE_RESET] || status[STATUS_TEST_HOLD]) begin
      tb_error($sformatf("%s: STATUS 0x%08h with %0d short, %0d pivots and %0d zero seen", what, status, seen_short,
                         seen_pivots, seen_zero));
    end
    reg_read(REG_CONTROL, control);
    any_seen = seen_short != 0 || seen_pivots != 0 || seen_zero != 0;
    repeat (2) @(posedge reg_clk);
    if (cfg_irq !== (control[CONTROL_IRQ_ENABLE] && any_seen)) begin
      tb_error($sformatf("%s: cfg_irq %0b with IRQ_ENABLE %0b", what, cfg_irq, control[CONTROL_IRQ_ENABLE]));
    end
    note($sformatf("%s: counters %0d subbands, %0d zero, %0d clamped pivots, %0d short", what, seen_subbands,
                   seen_zero, seen_pivots, seen_short));
  endtask

  // Test access port

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    jtag_tms_drive = tms;
    jtag_tdi_drive = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    if (tap_state == TAP_UPDATE_IR) begin
      tap_update_cycle = cycle;
    end
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tap_move(input bit tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  // Shift an instruction and stop in Pause-IR, so that the update can be timed to an event
  task automatic tap_ir_to_pause(input logic [3:0] code);
    logic tdo;
    if (tap_state == TAP_RESET) begin
      tap_move(1'b0);
    end
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
    end
    tap_move(1'b0);
    if (tap_state != TAP_PAUSE_IR) begin
      tb_error($sformatf("TAP master lost track (state %s)", tap_state.name()));
    end
  endtask

  // Leave Pause-IR through Update-IR; the instruction changes on the edge that leaves Update-IR
  task automatic tap_pause_to_update();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    tap_ir_to_pause(code);
    tap_pause_to_update();
  endtask

  task automatic tap_read_mbist(output logic [15:0] status);
    logic tdo;
    tap_load_ir(IR_MBIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, tdo);
      status[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Weight packets

  task automatic expect_result(input int result, input logic [6:0] index);
    expected_t packet;
    for (int user = 0; user < served_of(result); user++) begin
      packet.result = 8'(result);
      packet.other = NO_RESULT;
      packet.user = 4'(user);
      packet.index = index;
      exp_q.push_back(packet);
    end
    index_choice[index] = 2'd0;
  endtask

  // Accept a second result for every expected packet of one subband index
  task automatic allow_other(input logic [6:0] index, input int other);
    foreach (exp_q[i]) begin
      if (exp_q[i].index == index) begin
        exp_q[i].other = 8'(other);
      end
    end
  endtask

  task automatic drop_expected(input string what);
    if (exp_q.size() > 0) begin
      note($sformatf("%s: %0d expected weight packets dropped", what, exp_q.size()));
    end
    exp_q.delete();
  endtask

  function automatic longint find_packet(input logic [6:0] index, input int user);
    foreach (packet_index[i]) begin
      if (packet_index[i] == index && packet_user[i] == user) begin
        return packet_start[i];
      end
    end
    return -1;
  endfunction

  function automatic int count_packets(input logic [6:0] index);
    int count;
    count = 0;
    foreach (packet_index[i]) begin
      count += int'(packet_index[i] == index);
    end
    return count;
  endfunction

  // Wait for the first beat of a packet and return its cycle
  task automatic wait_packet(input logic [6:0] index, input int user, input longint timeout, output longint start);
    longint begin_cycle;
    begin_cycle = cycle;
    start = find_packet(index, user);
    while (start < 0) begin
      @(posedge clk);
      if (abort_run || cycle - begin_cycle > timeout) begin
        tb_error($sformatf("no weight packet of subband index %0d user %0d within %0d cycles", index, user, timeout));
        start = cycle;
        return;
      end
      start = find_packet(index, user);
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_weights(input longint timeout, input string what);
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

  task automatic initial_reset();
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

  // Subband s of a run carries its own index, so that a packet of a discarded or repeated set shows at once
  function automatic logic [6:0] index_of(input int base, input int subband);
    return 7'((base + subband) % 128);
  endfunction

  // Start results 0 to last back to back, each subband with the configuration of its own result. The next
  // subband's configuration is written once the subband two before has sent its last packet: by then the
  // subband before has copied its own in either schedule, and the next has not yet started.
  task automatic stream_results(input int last, input int base, input string what);
    longint start;
    write_config(0);
    reg_write(REG_CONTROL, 32'h3);
    clear_counts();
    for (int s = 0; s <= last; s++) begin
      queue_set(set_of(s), index_of(base, s), 0, 1023, 1'b1, 1'b1);
      expect_result(s, index_of(base, s));
    end
    while (chan_packets < 1) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (last >= 1) begin
      write_config(1);
      note($sformatf("%s: configuration of subband 1 written", what));
    end
    for (int s = 2; s <= last; s++) begin
      wait_packet(index_of(base, s - 2), served_of(s - 2) - 1, 2 * subband_budget, start);
      repeat (80) @(posedge clk);
      write_config(s);
      note($sformatf("%s: subband %0d sent, configuration of subband %0d written (ITERATIONS %0d, NOISE_FLOOR 0x%08h)",
                     what, s - 2, s, result_field(s, 2), result_field(s, 3)));
    end
    wait_weights(longint'(last + 2) * subband_budget, what);
  endtask

  // NOISE_FLOOR changed at each subband start, with clamped pivots in the last user of the subband before.
  // The case sets the loading D of each subband exactly (2, 0, 3, 1 and 200 LSBs), so every start changes the
  // clamp value while the last user of the subband before factors. Its weights and pivot flags must follow
  // its own subband's noise floor, and PIVOT_COUNT must equal the model's count of clamped pivots.
  task automatic test_clamp_floor();
    watchdog_limit = 500000;
    load_case("clamp_floor");
    stream_results(result_total - 1, 10, "clamp_floor");
    check_counters("clamp_floor");
  endtask

  // One served user, so that its whole factor runs beside the next subband's R, which loads the other clamp
  // register. NOISE_FLOOR changes at each start as in clamp_floor, and the user clamps the last columns of its
  // factor, so a pivot that took the next subband's clamp value would change its weights.
  task automatic test_clamp_lone();
    watchdog_limit = 400000;
    load_case("clamp_lone");
    stream_results(result_total - 1, 100, "clamp_lone");
    check_counters("clamp_lone");
  endtask

  // Eight served users in back-to-back subbands, with the iteration count changed at each start. A second
  // user in flight runs its Cholesky columns beside the older user's phases, and the next R beside the last
  // users; the RTL's loop_within_16 assertion fails the run if the diagonal loop ever takes more than 16 cycles.
  task automatic test_loop_users();
    watchdog_limit = 600000;
    load_case("loop_users");
    stream_results(result_total - 1, 20, "loop_users");
    check_counters("loop_users");
  endtask

  // wgt_tready held low from inside a packet until the egress is full and the retire engine waits in its output
  // state, and then for 10,000 cycles more. The egress holds 32 beats besides the one on the port, so it fills in
  // the output phase of the second user after the stalled packet when the stall comes before beat 14. The bench
  // allows three user-subbands of the measured pace for that and holds 12,000 cycles beyond, because the retire
  // engine reaches its output state only when that user's next wave retires.
  task automatic test_stall_out();
    int plan_subband [3] = '{0, 1, 2};
    int plan_user [3] = '{1, 0, 0};
    int plan_beat [3] = '{2, 9, 13};
    int previous_subband;
    int previous_user;
    longint pace;
    longint first;
    longint hold_start;
    longint hold_cycles;
    watchdog_limit = 700000;
    load_case("stall_out");
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    for (int s = 0; s < result_total; s++) begin
      queue_set(set_of(s), index_of(30, s), 0, 1023, 1'b1, 1'b1);
      expect_result(s, index_of(30, s));
    end

    // Stall each planned packet; the first stall measures the pace of the unstalled stream
    pace = 0;
    for (int k = 0; k < 3; k++) begin
      previous_subband = plan_user[k] > 0 ? plan_subband[k] : plan_subband[k] - 1;
      previous_user = plan_user[k] > 0 ? plan_user[k] - 1 : served_of(previous_subband) - 1;
      wait_packet(index_of(30, previous_subband), previous_user, 3 * subband_budget, first);
      while (wgt_beat != 0) begin
        @(posedge clk);
      end
      if (find_packet(index_of(30, plan_subband[k]), plan_user[k]) >= 0) begin
        tb_error($sformatf("stall_out: packet of subband %0d user %0d left before its stall was set", plan_subband[k],
                           plan_user[k]));
        continue;
      end
      stall_at_beat = plan_beat[k];
      while (!ready_hold) begin
        @(posedge clk);
        if (abort_run) begin
          return;
        end
      end
      hold_start = cycle;
      if (packet_index[packet_index.size() - 1] != index_of(30, plan_subband[k])
          || packet_user[packet_user.size() - 1] != plan_user[k]) begin
        tb_error($sformatf("stall_out: stall %0d fell in the wrong packet", k));
      end
      if (pace == 0) begin
        pace = packet_start[packet_start.size() - 1] - first;
        note($sformatf("stall_out: %0d cycles between the packets before the first stall", pace));
      end
      hold_cycles = 3 * pace + 12000;
      note($sformatf("stall_out: wgt_tready low after beat %0d of subband %0d user %0d, for %0d cycles", plan_beat[k],
                     plan_subband[k], plan_user[k], hold_cycles));
      wait_until(hold_start + hold_cycles);
      ready_hold = 1'b0;
      note($sformatf("stall_out: wgt_tready released, %0d packets complete, %0d expected still", packet_end.size(),
                     exp_q.size()));
    end
    wait_weights(4 * subband_budget, "stall_out");
    check_counters("stall_out");
  endtask

  // Last subband queued by queue_through; a paired case holds two results a set, the first its own
  int queued_through = -1;

  task automatic queue_through(input int last, input int base, input bit paired);
    while (queued_through < last && queued_through + 1 < (paired ? result_total / 2 : result_total)) begin
      queued_through++;
      queue_set(set_of(paired ? 2 * queued_through : queued_through), index_of(base, queued_through), 0, 1023, 1'b1,
                1'b1);
      expect_result(paired ? 2 * queued_through : queued_through, index_of(base, queued_through));
    end
  endtask

  // Pulse reg_rst_n for a number of reg_clk cycles, checking that the AXI4-Lite outputs fall by the second edge
  task automatic pulse_reg_reset(input int length);
    @(posedge reg_clk);
    reg_rst_n_drive = 1'b0;
    for (int k = 1; k <= length; k++) begin
      @(posedge reg_clk);
      #0.3ns;
      if (k >= 2 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
        tb_error($sformatf("AXI4-Lite ready or valid output high on reg_clk edge %0d of reg_rst_n", k));
      end
    end
    reg_rst_n_drive = 1'b1;
    repeat (6) @(posedge reg_clk);
  endtask

  // After a reg_rst_n, the subband in progress finishes and the core holds, because ENABLE is 0. The subband
  // after it either started before the reset took hold (on its own configuration, or on the one before if the
  // start skipped the copy) and then sends every packet, or it waits for ENABLE and sends none.
  task automatic settle_reg_reset(input int n, input int base, input string what, output bit ran);
    logic [31:0] status;
    int sent;
    longint packets;
    wait_core_idle(2 * subband_budget, what);
    reg_check(REG_CONTROL, 32'h0, {what, ": CONTROL after reg_rst_n"});
    reg_check(REG_SERVED, 32'd8, {what, ": SERVED after reg_rst_n"});
    reg_check(REG_ITERATIONS, 32'd8, {what, ": ITERATIONS after reg_rst_n"});
    reg_check(REG_NOISE_FLOOR, 32'h0, {what, ": NOISE_FLOOR after reg_rst_n"});
    reg_check(REG_DIAG_FLOOR, 32'd12, {what, ": DIAG_FLOOR after reg_rst_n"});
    if (count_packets(index_of(base, n)) != served_of(2 * n)) begin
      tb_error($sformatf("%s: subband %0d in progress sent %0d of %0d packets", what, n,
                         count_packets(index_of(base, n)), served_of(2 * n)));
    end

    // The core must hold with the next set waiting
    packets = packet_start.size();
    repeat (3000) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (packet_start.size() != packets || status[STATUS_CORE_BUSY]) begin
      tb_error($sformatf("%s: core did not hold after reg_rst_n (STATUS 0x%08h)", what, status));
    end
    sent = count_packets(index_of(base, n + 1));
    ran = sent != 0;
    if (ran && sent != served_of(2 * (n + 1))) begin
      tb_error($sformatf("%s: subband %0d sent %0d of %0d packets before ENABLE was set again", what, n + 1, sent,
                         served_of(2 * (n + 1))));
    end
    if (!ran && !status[STATUS_SET_FULL]) begin
      tb_error($sformatf("%s: no set waits for the core after reg_rst_n (STATUS 0x%08h)", what, status));
    end
    if (!ran) begin
      note($sformatf("%s: subband %0d waits for ENABLE", what, n + 1));
    end else if (index_choice[index_of(base, n + 1)] == 2'd2) begin
      note($sformatf("%s: subband %0d started with the copy skipped, on the configuration of subband %0d", what,
                     n + 1, n));
    end else begin
      note($sformatf("%s: subband %0d started before the reset, on its own configuration", what, n + 1));
    end
  endtask

  // Start again after a reg_rst_n from subband next, which may still need its channel packet
  task automatic resume_reg_reset(input int next, input int base, input string what);
    queue_through(next + 1, base, 1'b1);
    write_config(2 * next);
    reg_write(REG_CONTROL, 32'h1);
    while (chan_packets < next + 1) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    write_config(2 * (next + 1));
    note($sformatf("%s: ENABLE set again, subband %0d started", what, next));
  endtask

  // Set ENABLE with a write that lands on the reg_clk edge after reg_rst_n falls, so that a subband start
  // that waits only for ENABLE comes while the reset is low and ENABLE is still 1
  task automatic enable_in_reset(input string what);
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_awaddr_drive = REG_CONTROL;
    cfg_awvalid_drive = 1'b1;
    cfg_wdata_drive = 32'h1;
    cfg_wvalid_drive = 1'b1;
    cfg_bready_drive = 1'b1;
    @(posedge reg_clk);
    if (!(cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready)) begin
      tb_error($sformatf("%s: write of ENABLE not taken on the edge before reg_rst_n", what));
    end
    #(DRIVE_SKEW);
    cfg_awvalid_drive = 1'b0;
    cfg_wvalid_drive = 1'b0;
    reg_rst_n_drive = 1'b0;
    note($sformatf("%s: ENABLE written on the edge after reg_rst_n falls", what));
    repeat (20) @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_bready_drive = 1'b0;
    reg_rst_n_drive = 1'b1;
    repeat (6) @(posedge reg_clk);
  endtask

  // reg_rst_n timed to the last user's Q. Three served users, and three configurations taken in turn, so that the
  // configuration of the subband before and the one two before differ in every weight. The bench cannot see the
  // next R's start, so trials 0 to 4 pulse reg_rst_n at another offset from a weight packet of the subband in
  // progress. The offsets span the last user's Q and the next subband's start in the one-user schedule (from
  // the packet of user 1 to that of user 2, after which the next subband starts within a few cycles) and in
  // the two-user one (the last user starts once user 0 has sent its packet). Trials 5 to 7 pin the start to
  // the reset instead: ENABLE is cleared while the subband runs and set again with the reset (enable_in_reset),
  // at two offsets where the two-user schedule has ended the last user's Q, and last from idle, where today's
  // one-user schedule starts the next subband with the copy skipped. A trial whose next subband starts uses two
  // sets, so with two users in flight the ten sets of the case run out before the last trials.
  task automatic test_reg_reset();
    int kind [8] = '{0, 0, 0, 0, 0, 1, 1, 2};
    int anchor_user [8] = '{0, 0, 0, 1, 2, 0, 1, 0};
    int anchor_offset [8] = '{0, 2000, 4000, 500, 0, 4000, 0, 0};
    int base;
    int n;
    bit ran;
    longint anchor;
    string what;
    watchdog_limit = 900000;
    base = 40;
    load_case("reg_reset");
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    queue_through(1, base, 1'b1);
    while (chan_packets < 1) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    write_config(2);
    n = 0;
    for (int t = 0; t < 8; t++) begin
      what = $sformatf("reg_reset trial %0d", t);
      allow_other(index_of(base, n + 1), 2 * (n + 1) + 1);
      wait_packet(index_of(base, n), kind[t] == 1 ? 0 : anchor_user[t], 2 * subband_budget, anchor);
      if (kind[t] != 0) begin
        reg_write(REG_CONTROL, 32'h0);
      end
      if (kind[t] == 1) begin
        wait_packet(index_of(base, n), anchor_user[t], 2 * subband_budget, anchor);
      end
      case (kind[t])
        0: begin
          wait_until(anchor + anchor_offset[t]);
          note($sformatf("%s: reg_rst_n %0d cycles after the packet of subband %0d user %0d", what, cycle - anchor,
                         n, anchor_user[t]));
          pulse_reg_reset(20);
        end
        1: begin
          wait_until(anchor + anchor_offset[t]);
          note($sformatf("%s: %0d cycles after the packet of subband %0d user %0d, with ENABLE 0", what,
                         cycle - anchor, n, anchor_user[t]));
          enable_in_reset(what);
        end
        default: begin
          wait_core_idle(2 * subband_budget, what);
          reg_check(REG_STATUS, 32'h8, {what, ": STATUS with the next set held"});
          enable_in_reset(what);
        end
      endcase
      settle_reg_reset(n, base, what, ran);
      if (kind[t] == 2 && !ran) begin
        tb_error($sformatf("%s: subband %0d did not start, though ENABLE was 1 with its set full", what, n + 1));
      end
      n += ran ? 2 : 1;
      if (t == 7) begin
        break;
      end

      // Stop before resuming when no set is left for the next trial, because the resume waits for its packet
      if (n + 1 >= result_total / 2) begin
        note($sformatf("%s: channel sets used up, %0d later trials left out", what, 7 - t));
        break;
      end
      resume_reg_reset(n, base, what);
      if (abort_run) begin
        return;
      end
    end
    drop_expected("reg_reset");
    check_counters("reg_reset");
  endtask

  // A short packet and a packet with its first beat missing while the last two users of a subband run, with no
  // set full behind them. The short packet is discarded and counted, and the beats without a first beat are
  // dropped and not counted; the interface gives no weights for either, so neither may start R on the set in
  // use or repeat its packets. Each trial starts the pair at another offset from a weight packet of the
  // subband, between the packet of user 0 and that of user 2, and changes their order. With two users in flight
  // the packet of user 2 follows that of user 1 by about 3,300 cycles, and the pair takes about 1,700 cycles to
  // enter, so the last trial starts 1,000 cycles after the packet of user 1.
  task automatic test_short_late();
    int anchor_user [4] = '{0, 0, 1, 1};
    int anchor_offset [4] = '{0, 5000, 0, 1000};
    bit short_first [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    int base;
    int n;
    int spare;
    longint anchor;
    longint ended;
    longint firsts;
    logic [31:0] status;
    string what;
    watchdog_limit = 600000;
    base = 60;
    load_case("short_late");
    write_config(0);
    reg_write(REG_CONTROL, 32'h3);
    queue_set(set_of(0), index_of(base, 0), 0, 1023, 1'b1, 1'b1);
    expect_result(0, index_of(base, 0));
    for (int t = 0; t < 4; t++) begin
      what = $sformatf("short_late trial %0d", t);
      n = t;
      spare = (t + 2) % result_total;
      wait_packet(index_of(base, n), anchor_user[t], 2 * subband_budget, anchor);
      wait_until(anchor + anchor_offset[t]);
      if (!short_first[t]) begin
        queue_set(set_of(spare), 7'd0, 1, 1023, 1'b0, 1'b1);
      end
      queue_set(set_of(spare), index_of(base + 20, t), 0, 599, 1'b1, 1'b1);
      if (short_first[t]) begin
        queue_set(set_of(spare), 7'd0, 1, 1023, 1'b0, 1'b1);
      end
      queue_set(set_of(n + 1), index_of(base, n + 1), 0, 1023, 1'b1, 1'b1);
      expect_result(n + 1, index_of(base, n + 1));
      note($sformatf("%s: %s, %0d cycles after the packet of subband %0d user %0d", what,
                     short_first[t] ? "short packet, then one without its first beat"
                                    : "packet without its first beat, then a short one",
                     cycle - anchor, n, anchor_user[t]));

      // Count the discarded packet as soon as it ends
      firsts = chan_packets;
      while (chan_packets < firsts + (short_first[t] ? 1 : 2)) begin
        @(posedge clk);
      end
      ended = cycle;
      seen_short++;
      repeat (60) @(posedge clk);
      reg_check(REG_SHORT_COUNT, 32'(seen_short), {what, ": SHORT_COUNT after the short packet"});
      reg_read(REG_STATUS, status);
      if (status[STATUS_SET_FULL]) begin
        tb_error($sformatf("%s: SET_FULL with only a discarded set behind the subband (STATUS 0x%08h)", what, status));
      end
      if (find_packet(index_of(base, n), served_of(n) - 1) >= 0) begin
        tb_error($sformatf("%s: the short packet ended after the last packet of subband %0d", what, n));
      end
      note($sformatf("%s: short packet ended at cycle %0d, %0d packets of subband %0d sent by then", what, ended,
                     count_packets(index_of(base, n)), n));
      while (chan_packets < firsts + 3) begin
        @(posedge clk);
      end
    end
    wait_weights(3 * subband_budget, "short_late");
    check_counters("short_late");
  endtask

  // MBIST_RUN loaded at the next R's start, with the next set full. The bench pauses the TAP in Pause-IR and
  // ends the instruction at an offset from a weight packet of the subband in progress: just after the last
  // packet, where the one-user schedule starts the next subband, just before it (the last pace of the subband
  // ahead of that packet), inside the next R, and in the two-user window after user 0's packet. It counts the
  // packets that still leave and the cycles until STATUS.TEST_HOLD, and holds both to the interface (Memory
  // BIST): the core finishes the user-subbands in flight and egress its open packet, ingress takes no new
  // packet, and the hold takes at most a user-subband, the rest of a channel packet and the draining.
  task automatic test_mbist_next();
    int anchor_user [4] = '{2, 0, 1, 2};
    int anchor_offset [4] = '{0, 2000, -300, 1000};
    int base;
    int n;
    int after;
    longint anchor;
    longint previous;
    longint target;
    longint load;
    longint held;
    longint span;
    longint bound;
    logic [31:0] status;
    logic [15:0] mbist;
    string what;
    watchdog_limit = 600000;
    base = 80;
    load_case("mbist_next");
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    queue_through(1, base, 1'b0);
    n = 0;
    for (int t = 0; t < 4; t++) begin
      what = $sformatf("mbist_next trial %0d", t);

      // Take the first user-subband's span, R included, as the longest a user-subband can take
      wait_packet(index_of(base, n), 0, 2 * subband_budget, anchor);
      span = anchor - chan_packet_done[n];
      bound = span + 1024 + 300;
      tap_ir_to_pause(IR_MBIST_RUN);
      if (anchor_offset[t] < 0) begin
        wait_packet(index_of(base, n), anchor_user[t] - 1, 2 * subband_budget, previous);
        wait_packet(index_of(base, n), anchor_user[t], 2 * subband_budget, anchor);
        target = anchor + (anchor - previous) + anchor_offset[t];
      end else begin
        wait_packet(index_of(base, n), anchor_user[t], 2 * subband_budget, anchor);
        target = anchor + anchor_offset[t];
      end
      if (chan_packets != n + 2) begin
        tb_error($sformatf("%s: next set not full at the load (%0d channel packets)", what, chan_packets));
      end
      while (cycle < target) begin
        tap_move(1'b0);
      end
      tap_pause_to_update();
      load = tap_update_cycle;
      note($sformatf("%s: MBIST_RUN loaded %0d cycles after the packet of subband %0d user %0d", what, load - anchor,
                     n, anchor_user[t]));

      // Ingress must not open for a new packet once the request has passed its synchronizer
      wait_until(load + 20);
      ingress_closed = 1'b1;

      // Wait for the hold and count the packets sent after the load
      held = -1;
      while (held < 0) begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_TEST_HOLD]) begin
          held = cycle;
        end else if (cycle - load > 3 * subband_budget) begin
          tb_error($sformatf("%s: no TEST_HOLD within %0d cycles", what, 3 * subband_budget));
          return;
        end else begin
          repeat (16) @(posedge reg_clk);
        end
      end
      hold_expected = 1'b1;
      after = 0;
      foreach (packet_start[i]) begin
        after += int'(packet_start[i] > load);
      end
      note($sformatf("%s: TEST_HOLD after %0d cycles, %0d weight packets began after the load (bound %0d cycles)",
                     what, held - load, after, bound));
      if (after > MBIST_USER_SUBBANDS) begin
        tb_error($sformatf("%s: %0d weight packets began after MBIST_RUN, the interface lets the core finish %0d",
                           what, after, MBIST_USER_SUBBANDS));
      end
      if (held - load > bound) begin
        tb_error($sformatf("%s: hold took %0d cycles, over a user-subband (%0d), a channel packet and the draining",
                           what, held - load, span));
      end
      if (wgt_beat != 0) begin
        tb_error($sformatf("%s: core held with a weight packet open", what));
      end

      // Let March C- run, then read the status, which ends MBIST_RUN and restarts the core
      repeat (3200) @(posedge clk);
      hold_expected = 1'b0;
      ingress_closed = 1'b0;
      drop_expected(what);
      tap_read_mbist(mbist);
      if (mbist !== 16'h1000) begin
        tb_error($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x1000", what, mbist));
      end
      seen_subbands = 0;
      seen_zero = 0;
      seen_pivots = 0;
      seen_short = 0;

      // Go on after the restart with the set after the two that were lost
      n += 2;
      queued_through = n - 1;
      queue_through(t < 3 ? n + 1 : n, base, 1'b0);
    end
    wait_weights(2 * subband_budget, "mbist_next");
    check_counters("mbist_next");
  endtask

  // A channel packet offered while MBIST holds the core must wait and be taken after the restart, because
  // ingress takes no new packet during the hold and no port may take a transfer while the logic behind it is
  // in reset. The core is idle with both sets free, so ingress is ready as soon as the hold ends.
  task automatic test_mbist_restart();
    logic [31:0] status;
    logic [15:0] mbist;
    longint start;
    watchdog_limit = 200000;
    load_case("mbist_next");
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    tap_load_ir(IR_MBIST_RUN);
    note("mbist_restart: MBIST_RUN loaded with the core idle");
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_TEST_HOLD]) begin
        break;
      end
      if (cycle - start > 20000) begin
        tb_error("mbist_restart: no TEST_HOLD");
        return;
      end
      repeat (16) @(posedge reg_clk);
    end
    hold_expected = 1'b1;
    no_new_packet = 1'b1;
    queue_set(set_of(0), index_of(90, 0), 0, 1023, 1'b1, 1'b1);
    expect_result(0, index_of(90, 0));
    note("mbist_restart: channel packet offered during the hold");
    repeat (3200) @(posedge clk);
    hold_expected = 1'b0;
    no_new_packet = 1'b0;
    tap_read_mbist(mbist);
    if (mbist !== 16'h1000) begin
      tb_error($sformatf("mbist_restart: MBIST_STATUS 0x%04h, expected 0x1000", mbist));
    end
    note("mbist_restart: MBIST_RUN ended, core restarted");
    wait_weights(60000, "mbist_restart");
    if (chan_accepted != 1024 || chan_packets != 1) begin
      tb_error($sformatf("mbist_restart: %0d beats and %0d packets taken, expected one whole packet", chan_accepted,
                         chan_packets));
    end
    check_counters("mbist_restart");
  endtask

  // rst_n returns the shadow configuration to the registers' reset values. Two subbands on configuration B fill
  // both shadow banks before the pulse. The first set after it is left waiting with ENABLE 0 and configuration C
  // written, and ENABLE is then set on the edge after reg_rst_n falls, so that the start skips the copy. The
  // subband must run on the reset values (SERVED 8, ITERATIONS 8, NOISE_FLOOR 0, DIAG_FLOOR 12): eight packets
  // with their weights and no ninth. A start on configuration C means that the copy was taken, and the run fails,
  // because it then tests nothing of the shadows.
  task automatic test_reset_shadow();
    logic [31:0] status;
    logic [6:0] index;
    longint accepted;
    watchdog_limit = 400000;
    load_case("reset_shadow");
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    for (int s = 0; s < 2; s++) begin
      queue_set(set_of(s), index_of(100, s), 0, 1023, 1'b1, 1'b1);
      expect_result(s, index_of(100, s));
    end
    wait_weights(3 * subband_budget, "reset_shadow");
    check_counters("reset_shadow before rst_n");

    // Pulse rst_n with the core idle and ENABLE 0
    reg_write(REG_CONTROL, 32'h0);
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n_drive = 1'b0;
    repeat (20) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CORE_RESET]) begin
      tb_error($sformatf("reset_shadow: STATUS 0x%08h while rst_n is low", status));
    end
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n_drive = 1'b1;
    repeat (10) @(posedge clk);
    seen_subbands = 0;
    seen_zero = 0;
    seen_pivots = 0;
    seen_short = 0;
    note("reset_shadow: rst_n pulsed after two subbands on configuration B");

    // Fill a set with configuration C in the registers. Ingress opens only with ENABLE 1, and a packet that has
    // started is taken to its end, so ENABLE is cleared once the first beats are in.
    write_config(3);
    index = index_of(100, 2);
    accepted = chan_accepted;
    queue_set(set_of(2), index, 0, 1023, 1'b1, 1'b1);
    expect_result(2, index);
    allow_other(index, 3);
    reg_write(REG_CONTROL, 32'h1);
    while (chan_accepted < accepted + 64) begin
      @(posedge clk);
    end
    reg_write(REG_CONTROL, 32'h0);
    while (chan_packets < 3) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    reg_check(REG_STATUS, 32'h8, "reset_shadow: STATUS with the set held");

    // Start inside the reg_rst_n window
    enable_in_reset("reset_shadow");
    wait_weights(2 * subband_budget, "reset_shadow");
    if (index_choice[index] == 2'd1) begin
      note("reset_shadow: subband started with the copy skipped, on the reset values");
    end else begin
      tb_error("reset_shadow: subband ran on configuration C, so the start took the copy and the shadows' reset went untested");
    end
    wait_core_idle(subband_budget, "reset_shadow");
    reg_check(REG_CONTROL, 32'h0, "reset_shadow: CONTROL after reg_rst_n");
    reg_check(REG_SERVED, 32'd8, "reset_shadow: SERVED after reg_rst_n");
    check_counters("reset_shadow");
  endtask

  // Seven channel sets back to back with eight served users and the default configuration (case throughput).
  // The steady-state figure is the mean interval between subband completions per served user, leaving out the
  // first interval (pipeline fill) and the last (no next R beside its last users). It must lie within 1% of the
  // cycle model's figure for the same subbands and window, which the case holds in steady.hex.
  localparam int STEADY_TOLERANCE_PERCENT = 1;

  // The interface's throughput at LANES 3: at most 9,060 cycles a user-subband over the steady window
  localparam int STEADY_MOST_CYCLES = 9060;

  task automatic test_throughput();
    logic [31:0] value;
    logic [31:0] steady [3];
    int lanes;
    int served;
    int subbands;
    longint done [$];
    longint window;
    longint model_window;
    longint user_subbands;
    real measured;
    real expected;
    watchdog_limit = 900000;
    load_case("throughput");
    steady = '{default: 32'hFFFF_FFFF};
    $readmemh("tests/cases/throughput/steady.hex", steady);
    reg_read(REG_CAPABILITY, value);
    lanes = int'(value[3:0]);
    served = served_of(0);
    subbands = result_total;
    model_window = longint'(steady[1]);
    user_subbands = longint'(subbands - 3) * longint'(served);
    if (subbands < 5 || steady[2] == 32'hFFFF_FFFF || longint'(steady[2]) != user_subbands) begin
      tb_error($sformatf("throughput: steady.hex holds %0d user-subbands, the case's %0d subbands give %0d",
                         steady[2], subbands, user_subbands));
      return;
    end
    if (int'(steady[0]) != lanes) begin
      tb_error($sformatf("throughput: the model's figure is for %0d lanes, CAPABILITY gives %0d", steady[0], lanes));
      return;
    end

    // Stream every set, then take each subband's last packet
    write_config(0);
    for (int s = 0; s < subbands; s++) begin
      queue_set(set_of(s), index_of(110, s), 0, 1023, 1'b1, 1'b1);
      expect_result(s, index_of(110, s));
    end
    reg_write(REG_CONTROL, 32'h1);
    note($sformatf("throughput: streaming %0d subbands", subbands));
    wait_weights(longint'(subbands + 1) * subband_budget, "throughput");
    if (packet_end.size() != subbands * served) begin
      tb_error($sformatf("throughput: %0d weight packets, expected %0d", packet_end.size(), subbands * served));
      return;
    end
    for (int s = 0; s < subbands; s++) begin
      done.push_back(packet_end[(s + 1) * served - 1]);
      note($sformatf("throughput: subband %0d weights complete at cycle %0d", s, done[s]));
    end
    for (int s = 1; s < subbands; s++) begin
      note($sformatf("throughput: subbands %0d to %0d, %0d cycles, %0.1f a user-subband", s - 1, s,
                     done[s] - done[s - 1], real'(done[s] - done[s - 1]) / real'(served)));
    end

    // Compare the window with the model's
    window = done[subbands - 2] - done[1];
    measured = real'(window) / real'(user_subbands);
    expected = real'(model_window) / real'(user_subbands);
    note($sformatf("throughput: %0.1f cycles per user-subband over subbands 2 to %0d at %0d lanes", measured,
                   subbands - 2, lanes));
    note($sformatf("throughput: model %0.1f, difference %0.2f%%", expected, 100.0 * (measured / expected - 1.0)));
    if (100 * (window > model_window ? window - model_window : model_window - window)
        > STEADY_TOLERANCE_PERCENT * model_window) begin
      tb_error($sformatf("throughput: %0.1f cycles per user-subband, more than %0d%% from the model's %0.1f", measured,
                         STEADY_TOLERANCE_PERCENT, expected));
    end
    if (lanes == 3 && window > longint'(STEADY_MOST_CYCLES) * user_subbands) begin
      tb_error($sformatf("throughput: %0.1f cycles per user-subband, over the interface's %0d", measured,
                         STEADY_MOST_CYCLES));
    end
    check_counters("throughput");
  endtask

  // The last served user of the first two subbands has no channel. The weight stream is held from before the
  // first packet of each of them, so that the first two packets fill the egress and the zero packet waits for
  // wgt_tready. The next subband's R and its first user then run while the zero user cannot end, as far as the
  // phase rule lets a younger user go, and that user measures the exponent of a Gram diagonal at a power of two
  // (see the case). Once the hold ends, the next user starts in the context that the zero user leaves and must
  // run on its own subband's set and configuration. The hold is longer than an R and a user-subband together.
  localparam longint ZERO_HOLD_CYCLES = 80000;

  task automatic test_zero_hold();
    longint start;
    watchdog_limit = 500000;
    load_case("zero_hold");
    ready_hold = 1'b1;
    fork
      stream_results(result_total - 1, 125, "zero_hold");
      begin
        for (int s = 0; s < 2; s++) begin
          start = cycle;
          ready_hold = 1'b1;
          note($sformatf("zero_hold: wgt_tready held low before the first packet of subband %0d", s));
          wait_until(start + ZERO_HOLD_CYCLES);
          if (packet_start.size() != 3 * s) begin
            tb_error($sformatf("zero_hold: %0d weight packets begun during hold %0d, expected %0d", packet_start.size(),
                               s, 3 * s));
          end
          ready_hold = 1'b0;
          note($sformatf("zero_hold: wgt_tready released, %0d packets begun", packet_start.size()));
          while (packet_end.size() < 3 * (s + 1) && !abort_run) begin
            @(posedge clk);
          end
        end
      end
    join
    check_counters("zero_hold");
  endtask

  // R starts on the edge after the sequencer sees set_full, and ingress writes the headroom of slot 15, the
  // packet's last user, one edge later. Three starts are timed so: the first subband after ENABLE, with the core
  // idle; subband 2, whose packet is held back until subband 1 has sent the packet of user 6, so that the
  // sequencer waits for the set while the other context runs user 7; and subband 3, sent once the core has gone
  // idle again. Subband 1 follows subband 0 back to back. Every weight packet must match the model, and the
  // probe checks each read of the headroom copy, the subband index and the channel macros against the cycle of
  // its write by ingress.
  task automatic test_late_headroom();
    int base;
    int served;
    bit found;
    longint start;
    watchdog_limit = 500000;
    base = 70;
`ifdef INGRESS_PROBE
    probe.active = 1'b1;
`else
    note("late_headroom: built without the ingress probe, so the start cycles and reads are not checked");
`endif
    load_case("late_headroom");
    served = served_of(0);
    write_config(0);
    reg_write(REG_CONTROL, 32'h1);
    note("late_headroom: configuration and ENABLE written, streaming subbands 0 and 1");
    for (int s = 0; s < 2; s++) begin
      queue_set(set_of(s), index_of(base, s), 0, 1023, 1'b1, 1'b1);
      expect_result(s, index_of(base, s));
    end

    // Hold subband 2 back until the sequencer waits for its set beside the last user of subband 1
    wait_packet(index_of(base, 1), served - 2, 3 * subband_budget, start);
    queue_set(set_of(2), index_of(base, 2), 0, 1023, 1'b1, 1'b1);
    expect_result(2, index_of(base, 2));
    note($sformatf("late_headroom: subband 2 sent after the packet of subband 1 user %0d", served - 2));

    // Send subband 3 to an idle core
    wait_packet(index_of(base, 2), served - 1, 2 * subband_budget, start);
    wait_core_idle(subband_budget, "late_headroom");
    queue_set(set_of(3), index_of(base, 3), 0, 1023, 1'b1, 1'b1);
    expect_result(3, index_of(base, 3));
    note("late_headroom: subband 3 sent to the idle core");
    wait_weights(3 * subband_budget, "late_headroom");

`ifdef INGRESS_PROBE
    // Each timed start must copy on the edge after set_full rises
    foreach (probe.started_index[i]) begin
      note($sformatf("late_headroom: R of subband %0d copied the set at set_full + %0d",
                     int'(probe.started_index[i]) - base, probe.started_wait[i]));
    end
    for (int s = 0; s < 4; s++) begin
      found = 1'b0;
      foreach (probe.started_index[i]) begin
        if (probe.started_index[i] == index_of(base, s)) begin
          found = 1'b1;
          if (s != 1 && probe.started_wait[i] != 1) begin
            tb_error($sformatf("late_headroom: R of subband %0d started %0d cycles after set_full, not on the next cycle",
                               s, probe.started_wait[i]));
          end
        end
      end
      if (!found) begin
        tb_error($sformatf("late_headroom: the probe saw no start of subband %0d", s));
      end
    end
    probe.close_all();
`endif
    check_counters("late_headroom");
  endtask

  // Run the test named on the command line
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clamp_floor";
    end
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    initial_reset();
    case (test_name)
      "clamp_floor": test_clamp_floor();
      "clamp_lone":  test_clamp_lone();
      "loop_users":  test_loop_users();
      "stall_out":   test_stall_out();
      "reg_reset":   test_reg_reset();
      "short_late":  test_short_late();
      "mbist_next":  test_mbist_next();
      "mbist_restart": test_mbist_restart();
      "reset_shadow":  test_reset_shadow();
      "throughput":    test_throughput();
      "zero_hold":     test_zero_hold();
      "late_headroom": test_late_headroom();
      default:       tb_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (200) @(posedge clk);
    if (exp_q.size() != 0 || wgt_beat != 0) begin
      tb_error($sformatf("%0d weight packets outstanding at the end", exp_q.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
