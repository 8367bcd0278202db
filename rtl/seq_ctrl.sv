// Core sequencer

module seq_ctrl #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  // configuration in reg_clk, read as levels
  input  logic               cfg_enable,
  input  logic               cfg_copy,
  input  logic [3:0]         cfg_served,
  input  logic [3:0]         cfg_iterations,
  input  logic [31:0]        cfg_noise_floor,
  input  logic [15:0]        cfg_diag_floor,
  // channel sets
  input  logic [1:0]         set_full,
  input  logic [6:0]         set_subband [2],
  input  logic [63:0]        set_headroom [2],
  output logic [1:0]         set_release,
  output logic               core_set,
  output logic               core_active,
  // memory requests
  output logic               chan_req   [8],
  output logic               chan_we    [8],
  output logic [7:0]         chan_addr  [8],
  output logic [63:0]        chan_wdata [8],
  output logic               work_req   [4],
  output logic               work_we    [4],
  output logic [7:0]         work_addr  [4],
  output logic [63:0]        work_wdata [4],
  // crossbar selects
  output logic [3:0]         a_source [LANES],
  output logic               a_half   [LANES],
  output logic [31:0]        a_value  [LANES],
  output logic [3:0]         b_source [LANES],
  output logic               b_half   [LANES],
  output logic [31:0]        b_value  [LANES],
  output logic [3:0]         c_source,
  output logic [63:0]        c_value,
  output logic               diag_take,
  // lane control
  output logic               lane_a_cap   [LANES],
  output logic               lane_a_self  [LANES],
  output logic [4:0]         lane_a_shift [LANES],
  output logic               lane_b_cap   [LANES],
  output logic               lane_c_cap   [LANES],
  output logic [2:0]         lane_c_mode  [LANES],
  output logic               lane_c_conj  [LANES],
  output logic signed [6:0]  lane_c_shift [LANES],
  output logic [16:0]        lane_c_add   [LANES],
  output logic               lane_fire    [LANES],
  output logic               lane_first   [LANES],
  output logic               lane_last    [LANES],
  output logic               lane_conj    [LANES],
  output logic               lane_negate  [LANES],
  output logic               lane_slot    [LANES],
  output logic               lane_round   [LANES],
  output logic               lane_round_slot [LANES],
  output logic signed [6:0]  lane_round_shift,
  output logic               lane_raw_slot,
  input  logic [31:0]        lane_round_out [LANES],
  input  logic [31:0]        lane_scale_out [LANES],
  input  logic [5:0]         lane_bits      [LANES],
  input  logic signed [39:0] lane_raw_re    [LANES],
  // diagonal unit
  output logic               pivot_mode,
  output logic               clamp_load,
  input  logic               early_valid,
  input  logic signed [5:0]  early_t,
  input  logic               diag_valid,
  input  logic [15:0]        diag_y,
  input  logic signed [5:0]  diag_t,
  input  logic               diag_pivot,
  // weights to egress
  output logic               eg_valid,
  input  logic               eg_ready,
  output logic [63:0]        eg_data,
  output logic               eg_first,
  output logic [2:0]         eg_user,
  output logic               eg_pivot,
  output logic               eg_zero,
  output logic [6:0]         eg_subband,
  input  logic               eg_idle,
  input  logic               eg_packet_sent,
  // test hold
  input  logic               hold_req,
  output logic               core_held,
  // counters and status
  input  logic               clear_toggle,
  input  logic               short_seen,
  output logic [15:0]        subband_count,
  output logic [15:0]        short_count,
  output logic [15:0]        pivot_count,
  output logic [15:0]        zero_count,
  output logic [6:0]         last_subband,
  output logic               core_busy
);

  // Operand sources
  localparam logic [3:0] SRC_WORK0 = 4'd8;
  localparam logic [3:0] SRC_WORK1 = 4'd9;
  localparam logic [3:0] SRC_WORK3 = 4'd11;
  localparam logic [3:0] SRC_REG   = 4'd12;
  localparam logic [3:0] SRC_ZERO  = 4'd13;
  localparam logic [3:0] SRC_SELF  = 4'd14;

  // Initial value modes, as decoded in the lane
  localparam logic [2:0] INIT_ZERO    = 3'd0;
  localparam logic [2:0] INIT_LOW     = 3'd1;
  localparam logic [2:0] INIT_HIGH    = 3'd2;
  localparam logic [2:0] INIT_REAL_LO = 3'd3;
  localparam logic [2:0] INIT_REAL_HI = 3'd4;
  localparam logic [2:0] INIT_RAW     = 3'd5;

  // Register operands
  localparam logic [2:0] AREG_HOLDG = 3'd1;
  localparam logic [2:0] AREG_HOLDW = 3'd2;
  localparam logic [2:0] AREG_U     = 3'd3;
  localparam logic [2:0] AREG_GROW  = 3'd4;
  localparam logic [2:0] BREG_Y     = 3'd1;
  localparam logic [2:0] BREG_ONE   = 3'd2;
  localparam logic [2:0] BREG_MS    = 3'd3;
  localparam logic [2:0] BREG_USTAR = 3'd4;
  localparam logic [2:0] BREG_GROW  = 3'd5;

  // Wave kinds
  localparam logic [3:0] K_RDIAG  = 4'd0;
  localparam logic [3:0] K_RALL   = 4'd1;
  localparam logic [3:0] K_Q      = 4'd2;
  localparam logic [3:0] K_CHOL   = 4'd3;
  localparam logic [3:0] K_SCALE  = 4'd4;
  localparam logic [3:0] K_FWD    = 4'd5;
  localparam logic [3:0] K_ALIGNG = 4'd6;
  localparam logic [3:0] K_MDIAG  = 4'd7;
  localparam logic [3:0] K_MALL   = 4'd8;
  localparam logic [3:0] K_POW    = 4'd9;
  localparam logic [3:0] K_GROW   = 4'd10;
  localparam logic [3:0] K_STEER  = 4'd11;
  localparam logic [3:0] K_BACK   = 4'd12;
  localparam logic [3:0] K_ALIGNW = 4'd13;
  localparam logic [3:0] K_POWP   = 4'd14;
  localparam logic [3:0] K_OUT    = 4'd15;

  // Work memory 3 map
  localparam logic [7:0] W3_VS      = 8'd32;
  localparam logic [7:0] W3_W       = 8'd48;
  localparam logic [7:0] W3_SCRATCH = 8'd64;

  localparam int NQ = 3 * LANES;
  localparam int LW = (LANES > 4) ? 3 : 2;
  localparam logic [2:0] LANE_COUNT = 3'(LANES);

  // Channel sample address: {source, address, half}
  function automatic logic [12:0] chan_ref(input logic set, input logic [3:0] user,
                                           input logic [1:0] vector, input logic [4:0] antenna);
    logic [1:0] macro;
    macro = antenna[2:1] + vector;
    return {1'b0, set, macro, user, vector, antenna[4:3], antenna[0]};
  endfunction

  // Factor sample address of entry (i, m), i > m: {address, half}
  function automatic logic [8:0] fpos(input logic [4:0] i, input logic [4:0] m);
    logic [3:0] r;
    logic [7:0] address;
    r = i[4:1];
    if (m < {r, 1'b0}) begin
      address = 8'(r * (r - 4'd1)) + 8'(m);
    end else begin
      address = 8'd240 + 8'(r);
    end
    return {address, i[0]};
  endfunction

  // Shift amount limited to the operand shifter
  function automatic logic [4:0] limit_shift(input logic signed [10:0] s);
    if (s > 11'sd31) begin
      return 5'd31;
    end else if (s < 11'sd0) begin
      return 5'd0;
    end
    return s[4:0];
  endfunction

  // Initial-value shift limited to the lane's range
  function automatic logic signed [6:0] limit_init(input logic signed [10:0] s);
    if (s > 11'sd63) begin
      return 7'sd63;
    end else if (s < -11'sd64) begin
      return -7'sd64;
    end
    return s[6:0];
  endfunction

  function automatic logic [15:0] abs16(input logic [15:0] x);
    return x[15] ? 16'(-$signed(x)) : x;
  endfunction

  function automatic logic [15:0] maxabs32(input logic [31:0] x);
    logic [15:0] re;
    logic [15:0] im;
    re = abs16(x[15:0]);
    im = abs16(x[31:16]);
    return (re > im) ? re : im;
  endfunction

  // Shadowed configuration and subband state
  logic               set_now;
  logic [6:0]         subband_now;
  logic [63:0]        headroom_now;
  logic [3:0]         served;
  logic [3:0]         iterations;
  logic [31:0]        noise_floor;
  logic [15:0]        diag_floor;
  logic [5:0]         shift_r;
  logic [16:0]        loading;
  logic [3:0]         user;

  // Wave state
  logic [3:0]         wv_kind;
  logic [LANES-1:0]   wv_lanes;
  logic [6:0]         wv_terms;
  logic [6:0]         wv_real;
  logic [6:0]         wv_t;
  logic               wv_slot;
  logic               wv_issue;
  logic               wv_fresh;
  logic               wv_ylive;
  logic [NQ-1:0]      pending;
  logic [4:0]         job_a [LANES];
  logic [4:0]         job_b [LANES];
  logic [1:0]         job_c [LANES];
  logic               job_diag [LANES];

  // Arithmetic state
  logic [4:0]         column;
  logic [4:0]         row_next;
  logic               first_wave;
  logic signed [9:0]  exponent;
  logic signed [9:0]  e_fwd [32];
  logic signed [9:0]  e_back [32];
  logic signed [9:0]  exp_g;
  logic signed [9:0]  exp_w;
  logic signed [5:0]  k_col [32];
  logic [15:0]        y_col [32];
  logic [15:0]        y_cur;
  logic signed [5:0]  k_cur;
  logic [5:0]         bits_max;
  logic [31:0]        hold_g [4];
  logic [31:0]        hold_w;
  logic [31:0]        hold_pair;
  logic [31:0]        ms [10];
  logic [31:0]        u_cur [4];
  logic [31:0]        u_star [4];
  logic [1:0]         start;
  logic [3:0]         iteration;
  logic               best_valid;
  logic [15:0]        best_zmax;
  logic [15:0]        best_umax;
  logic signed [6:0]  best_ns;
  logic [15:0]        cur_zmax;
  logic [15:0]        cur_umax;
  logic signed [6:0]  cur_ns;
  logic [2:0]         grow_p;
  logic [15:0]        y_p;
  logic signed [5:0]  t_p;
  logic [5:0]         user_pivots;
  logic               user_zero;

  // Word iterator of the covariance layout
  logic [3:0]         word_r;
  logic [4:0]         word_m;
  logic               word_pass;
  logic               word_done;

  // Request generator outputs
  logic               rq_a_on    [LANES];
  logic [3:0]         rq_a_src   [LANES];
  logic [7:0]         rq_a_addr  [LANES];
  logic               rq_a_half  [LANES];
  logic [4:0]         rq_a_shift [LANES];
  logic [2:0]         rq_a_reg   [LANES];
  logic               rq_b_on    [LANES];
  logic [3:0]         rq_b_src   [LANES];
  logic [7:0]         rq_b_addr  [LANES];
  logic               rq_b_half  [LANES];
  logic [2:0]         rq_b_reg   [LANES];
  logic               rq_c_on    [LANES];
  logic [3:0]         rq_c_src   [LANES];
  logic [7:0]         rq_c_addr  [LANES];
  logic [2:0]         rq_c_mode  [LANES];
  logic               rq_c_conj  [LANES];
  logic signed [6:0]  rq_c_shift [LANES];
  logic [16:0]        rq_c_add   [LANES];
  logic               rq_conj    [LANES];
  logic               rq_negate  [LANES];

  // Resolver
  logic               q_on   [NQ];
  logic [3:0]         q_src  [NQ];
  logic [7:0]         q_addr [NQ];
  logic [NQ-1:0]      q_mem;
  logic [NQ-1:0]      pend_now;
  logic [NQ-1:0]      leader;
  logic [NQ-1:0]      grant;
  logic               step_done;
  logic               c_first_found;
  logic [3:0]         c_first_src;
  logic [7:0]         c_first_addr;

  // Memory ports from the resolver and the sequencer
  logic               read_req  [12];
  logic [7:0]         read_addr [12];
  logic               seq_write;
  logic [3:0]         seq_write_src;
  logic [7:0]         seq_write_addr;
  logic [63:0]        seq_write_data;
  logic               seq_read;
  logic [3:0]         seq_read_src;
  logic [7:0]         seq_read_addr;

  // Delay line from issue to the crossbar and the lanes
  typedef struct packed {
    logic        a_cap;
    logic        a_self;
    logic [3:0]  a_src;
    logic        a_half;
    logic [4:0]  a_shift;
    logic [2:0]  a_reg;
    logic        b_cap;
    logic [3:0]  b_src;
    logic        b_half;
    logic [2:0]  b_reg;
    logic        c_cap;
    logic [3:0]  c_src;
    logic [2:0]  c_mode;
    logic        c_conj;
    logic [6:0]  c_shift;
    logic [16:0] c_add;
    logic        fire;
    logic        first;
    logic        last;
    logic        conj;
    logic        negate;
    logic        slot;
    logic [6:0]  t;
  } issue_t;

  issue_t             issue_now  [LANES];
  issue_t             issue_pipe [4][LANES];
  logic [2:0]         take_diag;

  // Pack the entry index of the matrix Ms
  function automatic logic [3:0] ms_index(input logic [1:0] c, input logic [1:0] d);
    logic [1:0] lo;
    logic [1:0] hi;
    lo = (c < d) ? c : d;
    hi = (c < d) ? d : c;
    case (lo)
      2'd0:    return 4'(hi);
      2'd1:    return 4'd3 + 4'(hi);
      2'd2:    return 4'd5 + 4'(hi);
      default: return 4'd9;
    endcase
  endfunction

  // Generate the requests of every lane for term wv_t
  always_comb begin
    logic [12:0] ca;
    logic [12:0] cb;
    logic [8:0]  fa;
    logic [8:0]  fb;
    logic [4:0]  m;
    logic [4:0]  i;
    logic        real_term;
    for (int l = 0; l < LANES; l++) begin
      rq_a_on[l]    = 1'b0;
      rq_a_src[l]   = SRC_ZERO;
      rq_a_addr[l]  = 8'd0;
      rq_a_half[l]  = 1'b0;
      rq_a_shift[l] = 5'd0;
      rq_a_reg[l]   = 3'd0;
      rq_b_on[l]    = 1'b0;
      rq_b_src[l]   = SRC_ZERO;
      rq_b_addr[l]  = 8'd0;
      rq_b_half[l]  = 1'b0;
      rq_b_reg[l]   = 3'd0;
      rq_c_on[l]    = 1'b0;
      rq_c_src[l]   = SRC_ZERO;
      rq_c_addr[l]  = 8'd0;
      rq_c_mode[l]  = INIT_ZERO;
      rq_c_conj[l]  = 1'b0;
      rq_c_shift[l] = 7'sd0;
      rq_c_add[l]   = 17'd0;
      rq_conj[l]    = 1'b0;
      rq_negate[l]  = 1'b0;
      real_term     = wv_t < wv_real;
      ca            = 13'd0;
      cb            = 13'd0;
      fa            = 9'd0;
      fb            = 9'd0;
      m             = wv_t[4:0];
      i             = column;
      if (wv_lanes[l]) begin
        rq_a_on[l] = 1'b1;
        rq_b_on[l] = 1'b1;
        rq_c_on[l] = wv_t == 7'd0;
        case (wv_kind)
          K_RDIAG: begin
            ca = chan_ref(set_now, wv_t[5:2], wv_t[1:0], job_a[l]);
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = ca;
            {rq_b_src[l], rq_b_addr[l], rq_b_half[l]} = ca;
            rq_conj[l] = 1'b1;
            rq_c_on[l]   = (wv_t == 7'd0);
            rq_c_src[l]  = SRC_REG;
            rq_c_mode[l] = INIT_RAW;
          end
          K_RALL: begin
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, wv_t[5:2], wv_t[1:0], job_a[l]);
            {rq_b_src[l], rq_b_addr[l], rq_b_half[l]} = chan_ref(set_now, wv_t[5:2], wv_t[1:0], job_b[l]);
            rq_conj[l] = 1'b1;
          end
          K_Q: begin
            if (real_term) begin
              {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, user, wv_t[1:0], job_a[l]);
              {rq_b_src[l], rq_b_addr[l], rq_b_half[l]} = chan_ref(set_now, user, wv_t[1:0], job_b[l]);
            end
            rq_conj[l]   = 1'b1;
            rq_negate[l] = 1'b1;
            rq_c_on[l]    = (wv_t == 7'd0);
            rq_c_src[l]   = SRC_WORK0;
            rq_c_shift[l] = -7'($signed({1'b0, shift_r}));
            if (job_a[l] == job_b[l]) begin
              rq_c_addr[l] = 8'd240 + 8'(job_b[l][4:1]);
              rq_c_mode[l] = job_b[l][0] ? INIT_REAL_HI : INIT_REAL_LO;
              rq_c_add[l]  = loading;
            end else begin
              fb = fpos(job_b[l], job_a[l]);
              rq_c_addr[l] = fb[8:1];
              rq_c_mode[l] = fb[0] ? INIT_HIGH : INIT_LOW;
            end
          end
          K_CHOL: begin
            if (real_term) begin
              fa = fpos(job_diag[l] ? column : job_a[l], m);
              fb = fpos(column, m);
              rq_a_src[l]  = SRC_WORK1;
              rq_a_addr[l] = fa[8:1];
              rq_a_half[l] = fa[0];
              rq_b_src[l]  = SRC_WORK1;
              rq_b_addr[l] = fb[8:1];
              rq_b_half[l] = fb[0];
            end
            rq_conj[l]   = 1'b1;
            rq_negate[l] = 1'b1;
            rq_c_on[l]   = (wv_t == 7'd0);
            if (job_diag[l]) begin
              rq_c_src[l]  = SRC_WORK3;
              rq_c_addr[l] = 8'(column);
              rq_c_mode[l] = INIT_RAW;
            end else begin
              fa = fpos(job_a[l], column);
              rq_c_src[l]   = SRC_WORK1;
              rq_c_addr[l]  = fa[8:1];
              rq_c_mode[l]  = fa[0] ? INIT_HIGH : INIT_LOW;
              rq_c_conj[l]  = 1'b1;
              rq_c_shift[l] = -7'sd15;
            end
          end
          K_FWD: begin
            if (real_term) begin
              if (m == i - 5'd1 && !m[0]) begin
                rq_a_src[l] = SRC_REG;
                rq_a_reg[l] = AREG_HOLDG;
              end else begin
                {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, user, job_c[l], m);
              end
              rq_a_shift[l] = limit_shift(11'(exponent) - 11'(e_fwd[m]));
              fb = fpos(i, m);
              rq_b_src[l]  = SRC_WORK1;
              rq_b_addr[l] = fb[8:1];
              rq_b_half[l] = fb[0];
            end
            rq_negate[l] = 1'b1;
            rq_c_on[l]   = (wv_t == 7'd0);
            cb = chan_ref(set_now, user, job_c[l], i);
            rq_c_src[l]   = cb[12:9];
            rq_c_addr[l]  = cb[8:1];
            rq_c_mode[l]  = cb[0] ? INIT_HIGH : INIT_LOW;
            rq_c_shift[l] = limit_init(11'(exponent) - 11'sd15);
          end
          K_ALIGNG: begin
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, user, job_c[l], job_a[l]);
            rq_a_shift[l] = limit_shift(11'(exp_g) - 11'(e_fwd[job_a[l]]));
            rq_b_src[l]   = SRC_REG;
            rq_b_reg[l]   = BREG_ONE;
          end
          K_MDIAG: begin
            ca = chan_ref(set_now, user, job_c[l], m);
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = ca;
            {rq_b_src[l], rq_b_addr[l], rq_b_half[l]} = ca;
            rq_conj[l] = 1'b1;
          end
          K_MALL: begin
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, user, job_b[l][1:0], m);
            {rq_b_src[l], rq_b_addr[l], rq_b_half[l]} = chan_ref(set_now, user, job_c[l], m);
            rq_conj[l] = 1'b1;
          end
          K_POW: begin
            rq_a_src[l] = SRC_REG;
            rq_a_reg[l] = AREG_U;
            rq_b_src[l] = SRC_REG;
            rq_b_reg[l] = BREG_MS;
            rq_conj[l]  = job_c[l] > wv_t[1:0];
          end
          K_GROW: begin
            rq_a_src[l]  = SRC_REG;
            rq_a_reg[l]  = AREG_GROW;
            rq_b_src[l]  = SRC_REG;
            rq_b_reg[l]  = BREG_GROW;
            rq_negate[l] = wv_t >= 7'(grow_p);
          end
          K_STEER: begin
            {rq_a_src[l], rq_a_addr[l], rq_a_half[l]} = chan_ref(set_now, user, wv_t[1:0], job_a[l]);
            rq_b_src[l] = SRC_REG;
            rq_b_reg[l] = BREG_USTAR;
          end
          K_BACK: begin
            if (real_term) begin
              m = 5'd31 - wv_t[4:0];
              if (m == i + 5'd1 && m[0]) begin
                rq_a_src[l] = SRC_REG;
                rq_a_reg[l] = AREG_HOLDW;
              end else begin
                rq_a_src[l]  = SRC_WORK3;
                rq_a_addr[l] = W3_W + 8'(m[4:1]);
                rq_a_half[l] = m[0];
              end
              rq_a_shift[l] = limit_shift(11'(exponent) - 11'(e_back[m]));
              fb = fpos(m, i);
              rq_b_src[l]  = SRC_WORK1;
              rq_b_addr[l] = fb[8:1];
              rq_b_half[l] = fb[0];
            end
            rq_conj[l]    = 1'b1;
            rq_negate[l]  = 1'b1;
            rq_c_on[l]    = (wv_t == 7'd0);
            rq_c_src[l]   = SRC_WORK3;
            rq_c_addr[l]  = W3_VS + 8'(i[4:1]);
            rq_c_mode[l]  = i[0] ? INIT_HIGH : INIT_LOW;
            rq_c_shift[l] = limit_init(11'(exponent) - 11'sd15);
          end
          K_ALIGNW: begin
            rq_a_src[l]   = SRC_WORK3;
            rq_a_addr[l]  = W3_W + 8'(job_a[l][4:1]);
            rq_a_half[l]  = job_a[l][0];
            rq_a_shift[l] = limit_shift(11'(exp_w) - 11'(e_back[job_a[l]]));
            rq_b_src[l]   = SRC_REG;
            rq_b_reg[l]   = BREG_ONE;
          end
          K_POWP: begin
            rq_a_src[l]  = SRC_WORK3;
            rq_a_addr[l] = W3_W + 8'(m[4:1]);
            rq_a_half[l] = m[0];
            rq_b_src[l]  = SRC_WORK3;
            rq_b_addr[l] = W3_W + 8'(m[4:1]);
            rq_b_half[l] = m[0];
            rq_conj[l]   = 1'b1;
          end
          K_OUT: begin
            rq_a_src[l]  = SRC_WORK3;
            rq_a_addr[l] = W3_W + 8'(job_a[l][4:1]);
            rq_a_half[l] = job_a[l][0];
            rq_b_src[l]  = SRC_REG;
            rq_b_reg[l]  = BREG_Y;
          end
          default: begin
            rq_a_on[l] = 1'b1;
          end
        endcase
      end
    end
  end

  // Flatten the requests: A, B and C of lane l are entries 3l, 3l+1, 3l+2
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      q_on[3*l]     = rq_a_on[l];
      q_src[3*l]    = rq_a_src[l];
      q_addr[3*l]   = rq_a_addr[l];
      q_on[3*l+1]   = rq_b_on[l];
      q_src[3*l+1]  = rq_b_src[l];
      q_addr[3*l+1] = rq_b_addr[l];
      q_on[3*l+2]   = rq_c_on[l];
      q_src[3*l+2]  = rq_c_src[l];
      q_addr[3*l+2] = rq_c_addr[l];
    end
    for (int q = 0; q < NQ; q++) begin
      q_mem[q] = q_src[q] < SRC_REG;
    end
  end

  // Serve one address of each memory a cycle; a step ends when every request is served
  always_comb begin
    logic hit;
    hit   = 1'b0;
    grant = '0;
    for (int q = 0; q < NQ; q++) begin
      pend_now[q] = wv_fresh ? q_on[q] : pending[q];
    end
    for (int q = 0; q < NQ; q++) begin
      leader[q] = pend_now[q] & q_mem[q];
      for (int p = 0; p < q; p++) begin
        if (pend_now[p] && q_mem[p] && q_src[p] == q_src[q]) begin
          leader[q] = 1'b0;
        end
      end
    end
    c_first_found = 1'b0;
    c_first_src   = 4'd0;
    c_first_addr  = 8'd0;
    for (int l = 0; l < LANES; l++) begin
      if (!c_first_found && pend_now[3*l+2] && q_mem[3*l+2]) begin
        c_first_found = 1'b1;
        c_first_src   = q_src[3*l+2];
        c_first_addr  = q_addr[3*l+2];
      end
    end
    for (int q = 0; q < NQ; q++) begin
      if (!q_mem[q]) begin
        grant[q] = pend_now[q];
      end else begin
        hit = 1'b0;
        for (int p = 0; p <= q; p++) begin
          if (leader[p] && q_src[p] == q_src[q] && q_addr[p] == q_addr[q]) begin
            hit = 1'b1;
          end
        end
        grant[q] = pend_now[q] & hit;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (q_mem[3*l+2] && (q_src[3*l+2] != c_first_src || q_addr[3*l+2] != c_first_addr)) begin
        grant[3*l+2] = 1'b0;
      end
    end
    step_done = wv_issue && ((pend_now & ~grant) == '0);
  end

  // Drive the memories that the served requests name
  always_comb begin
    for (int id = 0; id < 12; id++) begin
      read_req[id]  = 1'b0;
      read_addr[id] = 8'd0;
    end
    if (wv_issue) begin
      for (int q = 0; q < NQ; q++) begin
        if (leader[q]) begin
          read_req[q_src[q]]  = 1'b1;
          read_addr[q_src[q]] = q_addr[q];
        end
      end
    end
  end

  // Record what each lane takes in this cycle
  logic               scale_go;
  logic [LANES-1:0]   scale_mask;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_now[l] = '0;
      if (wv_issue) begin
        issue_now[l].a_cap   = grant[3*l] & (rq_a_src[l] != SRC_SELF);
        issue_now[l].a_self  = grant[3*l] & (rq_a_src[l] == SRC_SELF);
        issue_now[l].a_src   = rq_a_src[l];
        issue_now[l].a_half  = rq_a_half[l];
        issue_now[l].a_shift = rq_a_shift[l];
        issue_now[l].a_reg   = rq_a_reg[l];
        issue_now[l].b_cap   = grant[3*l+1];
        issue_now[l].b_src   = rq_b_src[l];
        issue_now[l].b_half  = rq_b_half[l];
        issue_now[l].b_reg   = rq_b_reg[l];
        issue_now[l].c_cap   = grant[3*l+2];
        issue_now[l].c_src   = rq_c_src[l];
        issue_now[l].c_mode  = rq_c_mode[l];
        issue_now[l].c_conj  = rq_c_conj[l];
        issue_now[l].c_shift = rq_c_shift[l];
        issue_now[l].c_add   = rq_c_add[l];
        issue_now[l].fire    = step_done & wv_lanes[l];
        issue_now[l].first   = wv_t == 7'd0;
        issue_now[l].last    = wv_t == wv_terms - 7'd1;
        issue_now[l].conj    = rq_conj[l];
        issue_now[l].negate  = rq_negate[l];
        issue_now[l].slot    = wv_slot;
        issue_now[l].t       = wv_t;
      end else if (scale_go && scale_mask[l]) begin
        issue_now[l].a_self = 1'b1;
        issue_now[l].b_cap  = 1'b1;
        issue_now[l].b_src  = SRC_REG;
        issue_now[l].b_reg  = BREG_Y;
        issue_now[l].fire   = 1'b1;
        issue_now[l].first  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < LANES; l++) begin
          issue_pipe[s][l] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        issue_pipe[0][l] <= issue_now[l];
        issue_pipe[1][l] <= issue_pipe[0][l];
        issue_pipe[2][l] <= issue_pipe[1][l];
        issue_pipe[3][l] <= issue_pipe[2][l];
      end
    end
  end

  // Select the crossbar sources three cycles after issue
  always_comb begin
    issue_t rec;
    c_source = SRC_ZERO;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (issue_pipe[2][l].c_cap) begin
        c_source = issue_pipe[2][l].c_src;
      end
    end
    c_value = {32'd0, noise_floor};
    for (int l = 0; l < LANES; l++) begin
      rec = issue_pipe[2][l];
      a_source[l] = rec.a_src;
      a_half[l]   = rec.a_half;
      b_source[l] = rec.b_src;
      b_half[l]   = rec.b_half;
      case (rec.a_reg)
        AREG_HOLDG: a_value[l] = hold_g[job_c[l]];
        AREG_HOLDW: a_value[l] = hold_w;
        AREG_U:     a_value[l] = u_cur[rec.t[1:0]];
        AREG_GROW:  a_value[l] = {16'd0, (rec.t < 7'(grow_p)) ? cur_zmax : best_zmax};
        default:    a_value[l] = 32'd0;
      endcase
      case (rec.b_reg)
        BREG_Y:     b_value[l] = {16'd0, wv_ylive ? diag_y : y_cur};
        BREG_ONE:   b_value[l] = 32'd1;
        BREG_MS:    b_value[l] = ms[ms_index(job_c[l], rec.t[1:0])];
        BREG_USTAR: b_value[l] = u_star[rec.t[1:0]];
        BREG_GROW:  b_value[l] = {16'd0, (rec.t < 7'(grow_p)) ? best_umax : cur_umax};
        default:    b_value[l] = 32'd0;
      endcase
    end
  end

  // Hand the aligned controls to the lanes
  always_comb begin
    issue_t rec;
    for (int l = 0; l < LANES; l++) begin
      rec = issue_pipe[3][l];
      lane_a_cap[l]   = rec.a_cap;
      lane_a_self[l]  = rec.a_self;
      lane_a_shift[l] = rec.a_shift;
      lane_b_cap[l]   = rec.b_cap;
      lane_c_cap[l]   = rec.c_cap;
      lane_c_mode[l]  = rec.c_mode;
      lane_c_conj[l]  = rec.c_conj;
      lane_c_shift[l] = rec.c_shift;
      lane_c_add[l]   = rec.c_add;
      lane_fire[l]    = rec.fire;
      lane_first[l]   = rec.first;
      lane_last[l]    = rec.last;
      lane_conj[l]    = rec.conj;
      lane_negate[l]  = rec.negate;
      lane_slot[l]    = rec.slot;
    end
  end

  assign diag_take = take_diag[2];

  // Merge reads, sequencer writes and sequencer reads onto the ports
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      chan_req[m]   = read_req[m];
      chan_we[m]    = 1'b0;
      chan_addr[m]  = read_addr[m];
      chan_wdata[m] = seq_write_data;
      if (seq_write && seq_write_src == 4'(m)) begin
        chan_req[m]  = 1'b1;
        chan_we[m]   = 1'b1;
        chan_addr[m] = seq_write_addr;
      end
    end
    for (int m = 0; m < 4; m++) begin
      work_req[m]   = read_req[8 + m];
      work_we[m]    = 1'b0;
      work_addr[m]  = read_addr[8 + m];
      work_wdata[m] = seq_write_data;
      if (seq_write && seq_write_src == 4'(8 + m)) begin
        work_req[m]  = 1'b1;
        work_we[m]   = 1'b1;
        work_addr[m] = seq_write_addr;
      end
      if (seq_read && seq_read_src == 4'(8 + m)) begin
        work_req[m]  = 1'b1;
        work_addr[m] = seq_read_addr;
      end
    end
  end

  // Phase states
  typedef enum logic [6:0] {
    S_IDLE,
    S_R1_WAVE,
    S_R1_POST,
    S_CLAMP_WRITE,
    S_CLAMP_READ,
    S_CLAMP_WAIT,
    S_R2_WAVE,
    S_R2_ROUND,
    S_R2_WRITE,
    S_Q_WAVE,
    S_Q_ROUND,
    S_Q_WRITE,
    S_Q_START,
    S_C_START,
    S_C_WAVE,
    S_C_POST,
    S_C_READ,
    S_C_LOOP,
    S_C_ROUND,
    S_C_SCALE,
    S_C_NEXT,
    S_F_START,
    S_F_WAVE,
    S_F_POST,
    S_F_ROUND,
    S_F_SCALE,
    S_F_STORE,
    S_F_NEXT,
    S_G_WAVE,
    S_G_ROUND,
    S_R_SHIFT,
    S_R_LOAD,
    S_MD_WAVE,
    S_MD_POST,
    S_MA_WAVE,
    S_MA_ROUND,
    S_MA_STORE,
    S_P_START,
    S_P_WAVE,
    S_P_ROUND,
    S_P_STORE,
    S_P_GROW,
    S_P_TAKE,
    S_P_DECIDE,
    S_P_JUDGE,
    S_P_NEXT,
    S_S1_WAVE,
    S_S1_POST,
    S_S2_WAVE,
    S_S2_ROUND,
    S_B_START,
    S_B_WAVE,
    S_B_POST,
    S_B_ROUND,
    S_B_SCALE,
    S_B_STORE,
    S_AW_WAVE,
    S_AW_ROUND,
    S_PP_WAVE,
    S_PP_POST,
    S_PP_READ,
    S_PP_WAIT,
    S_O_START,
    S_O_WAVE,
    S_O_ROUND,
    S_O_ZERO,
    S_USER_END,
    S_SUBBAND_END,
    S_HOLD,
    S_RUN,
    S_DRAIN,
    S_WAIT,
    S_PAIRS
  } state_t;

  // Write data formats
  localparam logic [3:0] WD_PAIR   = 4'd0;
  localparam logic [3:0] WD_HOLDLO = 4'd1;
  localparam logic [3:0] WD_PASS   = 4'd2;
  localparam logic [3:0] WD_RPASS  = 4'd3;
  localparam logic [3:0] WD_DVAL   = 4'd4;
  localparam logic [3:0] WD_RAW    = 4'd5;
  localparam logic [3:0] WD_HOLDG  = 4'd6;
  localparam logic [3:0] WD_HOLDW  = 4'd7;
  localparam logic [3:0] WD_CONST  = 4'd8;

  // Pair-writer targets
  localparam logic [1:0] PW_FACTOR = 2'd0;
  localparam logic [1:0] PW_CHAN   = 2'd1;
  localparam logic [1:0] PW_WORK3  = 2'd2;
  localparam logic [1:0] PW_EGRESS = 2'd3;

  state_t             state;
  state_t             ret;
  state_t             after;
  logic [4:0]         count;
  logic [7:0]         job_next;
  logic               wave_two;
  logic [2:0]         lanes_used;

  // Registered controls for the next cycle
  logic               wr_en;
  logic [3:0]         wr_src;
  logic [7:0]         wr_addr;
  logic [3:0]         wr_kind;
  logic [2:0]         wr_p;
  logic [2:0]         wr_q;
  logic [1:0]         wr_c;
  logic               wr_scale;
  logic               hold_take;
  logic [2:0]         hold_lane;
  logic               hold_scale;
  logic               rd_en;
  logic [3:0]         rd_src;
  logic [7:0]         rd_addr;
  logic               rd_diag;
  logic               round_go;
  logic [LANES-1:0]   round_mask;
  logic               round_slot_q;
  logic signed [6:0]  round_shift_q;

  // Pair writer
  logic [1:0]         pw_target;
  logic               pw_scale;
  logic [2:0]         pw_lane;
  logic [2:0]         pw_last;
  logic [4:0]         pw_elem [LANES];
  logic [1:0]         pw_vec  [LANES];

  // Diagonal loop check
  logic               loop_open;
  logic [4:0]         loop_count;
  logic               loop_start;
  logic               loop_write;

  // Weight beats
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_first;
  logic [3:0]         beats_left;

  // Sent packets waiting for the egress to finish them
  logic [1:0]         sent_flags [4];
  logic [6:0]         sent_subband [4];
  logic [1:0]         sent_head;
  logic [1:0]         sent_tail;
  logic               sent_push;
  logic [1:0]         sent_push_flags;
  logic               clear_seen;

  logic [31:0]        value_now [LANES];
  logic [31:0]        lane_value;
  logic [31:0]        lane_partner;

  // Pick scaled or rounded outputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      value_now[l] = wr_scale ? lane_scale_out[l] : lane_round_out[l];
    end
    lane_value   = value_now[wr_p];
    lane_partner = value_now[wr_q];
  end

  // Form the write word in the cycle it is presented
  always_comb begin
    seq_write      = wr_en;
    seq_write_src  = wr_src;
    seq_write_addr = wr_addr;
    case (wr_kind)
      WD_PAIR:   seq_write_data = {lane_partner, lane_value};
      WD_HOLDLO: seq_write_data = {lane_value, hold_pair};
      WD_PASS:   seq_write_data = {lane_value, 32'd0};
      WD_RPASS:  seq_write_data = {lane_round_out[2], lane_round_out[1][15:0], lane_round_out[0][15:0]};
      WD_DVAL:   seq_write_data = 64'($signed({lane_value[15:0], 15'd0}));
      WD_RAW:    seq_write_data = 64'(lane_raw_re[wr_p]);
      WD_HOLDG:  seq_write_data = {lane_value, hold_g[wr_c]};
      WD_HOLDW:  seq_write_data = {hold_w, lane_value};
      WD_CONST:  seq_write_data = {32'd0, 32'((loading == 17'd0) ? 17'd1 : loading) << 15};
      default:   seq_write_data = 64'd0;
    endcase
    seq_read      = rd_en;
    seq_read_src  = rd_src;
    seq_read_addr = rd_addr;
    for (int l = 0; l < LANES; l++) begin
      lane_round[l]      = round_go & round_mask[l];
      lane_round_slot[l] = round_slot_q;
    end
    lane_round_shift = round_shift_q;
    lane_raw_slot    = 1'b0;
  end

  // Extra arithmetic state of the phases
  logic [5:0]         shift_m;
  logic [5:0]         n_cur;
  logic               phase_two;
  logic [7:0]         pw_base;
  logic               pw_first;
  logic               wr_first;
  logic [3:0]         ms_pick;
  logic [5:0]         wave_bits;
  logic [31:0]        nf_round;
  logic [15:0]        zs_max;
  logic [15:0]        u_max_now;
  logic signed [7:0]  delta_ns;
  logic [2:0]         jobs_fwd;
  logic [2:0]         lanes_fwd;

  // Largest bit length over the lanes of the last wave
  always_comb begin
    wave_bits = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      if (wv_lanes[l] && lane_bits[l] > wave_bits) begin
        wave_bits = lane_bits[l];
      end
    end
  end

  // Round the noise floor into covariance units
  always_comb begin
    logic [32:0] sum;
    sum = 33'(noise_floor) + ((shift_r == 6'd0) ? 33'd0 : (33'd1 << (shift_r - 6'd1)));
    nf_round = 32'(sum >> shift_r);
  end

  // Largest part of the current iterate
  always_comb begin
    zs_max = 16'd0;
    for (int c = 0; c < 4; c++) begin
      if (maxabs32(u_cur[c]) > zs_max) begin
        zs_max = maxabs32(u_cur[c]);
      end
    end
    u_max_now = zs_max;
  end

  logic [12:0]        store_ref;
  logic signed [8:0]  n_sum;
  logic [5:0]         n_calc;

  logic [8:0]         pair_factor;
  logic [12:0]        pair_chan;

  assign pair_factor = fpos(pw_elem[pw_lane] | 5'd1, column);
  assign pair_chan   = chan_ref(set_now, user, pw_vec[pw_lane], pw_elem[pw_lane]);
  assign store_ref = chan_ref(set_now, user, job_c[count[2:0]], column);
  assign n_sum     = 9'($signed({3'b000, bits_max})) + 9'(k_col[column]) - 9'sd29;
  assign n_calc    = (n_sum > 9'sd0) ? n_sum[5:0] : 6'd0;

  assign delta_ns  = 8'(cur_ns) - 8'(best_ns);
  assign jobs_fwd  = phase_two ? 3'(4 - LANES) : ((LANES < 4) ? LANE_COUNT : 3'd4);
  assign lanes_fwd = wave_two ? 3'(4 - LANES) : ((LANES < 4) ? LANE_COUNT : 3'd4);

  // Lane mask of the first n lanes
  function automatic logic [LANES-1:0] first_lanes(input logic [6:0] n);
    logic [LANES-1:0] mask;
    for (int l = 0; l < LANES; l++) begin
      mask[l] = 7'(l) < n;
    end
    return mask;
  endfunction

  function automatic logic [2:0] lanes_for(input logic [7:0] left);
    return (left > 8'(LANES)) ? LANE_COUNT : left[2:0];
  endfunction

  // Start a wave; S_RUN issues it and S_DRAIN waits for its results
  task automatic begin_wave(input logic [3:0] kind, input logic [2:0] lanes, input logic [6:0] real_terms,
                            input logic slot, input state_t next);
    wv_kind    <= kind;
    wv_lanes   <= first_lanes(7'(lanes));
    wv_real    <= real_terms;
    wv_terms   <= (real_terms < 7'd4 && (kind == K_Q || kind == K_CHOL || kind == K_FWD || kind == K_BACK)) ? 7'd4 : real_terms;
    wv_t       <= 7'd0;
    wv_slot    <= slot;
    wv_issue   <= 1'b1;
    wv_fresh   <= 1'b1;
    lanes_used <= lanes;
    ret        <= next;
    state      <= S_RUN;
  endtask

  // Round the held results of the first n lanes
  task automatic begin_round(input logic [2:0] lanes, input logic slot, input logic signed [6:0] shift,
                             input state_t next);
    round_go      <= 1'b1;
    round_mask    <= first_lanes(7'(lanes));
    round_slot_q  <= slot;
    round_shift_q <= shift;
    count         <= 5'd1;
    ret           <= next;
    state         <= S_WAIT;
  endtask

  // Scale the rounded values of lanes from..to-1 by the current y
  task automatic begin_scale(input logic [LANES-1:0] mask, input state_t next);
    scale_go   <= 1'b1;
    scale_mask <= mask;
    count      <= 5'd7;
    ret        <= next;
    state      <= S_WAIT;
  endtask

  // Write the outputs of lanes from..last in pairs
  task automatic begin_pairs(input logic [1:0] target, input logic use_scale, input logic [2:0] from,
                             input logic [2:0] last, input state_t next);
    pw_target <= target;
    pw_scale  <= use_scale;
    pw_lane   <= from;
    pw_last   <= last;
    after     <= next;
    state     <= S_PAIRS;
  endtask

  task automatic write_word(input logic [3:0] source, input logic [7:0] address, input logic [3:0] kind,
                            input logic [2:0] p, input logic [2:0] q, input logic use_scale);
    wr_en    <= 1'b1;
    wr_src   <= source;
    wr_addr  <= address;
    wr_kind  <= kind;
    wr_p     <= p;
    wr_q     <= q;
    wr_scale <= use_scale;
  endtask

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pw_elem[l] = job_a[l];
      pw_vec[l]  = job_c[l];
    end
  end

  // Phase sequencer
  always_ff @(posedge clk) begin
    wr_en      <= 1'b0;
    wr_first   <= 1'b0;
    rd_en      <= 1'b0;
    rd_diag    <= 1'b0;
    round_go   <= 1'b0;
    scale_go   <= 1'b0;
    hold_take  <= 1'b0;
    sent_push  <= 1'b0;
    loop_start <= 1'b0;
    set_release <= 2'b00;
    if (!rst_n) begin
      state       <= S_IDLE;
      ret         <= S_IDLE;
      wv_issue    <= 1'b0;
      wv_fresh    <= 1'b0;
      wv_ylive    <= 1'b0;
      wv_lanes    <= '0;
      core_set    <= 1'b0;
      beat_valid  <= 1'b0;
      pivot_mode  <= 1'b0;
      clamp_load  <= 1'b0;
      served      <= 4'd8;
      iterations  <= 4'd6;
      noise_floor <= 32'd0;
      diag_floor  <= 16'd24;
      scale_mask  <= '0;
      round_mask  <= '0;
    end else begin
      if (hold_take) begin
        hold_pair <= hold_scale ? lane_scale_out[hold_lane] : lane_round_out[hold_lane];
      end
      if (beat_valid && eg_ready) begin
        beat_valid <= 1'b0;
      end

      case (state)
        // Wait for a full channel set
        S_IDLE: begin
          if (hold_req) begin
            state <= S_HOLD;
          end else if (set_full[core_set] && cfg_enable) begin
            set_now      <= core_set;
            subband_now  <= set_subband[core_set];
            headroom_now <= set_headroom[core_set];
            if (cfg_copy) begin
              served      <= cfg_served;
              iterations  <= cfg_iterations;
              noise_floor <= cfg_noise_floor;
              diag_floor  <= cfg_diag_floor;
            end
            job_next <= 8'd0;
            bits_max <= 6'd0;
            state    <= S_R1_WAVE;
          end
        end

        // Diagonal of R with the noise floor, for its exponent
        S_R1_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_a[l] <= 5'(job_next + 8'(l));
          end
          begin_wave(K_RDIAG, lanes_for(8'd32 - job_next), 7'd64, 1'b0, S_R1_POST);
        end
        S_R1_POST: begin
          if (wave_bits > bits_max) begin
            bits_max <= wave_bits;
          end
          job_next <= job_next + 8'(lanes_used);
          state    <= (job_next + 8'(lanes_used) >= 8'd32) ? S_R_SHIFT : S_R1_WAVE;
        end
        S_R_SHIFT: begin
          shift_r <= (bits_max > 6'd15) ? bits_max - 6'd15 : 6'd0;
          state   <= S_R_LOAD;
        end
        S_R_LOAD: begin
          loading <= (nf_round > 32'(diag_floor)) ? 17'(nf_round) : 17'(diag_floor);
          state   <= S_CLAMP_WRITE;
        end

        // Reciprocal of the pivot clamp value
        S_CLAMP_WRITE: begin
          write_word(SRC_WORK3, W3_SCRATCH, WD_CONST, 3'd0, 3'd0, 1'b0);
          pivot_mode <= 1'b0;
          clamp_load <= 1'b1;
          state      <= S_CLAMP_READ;
        end
        S_CLAMP_READ: begin
          rd_en   <= 1'b1;
          rd_src  <= SRC_WORK3;
          rd_addr <= W3_SCRATCH;
          rd_diag <= 1'b1;
          state   <= S_CLAMP_WAIT;
        end
        S_CLAMP_WAIT: begin
          if (diag_valid) begin
            clamp_load <= 1'b0;
            word_r     <= 4'd0;
            word_m     <= 5'd0;
            word_pass  <= 1'b1;
            state      <= S_R2_WAVE;
          end
        end

        // Every entry of R, one memory word a wave
        S_R2_WAVE: begin
          if (word_pass) begin
            job_a[0] <= {word_r, 1'b0};
            job_b[0] <= {word_r, 1'b0};
            job_a[1] <= {word_r, 1'b1};
            job_b[1] <= {word_r, 1'b1};
            job_a[2] <= {word_r, 1'b0};
            job_b[2] <= {word_r, 1'b1};
            begin_wave(K_RALL, 3'd3, 7'd64, 1'b0, S_R2_ROUND);
          end else begin
            job_a[0] <= word_m;
            job_b[0] <= {word_r, 1'b0};
            job_a[1] <= word_m;
            job_b[1] <= {word_r, 1'b1};
            begin_wave(K_RALL, 3'd2, 7'd64, 1'b0, S_R2_ROUND);
          end
        end
        S_R2_ROUND: begin
          begin_round(lanes_used, 1'b0, 7'($signed({1'b0, shift_r})), S_R2_WRITE);
        end
        S_R2_WRITE: begin
          if (word_pass) begin
            write_word(SRC_WORK0, 8'd240 + 8'(word_r), WD_RPASS, 3'd0, 3'd1, 1'b0);
          end else begin
            write_word(SRC_WORK0, 8'(word_r * (word_r - 4'd1)) + 8'(word_m), WD_PAIR, 3'd0, 3'd1, 1'b0);
          end
          if (!word_pass && word_r == 4'd15 && word_m == 5'd29) begin
            user  <= 4'd0;
            state <= S_Q_START;
          end else begin
            state <= S_R2_WAVE;
          end
          if (word_pass) begin
            word_pass <= 1'b0;
            word_m    <= 5'd0;
            if (word_r == 4'd0) begin
              word_r    <= 4'd1;
              word_pass <= 1'b1;
            end
          end else if (word_m == {word_r, 1'b0} - 5'd1) begin
            word_r    <= word_r + 4'd1;
            word_m    <= 5'd0;
            word_pass <= 1'b1;
          end else begin
            word_m <= word_m + 5'd1;
          end
        end

        // Leakage-plus-noise matrix of one served user
        S_Q_START: begin
          word_r      <= 4'd0;
          word_m      <= 5'd0;
          word_pass   <= 1'b1;
          user_pivots <= 6'd0;
          user_zero   <= 1'b0;
          state       <= S_Q_WAVE;
        end
        S_Q_WAVE: begin
          if (word_pass) begin
            job_a[0] <= {word_r, 1'b0};
            job_b[0] <= {word_r, 1'b0};
            job_a[1] <= {word_r, 1'b1};
            job_b[1] <= {word_r, 1'b1};
            job_a[2] <= {word_r, 1'b0};
            job_b[2] <= {word_r, 1'b1};
            begin_wave(K_Q, 3'd3, 7'd4, 1'b0, S_Q_ROUND);
          end else begin
            job_a[0] <= word_m;
            job_b[0] <= {word_r, 1'b0};
            job_a[1] <= word_m;
            job_b[1] <= {word_r, 1'b1};
            begin_wave(K_Q, 3'd2, 7'd4, 1'b0, S_Q_ROUND);
          end
          count <= 5'd0;
        end
        S_Q_ROUND: begin
          begin_round(lanes_used, 1'b0, 7'($signed({1'b0, shift_r})), S_Q_WRITE);
          ret   <= S_Q_WRITE;
        end
        S_Q_WRITE: begin
          if (word_pass) begin
            if (count == 5'd0) begin
              write_word(SRC_WORK1, 8'd240 + 8'(word_r), WD_PASS, 3'd2, 3'd0, 1'b0);
            end else if (count == 5'd1) begin
              write_word(SRC_WORK3, 8'({word_r, 1'b0}), WD_DVAL, 3'd0, 3'd0, 1'b0);
            end else begin
              write_word(SRC_WORK3, 8'({word_r, 1'b1}), WD_DVAL, 3'd1, 3'd0, 1'b0);
            end
          end else begin
            write_word(SRC_WORK1, 8'(word_r * (word_r - 4'd1)) + 8'(word_m), WD_PAIR, 3'd0, 3'd1, 1'b0);
          end
          count <= count + 5'd1;
          if (!word_pass || count == 5'd2) begin
            count <= 5'd0;
            if (!word_pass && word_r == 4'd15 && word_m == 5'd29) begin
              state <= S_C_START;
            end else begin
              state <= S_Q_WAVE;
            end
            if (word_pass) begin
              word_pass <= 1'b0;
              word_m    <= 5'd0;
              if (word_r == 4'd0) begin
                word_r    <= 4'd1;
                word_pass <= 1'b1;
              end
            end else if (word_m == {word_r, 1'b0} - 5'd1) begin
              word_r    <= word_r + 4'd1;
              word_m    <= 5'd0;
              word_pass <= 1'b1;
            end else begin
              word_m <= word_m + 5'd1;
            end
          end
        end

        // Cholesky columns, the pivot computed with the first wave of each column
        S_C_START: begin
          column     <= 5'd0;
          first_wave <= 1'b1;
          pivot_mode <= 1'b1;
          state      <= S_C_WAVE;
        end
        S_C_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_diag[l] <= first_wave && l == 0;
            job_a[l]    <= first_wave ? 5'(7'(column) + 7'(l)) : 5'(7'(row_next) + 7'(l));
          end
          if (first_wave) begin
            begin_wave(K_CHOL, lanes_for(8'd32 - 8'(column)), 7'(column), 1'b0, S_C_POST);
          end else begin
            begin_wave(K_CHOL, lanes_for(8'd32 - 8'(row_next)), 7'(column), 1'b0, S_C_POST);
          end
        end
        S_C_POST: begin
          if (first_wave) begin
            write_word(SRC_WORK3, 8'(column), WD_RAW, 3'd0, 3'd0, 1'b0);
            state <= S_C_READ;
          end else begin
            begin_round(lanes_used, 1'b0, 7'sd15 - 7'(k_cur), S_C_SCALE);
          end
        end
        S_C_READ: begin
          loop_start <= lanes_used > 3'd1;
          rd_en   <= 1'b1;
          rd_src  <= SRC_WORK3;
          rd_addr <= 8'(column);
          rd_diag <= 1'b1;
          count   <= 5'd0;
          state   <= S_C_LOOP;
        end
        S_C_LOOP: begin
          count <= count + 5'd1;
          if (count == 5'd5) begin
            k_cur <= 6'sd7 - early_t;
            if (lanes_used > 3'd1) begin
              scale_go   <= 1'b1;
              scale_mask <= first_lanes(7'(lanes_used)) & ~first_lanes(7'd1);
              wv_ylive   <= 1'b1;
            end
          end
          if (count == 5'd7 && lanes_used > 3'd1) begin
            round_go      <= 1'b1;
            round_mask    <= first_lanes(7'(lanes_used)) & ~first_lanes(7'd1);
            round_slot_q  <= 1'b0;
            round_shift_q <= 7'sd15 - 7'(k_cur);
          end
          if (count == 5'd9) begin
            y_cur          <= diag_y;
            y_col[column]  <= diag_y;
            k_col[column]  <= k_cur;
            if (diag_pivot) begin
              user_pivots <= user_pivots + 6'd1;
            end
          end
          if (count == 5'd10) begin
            wv_ylive <= 1'b0;
            if (lanes_used == 3'd1) begin
              state <= S_C_NEXT;
            end
          end
          if (count == 5'd12) begin
            pw_first <= 1'b1;
            begin_pairs(PW_FACTOR, 1'b1, 3'd1, lanes_used - 3'd1, S_C_NEXT);
          end
        end
        S_C_SCALE: begin
          begin_scale(first_lanes(7'(lanes_used)), S_C_ROUND);
        end
        S_C_ROUND: begin
          pw_first <= 1'b0;
          begin_pairs(PW_FACTOR, 1'b1, 3'd0, lanes_used - 3'd1, S_C_NEXT);
        end
        S_C_NEXT: begin
          if (first_wave) begin
            row_next <= 5'(7'(column) + 7'(lanes_used));
          end else begin
            row_next <= 5'(7'(row_next) + 7'(lanes_used));
          end
          first_wave <= 1'b0;
          if ((first_wave ? 7'(column) : 7'(row_next)) + 7'(lanes_used) >= 7'd32) begin
            first_wave <= 1'b1;
            if (column == 5'd31) begin
              state <= S_F_START;
            end else begin
              column <= column + 5'd1;
              state  <= S_C_WAVE;
            end
          end else begin
            state <= S_C_WAVE;
          end
        end

        // Forward solves, one row of four vectors at a time
        S_F_START: begin
          pivot_mode <= 1'b0;
          column     <= 5'd0;
          exponent   <= -10'($signed({1'b0, headroom_now[4*user +: 4]}));
          bits_max   <= 6'd0;
          wave_two   <= 1'b0;
          phase_two  <= 1'b0;
          state      <= S_F_WAVE;
        end
        S_F_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_c[l] <= 2'((wave_two ? LANES : 0) + l);
          end
          begin_wave(K_FWD, lanes_fwd, 7'(column), wave_two, S_F_POST);
        end
        S_F_POST: begin
          if (wave_bits > bits_max) begin
            bits_max <= wave_bits;
          end
          if (!wave_two && LANES < 4) begin
            wave_two <= 1'b1;
            state    <= S_F_WAVE;
          end else begin
            state <= S_F_ROUND;
          end
        end
        S_F_ROUND: begin
          if (!phase_two) begin
            n_cur <= n_calc;
          end
          state <= S_F_SCALE;
        end
        S_F_SCALE: begin
          for (int l = 0; l < LANES; l++) begin
            job_c[l] <= 2'((phase_two ? LANES : 0) + l);
          end
          y_cur <= y_col[column];
          begin_round(jobs_fwd, phase_two, 7'sd15 - 7'(k_col[column]) + 7'(n_cur), S_F_NEXT);
        end
        S_F_NEXT: begin
          begin_scale(first_lanes(7'(jobs_fwd)), S_F_STORE);
        end
        S_F_STORE: begin
          if (count < 5'(jobs_fwd)) begin
            count <= count + 5'd1;
            if (!column[0]) begin
              hold_g[job_c[count[2:0]]] <= lane_scale_out[count[2:0]];
            end else begin
              write_word(store_ref[12:9], store_ref[8:1], WD_HOLDG, count[2:0], 3'd0, 1'b1);
              wr_c <= job_c[count[2:0]];
            end
          end else begin
            count <= 5'd0;
            if (!phase_two && LANES < 4) begin
              phase_two <= 1'b1;
              state     <= S_F_SCALE;
            end else begin
              phase_two     <= 1'b0;
              wave_two      <= 1'b0;
              bits_max      <= 6'd0;
              e_fwd[column] <= exponent + 10'(n_cur);
              exponent      <= exponent + 10'(n_cur);
              if (column == 5'd31) begin
                exp_g    <= exponent + 10'(n_cur);
                job_next <= 8'd0;
                state    <= S_G_WAVE;
              end else begin
                column <= column + 5'd1;
                state  <= S_F_WAVE;
              end
            end
          end
        end

        // Align G to its last exponent, in place
        S_G_WAVE: begin
          if (job_next >= 8'd128) begin
            job_next <= 8'd0;
            bits_max <= 6'd0;
            state    <= S_MD_WAVE;
          end else begin
            for (int l = 0; l < LANES; l++) begin
              job_c[l] <= 2'((job_next + 8'(l)) >> 5);
              job_a[l] <= 5'(job_next + 8'(l));
            end
            begin_wave(K_ALIGNG, lanes_for(8'd128 - job_next), 7'd1, 1'b0, S_G_ROUND);
          end
        end
        S_G_ROUND: begin
          job_next <= job_next + 8'(lanes_used);
          begin_round(lanes_used, 1'b0, 7'sd0, S_PAIRS);
          pw_target <= PW_CHAN;
          pw_scale  <= 1'b0;
          pw_lane   <= 3'd0;
          pw_last   <= lanes_used - 3'd1;
          after     <= S_G_WAVE;
        end

        // Diagonal of the Gram matrix, for its exponent
        S_MD_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_c[l] <= 2'(job_next + 8'(l));
          end
          begin_wave(K_MDIAG, lanes_for(8'd4 - job_next), 7'd32, 1'b0, S_MD_POST);
        end
        S_MD_POST: begin
          job_next <= job_next + 8'(lanes_used);
          if (wave_bits > bits_max) begin
            bits_max <= wave_bits;
          end
          if (job_next + 8'(lanes_used) >= 8'd4) begin
            shift_m  <= ((wave_bits > bits_max ? wave_bits : bits_max) > 6'd15) ?
                        (wave_bits > bits_max ? wave_bits : bits_max) - 6'd15 : 6'd0;
            job_next <= 8'd0;
            state    <= S_MA_WAVE;
          end else begin
            state <= S_MD_WAVE;
          end
        end

        // Upper triangle of the Gram matrix, rounded into Ms
        S_MA_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            case (4'(job_next + 8'(l)))
              4'd0:    begin job_c[l] <= 2'd0; job_b[l] <= 5'd0; end
              4'd1:    begin job_c[l] <= 2'd0; job_b[l] <= 5'd1; end
              4'd2:    begin job_c[l] <= 2'd0; job_b[l] <= 5'd2; end
              4'd3:    begin job_c[l] <= 2'd0; job_b[l] <= 5'd3; end
              4'd4:    begin job_c[l] <= 2'd1; job_b[l] <= 5'd1; end
              4'd5:    begin job_c[l] <= 2'd1; job_b[l] <= 5'd2; end
              4'd6:    begin job_c[l] <= 2'd1; job_b[l] <= 5'd3; end
              4'd7:    begin job_c[l] <= 2'd2; job_b[l] <= 5'd2; end
              4'd8:    begin job_c[l] <= 2'd2; job_b[l] <= 5'd3; end
              default: begin job_c[l] <= 2'd3; job_b[l] <= 5'd3; end
            endcase
          end
          begin_wave(K_MALL, lanes_for(8'd10 - job_next), 7'd32, 1'b0, S_MA_ROUND);
        end
        S_MA_ROUND: begin
          begin_round(lanes_used, 1'b0, 7'($signed({1'b0, shift_m})), S_MA_STORE);
        end
        S_MA_STORE: begin
          for (int l = 0; l < LANES; l++) begin
            if (7'(l) < 7'(lanes_used)) begin
              ms[4'(job_next + 8'(l))] <= lane_round_out[l];
            end
          end
          job_next <= job_next + 8'(lanes_used);
          if (job_next + 8'(lanes_used) >= 8'd10) begin
            start      <= 2'd0;
            best_valid <= 1'b0;
            state      <= S_P_START;
          end else begin
            state <= S_MA_WAVE;
          end
        end

        // Power iteration from each unit vector
        S_P_START: begin
          for (int c = 0; c < 4; c++) begin
            u_cur[c] <= (2'(c) == start) ? 32'd16384 : 32'd0;
          end
          iteration <= 4'd0;
          bits_max  <= 6'd0;
          wave_two  <= 1'b0;
          phase_two <= 1'b0;
          state     <= S_P_WAVE;
        end
        S_P_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_c[l] <= 2'((wave_two ? LANES : 0) + l);
          end
          begin_wave(K_POW, lanes_fwd, 7'd4, wave_two, S_P_ROUND);
        end
        S_P_ROUND: begin
          if (wave_bits > bits_max) begin
            bits_max <= wave_bits;
          end
          if (!wave_two && LANES < 4) begin
            wave_two <= 1'b1;
            state    <= S_P_WAVE;
          end else begin
            state <= S_P_STORE;
            count <= 5'd0;
          end
        end
        S_P_STORE: begin
          if (!phase_two) begin
            cur_umax <= u_max_now;
            cur_ns   <= 7'($signed({1'b0, bits_max})) - 7'sd14;
          end
          for (int l = 0; l < LANES; l++) begin
            job_c[l] <= 2'((phase_two ? LANES : 0) + l);
          end
          begin_round(jobs_fwd, phase_two, 7'($signed({1'b0, bits_max})) - 7'sd14, S_P_TAKE);
        end
        S_P_TAKE: begin
          for (int l = 0; l < LANES; l++) begin
            if (3'(l) < jobs_fwd) begin
              u_cur[job_c[l]] <= lane_round_out[l];
            end
          end
          if (!phase_two && LANES < 4) begin
            phase_two <= 1'b1;
            state     <= S_P_STORE;
          end else begin
            phase_two <= 1'b0;
            wave_two  <= 1'b0;
            bits_max  <= 6'd0;
            if (iteration == iterations) begin
              state <= S_P_GROW;
            end else begin
              iteration <= iteration + 4'd1;
              state     <= S_P_WAVE;
            end
          end
        end
        S_P_GROW: begin
          cur_zmax <= u_max_now;
          state    <= S_P_DECIDE;
        end
        S_P_DECIDE: begin
          if (cur_umax == 16'd0) begin
            state <= S_P_NEXT;
          end else if (!best_valid || delta_ns >= 8'sd3) begin
            best_valid <= 1'b1;
            best_zmax  <= cur_zmax;
            best_umax  <= cur_umax;
            best_ns    <= cur_ns;
            for (int c = 0; c < 4; c++) begin
              u_star[c] <= u_cur[c];
            end
            state <= S_P_NEXT;
          end else if (delta_ns <= -8'sd3) begin
            state <= S_P_NEXT;
          end else begin
            grow_p <= (delta_ns > 8'sd0) ? (3'd1 << delta_ns[1:0]) : 3'd1;
            begin_wave(K_GROW, 3'd1,
                       (delta_ns > 8'sd0) ? 7'd1 + (7'd1 << delta_ns[1:0]) : 7'd1 + (7'd1 << (2'd0 - delta_ns[1:0])),
                       1'b0, S_P_JUDGE);
          end
        end
        S_P_JUDGE: begin
          if (!lane_raw_re[0][39] && lane_raw_re[0] != 40'sd0) begin
            best_zmax <= cur_zmax;
            best_umax <= cur_umax;
            best_ns   <= cur_ns;
            for (int c = 0; c < 4; c++) begin
              u_star[c] <= u_cur[c];
            end
          end
          state <= S_P_NEXT;
        end
        S_P_NEXT: begin
          if (start == 2'd3) begin
            if (!best_valid) begin
              user_zero <= 1'b1;
              for (int c = 0; c < 4; c++) begin
                u_star[c] <= 32'd0;
              end
            end
            job_next <= 8'd0;
            bits_max <= 6'd0;
            state    <= S_S1_WAVE;
          end else begin
            start <= start + 2'd1;
            state <= S_P_START;
          end
        end

        // Steered vector v = A u*, first for its exponent, then rounded
        S_S1_WAVE: begin
          for (int l = 0; l < LANES; l++) begin
            job_a[l] <= 5'(job_next + 8'(l));
          end
          begin_wave(K_STEER, lanes_for(8'd32 - job_next), 7'd4, 1'b0, S_S1_POST);
        end
        S_S1_POST: begin
          if (wave_bits > bits_max) begin
            bits_max <= wave_bits;
          end
          job_next <= job_next + 8'(lanes_used);
          if (job_next + 8'(lanes_used) >= 8'd32) begin
            job_next <= 8'd0;
            state    <= S_S2_WAVE;
          end else begin
            state <= S_S1_WAVE;
          end
        end
        S_S2_WAVE: begin
          if (job_next >= 8'd32) begin
            state <= S_B_START;
          end else begin
            for (int l = 0; l < LANES; l++) begin
              job_a[l] <= 5'(job_next + 8'(l));
            end
            begin_wave(K_STEER, lanes_for(8'd32 - job_next), 7'd4, 1'b0, S_S2_ROUND);
          end
        end
        S_S2_ROUND: begin
          job_next <= job_next + 8'(lanes_used);
          begin_round(lanes_used, 1'b0, 7'($signed({1'b0, bits_max})) - 7'sd14, S_PAIRS);
          pw_target <= PW_WORK3;
          pw_base   <= W3_VS;
          pw_scale  <= 1'b0;
          pw_lane   <= 3'd0;
          pw_last   <= lanes_used - 3'd1;
          after     <= S_S2_WAVE;
        end

        // Back solve, rows 31 down to 0
        S_B_START: begin
          column   <= 5'd31;
          exponent <= 10'sd0;
          state    <= S_B_WAVE;
        end
        S_B_WAVE: begin
          job_a[0] <= column;
          begin_wave(K_BACK, 3'd1, 7'd31 - 7'(column), 1'b0, S_B_POST);
        end
        S_B_POST: begin
          bits_max <= wave_bits;
          state    <= S_B_ROUND;
        end
        S_B_ROUND: begin
          n_cur <= n_calc;
          y_cur <= y_col[column];
          begin_round(3'd1, 1'b0, 7'sd15 - 7'(k_col[column]) + 7'(n_calc), S_B_SCALE);
        end
        S_B_SCALE: begin
          begin_scale(first_lanes(7'd1), S_B_STORE);
        end
        S_B_STORE: begin
          if (column[0]) begin
            hold_w <= lane_scale_out[0];
          end else begin
            write_word(SRC_WORK3, W3_W + 8'(column[4:1]), WD_HOLDW, 3'd0, 3'd0, 1'b1);
          end
          e_back[column] <= exponent + 10'(n_cur);
          exponent       <= exponent + 10'(n_cur);
          if (column == 5'd0) begin
            exp_w    <= exponent + 10'(n_cur);
            job_next <= 8'd0;
            state    <= S_AW_WAVE;
          end else begin
            column <= column - 5'd1;
            state  <= S_B_WAVE;
          end
        end

        // Align w to its last exponent, in place
        S_AW_WAVE: begin
          if (job_next >= 8'd32) begin
            state <= S_PP_WAVE;
          end else begin
            for (int l = 0; l < LANES; l++) begin
              job_a[l] <= 5'(job_next + 8'(l));
            end
            begin_wave(K_ALIGNW, lanes_for(8'd32 - job_next), 7'd1, 1'b0, S_AW_ROUND);
          end
        end
        S_AW_ROUND: begin
          job_next <= job_next + 8'(lanes_used);
          begin_round(lanes_used, 1'b0, 7'sd0, S_PAIRS);
          pw_target <= PW_WORK3;
          pw_base   <= W3_W;
          pw_scale  <= 1'b0;
          pw_lane   <= 3'd0;
          pw_last   <= lanes_used - 3'd1;
          after     <= S_AW_WAVE;
        end

        // Power of the aligned w and its reciprocal square root
        S_PP_WAVE: begin
          begin_wave(K_POWP, 3'd1, 7'd32, 1'b0, S_PP_POST);
        end
        S_PP_POST: begin
          if (lane_raw_re[0] == 40'sd0) begin
            user_zero <= 1'b1;
            state     <= S_O_START;
          end else begin
            write_word(SRC_WORK3, W3_SCRATCH, WD_RAW, 3'd0, 3'd0, 1'b0);
            state <= S_PP_READ;
          end
        end
        S_PP_READ: begin
          rd_en   <= 1'b1;
          rd_src  <= SRC_WORK3;
          rd_addr <= W3_SCRATCH;
          rd_diag <= 1'b1;
          state   <= S_PP_WAIT;
        end
        S_PP_WAIT: begin
          if (diag_valid) begin
            y_p   <= diag_y;
            t_p   <= diag_t;
            state <= S_O_START;
          end
        end

        // Unit-power weights to the egress
        S_O_START: begin
          job_next   <= 7'd0;
          beats_left <= 4'd15;
          y_cur      <= y_p;
          state      <= user_zero ? S_O_ZERO : S_O_WAVE;
        end
        S_O_WAVE: begin
          if (job_next >= 8'd32) begin
            state <= S_USER_END;
          end else begin
            for (int l = 0; l < LANES; l++) begin
              job_a[l] <= 5'(job_next + 8'(l));
            end
            begin_wave(K_OUT, lanes_for(8'd32 - job_next), 7'd1, 1'b0, S_O_ROUND);
          end
        end
        S_O_ROUND: begin
          job_next <= job_next + 8'(lanes_used);
          begin_round(lanes_used, 1'b0, 7'(t_p) + 7'sd7, S_PAIRS);
          pw_target <= PW_EGRESS;
          pw_scale  <= 1'b0;
          pw_lane   <= 3'd0;
          pw_last   <= lanes_used - 3'd1;
          after     <= S_O_WAVE;
        end
        S_O_ZERO: begin
          if (!beat_valid || eg_ready) begin
            beat_valid <= 1'b1;
            beat_data  <= 64'd0;
            beat_first <= beats_left == 4'd15;
            beats_left <= beats_left - 4'd1;
            if (beats_left == 4'd0) begin
              sent_push       <= 1'b1;
              sent_push_flags <= {user == served - 4'd1, 1'b1};
              state           <= S_USER_END;
            end
          end
        end

        // Next user or next subband
        S_USER_END: begin
          if (user == served - 4'd1) begin
            state <= S_SUBBAND_END;
          end else if (hold_req) begin
            state <= S_HOLD;
          end else begin
            user  <= user + 4'd1;
            state <= S_Q_START;
          end
        end
        S_SUBBAND_END: begin
          set_release[set_now] <= 1'b1;
          core_set             <= ~core_set;
          state                <= S_IDLE;
        end
        S_HOLD: begin
          state <= S_HOLD;
        end

        // Issue the terms of a wave
        S_RUN: begin
          wv_fresh <= step_done;
          pending  <= pend_now & ~grant;
          if (step_done) begin
            if (wv_t == wv_terms - 7'd1) begin
              wv_issue <= 1'b0;
              count    <= 5'd9;
              state    <= S_DRAIN;
            end else begin
              wv_t <= wv_t + 7'd1;
            end
          end
        end
        S_DRAIN: begin
          if (count == 5'd0) begin
            state <= ret;
          end else begin
            count <= count - 5'd1;
          end
        end
        S_WAIT: begin
          if (count == 5'd0) begin
            state <= ret;
          end else begin
            count <= count - 5'd1;
          end
        end

        // Write lane outputs in pairs of even and odd elements
        S_PAIRS: begin
          if (pw_target != PW_EGRESS || !beat_valid || eg_ready) begin
            if (pw_elem[pw_lane][0]) begin
              case (pw_target)
                PW_FACTOR: begin
                  if (pw_elem[pw_lane] - 5'd1 == column) begin
                    write_word(SRC_WORK1, 8'd240 + 8'(pw_elem[pw_lane][4:1]), WD_PASS, pw_lane, pw_lane, pw_scale);
                  end else begin
                    write_word(SRC_WORK1, pair_factor[8:1], WD_HOLDLO, pw_lane, pw_lane, pw_scale);
                  end
                end
                PW_CHAN: write_word(pair_chan[12:9], pair_chan[8:1], WD_HOLDLO, pw_lane, pw_lane, pw_scale);
                PW_WORK3: write_word(SRC_WORK3, pw_base + 8'(pw_elem[pw_lane][4:1]), WD_HOLDLO, pw_lane, pw_lane, pw_scale);
                default: begin
                  beat_valid <= 1'b1;
                  beat_data  <= {lane_round_out[pw_lane], hold_pair};
                  beat_first <= pw_elem[pw_lane][4:1] == 4'd0;
                end
              endcase
              wr_first <= pw_first;
              pw_first <= 1'b0;
              pw_lane  <= pw_lane + 3'd1;
              if (pw_lane + 3'd1 > pw_last) begin
                state <= after;
              end
            end else if (pw_lane < pw_last) begin
              case (pw_target)
                PW_FACTOR: write_word(SRC_WORK1, pair_factor[8:1], WD_PAIR, pw_lane, pw_lane + 3'd1, pw_scale);
                PW_CHAN:   write_word(pair_chan[12:9], pair_chan[8:1], WD_PAIR, pw_lane, pw_lane + 3'd1, pw_scale);
                PW_WORK3:  write_word(SRC_WORK3, pw_base + 8'(pw_elem[pw_lane][4:1]), WD_PAIR, pw_lane, pw_lane + 3'd1, pw_scale);
                default: begin
                  beat_valid <= 1'b1;
                  beat_data  <= {lane_round_out[pw_lane + 3'd1], lane_round_out[pw_lane]};
                  beat_first <= pw_elem[pw_lane][4:1] == 4'd0;
                end
              endcase
              wr_first <= pw_first;
              pw_first <= 1'b0;
              pw_lane  <= pw_lane + 3'd2;
              if (pw_lane + 3'd2 > pw_last) begin
                state <= after;
              end
            end else begin
              hold_take  <= 1'b1;
              hold_lane  <= pw_lane;
              hold_scale <= pw_scale;
              pw_lane    <= pw_lane + 3'd1;
              state      <= after;
            end
            if (pw_target == PW_EGRESS && pw_elem[pw_lane] == 5'd31 ||
                pw_target == PW_EGRESS && pw_elem[pw_lane] == 5'd30 && pw_lane < pw_last) begin
              sent_push       <= 1'b1;
              sent_push_flags <= {user == served - 4'd1, user_zero};
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Weight beats to the egress
  assign eg_valid   = beat_valid;
  assign eg_data    = beat_data;
  assign eg_first   = beat_first;
  assign eg_user    = user[2:0];
  assign eg_pivot   = user_pivots != 6'd0;
  assign eg_zero    = user_zero;
  assign eg_subband = subband_now;

  // Remember each packet until the egress has sent its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
    end else begin
      if (sent_push) begin
        sent_flags[sent_tail]   <= sent_push_flags;
        sent_subband[sent_tail] <= subband_now;
        sent_tail               <= sent_tail + 2'd1;
      end
      if (eg_packet_sent && sent_head != sent_tail) begin
        sent_head <= sent_head + 2'd1;
      end
    end
  end

  // Count subbands, discarded packets, clamped pivots and zero vectors
  logic pivot_event;

  assign pivot_event = (state == S_C_LOOP) && (count == 5'd9) && diag_pivot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen    <= clear_toggle;
      subband_count <= 16'd0;
      short_count   <= 16'd0;
      pivot_count   <= 16'd0;
      zero_count    <= 16'd0;
      last_subband  <= 7'd0;
    end else begin
      clear_seen <= clear_toggle;
      if (clear_seen != clear_toggle) begin
        subband_count <= 16'd0;
        short_count   <= 16'd0;
        pivot_count   <= 16'd0;
        zero_count    <= 16'd0;
      end else begin
        if (eg_packet_sent && sent_head != sent_tail) begin
          if (sent_flags[sent_head][1]) begin
            subband_count <= subband_count + 16'd1;
            last_subband  <= sent_subband[sent_head];
          end
          if (sent_flags[sent_head][0] && zero_count != 16'hFFFF) begin
            zero_count <= zero_count + 16'd1;
          end
        end
        if (short_seen && short_count != 16'hFFFF) begin
          short_count <= short_count + 16'd1;
        end
        if (pivot_event && pivot_count != 16'hFFFF) begin
          pivot_count <= pivot_count + 16'd1;
        end
      end
    end
  end

  // Register the busy level for the register clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= (state != S_IDLE) || !eg_idle;
    end
  end

  assign core_held   = state == S_HOLD;
  assign core_active = state != S_IDLE && state != S_HOLD;

  // Feed the crossbar's diagonal register three cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_diag <= 3'd0;
    end else begin
      take_diag <= {take_diag[1:0], rd_en & rd_diag};
    end
  end

  // Count the diagonal loop from the read of the pivot to the first write of its column, both cycles included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open  <= 1'b0;
      loop_count <= 5'd0;
    end else if (loop_start) begin
      loop_open  <= 1'b1;
      loop_count <= 5'd2;
    end else if (loop_open) begin
      if (loop_write) begin
        loop_open <= 1'b0;
      end else begin
        loop_count <= loop_count + 5'd1;
      end
    end
  end

  assign loop_write = wr_en & wr_first;

  loop_within_16 : assert property (@(posedge clk) disable iff (!rst_n) loop_open |-> loop_count <= 5'd16);

endmodule
