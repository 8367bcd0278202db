// Core reset length testbench
module reset_length_tb;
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
  logic [3:0] cfg_wstrb = 4'hF;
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
  int errors = 0;
  bit abort_run = 1'b0;
  bit checks_on = 1'b0;
  bit pulse_phase = 1'b0;
  longint cycle = 0;
  longint watchdog_limit = 2000000;
  longint subband_budget = 150000;
  real period_ns = 1.0172;

  // Length of every rst_n assertion in clk edges, and the pulses in mid-run, placed in cycles before the first
  // weight beat of the run from power-up
  int reset_edges = 8;
  int pulse_count = 0;
  int pulse_lead = 100;
  int pulse_step = 1;

  function automatic void note(string text);
    $display("%9d  %s", cycle, text);
  endfunction

  function automatic void tb_error(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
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

  localparam int MAX_SUBBANDS = 8;

  logic [31:0] case_config [5];
  logic [63:0] case_chan [MAX_SUBBANDS * 1024];
  logic [63:0] case_wgt [MAX_SUBBANDS * 8 * 16];
  logic [7:0] case_flags [MAX_SUBBANDS * 8];
  string case_name = "lone_user";
  int case_served = 0;
  int case_subbands = 0;

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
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
    $readmemh({dir, "config.hex"}, case_config);
    case_served = int'(case_config[0]);
    case_subbands = int'(case_config[4]);
    if (case_served < 1 || case_served > 8 || case_subbands < 1 || case_subbands > MAX_SUBBANDS) begin
      tb_error($sformatf("case %s: config.hex missing or out of range", name));
      abort_run = 1'b1;
      return;
    end
    $readmemh({dir, "chan.hex"}, case_chan);
    $readmemh({dir, "wgt.hex"}, case_wgt);
    $readmemh({dir, "flags.hex"}, case_flags);
    if (case_flags[case_subbands * case_served - 1] == 8'hFF
        || case_wgt[case_subbands * case_served * 16 - 1] == 64'hBAD0_BAD0_BAD0_BAD0) begin
      tb_error($sformatf("case %s: wgt.hex or flags.hex shorter than %0d subbands of %0d users",
                         name, case_subbands, case_served));
      abort_run = 1'b1;
      return;
    end
    note($sformatf("case %s: SERVED %0d ITERATIONS %0d NOISE_FLOOR 0x%08h DIAG_FLOOR %0d, %0d subbands",
                   name, case_served, case_config[1], case_config[2], case_config[3], case_subbands));
  endtask

  // Channel source

  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;
  longint chan_packets = 0;
  longint last_beat_cycle = 0;
  int reset_run = 0;
  int reset_count = 0;
  int reset_wrong = 0;

  // rst_n as the last three clk edges sampled it. The synchronizer makes the core's reset act two edges after
  // rst_n is sampled low, so a reset of N edges acts on N edges, and the ports' registered ready and valid bits
  // are low on the N edges after that.
  logic [2:0] rst_n_seen = 3'b111;

  function automatic bit core_reset_acts();
    return rst_n_seen[1] == 1'b0;
  endfunction

  function automatic bit core_reset_acted();
    return rst_n_seen[2] == 1'b0;
  endfunction

  task automatic queue_subband(input int subband, input logic [6:0] index);
    channel_beat_t beat;
    for (int b = 0; b < 1024; b++) begin
      beat.data = case_chan[subband * 1024 + b];
      beat.user = (b == 0) ? {index, 1'b1} : 8'h00;
      beat.last = b == 1023;
      chan_q.push_back(beat);
    end
  endtask

  task automatic chan_step();
    channel_beat_t beat;
    if (chan_tvalid && chan_tready) begin
      if (checks_on && core_reset_acted()) begin
        tb_error("channel beat accepted on an edge after the core's reset acted");
      end
      if (chan_tlast) begin
        chan_packets++;
        last_beat_cycle = cycle;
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

  weight_packet exp_q [$];
  weight_packet wgt_current;
  int wgt_beat = 0;
  bit wgt_packet_bad = 1'b0;
  longint wgt_packets = 0;
  longint first_weight_cycle = -1;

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
      packet.closes_subband = user == case_served - 1;
      packet.label = $sformatf("%s subband %0d (index %0d) user %0d", case_name, subband, index, user);
      for (int b = 0; b < 16; b++) begin
        packet.data[b] = case_wgt[(subband * case_served + user) * 16 + b];
      end
      exp_q.push_back(packet);
    end
  endtask

  // The core's reset acts on the third clk edge of the run, so the outputs are judged from the fourth. An open
  // packet ends on the edges where the core's reset acts, not where rst_n is low, because a packet goes on for
  // the two edges that the synchronizer takes.
  task automatic weight_step();
    string label;
    logic [7:0] expected_user;
    if (core_reset_acts() || core_reset_acted() || cycle <= 3) begin
      if (checks_on && wgt_tvalid && core_reset_acted()) begin
        tb_error("wgt_tvalid high with the core in reset");
      end
      wgt_beat = 0;
      wgt_current = null;
      return;
    end
    if (!(wgt_tvalid && wgt_tready)) begin
      return;
    end
    if (first_weight_cycle < 0) begin
      first_weight_cycle = cycle;
    end
    if (wgt_beat == 0) begin
      wgt_packet_bad = 1'b0;
      if (exp_q.size() == 0) begin
        wgt_current = null;
        tb_error($sformatf("unexpected weight packet (beat 0 tuser 0x%02h, data 0x%016h)%s", wgt_tuser, wgt_tdata,
                           pulse_phase ? " after a mid-run rst_n" : ""));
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
    if (wgt_beat == 15) begin
      wgt_packets++;
      wgt_beat = 0;
      wgt_current = null;
    end else begin
      wgt_beat++;
    end
  endtask

  // Clock-edge bookkeeping and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_n_seen = {rst_n_seen[1:0], rst_n};
    if (!rst_n) begin
      if (reset_run < 1000) begin
        reset_run++;
      end
    end else begin
      if (reset_run > 0) begin
        reset_count++;
        if (reset_run != reset_edges) begin
          reset_wrong++;
          tb_error($sformatf("rst_n was low for %0d clk edges, not %0d", reset_run, reset_edges));
        end
      end
      reset_run = 0;
    end
    chan_step();
    weight_step();
    if (cycle >= watchdog_limit) begin
      $display("ERROR at cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (abort_run) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  end

  // Stream rules
  weight_known: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      !$isunknown({chan_tready, wgt_tvalid}) && (!wgt_tvalid || !$isunknown({wgt_tdata, wgt_tuser, wgt_tlast})))
    else tb_error("unknown value on a stream output");

  // Register access, driven a little after the reg_clk edge

  localparam realtime DRIVE_SKEW = 0.2ns;

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int n;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    logic [1:0] resp;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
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
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        cfg_wvalid = 1'b0;
      end
      if (b_fire) begin
        cfg_bready = 1'b0;
        if (resp !== RESP_OKAY) begin
          tb_error($sformatf("write to 0x%03h: response %0d", addr, resp));
        end
        return;
      end
      if (n > 200) begin
        tb_error($sformatf("write to 0x%03h: no response", addr));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_bready = 1'b0;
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
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    n = 0;
    forever begin
      @(posedge reg_clk);
      n++;
      ar_fire = cfg_arvalid && cfg_arready;
      r_fire = cfg_rvalid && cfg_rready;
      data = cfg_rdata;
      #(DRIVE_SKEW);
      if (ar_fire) begin
        cfg_arvalid = 1'b0;
      end
      if (r_fire) begin
        cfg_rready = 1'b0;
        return;
      end
      if (n > 200) begin
        tb_error($sformatf("read of 0x%03h: no response", addr));
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b0;
        return;
      end
    end
  endtask

  // Core reset

  // Hold rst_n low for exactly reset_edges rising clk edges, changing it 0.3 ns after an edge
  task automatic core_reset_pulse();
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b0;
    repeat (reset_edges) @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
  endtask

  // rst_n starts low, so the first reset_edges edges of the run see it asserted. reg_rst_n and trst_n
  // follow the integration notes: four reg_clk edges, and trst_n released with jtag_tms high.
  task automatic power_up_reset();
    fork
      begin
        repeat (reset_edges) @(posedge clk);
        #0.3ns;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(DRIVE_SKEW);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #2ns;
        trst_n = 1'b1;
      end
    join
    repeat (8) @(posedge reg_clk);
    checks_on = 1'b1;
    note($sformatf("resets released, rst_n low for %0d clk edges", reset_edges));
  endtask

  // Runs of the case

  function automatic logic [6:0] index_of(input int run, input int subband);
    return 7'((run * MAX_SUBBANDS + subband) % 128);
  endfunction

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
  endtask

  // Stream every subband of the case and check every weight packet; returns the cycles from the last beat of the
  // first set to the first weight beat
  task automatic run_case(input int run, input string what, output longint latency);
    longint packets;
    packets = chan_packets;
    first_weight_cycle = -1;
    for (int s = 0; s < case_subbands; s++) begin
      queue_subband(s, index_of(run, s));
      expect_subband(s, index_of(run, s));
    end
    while (chan_packets == packets) begin
      @(posedge clk);
    end
    latency = last_beat_cycle;
    wait_weights(subband_budget * (longint'(case_subbands) + 1), what);
    latency = first_weight_cycle - latency;
    note($sformatf("%s: %0d weight packets as the case gives, first weight beat %0d cycles after the last channel beat",
                   what, case_subbands * case_served, latency));
  endtask

  // Stream the first set again and pulse rst_n a given number of cycles after its last beat is taken. No weight
  // packet may follow the pulse, and the sequencer's assertions judge every cycle after the release.
  task automatic run_pulse(input int run, input longint offset);
    longint packets;
    packets = chan_packets;
    queue_subband(0, index_of(run, 0));
    while (chan_packets == packets) begin
      @(posedge clk);
      if (abort_run) begin
        return;
      end
    end
    while (cycle < last_beat_cycle + offset - 1) begin
      @(posedge clk);
    end
    core_reset_pulse();
    repeat (200) @(posedge clk);
    if (wgt_beat != 0) begin
      tb_error($sformatf("pulse %0d: a weight packet is open 200 cycles after the release", run));
    end
  endtask

  // Main sequence
  initial begin : main
    longint reference;
    longint latency;
    longint offset;
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("pulses=%d", pulse_count));
    void'($value$plusargs("pulse_lead=%d", pulse_lead));
    void'($value$plusargs("pulse_step=%d", pulse_step));
    note($sformatf("rst_n of %0d clk edges, case %s, %0d mid-run pulses from %0d cycles before the first weight beat, step %0d",
                   reset_edges, case_name, pulse_count, pulse_lead, pulse_step));
    if (reset_edges < 1) begin
      tb_error("reset_edges must be at least 1");
      abort_run = 1'b1;
    end
    power_up_reset();
    load_case(case_name);
    reg_write(REG_SERVED, case_config[0]);
    reg_write(REG_ITERATIONS, case_config[1]);
    reg_write(REG_NOISE_FLOOR, case_config[2]);
    reg_write(REG_DIAG_FLOOR, case_config[3]);
    reg_write(REG_CONTROL, 32'h1);

    // Run the case once from power-up
    run_case(0, "after power-up", reference);

    // Pulse rst_n at each offset in turn, with the core working on the first set
    if (pulse_count > 0) begin
      if (pulse_lead > reference || pulse_lead - (pulse_count - 1) * pulse_step < 20) begin
        tb_error($sformatf("pulses from %0d to %0d cycles before the first weight beat leave the run of %0d cycles",
                           pulse_lead, pulse_lead - (pulse_count - 1) * pulse_step, reference));
        abort_run = 1'b1;
      end
      pulse_phase = 1'b1;
      for (int k = 0; k < pulse_count && !abort_run; k++) begin
        offset = reference - pulse_lead + k * pulse_step;
        run_pulse(k + 1, offset);
      end
      note($sformatf("%0d pulses of %0d edges, %0d to %0d cycles after the last beat", pulse_count, reset_edges,
                     reference - pulse_lead, offset));
      pulse_phase = 1'b0;

      // Run the case again after the last pulse, at the same pace as from power-up
      run_case(pulse_count + 1, "after the pulses", latency);
      if (latency != reference) begin
        tb_error($sformatf("first weight beat %0d cycles after the last beat, %0d after power-up", latency,
                           reference));
      end
    end

    repeat (200) @(posedge clk);
    if (exp_q.size() != 0 || wgt_beat != 0) begin
      tb_error($sformatf("%0d weight packets outstanding at the end", exp_q.size()));
    end
    note($sformatf("rst_n asserted %0d times, %0d of them for other than %0d clk edges", reset_count, reset_wrong,
                   reset_edges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

`ifdef DIAG_TRACE
  // Requests of the diagonal unit in the run from power-up, and the diagonal pipe on every edge where the core's
  // reset acts in the pulses, in cycles ahead of the first weight beat. Built into the RTL runs that place the
  // pulse windows, never into a netlist run.
  bit trace_weight_seen = 1'b0;
  longint trace_last_beat = 0;
  longint trace_latency = 0;

  always @(posedge clk) begin
    if (chan_tvalid && chan_tready && chan_tlast) begin
      trace_last_beat = cycle;
    end
    if (checks_on && !pulse_phase && !trace_weight_seen && rst_n) begin
      if (dut.u_seq.rd_en && dut.u_seq.rd_diag) begin
        $display("TRACE %0d read kind %0d tag %0d address %0d", cycle, dut.u_seq.rd_kind, dut.u_seq.rd_tag,
                 dut.u_seq.rd_addr);
      end
      if (dut.diag_take) begin
        $display("TRACE %0d take", cycle);
      end
      if (dut.u_xbar.diag_valid) begin
        $display("TRACE %0d crossbar", cycle);
      end
      if (dut.diag_valid) begin
        $display("TRACE %0d result tag %0d", cycle, dut.diag_tag);
      end
      if (wgt_tvalid && wgt_tready) begin
        $display("TRACE %0d weight", cycle);
        trace_weight_seen = 1'b1;
        trace_latency = cycle - trace_last_beat;
      end
    end
    if (pulse_phase && chan_q.size() == 0 && !dut.logic_rst_n) begin
      $display("TRACE %0d reset %0d ahead take %b crossbar %b unit %b%b%b%b%b", cycle,
               trace_latency - (cycle - trace_last_beat), dut.u_seq.take_diag, dut.u_xbar.diag_valid,
               dut.u_diag.u_rsqrt.valid_1, dut.u_diag.u_rsqrt.valid_2, dut.u_diag.u_rsqrt.valid_3,
               dut.u_diag.u_rsqrt.valid_4, dut.u_diag.u_rsqrt.out_valid);
    end
  end
`endif

`ifdef NETLIST_RESET_CHECK
  // Reset checks on a netlist, which carries none of the sequencer's assertions. The flops keep their RTL names
  // and have only a QN output, so each value is the inverse of QN and an unknown stays unknown. Values are read
  // at the falling edge, when every flop output and gate has settled.
  wire core_held = ~dut.\u_rst_core.held$_DFF_P_ .QN;
  wire core_restart = ~dut.\restart$_SDFF_PP0_ .QN;
  wire crossbar_valid = ~dut.\u_xbar.diag_valid$_SDFF_PP0_ .QN;
  wire result_valid = ~dut.\u_diag.u_rsqrt.out_valid$_SDFF_PP0_ .QN;
  wire [3:0] take_stages = ~{dut.\u_seq.take_diag[3]$_SDFF_PP0_ .QN, dut.\u_seq.take_diag[2]$_SDFF_PP0_ .QN,
                             dut.\u_seq.take_diag[1]$_SDFF_PP0_ .QN, dut.\u_seq.take_diag[0]$_SDFF_PP0_ .QN};
  wire [3:0] valid_stages = ~{dut.\u_diag.u_rsqrt.valid_1$_SDFF_PP0_ .QN, dut.\u_diag.u_rsqrt.valid_2$_SDFF_PP0_ .QN,
                              dut.\u_diag.u_rsqrt.valid_3$_SDFF_PP0_ .QN, dut.\u_diag.u_rsqrt.valid_4$_SDFF_PP0_ .QN};

  bit reset_on_edge = 1'b0;
  bit reset_seen = 1'b0;
  bit result_quiet = 1'b0;
  int reset_acts = 0;
  longint reset_end = 0;

  always @(negedge clk) begin
    bit acts;

    // Judge the edge just taken
    if (reset_on_edge && crossbar_valid !== 1'b0) begin
      tb_error($sformatf("reset check diag_valid_reset: u_xbar.diag_valid %b after a core reset edge", crossbar_valid));
    end
    if (result_quiet) begin
      if (result_valid !== 1'b0) begin
        tb_error($sformatf("reset check diag_result: u_diag.u_rsqrt.out_valid %b, %0d cycles after the last core %s",
                           result_valid, cycle - reset_end, "reset edge and before a new diagonal request"));
        result_quiet = 1'b0;
      end else if (take_stages[3] === 1'b1) begin
        result_quiet = 1'b0;
      end else if (take_stages[3] !== 1'b0) begin
        tb_error($sformatf("reset check diag_result: u_seq.take_diag[3] %b after a core reset edge", take_stages[3]));
        result_quiet = 1'b0;
      end
    end
    if (reset_seen && $isunknown({core_held, core_restart})) begin
      tb_error($sformatf("reset check core_reset_known: u_rst_core.held %b, restart %b", core_held, core_restart));
    end

    // Find whether the core's reset acts on the next edge
    acts = core_held === 1'b0 || core_restart === 1'b1;
    if (acts && !reset_on_edge) begin
      reset_acts++;
      note($sformatf("core reset %0d acts on the next edge: u_seq.take_diag %b, u_xbar.diag_valid %b, %s %b%b",
                     reset_acts, take_stages, crossbar_valid, "u_rsqrt valid pipe", valid_stages, result_valid));
    end
    if (reset_on_edge) begin
      reset_seen = 1'b1;
      reset_end = cycle;
    end
    if (acts) begin
      result_quiet = 1'b1;
    end
    reset_on_edge = acts;
  end
`endif

endmodule
