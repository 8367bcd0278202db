// Dottyback-SLNR precoder top

module dottyback #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        trst_n,
  input  logic [63:0] chan_tdata,
  input  logic        chan_tvalid,
  output logic        chan_tready,
  input  logic        chan_tlast,
  input  logic [7:0]  chan_tuser,
  output logic [63:0] wgt_tdata,
  output logic        wgt_tvalid,
  input  logic        wgt_tready,
  output logic        wgt_tlast,
  output logic [7:0]  wgt_tuser,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets, test controls and synchronizers
  logic        core_rst_n;
  logic        logic_rst_n;
  logic        egress_rst_n;
  logic        scan_mode;
  logic        mbist_run;
  logic        mbist_run_clk;
  logic        cfg_copy;
  logic        hold_req;
  logic        hold_ack;
  logic        hold_req_q;
  logic        restart;

  logic        ctrl_enable;
  logic [3:0]  cfg_served;
  logic [3:0]  cfg_iterations;
  logic [31:0] cfg_noise_floor;
  logic [15:0] cfg_diag_floor;
  logic        clear_toggle;
  logic [15:0] subband_count;
  logic [15:0] short_count;
  logic [15:0] pivot_count;
  logic [15:0] zero_count;
  logic [6:0]  last_subband;
  logic        core_busy;

  logic        bist_mode;
  logic        bist_req;
  logic        bist_we;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic [11:0] bist_fail;
  logic        mbist_done;
  logic        mbist_running;
  logic [11:0] mbist_fail;

  assign scan_out = 16'd0;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  sync_2ff u_sync_cfgrst (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (reg_rst_n),
    .q     (cfg_copy)
  );

  sync_2ff u_sync_mbist (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_run),
    .q     (mbist_run_clk)
  );

  // Restart the core as after rst_n when the test hold is released
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_req_q <= 1'b0;
      restart    <= 1'b0;
    end else begin
      hold_req_q <= hold_req;
      restart    <= hold_req_q & ~hold_req;
    end
  end

  assign logic_rst_n  = core_rst_n & ~restart;
  assign egress_rst_n = logic_rst_n & ~scan_mode;

  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (jtag_tms),
    .tdi           (jtag_tdi),
    .tdo           (jtag_tdo),
    .tdo_en        (jtag_tdo_en),
    .scan_mode     (scan_mode),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run_req    (mbist_run_clk & ~scan_mode),
    .hold_req   (hold_req),
    .hold_ack   (hold_ack),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail),
    .done       (mbist_done),
    .running    (mbist_running),
    .fail       (mbist_fail)
  );

  // Channel sets and the ingress
  logic [1:0]  set_full;
  logic [6:0]  set_subband [2];
  logic [63:0] set_headroom [2];
  logic [1:0]  set_release;
  logic        fill_set;
  logic        ingress_write;
  logic        ingress_set;
  logic [1:0]  ingress_macro;
  logic [7:0]  ingress_addr;
  logic [63:0] ingress_data;
  logic [1:0]  short_events;
  logic        ingress_idle;
  logic        core_set;
  logic        core_active;
  logic        core_held;

  chan_ingress u_ingress (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_mode    (scan_mode),
    .enable       (ctrl_enable),
    .hold         (hold_req | hold_req_q),
    .chan_tdata   (chan_tdata),
    .chan_tvalid  (chan_tvalid),
    .chan_tready  (chan_tready),
    .chan_tlast   (chan_tlast),
    .chan_tuser   (chan_tuser),
    .set_release  (set_release),
    .set_full     (set_full),
    .set_subband  (set_subband),
    .set_headroom (set_headroom),
    .fill_set     (fill_set),
    .write_req    (ingress_write),
    .write_set    (ingress_set),
    .write_macro  (ingress_macro),
    .write_addr   (ingress_addr),
    .write_data   (ingress_data),
    .short_events (short_events),
    .idle         (ingress_idle)
  );

  // Memories
  logic        chan_req   [8];
  logic        chan_we    [8];
  logic [7:0]  chan_addr  [8];
  logic [63:0] chan_wdata [8];
  logic [63:0] chan_rdata [8];
  logic        work_req   [4];
  logic        work_we    [4];
  logic [7:0]  work_addr  [4];
  logic [63:0] work_wdata [4];
  logic [63:0] work_rdata [4];

  for (genvar b = 0; b < 8; b++) begin : u_chan_buf
    logic       ingress_here;
    logic       fail;

    assign ingress_here = ingress_write && ingress_set == b[2] && ingress_macro == b[1:0];

    sram_256x64 u_ram (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .req        (ingress_here | chan_req[b]),
      .we         (ingress_here | chan_we[b]),
      .addr       (ingress_here ? ingress_addr : chan_addr[b]),
      .wdata      (ingress_here ? ingress_data : chan_wdata[b]),
      .rdata      (chan_rdata[b]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (fail)
    );

    assign bist_fail[b] = fail;
  end

  for (genvar w = 0; w < 4; w++) begin : u_work
    logic fail;

    sram_256x64 u_ram (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .req        (work_req[w]),
      .we         (work_we[w]),
      .addr       (work_addr[w]),
      .wdata      (work_wdata[w]),
      .rdata      (work_rdata[w]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (fail)
    );

    assign bist_fail[8 + w] = fail;
  end

  // Sequencer, crossbar, lanes and diagonal unit
  logic [3:0]         a_source [LANES];
  logic               a_half   [LANES];
  logic [31:0]        a_value  [LANES];
  logic [3:0]         b_source [LANES];
  logic               b_half   [LANES];
  logic [31:0]        b_value  [LANES];
  logic [3:0]         c_source;
  logic [63:0]        c_value;
  logic               diag_take;
  logic [31:0]        a_data   [LANES];
  logic [31:0]        b_data   [LANES];
  logic [63:0]        c_data;
  logic               diag_in_valid;
  logic [39:0]        diag_in_data;
  logic [5:0]         diag_in_bits;

  logic               lane_a_cap   [LANES];
  logic               lane_a_self  [LANES];
  logic [4:0]         lane_a_shift [LANES];
  logic               lane_b_cap   [LANES];
  logic               lane_c_cap   [LANES];
  logic [2:0]         lane_c_mode  [LANES];
  logic               lane_c_conj  [LANES];
  logic signed [6:0]  lane_c_shift [LANES];
  logic [16:0]        lane_c_add   [LANES];
  logic               lane_fire    [LANES];
  logic               lane_first   [LANES];
  logic               lane_last    [LANES];
  logic               lane_conj    [LANES];
  logic               lane_negate  [LANES];
  logic               lane_slot    [LANES];
  logic               lane_scale   [LANES];
  logic               lane_round   [LANES];
  logic               lane_round_slot [LANES];
  logic signed [6:0]  lane_round_shift;
  logic               lane_raw_slot;
  logic [31:0]        lane_round_out [LANES];
  logic [31:0]        lane_scale_out [LANES];
  logic [5:0]         lane_bits      [LANES];
  logic signed [39:0] lane_raw_re    [LANES];

  logic [1:0]         diag_kind;
  logic               diag_bank;
  logic [1:0]         diag_request;
  logic [1:0]         diag_tag;
  logic               early_valid;
  logic               early_pivot;
  logic signed [5:0]  early_t;
  logic               diag_valid;
  logic [15:0]        diag_y;
  logic signed [5:0]  diag_t;
  logic               diag_pivot;

  logic               eg_valid;
  logic               eg_ready;
  logic [63:0]        eg_data;
  logic               eg_first;
  logic [2:0]         eg_user;
  logic               eg_pivot;
  logic               eg_zero;
  logic [6:0]         eg_subband;
  logic               eg_idle;
  logic               eg_packet_sent;

  seq_ctrl #(.LANES(LANES)) u_seq (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .cfg_enable       (ctrl_enable),
    .cfg_copy         (cfg_copy),
    .cfg_served       (cfg_served),
    .cfg_iterations   (cfg_iterations),
    .cfg_noise_floor  (cfg_noise_floor),
    .cfg_diag_floor   (cfg_diag_floor),
    .set_full         (set_full),
    .set_subband      (set_subband),
    .set_headroom     (set_headroom),
    .set_release      (set_release),
    .core_set         (core_set),
    .core_active      (core_active),
    .chan_req         (chan_req),
    .chan_we          (chan_we),
    .chan_addr        (chan_addr),
    .chan_wdata       (chan_wdata),
    .work_req         (work_req),
    .work_we          (work_we),
    .work_addr        (work_addr),
    .work_wdata       (work_wdata),
    .a_source         (a_source),
    .a_half           (a_half),
    .a_value          (a_value),
    .b_source         (b_source),
    .b_half           (b_half),
    .b_value          (b_value),
    .c_source         (c_source),
    .c_value          (c_value),
    .diag_take        (diag_take),
    .lane_a_cap       (lane_a_cap),
    .lane_a_self      (lane_a_self),
    .lane_a_shift     (lane_a_shift),
    .lane_b_cap       (lane_b_cap),
    .lane_c_cap       (lane_c_cap),
    .lane_c_mode      (lane_c_mode),
    .lane_c_conj      (lane_c_conj),
    .lane_c_shift     (lane_c_shift),
    .lane_c_add       (lane_c_add),
    .lane_fire        (lane_fire),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_conj        (lane_conj),
    .lane_negate      (lane_negate),
    .lane_slot        (lane_slot),
    .lane_scale       (lane_scale),
    .lane_round       (lane_round),
    .lane_round_slot  (lane_round_slot),
    .lane_round_shift (lane_round_shift),
    .lane_raw_slot    (lane_raw_slot),
    .lane_round_out   (lane_round_out),
    .lane_scale_out   (lane_scale_out),
    .lane_bits        (lane_bits),
    .lane_raw_re      (lane_raw_re),
    .lane_a_data      (a_data),
    .diag_kind        (diag_kind),
    .diag_bank        (diag_bank),
    .diag_request     (diag_request),
    .diag_tag         (diag_tag),
    .early_valid      (early_valid),
    .early_t          (early_t),
    .diag_valid       (diag_valid),
    .diag_y           (diag_y),
    .diag_t           (diag_t),
    .diag_pivot       (diag_pivot),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_data          (eg_data),
    .eg_first         (eg_first),
    .eg_user          (eg_user),
    .eg_pivot         (eg_pivot),
    .eg_zero          (eg_zero),
    .eg_subband       (eg_subband),
    .eg_idle          (eg_idle),
    .eg_packet_sent   (eg_packet_sent),
    .hold_req         (hold_req),
    .core_held        (core_held),
    .clear_toggle     (clear_toggle),
    .short_events     (short_events),
    .subband_count    (subband_count),
    .short_count      (short_count),
    .pivot_count      (pivot_count),
    .zero_count       (zero_count),
    .last_subband     (last_subband),
    .core_busy        (core_busy)
  );

  bank_xbar #(.LANES(LANES)) u_xbar (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .chan_rdata (chan_rdata),
    .work_rdata (work_rdata),
    .a_source   (a_source),
    .a_half     (a_half),
    .a_value    (a_value),
    .b_source   (b_source),
    .b_half     (b_half),
    .b_value    (b_value),
    .c_source   (c_source),
    .c_value    (c_value),
    .diag_take  (diag_take),
    .a_data     (a_data),
    .b_data     (b_data),
    .c_data     (c_data),
    .diag_valid (diag_in_valid),
    .diag_data  (diag_in_data),
    .diag_bits  (diag_in_bits)
  );

  lane_array #(.LANES(LANES)) u_lanes (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .a_data      (a_data),
    .b_data      (b_data),
    .c_data      (c_data),
    .a_cap       (lane_a_cap),
    .a_self      (lane_a_self),
    .a_shift     (lane_a_shift),
    .b_cap       (lane_b_cap),
    .c_cap       (lane_c_cap),
    .c_mode      (lane_c_mode),
    .c_conj      (lane_c_conj),
    .c_shift     (lane_c_shift),
    .c_add       (lane_c_add),
    .fire        (lane_fire),
    .first       (lane_first),
    .last        (lane_last),
    .conj        (lane_conj),
    .negate      (lane_negate),
    .slot        (lane_slot),
    .scale       (lane_scale),
    .round       (lane_round),
    .round_slot  (lane_round_slot),
    .round_shift (lane_round_shift),
    .raw_slot    (lane_raw_slot),
    .round_out   (lane_round_out),
    .scale_out   (lane_scale_out),
    .bits        (lane_bits),
    .raw_re      (lane_raw_re)
  );

  chol_diag u_diag (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .diag_valid  (diag_in_valid),
    .diag_data   (diag_in_data),
    .diag_bits   (diag_in_bits),
    .take_kind    (diag_kind),
    .take_bank    (diag_bank),
    .take_request (diag_request),
    .early_valid (early_valid),
    .early_pivot (early_pivot),
    .early_t     (early_t),
    .out_valid   (diag_valid),
    .out_y       (diag_y),
    .out_t       (diag_t),
    .out_pivot   (diag_pivot),
    .out_tag     (diag_tag)
  );

  // Weight stream
  wgt_egress u_egress (
    .clk         (clk),
    .rst_n       (egress_rst_n),
    .in_valid    (eg_valid),
    .in_ready    (eg_ready),
    .in_data     (eg_data),
    .in_first    (eg_first),
    .in_user     (eg_user),
    .in_pivot    (eg_pivot),
    .in_zero     (eg_zero),
    .in_subband  (eg_subband),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (wgt_tlast),
    .wgt_tuser   (wgt_tuser),
    .idle        (eg_idle),
    .packet_sent (eg_packet_sent)
  );

  // Hold for MBIST once the core, ingress and egress are idle
  logic status_full;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_ack    <= 1'b0;
      status_full <= 1'b0;
    end else begin
      hold_ack    <= core_held & eg_idle & ingress_idle;
      status_full <= set_full[~core_set] | (set_full[core_set] & ~core_active);
    end
  end

  // Registers on reg_clk
  cfg_regs #(.LANES(LANES)) u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_irq         (cfg_irq),
    .ctrl_enable     (ctrl_enable),
    .cfg_served      (cfg_served),
    .cfg_iterations  (cfg_iterations),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_diag_floor  (cfg_diag_floor),
    .clear_toggle    (clear_toggle),
    .subband_count   (subband_count),
    .short_count     (short_count),
    .pivot_count     (pivot_count),
    .zero_count      (zero_count),
    .last_subband    (last_subband),
    .core_busy       (core_busy),
    .core_reset      (~core_rst_n),
    .test_hold       (hold_ack | scan_mode),
    .set_full        (status_full)
  );

endmodule
