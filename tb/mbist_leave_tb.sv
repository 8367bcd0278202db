// MBIST request withdrawn during the hold
module mbist_leave_tb;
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

  dottyback dut (.*);

  // Run state
  int errors = 0;
  bit abort_run = 1'b0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  real period_ns = 1.0172;

  // Beats of the first packet taken before wgt_tready falls, clk cycles from the MBIST_RUN load to the leave,
  // and the way the TAP leaves MBIST_RUN (idcode, trst, tms or return)
  int stall_beat = 4;
  int leave_delay = 1000;
  string leave_by = "idcode";
  string case_dir = "";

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
    #6.1ns;
    forever begin
      tck = 1'b1;
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  // Case data: two subbands from the reference model

  localparam int SUBBANDS = 2;

  logic [31:0] case_config [5];
  logic [63:0] case_chan [SUBBANDS * 1024];
  logic [63:0] case_wgt [SUBBANDS * 8 * 16];
  logic [7:0] case_flags [SUBBANDS * 8];
  int case_served = 0;

  task automatic load_case();
    for (int i = 0; i < 5; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < SUBBANDS * 128; i++) begin
      case_wgt[i] = 64'hBAD0_BAD0_BAD0_BAD0;
    end
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/chan.hex"}, case_chan);
    $readmemh({case_dir, "/wgt.hex"}, case_wgt);
    $readmemh({case_dir, "/flags.hex"}, case_flags);
    case_served = int'(case_config[0]);
    if (case_served < 2 || case_served > 8 || case_config[4] != SUBBANDS
        || case_wgt[SUBBANDS * case_served * 16 - 1] == 64'hBAD0_BAD0_BAD0_BAD0) begin
      tb_error($sformatf("case %s: missing, or not two subbands of 2 to 8 served users", case_dir));
      abort_run = 1'b1;
      return;
    end
    note($sformatf("case %s: SERVED %0d ITERATIONS %0d NOISE_FLOOR 0x%08h DIAG_FLOOR %0d", case_dir, case_served,
                   case_config[1], case_config[2], case_config[3]));
  endtask

  // Channel source

  channel_beat_t chan_q [$];
  bit chan_offering = 1'b0;
  longint chan_beats = 0;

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
      chan_beats++;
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
  longint wgt_packets = 0;
  longint packet_beats = 0;
  bit stall_armed = 1'b0;
  bit stalled = 1'b0;
  bit waiting = 1'b0;
  logic [63:0] waiting_data;
  logic [7:0] waiting_user;
  logic waiting_last;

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
      packet.label = $sformatf("subband %0d user %0d", subband, user);
      for (int b = 0; b < 16; b++) begin
        packet.data[b] = case_wgt[(subband * case_served + user) * 16 + b];
      end
      exp_q.push_back(packet);
    end
  endtask

  // A beat offered and not taken must stay, unchanged, until it is taken, and every packet ends with wgt_tlast on
  // its sixteenth beat. No rst_n follows power-up and scan mode is never entered, so no exception applies.
  task automatic weight_step();
    if (waiting) begin
      if (wgt_tvalid !== 1'b1) begin
        tb_error($sformatf("wgt_tvalid %b with beat %0d of a packet offered and not taken", wgt_tvalid, wgt_beat));
      end else if (wgt_tdata !== waiting_data || wgt_tuser !== waiting_user || wgt_tlast !== waiting_last) begin
        tb_error($sformatf("beat %0d changed while wgt_tready was low", wgt_beat));
      end
    end
    waiting = wgt_tvalid === 1'b1 && wgt_tready !== 1'b1;
    waiting_data = wgt_tdata;
    waiting_user = wgt_tuser;
    waiting_last = wgt_tlast;
    if (!(wgt_tvalid === 1'b1 && wgt_tready === 1'b1)) begin
      return;
    end
    packet_beats++;
    if (wgt_beat == 0) begin
      if (exp_q.size() == 0) begin
        tb_error($sformatf("unexpected weight packet (beat 0 tuser 0x%02h)", wgt_tuser));
        wgt_current = null;
      end else begin
        wgt_current = exp_q.pop_front();
      end
    end
    if (wgt_current != null) begin
      if (wgt_tuser !== wgt_current.tuser(wgt_beat)) begin
        tb_error($sformatf("%s beat %0d: wgt_tuser 0x%02h, expected 0x%02h", wgt_current.label, wgt_beat, wgt_tuser,
                           wgt_current.tuser(wgt_beat)));
      end else if (wgt_tdata !== wgt_current.data[wgt_beat]) begin
        tb_error($sformatf("%s beat %0d: wgt_tdata 0x%016h, expected 0x%016h", wgt_current.label, wgt_beat,
                           wgt_tdata, wgt_current.data[wgt_beat]));
      end
    end
    if (wgt_tlast !== (wgt_beat == 15)) begin
      tb_error($sformatf("wgt_tlast %b on beat %0d of a weight packet", wgt_tlast, wgt_beat));
    end
    if (wgt_beat == 15) begin
      wgt_packets++;
      wgt_beat = 0;
    end else begin
      wgt_beat++;
    end

    // Stall the stream once the first packet has given the chosen number of beats
    if (stall_armed && wgt_packets == 0 && wgt_beat == stall_beat) begin
      wgt_tready <= 1'b0;
      stall_armed = 1'b0;
      stalled = 1'b1;
    end
  endtask

  // Clock-edge bookkeeping and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    chan_step();
    if (cycle > 3) begin
      weight_step();
    end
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
      #(DRIVE_SKEW);
      if (aw_fire) begin
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        cfg_wvalid = 1'b0;
      end
      if (b_fire) begin
        cfg_bready = 1'b0;
        return;
      end
      if (n > 200) begin
        tb_error($sformatf("write to 0x%03h: no response", addr));
        abort_run = 1'b1;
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
        abort_run = 1'b1;
        return;
      end
    end
  endtask

  // TAP: change TMS and TDI after the falling edge

  task automatic tap_move(input bit tms);
    @(negedge tck);
    #1ns;
    jtag_tms = tms;
    jtag_tdi = 1'b0;
    @(posedge tck);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_load_ir(input logic [3:0] code);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      #1ns;
      jtag_tms = i == 3;
      jtag_tdi = code[i];
      @(posedge tck);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift the 16 bits of MBIST_STATUS from Run-Test/Idle and return there; the first bit leaves after the capture edge
  task automatic tap_read_status(output logic [15:0] bits_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 16; i++) begin
      tap_move(i == 15);
      bits_out[i] = jtag_tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Leave MBIST_RUN by an IDCODE load, a trst_n pulse with TMS high, or five TCK edges with TMS high; or leave it by
  // an IDCODE load and load it again before the hold is complete
  task automatic leave_mbist_run();
    case (leave_by)
      "idcode": begin
        tap_load_ir(IR_IDCODE);
      end
      "return": begin
        tap_load_ir(IR_IDCODE);
        repeat (300) @(posedge clk);
        tap_load_ir(IR_MBIST_RUN);
      end
      "trst": begin
        @(negedge tck);
        jtag_tms = 1'b1;
        #3ns;
        trst_n = 1'b0;
        #25ns;
        trst_n = 1'b1;
        tap_move(1'b0);
      end
      "tms": begin
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);
      end
      default: begin
        tb_error($sformatf("unknown way to leave MBIST_RUN: %s", leave_by));
        abort_run = 1'b1;
      end
    endcase
  endtask

  // Main sequence
  initial begin : main
    logic [31:0] status;
    longint load;
    longint start;
    longint beats;
    logic [15:0] mbist;
    void'($value$plusargs("stall_beat=%d", stall_beat));
    void'($value$plusargs("leave_delay=%d", leave_delay));
    void'($value$plusargs("leave=%s", leave_by));
    void'($value$plusargs("case_dir=%s", case_dir));
    note($sformatf("stall after %0d beats, MBIST_RUN left by %s %0d cycles after its load", stall_beat, leave_by,
                   leave_delay));

    // Release the resets, trst_n with TMS high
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
    tap_move(1'b0);
    load_case();
    reg_write(REG_SERVED, case_config[0]);
    reg_write(REG_ITERATIONS, case_config[1]);
    reg_write(REG_NOISE_FLOOR, case_config[2]);
    reg_write(REG_DIAG_FLOOR, case_config[3]);
    reg_write(REG_CONTROL, 32'h1);

    // Send the first subband and stall its first weight packet
    stall_armed = 1'b1;
    queue_subband(0, 7'd20);
    expect_subband(0, 7'd20);
    start = cycle;
    while (!stalled) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        tb_error("no weight packet of the first subband");
        abort_run = 1'b1;
      end
    end
    note($sformatf("wgt_tready low after beat %0d of the first packet", stall_beat - 1));

    // Request MBIST, which waits for the stalled packet, then leave the instruction
    tap_load_ir(IR_MBIST_RUN);
    load = cycle;
    note("MBIST_RUN loaded");
    while (cycle < load + leave_delay - 200) begin
      @(posedge clk);
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_TEST_HOLD] !== 1'b0) begin
      tb_error($sformatf("STATUS 0x%08h: TEST_HOLD before the leave, so the run tests nothing", status));
    end
    while (cycle < load + leave_delay) begin
      @(posedge clk);
    end
    note($sformatf("leaving MBIST_RUN by %s, %0d cycles after the load", leave_by, cycle - load));
    leave_mbist_run();

    // The beat must still be offered, unchanged, then the packet must end
    repeat (2000) @(posedge clk);
    note($sformatf("wgt_tready high again, beat %0d offered", wgt_beat));
    wgt_tready <= 1'b1;
    while (wgt_packets == 0) begin
      @(posedge clk);
      if (cycle - load > 200000) begin
        tb_error("the stalled packet never ended");
        abort_run = 1'b1;
      end
    end
    note($sformatf("first packet ended with wgt_tlast, %0d beats taken", packet_beats));

    // A request loaded again before the hold is complete runs March C- once the hold is complete
    if (leave_by == "return") begin
      start = cycle;
      do begin
        reg_read(REG_STATUS, status);
        if (cycle - start > 100000) begin
          tb_error("no STATUS.TEST_HOLD after MBIST_RUN was loaded again");
          abort_run = 1'b1;
        end
      end while (status[STATUS_TEST_HOLD] !== 1'b1);
      note("STATUS.TEST_HOLD high, March C- running");
      repeat (3500) @(posedge clk);
      tap_load_ir(IR_MBIST_STATUS);
      tap_read_status(mbist);
      note($sformatf("MBIST_STATUS 0x%04h", mbist));
      if (mbist !== 16'h1000) begin
        tb_error($sformatf("MBIST_STATUS 0x%04h after the run, expected 0x1000", mbist));
      end
    end

    // After the hold the core restarts as after rst_n: the users it had not begun are dropped, and the next subband
    // must give every packet of the model
    beats = chan_beats;
    queue_subband(1, 7'd21);
    start = cycle;
    while (chan_beats == beats) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        tb_error("channel stream not ready after the hold");
        abort_run = 1'b1;
      end
    end
    if (wgt_beat != 0) begin
      tb_error($sformatf("channel stream ready with beat %0d of a weight packet open", wgt_beat));
    end
    note($sformatf("channel stream ready, %0d weight packets of the first subband sent, %0d dropped by the restart",
                   wgt_packets, exp_q.size()));
    exp_q.delete();
    expect_subband(1, 7'd21);
    start = cycle;
    while (exp_q.size() > 0 || wgt_beat != 0) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        tb_error($sformatf("%0d weight packets of the second subband missing", exp_q.size()));
        abort_run = 1'b1;
      end
    end
    note($sformatf("second subband: %0d packets as the model gives", case_served));

    repeat (200) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
