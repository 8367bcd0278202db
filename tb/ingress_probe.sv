// Ingress and subband start probe
module ingress_probe (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  // Beats of slot 15's last vector: address 252 to 255 of the four macros of a set
  localparam int TAIL = 16;
  localparam int TAIL_FIRST = 1024 - TAIL;

  bit active = 1'b0;
  longint cycle = 0;

  // Ingress, per channel set, for the packet that filled it last
  int     fill_count [2] = '{0, 0};
  bit     filling [2] = '{1'b0, 1'b0};
  longint last_taken [2] = '{-1, -1};
  longint full_edge [2] = '{-1, -1};
  longint subband_edge [2] = '{-1, -1};
  longint headroom_edge [2][16];
  longint tail_write [2][TAIL];
  logic [1:0] full_before = 2'b00;
  logic [6:0] subband_seen [2];
  logic [63:0] headroom_seen [2];

  // Channel macros: the fill of its set that wrote each word last
  int written_by [8][256];
  longint written_at [8][256];

  // Starts, per shadow bank
  bit         start_valid [2] = '{1'b0, 1'b0};
  int         start_number [2];
  bit         start_set [2];
  int         start_fill [2];
  longint     start_edge [2];
  longint     start_taken [2];
  longint     start_full [2];
  int         start_context [2];
  string      start_other [2];
  logic [6:0] start_subband [2];
  logic [63:0] start_headroom [2];
  longint     tail_read [2][TAIL];
  longint     first_read [2];
  bit         word_read [2][4][256];
  longint     least_set [2];
  int         least_beat [2];
  logic [15:0] headroom_read [2];
  logic [15:0] start_stale [2];
  longint     start_late [2];
  int         starts_seen = 0;
  int         fwd_reads = 0;
  int         fwd_reads_above = 0;
  logic       bank_before = 1'b0;
  logic       r_busy_before = 1'b0;

  // Start facts for the run: subband index and cycles from set_full to the copy
  logic [6:0] started_index [$];
  longint     started_wait [$];

  function automatic string rel(longint at, longint base);
    if (at < 0) begin
      return "none";
    end
    return (at >= base) ? $sformatf("T+%0d", at - base) : $sformatf("T-%0d", base - at);
  endfunction

  // Beat of a packet from its macro and address, as ingress places it
  function automatic int beat_of(int macro, int address);
    return 4 * address + (macro - (address / 4) % 4 + 4) % 4;
  endfunction

  function automatic int tail_slot(int macro, int address);
    int beat;
    beat = beat_of(macro, address);
    return (beat >= TAIL_FIRST) ? beat - TAIL_FIRST : -1;
  endfunction

  // Report the headroom reads of the start in bank b, once its users are done or the run ends
  task automatic close_start(input int b);
    string slots;
    string stale;
    string when;
    if (!start_valid[b]) begin
      return;
    end
    slots = "";
    stale = "";
    for (int u = 0; u < 16; u++) begin
      if (headroom_read[b][u]) begin
        slots = {slots, $sformatf(" %0d", u)};
      end
      if (start_stale[b][u] && u != 15) begin
        stale = {stale, $sformatf(" %0d", u)};
      end
    end
    if (stale != "") begin
      $display("%9d  probe: start %0d (subband index %0d): headroom of slots%s copied before its write",
               cycle, start_number[b], start_subband[b], stale);
    end
    if (start_late[b] == 0) begin
      when = "on the edge of";
    end else if (start_late[b] == 1) begin
      when = "1 cycle before";
    end else begin
      when = $sformatf("%0d cycles before", start_late[b]);
    end
    if (start_stale[b][15] && !headroom_read[b][15]) begin
      $display("%9d  probe: start %0d (subband index %0d): slot 15 headroom copied %s its write and never read; the forward solve read slots%s, and slots >= SERVED are never read",
               cycle, start_number[b], start_subband[b], when, slots);
    end else begin
      $display("%9d  probe: start %0d (subband index %0d): the forward solve read slots%s of the headroom copy",
               cycle, start_number[b], start_subband[b], slots);
    end
    start_valid[b] = 1'b0;
  endtask

  // Print the cycles of the start in bank b once its R phases have ended
  task automatic report_start(input int b);
    int s;
    int least;
    int closest;
    int t;
    string tail;
    s = start_set[b];
    for (int u = 0; u < 16; u++) begin
      start_stale[b][u] = headroom_edge[s][u] < 0 || headroom_edge[s][u] >= start_edge[b];
    end
    start_late[b] = headroom_edge[s][15] - start_edge[b];
    if (start_subband[b] !== two_user_tb.dut.set_subband[s] || subband_edge[s] >= start_edge[b]) begin
      probe_error($sformatf("start %0d copied subband index %0d at edge %0d, and ingress wrote %0d at edge %0d; egress reads the copy for every packet",
                            start_number[b], start_subband[b], start_edge[b], two_user_tb.dut.set_subband[s],
                            subband_edge[s]));
    end
    least = 1 << 30;
    closest = -1;
    for (t = 0; t < TAIL; t++) begin
      if (tail_read[b][t] >= 0 && tail_read[b][t] - tail_write[s][t] < least) begin
        least = int'(tail_read[b][t] - tail_write[s][t]);
        closest = TAIL_FIRST + t;
      end
    end
    tail = "";
    for (t = TAIL - 4; t < TAIL; t++) begin
      tail = {tail, $sformatf(" %0d:%s/%s", TAIL_FIRST + t, rel(tail_write[s][t], start_taken[b]),
                              rel(tail_read[b][t], start_taken[b]))};
    end
    $display("%9d  probe: start %0d on set %0d, subband index %0d, context %0d (other %s): last beat taken in cycle T=%0d; set_full %s; copy %s; subband index written %s, copied %0d, set holds %0d; slot 15 headroom written %s, copied %0d, set holds %0d; first read of the set %s; beats written/first read%s; least margin over the last %0d beats %0d cycles (beat %0d), over the set %0d cycles (beat %0d)",
             cycle, start_number[b], s, start_subband[b], start_context[b], start_other[b], start_taken[b],
             rel(start_full[b], start_taken[b]), rel(start_edge[b], start_taken[b]),
             rel(subband_edge[s], start_taken[b]), start_subband[b], two_user_tb.dut.set_subband[s],
             rel(headroom_edge[s][15], start_taken[b]), start_headroom[b][63:60],
             two_user_tb.dut.set_headroom[s][63:60], rel(first_read[b], start_taken[b]), tail, TAIL, least,
             closest, least_set[b], least_beat[b]);
  endtask

  task automatic probe_error(input string text);
    two_user_tb.tb_error({"probe: ", text});
  endtask

  // Finish the report at the end of the run
  task automatic close_all();
    close_start(int'(two_user_tb.dut.u_seq.bank));
    close_start(1 - int'(two_user_tb.dut.u_seq.bank));
    $display("%9d  probe: %0d starts; the forward solve read the headroom %0d times, %0d of them of a slot >= SERVED",
             cycle, starts_seen, fwd_reads, fwd_reads_above);
    if (fwd_reads == 0) begin
      probe_error("the forward solve never read the headroom");
    end
  endtask

  initial begin
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 256; a++) begin
        written_by[m][a] = -1;
      end
    end
  end

  // Channel macro ports, seen at every edge
  logic       macro_enable [8];
  logic       macro_write [8];
  logic [7:0] macro_address [8];
  logic       macro_bist [8];

  for (genvar m = 0; m < 8; m++) begin : tap_macro
    assign macro_enable[m]  = two_user_tb.dut.u_chan_buf[m].u_ram.u_macro.ce_in;
    assign macro_write[m]   = two_user_tb.dut.u_chan_buf[m].u_ram.u_macro.we_in;
    assign macro_address[m] = two_user_tb.dut.u_chan_buf[m].u_ram.u_macro.addr_in;
    assign macro_bist[m]    = two_user_tb.dut.u_chan_buf[m].u_ram.bist_mode_q;
  end

  // Sample the values of the cycle that this edge ends, so that an update at this edge is given the edge's number
  always @(posedge clk) begin
    int s;
    int b;
    int t;
    int x;
    logic [3:0] slot;
    logic [3:0] copied;
    logic [3:0] held;
    cycle = cycle + 1;
    if (active) begin
      // Follow the ingress
      if (two_user_tb.dut.u_ingress.starts) begin
        s = two_user_tb.dut.u_ingress.fill_set;
        fill_count[s]++;
        filling[s] = 1'b1;
        for (int u = 0; u < 16; u++) begin
          headroom_edge[s][u] = -1;
        end
        for (t = 0; t < TAIL; t++) begin
          tail_write[s][t] = -1;
        end
      end
      if (two_user_tb.dut.u_ingress.complete) begin
        s = two_user_tb.dut.u_ingress.fill_set;
        last_taken[s] = cycle - 1;
        subband_edge[s] = cycle;
        filling[s] = 1'b0;
      end
      if (two_user_tb.dut.u_ingress.peak_valid && two_user_tb.dut.u_ingress.peak_end) begin
        s = two_user_tb.dut.u_ingress.peak_set;
        if (cycle > headroom_edge[s][two_user_tb.dut.u_ingress.peak_user]) begin
          headroom_edge[s][two_user_tb.dut.u_ingress.peak_user] = cycle;
        end
      end

      // Take a write as the later of the ingress's own write and the last change of the register, so that a
      // register written late is still seen
      for (s = 0; s < 2; s++) begin
        if (two_user_tb.dut.set_subband[s] !== subband_seen[s] && cycle - 1 > subband_edge[s]) begin
          subband_edge[s] = cycle - 1;
        end
        for (int u = 0; u < 16; u++) begin
          if (two_user_tb.dut.set_headroom[s][4 * u +: 4] !== headroom_seen[s][4 * u +: 4]
              && cycle - 1 > headroom_edge[s][u]) begin
            headroom_edge[s][u] = cycle - 1;
          end
        end
        subband_seen[s] = two_user_tb.dut.set_subband[s];
        headroom_seen[s] = two_user_tb.dut.set_headroom[s];
      end

      // Check every read of a channel macro against the fill that wrote the word
      for (int m = 0; m < 8; m++) begin
        if (macro_enable[m] === 1'b1 && !macro_bist[m]) begin
          s = m / 4;
          t = tail_slot(m % 4, int'(macro_address[m]));
          if (macro_write[m]) begin
            written_by[m][macro_address[m]] = fill_count[s];
            written_at[m][macro_address[m]] = cycle;
            if (t >= 0) begin
              tail_write[s][t] = cycle;
            end
          end else begin
            if (written_by[m][macro_address[m]] != fill_count[s] || filling[s]) begin
              probe_error($sformatf("macro u_chan_buf[%0d] address %0d read at edge %0d before ingress wrote it for the set's packet",
                                    m, macro_address[m], cycle));
            end
            b = -1;
            for (int k = 0; k < 2; k++) begin
              if (start_valid[k] && start_set[k] == 1'(s) && start_fill[k] == fill_count[s]) begin
                b = k;
              end
            end
            if (b >= 0 && first_read[b] < 0) begin
              first_read[b] = cycle;
            end
            if (b >= 0 && !word_read[b][m % 4][macro_address[m]]) begin
              word_read[b][m % 4][macro_address[m]] = 1'b1;
              if (least_set[b] < 0 || cycle - written_at[m][macro_address[m]] < least_set[b]) begin
                least_set[b] = cycle - written_at[m][macro_address[m]];
                least_beat[b] = beat_of(m % 4, int'(macro_address[m]));
              end
            end
            if (b >= 0 && t >= 0 && tail_read[b][t] < 0) begin
              tail_read[b][t] = cycle;
              if (tail_write[s][t] < 0 || tail_write[s][t] >= cycle) begin
                probe_error($sformatf("beat %0d of set %0d first read at edge %0d, before its write", TAIL_FIRST + t,
                                      s, cycle));
              end
            end
          end
        end
      end

      // set_full as the sequencer sees it in the sampled cycle
      for (s = 0; s < 2; s++) begin
        if (two_user_tb.dut.set_full[s] && !full_before[s]) begin
          full_edge[s] = cycle - 1;
        end
      end
      full_before = two_user_tb.dut.set_full;

      // A start toggles the shadow bank at its copy
      if (two_user_tb.dut.u_seq.bank !== bank_before) begin
        b = two_user_tb.dut.u_seq.bank;
        close_start(b);
        s = two_user_tb.dut.u_seq.set_bank[b];
        x = -1;
        for (int c = 0; c < 2; c++) begin
          if (two_user_tb.dut.u_seq.cbank[c] == 1'(b) && two_user_tb.dut.u_seq.state[c].name() == "S_R1_WAVE") begin
            x = c;
          end
        end
        start_valid[b] = 1'b1;
        start_number[b] = starts_seen;
        start_set[b] = 1'(s);
        start_fill[b] = fill_count[s];
        start_edge[b] = cycle - 1;
        start_taken[b] = last_taken[s];
        start_full[b] = full_edge[s];
        start_context[b] = x;
        start_other[b] = (x < 0) ? "unknown" : two_user_tb.dut.u_seq.state[1 - x].name();
        if (x >= 0 && start_other[b] inside {"S_RUN", "S_DRAIN"}) begin
          start_other[b] = {start_other[b], " in ", two_user_tb.dut.u_seq.ret[1 - x].name()};
        end
        if (x >= 0 && start_other[b] != "S_IDLE") begin
          start_other[b] = $sformatf("%s, user %0d of subband index %0d", start_other[b],
                                     two_user_tb.dut.u_seq.user[1 - x],
                                     two_user_tb.dut.u_seq.subband_bank[two_user_tb.dut.u_seq.cbank[1 - x]]);
        end
        start_subband[b] = two_user_tb.dut.u_seq.subband_bank[b];
        start_headroom[b] = two_user_tb.dut.u_seq.headroom_bank[b];
        headroom_read[b] = '0;
        start_stale[b] = '0;
        first_read[b] = -1;
        least_set[b] = -1;
        least_beat[b] = -1;
        for (int m = 0; m < 4; m++) begin
          for (int a = 0; a < 256; a++) begin
            word_read[b][m][a] = 1'b0;
          end
        end
        for (t = 0; t < TAIL; t++) begin
          tail_read[b][t] = -1;
        end
        starts_seen++;
        started_index.push_back(start_subband[b]);
        started_wait.push_back(start_edge[b] - start_full[b]);
      end
      bank_before = two_user_tb.dut.u_seq.bank;

      // The forward solve loads the exponent of user[x] from the headroom copy at S_F_START
      for (int c = 0; c < 2; c++) begin
        if (two_user_tb.dut.u_seq.state[c].name() == "S_F_START") begin
          b = two_user_tb.dut.u_seq.cbank[c];
          slot = two_user_tb.dut.u_seq.user[c];
          s = two_user_tb.dut.u_seq.set_bank[b];
          copied = two_user_tb.dut.u_seq.headroom_bank[b][4 * slot +: 4];
          held = two_user_tb.dut.set_headroom[s][4 * slot +: 4];
          fwd_reads++;
          if (start_valid[b]) begin
            headroom_read[b][slot] = 1'b1;
          end
          if (slot >= two_user_tb.dut.u_seq.served_bank[b]) begin
            fwd_reads_above++;
            probe_error($sformatf("forward solve read the headroom of slot %0d, SERVED is %0d", slot,
                                  two_user_tb.dut.u_seq.served_bank[b]));
          end
          if (copied !== held || (start_valid[b] && (headroom_edge[s][slot] < 0 || headroom_edge[s][slot] >= start_edge[b]))) begin
            probe_error($sformatf("forward solve read headroom %0d of slot %0d, copied at edge %0d; ingress wrote %0d at edge %0d",
                                  copied, slot, start_valid[b] ? start_edge[b] : -1, held, headroom_edge[s][slot]));
          end
        end
      end

      // R ends when r_busy falls
      if (!two_user_tb.dut.u_seq.r_busy && r_busy_before) begin
        report_start(two_user_tb.dut.u_seq.bank);
      end
      r_busy_before = two_user_tb.dut.u_seq.r_busy;
    end
  end

endmodule
