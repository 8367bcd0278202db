// Lane count testbench
`ifndef LANES_BUILD
`define LANES_BUILD 3
`endif

module lanes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dottyback_tb_pkg::*;

  localparam int LANES = `LANES_BUILD;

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

  dottyback #(.LANES(LANES)) dut (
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
  longint watchdog_limit = 2000000;
  longint subband_budget = 200000;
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
  localparam int MAX_RESULTS = 10;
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
        abort_run = 1'b1;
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
  longint chan_packets = 0;

  task automatic queue_set(input int set, input logic [6:0] index);
    channel_beat_t beat;
    for (int b = 0; b < 1024; b++) begin
      beat.data = case_chan[set * 1024 + b];
      beat.user = (b == 0) ? {index, 1'b1} : 8'h00;
      beat.last = b == 1023;
      chan_q.push_back(beat);
    end
  endtask

  task automatic chan_step();
    channel_beat_t beat;
    if (chan_tvalid && chan_tready) begin
      chan_packets += longint'(chan_tlast);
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

  typedef struct packed {
    logic [7:0] result;
    logic [3:0] user;
    logic [6:0] index;
  } expected_t;

  expected_t exp_q [$];
  expected_t wgt_current;
  bit wgt_open = 1'b0;
  int wgt_beat = 0;
  logic [63:0] got_data [16];
  logic [7:0] got_user [16];

  // Every packet received
  longint packet_end [$];
  int packet_user [$];
  logic [6:0] packet_index [$];
  int packets_right = 0;
  int packets_wrong = 0;

  // Counts that the weight stream showed
  int seen_subbands = 0;
  int seen_zero = 0;
  int seen_pivots = 0;
  logic [6:0] seen_last_subband = '0;

  function automatic string packet_text(int result, int user, logic [6:0] index);
    return $sformatf("%s result %0d (set %0d, SERVED %0d, ITERATIONS %0d, NOISE_FLOOR 0x%08h, DIAG_FLOOR %0d) user %0d, subband index %0d",
                     case_name, result, set_of(result), served_of(result), result_field(result, 2),
                     result_field(result, 3), result_field(result, 4), user, index);
  endfunction

  // Compare every weight part of a packet and its flags
  task automatic judge_packet();
    int result;
    int user;
    int packet;
    int parts;
    int first_beat;
    logic [7:0] flags;
    logic [7:0] user_0;
    result = int'(wgt_current.result);
    user = int'(wgt_current.user);
    packet = result_first[result] + user;
    flags = case_flags[packet];
    parts = 0;
    first_beat = -1;
    for (int b = 0; b < 16; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (got_data[b][16 * p +: 16] !== case_wgt[packet * 16 + b][16 * p +: 16]) begin
          parts++;
          if (first_beat < 0) begin
            first_beat = b;
          end
        end
      end
    end
    user_0 = {2'b00, flags[1], flags[0], 3'(user), 1'b1};
    if (parts != 0) begin
      tb_error($sformatf("%s: %0d of 64 weight parts differ, first on beat %0d: wgt_tdata 0x%016h, expected 0x%016h",
                         packet_text(result, user, wgt_current.index), parts, first_beat, got_data[first_beat],
                         case_wgt[packet * 16 + first_beat]));
    end
    if (got_user[0] !== user_0 || got_user[1] !== {wgt_current.index, 1'b0}) begin
      tb_error($sformatf("%s: tuser 0x%02h 0x%02h, expected 0x%02h 0x%02h (clamp flag %0b, zero flag %0b)",
                         packet_text(result, user, wgt_current.index), got_user[0], got_user[1], user_0,
                         {wgt_current.index, 1'b0}, flags[0], flags[1]));
    end
    if (parts == 0 && got_user[0] === user_0 && got_user[1] === {wgt_current.index, 1'b0}) begin
      packets_right++;
    end else begin
      packets_wrong++;
    end
    seen_zero += int'(flags[1]);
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
    if (wgt_tvalid !== 1'b1 || wgt_tready !== 1'b1) begin
      return;
    end
    if (wgt_beat == 0) begin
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
    wgt_tready <= 1'b1;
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
  weight_no_gap: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      wgt_tvalid && wgt_tready && !wgt_tlast |=> wgt_tvalid)
    else tb_error("wgt_tvalid dropped inside a weight packet");

  weight_known: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      !$isunknown({chan_tready, wgt_tvalid}) && (!wgt_tvalid || !$isunknown({wgt_tdata, wgt_tuser, wgt_tlast})))
    else tb_error("unknown value on a stream output");

  // Result slots read by a row of a solve. The retire engine rounds a row again from its result slots when the
  // row's bit length shows growth, so every later read of a lane's slot within the row must find the value of
  // the first. A slot released early and written by another wave in between shows as a changed value.
  localparam int RT_SOLVE_STATE = 6;

  bit         row_read [LANES][2];
  logic [79:0] row_value [LANES][2];
  int         solve_rounds = 0;
  int         solve_rereads = 0;

  logic [79:0] slot_value [LANES][2];

  for (genvar l = 0; l < LANES; l++) begin : slot_view
    for (genvar s = 0; s < 2; s++) begin : slot
      assign slot_value[l][s] = {dut.u_lanes.u_lane[l].u_mac.result_re[s], dut.u_lanes.u_lane[l].u_mac.result_im[s]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || int'(dut.u_seq.rt_state) != RT_SOLVE_STATE) begin
      row_read = '{default: 1'b0};
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.lane_round[l] === 1'b1) begin
          automatic int s = int'(dut.lane_round_slot[l]);
          solve_rounds++;
          if (row_read[l][s]) begin
            solve_rereads++;
            if (slot_value[l][s] !== row_value[l][s]) begin
              tb_error($sformatf("row of a solve rounds lane %0d slot %0d again after another wave wrote it", l, s));
            end
          end
          row_read[l][s] = 1'b1;
          row_value[l][s] = slot_value[l][s];
        end
      end
    end
  end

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

  always @(posedge tck) begin
    #2ns;
    trst_n = trst_n_drive;
  end

  // Drive from the test thread a little after the edge, so no flop sees the change on that edge
  localparam realtime DRIVE_SKEW = 0.1ns;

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

  task automatic initial_reset();
    rst_n_drive = 1'b0;
    reg_rst_n_drive = 1'b0;
    trst_n_drive = 1'b0;
    repeat (60) @(posedge clk);
    trst_n_drive = 1'b1;
    rst_n_drive = 1'b1;
    reg_rst_n_drive = 1'b1;
    repeat (8) @(posedge reg_clk);
    checks_on = 1'b1;
    note("resets released");
  endtask

  // Check the lane count of the build, then enable the core and clear the counters
  task automatic start_core();
    logic [31:0] capability;
    reg_read(REG_CAPABILITY, capability);
    if (int'(capability[3:0]) != LANES) begin
      tb_error($sformatf("CAPABILITY gives %0d lanes, the build asks for %0d", capability[3:0], LANES));
    end
    note($sformatf("test %s on %0d lanes", test_name, capability[3:0]));
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_COMMAND, 32'h1);
  endtask

  function automatic logic [6:0] index_of(input int base, input int subband);
    return 7'((base + subband) % 128);
  endfunction

  function automatic longint find_packet(input logic [6:0] index, input int user);
    foreach (packet_index[i]) begin
      if (packet_index[i] == index && packet_user[i] == user && i < packet_end.size()) begin
        return packet_end[i];
      end
    end
    return -1;
  endfunction

  // Wait for the last beat of a packet
  task automatic wait_packet(input logic [6:0] index, input int user, input longint timeout);
    longint begin_cycle;
    begin_cycle = cycle;
    while (find_packet(index, user) < 0) begin
      @(posedge clk);
      if (abort_run || cycle - begin_cycle > timeout) begin
        tb_error($sformatf("no weight packet of subband index %0d user %0d within %0d cycles", index, user, timeout));
        return;
      end
    end
  endtask

  task automatic wait_weights(input longint timeout);
    longint start;
    start = cycle;
    while (exp_q.size() > 0 || wgt_beat != 0) begin
      @(posedge clk);
      if (abort_run) begin
        return;
      end
      if (cycle - start > timeout) begin
        tb_error($sformatf("%0d weight packets still missing after %0d cycles", exp_q.size(), timeout));
        exp_q.delete();
        return;
      end
    end
  endtask

  task automatic expect_result(input int result, input logic [6:0] index);
    expected_t packet;
    for (int user = 0; user < served_of(result); user++) begin
      packet.result = 8'(result);
      packet.user = 4'(user);
      packet.index = index;
      exp_q.push_back(packet);
    end
  endtask

  // Send each channel set only once the last weight packet of the subband before has left, so that the two
  // users in flight are those of one subband and nothing runs beside them
  task automatic run_paced(input int base);
    write_config(0);
    start_core();
    for (int s = 0; s < result_total; s++) begin
      if (s > 0) begin
        wait_packet(index_of(base, s - 1), served_of(s - 1) - 1, 2 * subband_budget);
        write_config(s);
      end
      queue_set(set_of(s), index_of(base, s));
      expect_result(s, index_of(base, s));
      note($sformatf("%s: subband %0d sent", case_name, s));
    end
    wait_weights(2 * subband_budget);
  endtask

  // Send every channel set at once, so that the next packet arrives while a subband runs. The next subband's
  // configuration is written once the subband two before has sent its last packet: by then the subband before
  // has copied its own, and the next has not yet started.
  task automatic run_streamed(input int base);
    write_config(0);
    start_core();
    for (int s = 0; s < result_total; s++) begin
      queue_set(set_of(s), index_of(base, s));
      expect_result(s, index_of(base, s));
    end
    while (chan_packets < 1) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (result_total > 1) begin
      write_config(1);
    end
    for (int s = 2; s < result_total; s++) begin
      wait_packet(index_of(base, s - 2), served_of(s - 2) - 1, 2 * subband_budget);
      write_config(s);
      note($sformatf("%s: subband %0d sent, configuration of subband %0d written (SERVED %0d)", case_name, s - 2, s,
                     served_of(s)));
    end
    wait_weights(longint'(result_total + 1) * subband_budget);
  endtask

  // Compare the counters with what the weight stream showed
  task automatic check_counters();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CORE_BUSY] || cycle - start > subband_budget) begin
        break;
      end
      repeat (32) @(posedge reg_clk);
    end
    if (status[STATUS_CORE_BUSY]) begin
      tb_error($sformatf("core still busy (STATUS 0x%08h)", status));
    end
    reg_check(REG_SUBBAND_COUNT, 32'(seen_subbands), "SUBBAND_COUNT");
    reg_check(REG_ZERO_COUNT, 32'(seen_zero), "ZERO_COUNT");
    reg_check(REG_PIVOT_COUNT, 32'(seen_pivots), "PIVOT_COUNT");
    reg_check(REG_SHORT_COUNT, 32'd0, "SHORT_COUNT");
    reg_check(REG_LAST_SUBBAND, 32'(seen_last_subband), "LAST_SUBBAND");
    note($sformatf("counters: %0d subbands, %0d zero, %0d clamped pivots", seen_subbands, seen_zero, seen_pivots));
  endtask

  // Run the test named on the command line
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gauss";
    end
    note($sformatf("test %s, %0d lanes, clk period %0.4f ns", test_name, LANES, period_ns));
    initial_reset();
    case (test_name)
      "gauss": begin
        load_case("lanes_gauss");
        run_paced(40);
      end
      "crosspol": begin
        load_case("lanes_crosspol");
        run_paced(60);
      end
      "overlap": begin
        load_case("lanes_overlap");
        run_streamed(80);
      end
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase
    if (!abort_run) begin
      check_counters();
    end
    repeat (200) @(posedge clk);
    if (exp_q.size() != 0 || wgt_beat != 0) begin
      tb_error($sformatf("%0d weight packets outstanding at the end", exp_q.size()));
    end
    note($sformatf("%0d packets right, %0d wrong; %0d rounds of solve rows, %0d of them a second read of a slot",
                   packets_right, packets_wrong, solve_rounds, solve_rereads));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
