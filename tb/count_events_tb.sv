// Counter event testbench
module count_events_tb;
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
  longint cycle = 0;
  longint watchdog_limit = 400000;
  real period_ns = 1.0172;
  string test_name = "cut_open";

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

  // Channel data of the subband runs
  logic [63:0] case_chan [1024];
  bit zero_user = 1'b0;

  // Channel source. A beat is offered from the edge held in chan_offer_edge on, so that a test can place the edge
  // on which it is taken.
  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;
  longint chan_offer_edge = 0;
  longint chan_taken = 0;
  longint chan_taken_edge = -1;

  task automatic queue_beat(input logic [63:0] data, input bit first, input logic [6:0] index, input bit last);
    channel_beat_t beat;
    beat.data = data;
    beat.user = first ? {index, 1'b1} : 8'h00;
    beat.last = last;
    chan_q.push_back(beat);
  endtask

  // Queue beats 0 to count - 1 of a packet, the first one marked first
  task automatic queue_packet(input logic [6:0] index, input int count, input bit last);
    for (int b = 0; b < count; b++) begin
      queue_beat(zero_user && b < 64 ? 64'd0 : case_chan[b % 1024], b == 0, index, last && b == count - 1);
    end
  endtask

  task automatic chan_step();
    channel_beat_t beat;
    if (chan_tvalid && chan_tready) begin
      chan_taken++;
      chan_taken_edge = cycle;
      chan_offering = 1'b0;
    end
    if (!chan_offering && chan_q.size() > 0 && cycle >= chan_offer_edge) begin
      beat = chan_q.pop_front();
      chan_tdata <= beat.data;
      chan_tuser <= beat.user;
      chan_tlast <= beat.last;
      chan_offering = 1'b1;
    end
    chan_tvalid <= chan_offering;
  endtask

  task automatic wait_chan_drained(input string what);
    longint start;
    start = cycle;
    while (chan_q.size() > 0 || chan_offering) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        tb_error($sformatf("%s: channel beats still queued after 200,000 cycles", what));
        abort_run = 1'b1;
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // Weight sink. With hold_last set, beat 15 of a packet waits for wgt_tready until the edge in take_edge.
  int wgt_beat = 0;
  longint wgt_packets = 0;
  longint last_beat_edge = -1;
  logic [7:0] packet_index;
  bit hold_last = 1'b0;
  longint take_edge = 0;

  task automatic weight_step();
    if (wgt_tvalid && wgt_tready) begin
      if (wgt_beat == 0) begin
        if (wgt_tuser[3:0] !== 4'b0001) begin
          tb_error($sformatf("weight packet beat 0: wgt_tuser 0x%02h, expected user 0 marked first", wgt_tuser));
        end
      end
      if (wgt_beat == 1) begin
        packet_index = wgt_tuser;
      end
      if (wgt_tlast !== (wgt_beat == 15)) begin
        tb_error($sformatf("wgt_tlast %0b on beat %0d of a weight packet", wgt_tlast, wgt_beat));
      end
      if (wgt_beat == 15) begin
        wgt_packets++;
        last_beat_edge = cycle;
        wgt_beat = 0;
      end else begin
        wgt_beat++;
      end
    end
    wgt_tready <= !(hold_last && wgt_beat == 15 && cycle + 1 < take_edge);
  endtask

  // Edge on which the counters next see a clear, found one half period ahead of it
  longint clear_edge = -1;

  always @(negedge clk) begin
    if (rst_n && dut.u_seq.clear_seen !== dut.clear_toggle) begin
      clear_edge = cycle + 1;
    end
  end

  // Clock-edge bookkeeping and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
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

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      tb_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
    end else begin
      note($sformatf("%s: register 0x%03h reads 0x%08h", what, addr, value));
    end
  endtask

  // Power-up resets: rst_n for eight clk edges, reg_rst_n for four reg_clk edges, trst_n released with jtag_tms high
  task automatic power_up_reset();
    fork
      begin
        repeat (8) @(posedge clk);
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
    note("resets released");
  endtask

  // Discarded packets

  // Queue one beat marked first and last, which cuts an open packet and is a short packet of its own
  task automatic queue_cut(input logic [6:0] index);
    queue_beat(case_chan[0], 1'b1, index, 1'b1);
  endtask

  // Read SHORT_COUNT and judge its rise since the last read
  logic [31:0] short_before = '0;

  task automatic check_short_rise(input int rise, input string what);
    logic [31:0] value;
    reg_read(REG_SHORT_COUNT, value);
    if (value !== short_before + 32'(rise)) begin
      tb_error($sformatf("%s: SHORT_COUNT rose by %0d to %0d, expected a rise of %0d", what, value - short_before,
                         value, rise));
    end else begin
      note($sformatf("%s: SHORT_COUNT rose by %0d to %0d", what, rise, value));
    end
    short_before = value;
  endtask

  task automatic test_cut_open();
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_COMMAND, 32'h1);
    check_short_rise(0, "cut_open: after CLEAR_COUNTS");

    // Cut after 300 beats by a one-beat packet
    queue_packet(7'd20, 300, 1'b0);
    queue_cut(7'd21);
    wait_chan_drained("cut after 300 beats");
    check_short_rise(2, "cut_open: beats 0 to 299, then a beat marked first and last");

    // Cut in place of beat 1,023
    queue_packet(7'd22, 1023, 1'b0);
    queue_cut(7'd23);
    wait_chan_drained("cut in place of beat 1,023");
    check_short_rise(2, "cut_open: beats 0 to 1,022, then a beat marked first and last");

    // Single discards around it: a one-beat packet, a cut by a first beat alone, a short and a long packet
    queue_cut(7'd24);
    wait_chan_drained("one-beat packet");
    check_short_rise(1, "cut_open: one-beat packet between packets");
    queue_packet(7'd25, 300, 1'b0);
    queue_packet(7'd26, 10, 1'b0);
    wait_chan_drained("cut by a first beat without chan_tlast");
    check_short_rise(1, "cut_open: packet cut by a beat marked first without chan_tlast");
    queue_beat(case_chan[10], 1'b0, 7'd0, 1'b1);
    wait_chan_drained("short packet");
    check_short_rise(1, "cut_open: the cutting packet ended by chan_tlast at beat 10");
    queue_packet(7'd27, 1024, 1'b0);
    for (int b = 0; b < 5; b++) begin
      queue_beat(case_chan[b], 1'b0, 7'd0, b == 4);
    end
    wait_chan_drained("long packet");
    check_short_rise(1, "cut_open: long packet and five stray beats");
    reg_check(REG_STATUS, 32'h100, "cut_open: STATUS with SHORT_SEEN");
  endtask

  // Count one-beat packets to 0xFFFC, then add two at a time across the top
  task automatic test_short_saturate();
    int count;
    count = 16'hFFFC;
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_COMMAND, 32'h1);
    for (int p = 0; p < count; p++) begin
      queue_cut(7'(p));
    end
    note($sformatf("short_saturate: %0d one-beat packets queued", count));
    wait_chan_drained("one-beat packets");
    reg_check(REG_SHORT_COUNT, 32'h0000_FFFC, "short_saturate: after 65,532 one-beat packets");
    for (int k = 0; k < 3; k++) begin
      queue_packet(7'd30, 40, 1'b0);
      queue_cut(7'd31);
      wait_chan_drained("cut");
      reg_check(REG_SHORT_COUNT, k == 0 ? 32'h0000_FFFE : 32'h0000_FFFF, $sformatf("short_saturate: cut %0d", k + 1));
    end
    queue_cut(7'd32);
    wait_chan_drained("one-beat packet");
    reg_check(REG_SHORT_COUNT, 32'h0000_FFFF, "short_saturate: one-beat packet at the top");
  endtask

  // Clear against events

  // Clk edges from a reg_clk edge to the edge on which the counters see a clear written from it
  localparam int WRITE_DELAY = 4;
  longint clear_lag = -1;

  task automatic align_base(output longint base);
    @(posedge reg_clk);
    #0.1ns;
    base = cycle;
  endtask

  task automatic clear_from_base();
    repeat (WRITE_DELAY) @(posedge reg_clk);
    #0.1ns;
    reg_write(REG_COMMAND, 32'h1);
  endtask

  task automatic measure_clear_lag();
    longint base;
    align_base(base);
    clear_edge = -1;
    clear_from_base();
    repeat (10) @(posedge clk);
    clear_lag = clear_edge - base;
    note($sformatf("a clear written %0d reg_clk edges after a reg_clk edge reaches the counters %0d clk edges after it",
                   WRITE_DELAY, clear_lag));
    if (clear_edge < 0 || clear_lag < sweep + 4) begin
      tb_error($sformatf("clear lag %0d not found or shorter than a sweep of %0d edges needs", clear_lag, sweep));
      abort_run = 1'b1;
    end
  endtask

  // Order of the sweep: 0, -1, 1, -2, 2, ...
  function automatic int sweep_offset(input int k);
    return (k % 2 == 1) ? -(k + 1) / 2 : k / 2;
  endfunction

  int sweep = 4;
  int offsets_seen [int];

  // Name the edge of an event's count against the clear's edge
  function automatic string count_at(input int offset);
    if (offset == 0) begin
      return "count on the clear's edge";
    end
    return $sformatf("count %0d edge%s %s the clear", offset < 0 ? -offset : offset,
                     (offset == 1 || offset == -1) ? "" : "s", offset < 0 ? "before" : "after");
  endfunction

  // Check that the event counted on the planned edge, the clear's edge plus the offset
  task automatic judge_offset(input int planned, input longint count_edge, input string what);
    longint measured;
    measured = count_edge - clear_edge;
    if (clear_edge < 0 || measured != planned) begin
      tb_error($sformatf("%s: event counted %0d edges from the clear's edge, planned %0d", what, measured, planned));
    end
    offsets_seen[planned] = 1;
  endtask

  task automatic configure_subbands();
    for (int b = 0; b < 1024; b++) begin
      case_chan[b] = 'x;
    end
    $readmemh("tests/cases/lone_user/chan.hex", case_chan);
    if (case_chan[1023] === 'x) begin
      tb_error("tests/cases/lone_user/chan.hex missing or short");
      abort_run = 1'b1;
    end
    reg_write(REG_SERVED, 32'd1);
    reg_write(REG_ITERATIONS, 32'd1);
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic wait_packets(input longint count, input string what);
    longint start;
    start = cycle;
    while (wgt_packets < count) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        tb_error($sformatf("%s: no weight packet after 100,000 cycles", what));
        abort_run = 1'b1;
        return;
      end
    end
  endtask

  // Subband counted with a clear: beat 15 of the one weight packet waits for wgt_tready and is taken so that the
  // packet counts at the given offset from the clear's edge
  task automatic clear_subband_trial(input int offset, input logic [6:0] index);
    longint base;
    longint packets;
    logic [31:0] count;
    logic [31:0] last;
    logic [31:0] zeros;
    string what;
    what = $sformatf("subband index %0d, %s", index, count_at(offset));
    packets = wgt_packets;
    hold_last = 1'b1;
    take_edge = 64'h7FFF_FFFF_FFFF;
    queue_packet(index, 1024, 1'b1);
    while (!(wgt_tvalid && wgt_beat == 15) && !abort_run) begin
      @(posedge clk);
      if (chan_q.size() == 0 && cycle - chan_taken_edge > 100000) begin
        tb_error($sformatf("%s: beat 15 not offered", what));
        abort_run = 1'b1;
      end
    end
    repeat (20) @(posedge clk);
    align_base(base);
    take_edge = base + clear_lag - 1 + offset;
    clear_edge = -1;
    clear_from_base();
    wait_packets(packets + 1, what);
    hold_last = 1'b0;
    if (last_beat_edge != take_edge || packet_index !== {index, 1'b0}) begin
      tb_error($sformatf("%s: beat 15 taken on edge %0d, planned %0d; subband index 0x%02h", what, last_beat_edge,
                         take_edge, packet_index));
    end
    judge_offset(offset, last_beat_edge + 1, what);
    repeat (8) @(posedge reg_clk);
    reg_read(REG_SUBBAND_COUNT, count);
    reg_read(REG_LAST_SUBBAND, last);
    reg_read(REG_ZERO_COUNT, zeros);
    note($sformatf("%s: SUBBAND_COUNT %0d, LAST_SUBBAND %0d, ZERO_COUNT %0d", what, count, last, zeros));
    if (last !== 32'(index)) begin
      tb_error($sformatf("%s: LAST_SUBBAND %0d, expected %0d", what, last, index));
    end
    if (count !== 32'(offset >= 0)) begin
      tb_error($sformatf("%s: SUBBAND_COUNT %0d, expected %0d", what, count, offset >= 0));
    end
    if (zeros !== 32'(zero_user && offset >= 0)) begin
      tb_error($sformatf("%s: ZERO_COUNT %0d, expected %0d", what, zeros, zero_user && offset >= 0));
    end
  endtask

  task automatic test_clear_subband();
    logic [6:0] index;
    configure_subbands();
    reg_write(REG_COMMAND, 32'h1);
    measure_clear_lag();

    // Count subband 13 with no clear near it
    queue_packet(7'd13, 1024, 1'b1);
    wait_packets(1, "subband 13");
    repeat (8) @(posedge reg_clk);
    reg_check(REG_SUBBAND_COUNT, 32'd1, "subband 13 counted");
    reg_check(REG_LAST_SUBBAND, 32'd13, "subband 13 counted");

    // Sweep the clear across the count of the next subbands, from the edge of the count outwards
    index = 7'd14;
    for (int k = 0; k <= 2 * sweep && !abort_run; k++) begin
      clear_subband_trial(sweep_offset(k), index);
      index++;
    end
  endtask

  // Discarded packets with a clear: a one-beat packet, or a cut and a one-beat packet, taken so that they count at
  // the given offset from the clear's edge
  task automatic clear_short_trial(input int offset, input int events);
    longint base;
    longint edge_planned;
    logic [31:0] count;
    string what;
    what = $sformatf("%0d discarded packet%s, %s", events, events == 1 ? "" : "s", count_at(offset));
    align_base(base);
    edge_planned = base + clear_lag - 1 + offset;
    chan_offer_edge = edge_planned - events;
    if (events == 2) begin
      queue_beat(case_chan[0], 1'b1, 7'd40, 1'b0);
    end
    queue_cut(7'd41);
    clear_edge = -1;
    clear_from_base();
    wait_chan_drained(what);
    chan_offer_edge = 0;
    if (chan_taken_edge != edge_planned) begin
      tb_error($sformatf("%s: last beat taken on edge %0d, planned %0d", what, chan_taken_edge, edge_planned));
    end
    judge_offset(offset, chan_taken_edge + 1, what);
    repeat (8) @(posedge reg_clk);
    reg_read(REG_SHORT_COUNT, count);
    note($sformatf("%s: SHORT_COUNT %0d", what, count));
    if (count !== 32'(offset >= 0 ? events : 0)) begin
      tb_error($sformatf("%s: SHORT_COUNT %0d, expected %0d", what, count, offset >= 0 ? events : 0));
    end

    // Leave a count for the next trial's clear
    queue_cut(7'd42);
    wait_chan_drained(what);
  endtask

  task automatic test_clear_short();
    reg_write(REG_CONTROL, 32'h1);
    measure_clear_lag();
    queue_cut(7'd42);
    wait_chan_drained("first one-beat packet");
    for (int events = 1; events <= 2; events++) begin
      for (int k = 0; k <= 2 * sweep && !abort_run; k++) begin
        clear_short_trial(sweep_offset(k), events);
      end
    end
  endtask

  // Clamped pivots with a clear: the edges of the pivot counts are found from the last channel beat in a first
  // subband, and the clear of each later subband is placed against the first of them
  longint pivot_edges [$];

  always @(negedge clk) begin
    if (rst_n && dut.u_seq.pivot_event === 1'b1) begin
      pivot_edges.push_back(cycle + 1);
    end
  end

  task automatic run_pivot_subband(input logic [6:0] index, input longint start, output longint last_edge);
    longint packets;
    packets = wgt_packets;
    pivot_edges.delete();
    chan_offer_edge = start;
    queue_packet(index, 1024, 1'b1);
    wait_chan_drained($sformatf("pivot subband %0d", index));
    chan_offer_edge = 0;
    last_edge = chan_taken_edge;
    wait_packets(packets + 1, $sformatf("pivot subband %0d", index));
  endtask

  task automatic test_clear_pivot();
    longint first_edge;
    longint start;
    longint last_edge;
    longint base;
    longint planned;
    int pivots;
    int expected;
    int offset;
    logic [31:0] count;
    string what;
    $readmemh("tests/cases/pivot/chan.hex", case_chan);
    reg_write(REG_SERVED, 32'd1);
    reg_write(REG_ITERATIONS, 32'd1);
    reg_write(REG_DIAG_FLOOR, 32'd0);
    reg_write(REG_CONTROL, 32'h1);
    measure_clear_lag();

    // Find the pivot counts of the subband from its last channel beat
    align_base(base);
    run_pivot_subband(7'd50, base + 2, last_edge);
    pivots = pivot_edges.size();
    if (pivots == 0) begin
      tb_error("clear_pivot: the subband clamps no pivot");
      abort_run = 1'b1;
      return;
    end
    first_edge = pivot_edges[0] - last_edge;
    note($sformatf("clear_pivot: %0d clamped pivots, the first counted %0d edges after the last channel beat", pivots,
                   first_edge));
    repeat (8) @(posedge reg_clk);
    reg_check(REG_PIVOT_COUNT, 32'(pivots), "clear_pivot: subband with no clear near it");

    // Place the clear so that the first pivot counts at the offset from it. A clear reaches the counters on one
    // parity of clk edge only, so the packet starts one edge later where the other parity is needed.
    for (int k = 0; k <= 2 * sweep && !abort_run; k++) begin
      offset = sweep_offset(k);
      what = $sformatf("first clamped pivot, %s", count_at(offset));
      align_base(base);
      start = base + 2;
      planned = start + 1 + 1023 + first_edge - offset - clear_lag;
      if ((planned - base) % 2 != 0) begin
        start++;
        planned++;
      end
      clear_edge = -1;
      fork
        run_pivot_subband(7'(51 + k), start, last_edge);
        begin
          while (cycle < planned) begin
            align_base(base);
          end
          if (base != planned) begin
            tb_error($sformatf("%s: clear placed from edge %0d, planned %0d", what, base, planned));
          end
          clear_from_base();
        end
      join
      if (pivot_edges.size() != pivots) begin
        tb_error($sformatf("%s: %0d clamped pivots, %0d in the first subband", what, pivot_edges.size(), pivots));
      end
      judge_offset(offset, pivot_edges[0], what);
      expected = 0;
      foreach (pivot_edges[i]) begin
        expected += pivot_edges[i] >= clear_edge;
      end
      repeat (8) @(posedge reg_clk);
      reg_read(REG_PIVOT_COUNT, count);
      note($sformatf("%s: PIVOT_COUNT %0d, %0d pivots counted on or after the clear's edge", what, count, expected));
      if (count !== 32'(expected)) begin
        tb_error($sformatf("%s: PIVOT_COUNT %0d, expected %0d", what, count, expected));
      end
    end
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("sweep=%d", sweep));
    note($sformatf("test %s", test_name));
    power_up_reset();
    for (int b = 0; b < 1024; b++) begin
      case_chan[b] = {16'(b), 16'(-b), 16'(3 * b), 16'(b + 7)};
    end
    case (test_name)
      "cut_open":       test_cut_open();
      "short_saturate": begin
        watchdog_limit = 600000;
        test_short_saturate();
      end
      "clear_subband":  begin
        watchdog_limit = 100000 * (2 * sweep + 3);
        test_clear_subband();
      end
      "clear_zero":     begin
        watchdog_limit = 100000 * (2 * sweep + 3);
        zero_user = 1'b1;
        test_clear_subband();
      end
      "clear_short":    test_clear_short();
      "clear_pivot":    begin
        watchdog_limit = 100000 * (2 * sweep + 3);
        test_clear_pivot();
      end
      default: begin
        tb_error($sformatf("unknown test %s", test_name));
      end
    endcase
    if (test_name inside {"clear_subband", "clear_zero", "clear_short", "clear_pivot"}) begin
      for (int d = -sweep; d <= sweep; d++) begin
        if (!offsets_seen.exists(d)) begin
          tb_error($sformatf("offset %0d of the sweep not run", d));
        end
      end
    end
    repeat (50) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
