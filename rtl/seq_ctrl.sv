// Core sequencer

module seq_ctrl #(
  parameter int LANES = 4,
  parameter bit OVERLAP = 1'b1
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
  output logic               lane_scale   [LANES],
  output logic               lane_round   [LANES],
  output logic               lane_round_slot [LANES],
  output logic signed [6:0]  lane_round_shift,
  output logic               lane_raw_slot,
  input  logic [31:0]        lane_round_out [LANES],
  input  logic [31:0]        lane_scale_out [LANES],
  input  logic [5:0]         lane_bits      [LANES],
  input  logic signed [39:0] lane_raw_re    [LANES],
  input  logic [31:0]        lane_a_data    [LANES],
  // diagonal unit
  output logic [1:0]         diag_kind,
  output logic               diag_bank,
  output logic [1:0]         diag_request,
  input  logic [1:0]         diag_tag,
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
  input  logic [1:0]         short_events,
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
  localparam logic [3:0] SRC_WORK2 = 4'd10;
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
  localparam logic [2:0] AREG_ODDG  = 3'd5;
  localparam logic [2:0] AREG_EVENW = 3'd6;
  localparam logic [2:0] BREG_Y     = 3'd1;
  localparam logic [2:0] BREG_ONE   = 3'd2;
  localparam logic [2:0] BREG_MS    = 3'd3;
  localparam logic [2:0] BREG_USTAR = 3'd4;
  localparam logic [2:0] BREG_GROW  = 3'd5;
  localparam logic [2:0] BREG_ROW   = 3'd6;
  localparam logic [2:0] BREG_YOUT  = 3'd7;

  // Wave kinds
  localparam logic [3:0] K_RDIAG  = 4'd0;
  localparam logic [3:0] K_RALL   = 4'd1;
  localparam logic [3:0] K_Q      = 4'd2;
  localparam logic [3:0] K_CHOL   = 4'd3;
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
  localparam logic [7:0] W3_CLAMP   = 8'd65;

  localparam int NQ = 3 * LANES;

  // Requests of the diagonal unit
  localparam logic [1:0] DK_PLAIN = 2'd0;
  localparam logic [1:0] DK_PIVOT = 2'd1;
  localparam logic [1:0] DK_CLAMP = 2'd2;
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

  // Macro of a factor row: row pair p of area a lies in u_work[1] when p + a is even, else in u_work[2]
  function automatic logic [3:0] factor_macro(input logic area, input logic [4:0] row);
    return (row[1] ^ area) ? SRC_WORK2 : SRC_WORK1;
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

  // Read lane n of a per-lane array, zero past the last lane
  function automatic logic [31:0] pick32(input logic [31:0] v [LANES], input logic [2:0] n);
    logic [31:0] r;
    r = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) == n) begin
        r = v[l];
      end
    end
    return r;
  endfunction

  function automatic logic signed [39:0] pick40(input logic signed [39:0] v [LANES], input logic [2:0] n);
    logic signed [39:0] r;
    r = 40'sd0;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) == n) begin
        r = v[l];
      end
    end
    return r;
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

  // Two banks of subband shadows, so that a subband's R can start while the users of the one before still run
  logic               bank;
  logic               set_bank          [2];
  logic [6:0]         subband_bank      [2];
  logic [63:0]        headroom_bank     [2];
  logic [3:0]         served_bank       [2];
  logic [3:0]         iterations_bank   [2];
  logic [31:0]        noise_floor_bank  [2];
  logic [15:0]        diag_floor_bank   [2];
  logic [5:0]         shift_r_bank      [2];
  logic [16:0]        loading_bank      [2];

  assign set_now      = set_bank[bank];
  assign subband_now  = subband_bank[bank];
  assign headroom_now = headroom_bank[bank];
  assign served       = served_bank[bank];
  assign iterations   = iterations_bank[bank];
  assign noise_floor  = noise_floor_bank[bank];
  assign diag_floor   = diag_floor_bank[bank];
  assign shift_r      = shift_r_bank[bank];
  assign loading      = loading_bank[bank];

  // Limit each bank's loading for Q's diagonal to 32,768 ahead of the context's bank select, which keeps the
  // compare off the select's path into the issue pipe
  logic [16:0]        diagonal_loading  [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      diagonal_loading[b] = (loading_bank[b] > 17'd32768) ? 17'd32768 : loading_bank[b];
    end
  end

  // Program contexts: context x runs the users of factor area x, and the R phases ahead of its first user of a
  // subband. Each context keeps its own user slot and shadow bank.
  logic [3:0]         user [2];
  logic               cbank [2];
  logic               older;
  logic               next_area;
  logic [3:0]         next_user;
  logic               next_needs_r;
  logic               r_busy;
  logic               solo [2];
  logic               solo_want [2];
  logic               held_slot [2];
  logic               hold_open [2];
  logic               slot_hold [2];
  logic               slot_hold_ctx [2];
  logic               started;
  logic               began [2];
  logic               ported [2];

  // Wave state
  logic [3:0]         wv_kind [2];
  logic [LANES-1:0]   wv_lanes [2];
  logic [2:0]         wv_base [2];
  logic [LANES-1:0]   wv_held [2];
  logic [6:0]         wv_terms [2];
  logic [6:0]         wv_real [2];
  logic [6:0]         wv_t [2];
  logic               wv_slot [2];
  logic               wv_issue [2];
  logic               wv_fresh [2];
  logic               wv_ylive;
  logic [NQ-1:0]      pending;
  logic [4:0]         job_a [2][LANES];
  logic [4:0]         job_b [2][LANES];
  logic [1:0]         job_c [2][LANES];
  logic               job_diag [2][LANES];
  logic [4:0]         job_shift [2][LANES];

  // Arithmetic state
  logic [4:0]         column [2];
  logic [4:0]         row_next [2];
  logic               first_wave [2];
  logic signed [9:0]  exponent [2];
  logic signed [9:0]  e_fwd [32];
  logic signed [9:0]  e_back [32];
  logic signed [9:0]  exp_g;
  logic signed [9:0]  exp_w;
  logic signed [5:0]  k_col [2][32];
  logic [15:0]        y_col [2][32];
  logic [15:0]        y_cur;
  logic [15:0]        y_out;
  logic signed [5:0]  k_cur;
  logic [5:0]         bits_max [2];
  logic [31:0]        hold_g [4];
  logic [31:0]        hold_w;
  logic [31:0]        hold_odd_g [4];
  logic [31:0]        hold_even_w;
  logic [31:0]        hold_pair [2];
  logic [31:0]        ms [10];
  logic [31:0]        u_cur [4];
  logic [31:0]        u_all [4][4];
  logic [5:0]         bits_pow [4];
  logic [15:0]        pow_umax [4];
  logic signed [6:0]  pow_ns [4];
  logic [3:0]         pow_done;
  logic [1:0]         wv_start;
  logic signed [6:0]  pow_shift;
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
  logic [5:0]         user_pivots [2];
  logic               user_zero [2];

  // Pass word of the covariance layout
  logic [3:0]         word_r [2];

  // Request generator outputs
  logic               rq_a_on    [LANES];
  logic [3:0]         rq_a_src   [LANES];
  logic [7:0]         rq_a_addr  [LANES];
  logic               rq_a_half  [LANES];
  logic [4:0]         rq_a_shift [LANES];
  logic               rq_a_exp_on [LANES];
  logic signed [9:0]  rq_a_e [LANES];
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
  logic               rq_row     [LANES];

  // Resolver
  logic               q_on [NQ];
  logic [3:0]         q_src [NQ];
  logic [7:0]         q_addr [NQ];
  logic               q_ctx [NQ];
  logic [NQ-1:0]      q_mem;
  logic [NQ-1:0]      pend_now;
  logic [NQ-1:0]      leader;
  logic [NQ-1:0]      grant;
  logic               step_done [2];
  logic               step_full [2];
  logic [15:0]        mem_busy;
  logic               scale_go;
  logic [LANES-1:0]   scale_mask;
  logic               wv_pipe [2];
  logic [1:0]         slot_busy;
  logic               pipe_busy;
  logic [1:0]         wq_count;
  logic               wp_valid;
  logic               wx_en;
  logic               rd_en;
  logic [3:0]         rd_src;
  logic               issue_on [2];
  logic               hazard [2];
  logic               wv_gate [2];
  logic [4:0]         wv_row_last [2];
  logic               wv_owns [2];
  logic               wv_solve [2];
  logic               solve_pending [2];
  logic               spec_restart [2];
  logic [5:0]         solve_n_used;
  logic [5:0]         solve_n;
  logic [12:0]        solve_ref;
  logic [4:0]         wv_col [2];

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
    logic        a_exp_on;
    logic [9:0]  a_exp;
    logic [9:0]  a_e;
    logic        fire;
    logic        first;
    logic        last;
    logic        conj;
    logic        negate;
    logic        slot;
    logic        scale;
    logic        row;
    logic [1:0]  start;
    logic [1:0]  c;
    logic [6:0]  t;
  } issue_t;

  issue_t             issue_now  [LANES];
  issue_t             issue_pipe [5][LANES];
  logic [3:0]         take_diag;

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

  // Each lane serves the wave that holds it, of either context, at its place in that wave
  logic               lane_on  [LANES];
  logic               lane_ctx [LANES];
  logic [2:0]         lane_pos [LANES];
  logic signed [9:0]  e_fwd_now [2];
  logic signed [9:0]  e_back_now [2];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_ctx[p] = wv_held[1][p];
      lane_on[p]  = wv_held[0][p] | wv_held[1][p];
      lane_pos[p] = 3'(p) - wv_base[lane_ctx[p]];
    end
    for (int x = 0; x < 2; x++) begin
      e_fwd_now[x]  = e_fwd[wv_t[x][4:0]];
      e_back_now[x] = e_back[5'd31 - wv_t[x][4:0]];
    end
  end

  // Generate the requests of every lane for the term of the wave that holds it
  always_comb begin
    logic [12:0] ca;
    logic [12:0] cb;
    logic [8:0]  fa;
    logic [8:0]  fb;
    logic [4:0]  m;
    logic [4:0]  i;
    logic        real_term;
    logic        x;
    logic [2:0]  l;
    for (int p = 0; p < LANES; p++) begin
      x = lane_ctx[p];
      l = lane_pos[p];
      rq_a_on[p]     = 1'b0;
      rq_a_src[p]    = SRC_ZERO;
      rq_a_addr[p]   = 8'd0;
      rq_a_half[p]   = 1'b0;
      rq_a_shift[p]  = 5'd0;
      rq_a_exp_on[p] = 1'b0;
      rq_a_e[p]      = 10'sd0;
      rq_a_reg[p]    = 3'd0;
      rq_b_on[p]     = 1'b0;
      rq_b_src[p]    = SRC_ZERO;
      rq_b_addr[p]   = 8'd0;
      rq_b_half[p]   = 1'b0;
      rq_b_reg[p]    = 3'd0;
      rq_c_on[p]     = 1'b0;
      rq_c_src[p]    = SRC_ZERO;
      rq_c_addr[p]   = 8'd0;
      rq_c_mode[p]   = INIT_ZERO;
      rq_c_conj[p]   = 1'b0;
      rq_c_shift[p]  = 7'sd0;
      rq_c_add[p]    = 17'd0;
      rq_conj[p]     = 1'b0;
      rq_negate[p]   = 1'b0;
      rq_row[p]      = 1'b0;
      real_term      = wv_t[x] < wv_real[x];
      ca             = 13'd0;
      cb             = 13'd0;
      fa             = 9'd0;
      fb             = 9'd0;
      m              = wv_t[x][4:0];
      i              = wv_col[x];
      if (lane_on[p]) begin
        rq_a_on[p] = 1'b1;
        rq_b_on[p] = 1'b1;
        rq_c_on[p] = wv_t[x] == 7'd0;
        case (wv_kind[x])
          K_RDIAG: begin
            ca = chan_ref(set_bank[cbank[x]], wv_t[x][5:2], wv_t[x][1:0], job_a[x][l]);
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = ca;
            {rq_b_src[p], rq_b_addr[p], rq_b_half[p]} = ca;
            rq_conj[p] = 1'b1;
            rq_c_on[p]   = (wv_t[x] == 7'd0);
            rq_c_src[p]  = SRC_REG;
            rq_c_mode[p] = INIT_RAW;
          end
          K_RALL: begin
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], wv_t[x][5:2], wv_t[x][1:0], job_a[x][l]);
            {rq_b_src[p], rq_b_addr[p], rq_b_half[p]} = chan_ref(set_bank[cbank[x]], wv_t[x][5:2], wv_t[x][1:0], job_b[x][l]);
            rq_conj[p] = 1'b1;
          end
          K_Q: begin
            if (real_term) begin
              {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], user[x], wv_t[x][1:0], job_a[x][l]);
              {rq_b_src[p], rq_b_addr[p], rq_b_half[p]} = chan_ref(set_bank[cbank[x]], user[x], wv_t[x][1:0], job_b[x][l]);
            end
            rq_conj[p]   = 1'b1;
            rq_negate[p] = 1'b1;
            rq_c_on[p]    = (wv_t[x] == 7'd0);
            rq_c_src[p]   = SRC_WORK0;
            rq_c_shift[p] = -7'($signed({1'b0, shift_r_bank[cbank[x]]}));
            // Add at most 32,768 of the loading, so that (Rs + D) * 2^sR stays below 2^39 at sR 23. A larger D
            // saturates Q[i][i] to 32,767 either way, because Rs * 2^sR - P is above -2^sR.
            if (job_a[x][l] == job_b[x][l]) begin
              rq_c_addr[p] = 8'd240 + 8'(job_b[x][l][4:1]);
              rq_c_mode[p] = job_b[x][l][0] ? INIT_REAL_HI : INIT_REAL_LO;
              rq_c_add[p]  = diagonal_loading[cbank[x]];
            end else begin
              fb = fpos(job_b[x][l], job_a[x][l]);
              rq_c_addr[p] = fb[8:1];
              rq_c_mode[p] = fb[0] ? INIT_HIGH : INIT_LOW;
            end
          end
          K_CHOL: begin
            // Read the factor from whichever copy holds the row pair's parity, and row j from the row buffer after the first wave
            if (real_term) begin
              fa = fpos(job_diag[x][l] ? wv_col[x] : job_a[x][l], m);
              fb = fpos(wv_col[x], m);
              rq_a_src[p]  = factor_macro(x, job_diag[x][l] ? wv_col[x] : job_a[x][l]);
              rq_a_addr[p] = fa[8:1];
              rq_a_half[p] = fa[0];
              rq_row[p]    = job_diag[x][l];
              if (job_diag[x][0]) begin
                rq_b_src[p]  = factor_macro(x, wv_col[x]);
                rq_b_addr[p] = fb[8:1];
                rq_b_half[p] = fb[0];
              end else begin
                rq_b_src[p] = SRC_REG;
                rq_b_reg[p] = BREG_ROW;
              end
            end
            rq_conj[p]   = 1'b1;
            rq_negate[p] = 1'b1;
            rq_c_on[p]   = (wv_t[x] == 7'd0);
            if (job_diag[x][l]) begin
              rq_c_src[p]  = SRC_WORK3;
              rq_c_addr[p] = {x, 7'd0} | 8'(wv_col[x]);
              rq_c_mode[p] = INIT_RAW;
            end else begin
              fa = fpos(job_a[x][l], wv_col[x]);
              rq_c_src[p]   = factor_macro(x, job_a[x][l]);
              rq_c_addr[p]  = fa[8:1];
              rq_c_mode[p]  = fa[0] ? INIT_HIGH : INIT_LOW;
              rq_c_conj[p]  = 1'b1;
              rq_c_shift[p] = -7'sd15;
            end
          end
          K_FWD: begin
            if (real_term) begin
              // Take an even row from the holding register until the odd row after it has written the pair
              if (!m[0] && (m == i - 5'd1 || m == i - 5'd2)) begin
                rq_a_src[p] = SRC_REG;
                rq_a_reg[p] = AREG_HOLDG;
              end else if (m[0] && m == i - 5'd1) begin
                rq_a_src[p] = SRC_REG;
                rq_a_reg[p] = AREG_ODDG;
              end else begin
                {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], user[x], job_c[x][l], m);
              end
              rq_a_exp_on[p] = 1'b1;
              rq_a_e[p]      = e_fwd_now[x];
              fb = fpos(i, m);
              rq_b_src[p]  = factor_macro(x, i);
              rq_b_addr[p] = fb[8:1];
              rq_b_half[p] = fb[0];
            end
            rq_negate[p] = 1'b1;
            rq_c_on[p]   = (wv_t[x] == 7'd0);
            cb = chan_ref(set_bank[cbank[x]], user[x], job_c[x][l], i);
            rq_c_src[p]   = cb[12:9];
            rq_c_addr[p]  = cb[8:1];
            rq_c_mode[p]  = cb[0] ? INIT_HIGH : INIT_LOW;
            rq_c_shift[p] = limit_init(11'(exponent[x]) - 11'sd15);
          end
          K_ALIGNG: begin
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], user[x], job_c[x][l], job_a[x][l]);
            rq_a_shift[p] = job_shift[x][l];
            rq_b_src[p]   = SRC_REG;
            rq_b_reg[p]   = BREG_ONE;
          end
          K_MDIAG: begin
            ca = chan_ref(set_bank[cbank[x]], user[x], job_c[x][l], m);
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = ca;
            {rq_b_src[p], rq_b_addr[p], rq_b_half[p]} = ca;
            rq_conj[p] = 1'b1;
          end
          K_MALL: begin
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], user[x], job_b[x][l][1:0], m);
            {rq_b_src[p], rq_b_addr[p], rq_b_half[p]} = chan_ref(set_bank[cbank[x]], user[x], job_c[x][l], m);
            rq_conj[p] = 1'b1;
          end
          K_POW: begin
            rq_a_src[p] = SRC_REG;
            rq_a_reg[p] = AREG_U;
            rq_b_src[p] = SRC_REG;
            rq_b_reg[p] = BREG_MS;
            rq_conj[p]  = job_c[x][l] > wv_t[x][1:0];
          end
          K_GROW: begin
            rq_a_src[p]  = SRC_REG;
            rq_a_reg[p]  = AREG_GROW;
            rq_b_src[p]  = SRC_REG;
            rq_b_reg[p]  = BREG_GROW;
            rq_negate[p] = wv_t[x] >= 7'(grow_p);
          end
          K_STEER: begin
            {rq_a_src[p], rq_a_addr[p], rq_a_half[p]} = chan_ref(set_bank[cbank[x]], user[x], wv_t[x][1:0], job_a[x][l]);
            rq_b_src[p] = SRC_REG;
            rq_b_reg[p] = BREG_USTAR;
          end
          K_BACK: begin
            if (real_term) begin
              m = 5'd31 - wv_t[x][4:0];
              if (m[0] && (m == i + 5'd1 || m == i + 5'd2)) begin
                rq_a_src[p] = SRC_REG;
                rq_a_reg[p] = AREG_HOLDW;
              end else if (!m[0] && m == i + 5'd1) begin
                rq_a_src[p] = SRC_REG;
                rq_a_reg[p] = AREG_EVENW;
              end else begin
                rq_a_src[p]  = SRC_WORK3;
                rq_a_addr[p] = {x, 7'd0} | (W3_W + 8'(m[4:1]));
                rq_a_half[p] = m[0];
              end
              rq_a_exp_on[p] = 1'b1;
              rq_a_e[p]      = e_back_now[x];
              fb = fpos(m, i);
              rq_b_src[p]  = factor_macro(x, m);
              rq_b_addr[p] = fb[8:1];
              rq_b_half[p] = fb[0];
            end
            rq_conj[p]    = 1'b1;
            rq_negate[p]  = 1'b1;
            rq_c_on[p]    = (wv_t[x] == 7'd0);
            rq_c_src[p]   = SRC_WORK3;
            rq_c_addr[p]  = {x, 7'd0} | (W3_VS + 8'(i[4:1]));
            rq_c_mode[p]  = i[0] ? INIT_HIGH : INIT_LOW;
            rq_c_shift[p] = limit_init(11'(exponent[x]) - 11'sd15);
          end
          K_ALIGNW: begin
            rq_a_src[p]   = SRC_WORK3;
            rq_a_addr[p]  = {x, 7'd0} | (W3_W + 8'(job_a[x][l][4:1]));
            rq_a_half[p]  = job_a[x][l][0];
            rq_a_shift[p] = job_shift[x][l];
            rq_b_src[p]   = SRC_REG;
            rq_b_reg[p]   = BREG_ONE;
          end
          K_POWP: begin
            rq_a_src[p]  = SRC_WORK3;
            rq_a_addr[p] = {x, 7'd0} | (W3_W + 8'(m[4:1]));
            rq_a_half[p] = m[0];
            rq_b_src[p]  = SRC_WORK3;
            rq_b_addr[p] = {x, 7'd0} | (W3_W + 8'(m[4:1]));
            rq_b_half[p] = m[0];
            rq_conj[p]   = 1'b1;
          end
          K_OUT: begin
            rq_a_src[p]  = SRC_WORK3;
            rq_a_addr[p] = {x, 7'd0} | (W3_W + 8'(job_a[x][l][4:1]));
            rq_a_half[p] = job_a[x][l][0];
            rq_b_src[p]  = SRC_REG;
            rq_b_reg[p]  = BREG_YOUT;
          end
          default: begin
            rq_a_on[p] = 1'b1;
          end
        endcase
      end
    end
  end

  // Flatten the requests: A, B and C of lane p are entries 3p, 3p+1, 3p+2
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      q_on[3*p]     = rq_a_on[p];
      q_src[3*p]    = rq_a_src[p];
      q_addr[3*p]   = rq_a_addr[p];
      q_on[3*p+1]   = rq_b_on[p];
      q_src[3*p+1]  = rq_b_src[p];
      q_addr[3*p+1] = rq_b_addr[p];
      q_on[3*p+2]   = rq_c_on[p];
      q_src[3*p+2]  = rq_c_src[p];
      q_addr[3*p+2] = rq_c_addr[p];
      for (int k = 0; k < 3; k++) begin
        q_ctx[3*p+k] = lane_ctx[p];
      end
    end
    for (int q = 0; q < NQ; q++) begin
      q_mem[q] = q_src[q] < SRC_REG;
    end
  end

  // Mark memories that a sequencer write or read takes in this cycle
  always_comb begin
    mem_busy = '0;
    if (seq_write) begin
      mem_busy[seq_write_src] = 1'b1;
    end
    if (rd_en) begin
      mem_busy[rd_src] = 1'b1;
    end
  end

  // Lanes that each context's wave holds, from its start to its last term
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      wv_held[x] = wv_issue[x] ? (wv_lanes[x] << wv_base[x]) : '0;
    end
  end

  // A scaling term takes the lane inputs for one cycle and restarts the terms being issued. Only one wave ends in
  // a cycle, so the younger context's last term waits while the older one's issues (in the resolver below).
  logic               last_now [2];
  logic               landed_valid;
  logic [4:0]         landed_column;
  logic [4:0]         landed_row;
  logic               column_landed [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      hazard[x] = wv_gate[x] && wv_t[x] == wv_real[x] - 7'd1 && (wv_solve[x] ? solve_pending[x] : !column_landed[x]) ||
                  wv_pipe[x] && wv_t[x] == wv_terms[x] - 7'd1 && slot_busy[wv_slot[x]];
    end
  end

  // A wave's last term writes its result slot, so it waits until the slot's last result is rounded

  // Follow the writer through each column of the factor, so that a wave waits only for the rows of the
  // previous column that its last term reads, and never for other tokens

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      column_landed[x] = landed_valid && (landed_column == wv_col[x] ||
                                          landed_column == wv_col[x] - 5'd1 && landed_row >= wv_row_last[x]);
    end
  end

  // A lane keeps one initial value from its capture to the accumulate stage of its wave's first term, three
  // cycles after that term's operands. A short wave of one context can be followed on its lanes by a wave of the
  // other at once, so no initial value is taken on a lane whose first term issued in the last three cycles.
  logic [LANES-1:0]   recent_first;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      recent_first[p] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (issue_pipe[k][p].fire && issue_pipe[k][p].first && !issue_pipe[k][p].scale) begin
          recent_first[p] = 1'b1;
        end
      end
    end
  end

  // Serve one address of each memory a cycle, the older context first; a step ends when every request is served.
  // The younger context gives way to every request of an issuing older wave, served or not, so that the two
  // contexts resolve side by side.
  logic               older_at_last;
  logic [15:0]        asked [2];
  logic               asked_c [2];
  logic [LANES-1:0]   c_bus;

  logic               older_may_stream;

  assign older_at_last    = wv_issue[older] && wv_t[older] == wv_terms[older] - 7'd1;
  assign older_may_stream = older_at_last && wv_pipe[older] && !hazard[older];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      asked[c]   = '0;
      asked_c[c] = 1'b0;
    end
    for (int q = 0; q < NQ; q++) begin
      pend_now[q] = lane_on[q/3] && (wv_fresh[q_ctx[q]] ? q_on[q] : pending[q]);
      if (pend_now[q] && q_mem[q]) begin
        asked[q_ctx[q]][q_src[q]] = 1'b1;
      end
    end

    // Count the noise floor of the R diagonal as well, because it comes over the same bus as a memory word
    for (int p = 0; p < LANES; p++) begin
      c_bus[p] = q_src[3*p+2] != SRC_ZERO;
      if (pend_now[3*p+2] && c_bus[p]) begin
        asked_c[lane_ctx[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    logic          younger [2];
    logic [15:0]   taken [2];
    logic          first_found [2];
    logic [3:0]    first_src [2];
    logic [7:0]    first_word [2];
    logic          hit;
    logic [NQ-1:0] pre_grant;
    logic          blocked [2];
    logic          x;
    for (int c = 0; c < 2; c++) begin
      younger[c] = older != 1'(c);
      taken[c]   = mem_busy | (younger[c] ? asked[1-c] : 16'd0);

      // Issue unless scaling or a hazard holds the wave; only one wave ends in a cycle
      issue_on[c] = wv_issue[c] & ~scale_go & ~hazard[c] &
                    ~(younger[c] && older_at_last && wv_t[c] == wv_terms[c] - 7'd1);
    end

    // Pick one leader for each memory and context
    for (int q = 0; q < NQ; q++) begin
      leader[q] = pend_now[q] & q_mem[q] & ~taken[q_ctx[q]][q_src[q]];
      for (int p = 0; p < q; p++) begin
        if (pend_now[p] && q_mem[p] && q_ctx[p] == q_ctx[q] && q_src[p] == q_src[q]) begin
          leader[q] = 1'b0;
        end
      end
    end

    // Find the first initial-value word of each context
    for (int c = 0; c < 2; c++) begin
      first_found[c] = 1'b0;
      first_src[c]   = 4'd0;
      first_word[c]  = 8'd0;
      for (int p = 0; p < LANES; p++) begin
        if (!first_found[c] && lane_ctx[p] == 1'(c) && pend_now[3*p+2] && c_bus[p] && !taken[c][q_src[3*p+2]]) begin
          first_found[c] = 1'b1;
          first_src[c]   = q_src[3*p+2];
          first_word[c]  = q_addr[3*p+2];
        end
      end
    end

    // Grant every request that shares a leader's word
    for (int q = 0; q < NQ; q++) begin
      if (!q_mem[q]) begin
        pre_grant[q] = pend_now[q];
      end else begin
        hit = 1'b0;
        for (int p = 0; p <= q; p++) begin
          if (leader[p] && q_ctx[p] == q_ctx[q] && q_src[p] == q_src[q] && q_addr[p] == q_addr[q]) begin
            hit = 1'b1;
          end
        end
        pre_grant[q] = pend_now[q] & hit;
      end
    end
    for (int p = 0; p < LANES; p++) begin
      x = lane_ctx[p];
      if (c_bus[p] && (q_src[3*p+2] != first_src[x] || q_addr[3*p+2] != first_word[x] || younger[x] && asked_c[~x])) begin
        pre_grant[3*p+2] = 1'b0;
      end
      if (recent_first[p]) begin
        pre_grant[3*p+2] = 1'b0;
      end
    end

    // End the step when every pending request is served. The test is written from the requests alone, in
    // parallel with the grants: no request meets a taken memory, another word of its own memory, or another
    // initial word. The issue enable comes in last, since a hazard settles late.
    for (int c = 0; c < 2; c++) begin
      blocked[c] = (asked[c] & taken[c]) != '0;
    end
    for (int p = 0; p < NQ; p++) begin
      for (int q = p + 1; q < NQ; q++) begin
        if (pend_now[p] && q_mem[p] && pend_now[q] && q_mem[q] && q_ctx[p] == q_ctx[q] && q_src[p] == q_src[q] &&
            q_addr[p] != q_addr[q]) begin
          blocked[q_ctx[q]] = 1'b1;
        end
      end
    end
    for (int p = 0; p < LANES; p++) begin
      x = lane_ctx[p];
      if (pend_now[3*p+2] && c_bus[p]) begin
        if (younger[x] && asked_c[~x]) begin
          blocked[x] = 1'b1;
        end
        for (int k = p + 1; k < LANES; k++) begin
          if (lane_ctx[k] == x && pend_now[3*k+2] && c_bus[k] &&
              (q_src[3*p+2] != q_src[3*k+2] || q_addr[3*p+2] != q_addr[3*k+2])) begin
            blocked[x] = 1'b1;
          end
        end
      end
      if (recent_first[p] && pend_now[3*p+2]) begin
        blocked[x] = 1'b1;
      end
    end
    for (int c = 0; c < 2; c++) begin
      step_done[c] = issue_on[c] && !blocked[c];
      step_full[c] = issue_on[c];
      last_now[c]  = step_done[c] && wv_t[c] == wv_terms[c] - 7'd1;
    end
    for (int q = 0; q < NQ; q++) begin
      if (pend_now[q] && !pre_grant[q]) begin
        step_full[q_ctx[q]] = 1'b0;
      end
      leader[q] = leader[q] & issue_on[q_ctx[q]];
      grant[q]  = pre_grant[q] & issue_on[q_ctx[q]];
    end
  end

  // Drive the memories that the served requests name. A memory's address comes from the first pending request
  // of the older context, else of the younger one, without waiting for the grants: the younger context is never
  // served on a memory that an issuing older wave asks for.
  logic [7:0]         first_addr [2][12];
  logic               first_asks [2][12];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int id = 0; id < 12; id++) begin
        first_asks[c][id] = 1'b0;
        first_addr[c][id] = 8'd0;
      end
    end
    for (int q = NQ - 1; q >= 0; q--) begin
      if (pend_now[q] && q_mem[q]) begin
        first_asks[q_ctx[q]][q_src[q]] = 1'b1;
        first_addr[q_ctx[q]][q_src[q]] = q_addr[q];
      end
    end
    for (int id = 0; id < 12; id++) begin
      read_req[id]  = 1'b0;
      read_addr[id] = (wv_issue[older] && first_asks[older][id]) ? first_addr[older][id] : first_addr[~older][id];
    end
    for (int q = 0; q < NQ; q++) begin
      if (leader[q]) begin
        read_req[q_src[q]] = 1'b1;
      end
    end
  end

  // Record what each lane takes in this cycle, from the wave that holds it
  always_comb begin
    logic       x;
    logic [2:0] l;
    for (int p = 0; p < LANES; p++) begin
      x = lane_ctx[p];
      l = lane_pos[p];
      issue_now[p] = '0;
      if (lane_on[p] && issue_on[x]) begin
        issue_now[p].a_cap    = grant[3*p] & (rq_a_src[p] != SRC_SELF);
        issue_now[p].row      = grant[3*p] & rq_row[p];
        issue_now[p].a_self   = grant[3*p] & (rq_a_src[p] == SRC_SELF);
        issue_now[p].a_src    = rq_a_src[p];
        issue_now[p].a_half   = rq_a_half[p];
        issue_now[p].a_shift  = rq_a_shift[p];
        issue_now[p].a_exp_on = rq_a_exp_on[p];
        issue_now[p].a_exp    = exponent[x];
        issue_now[p].a_e      = rq_a_e[p];
        issue_now[p].a_reg    = rq_a_reg[p];
        issue_now[p].b_cap    = grant[3*p+1];
        issue_now[p].b_src    = rq_b_src[p];
        issue_now[p].b_half   = rq_b_half[p];
        issue_now[p].b_reg    = rq_b_reg[p];
        issue_now[p].c_cap    = grant[3*p+2];
        issue_now[p].c_src    = rq_c_src[p];
        issue_now[p].c_mode   = rq_c_mode[p];
        issue_now[p].c_conj   = rq_c_conj[p];
        issue_now[p].c_shift  = rq_c_shift[p];
        issue_now[p].c_add    = rq_c_add[p];
        issue_now[p].fire     = step_done[x];
        issue_now[p].first    = wv_t[x] == 7'd0;
        issue_now[p].last     = wv_t[x] == wv_terms[x] - 7'd1;
        issue_now[p].conj     = rq_conj[p];
        issue_now[p].negate   = rq_negate[p];
        issue_now[p].slot     = wv_slot[x];
        issue_now[p].start    = wv_start;
        issue_now[p].c        = job_c[x][l];
        issue_now[p].t        = wv_t[x];
      end
      if (scale_go && scale_mask[p]) begin
        issue_now[p]        = '0;
        issue_now[p].a_self = 1'b1;
        issue_now[p].b_cap  = 1'b1;
        issue_now[p].b_src  = SRC_REG;
        issue_now[p].b_reg  = BREG_Y;
        issue_now[p].fire   = 1'b1;
        issue_now[p].first  = 1'b1;
        issue_now[p].scale  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        for (int l = 0; l < LANES; l++) begin
          issue_pipe[s][l] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        issue_pipe[0][l] <= issue_now[l];
        issue_pipe[1][l] <= issue_pipe[0][l];

        // Form a solve term's operand shift from the exponents taken at issue, a stage later, since the
        // lane needs it only at the end of the pipe
        if (issue_pipe[0][l].a_exp_on) begin
          issue_pipe[1][l].a_shift <= limit_shift(11'($signed(issue_pipe[0][l].a_exp)) - 11'($signed(issue_pipe[0][l].a_e)));
        end
        issue_pipe[2][l] <= issue_pipe[1][l];
        issue_pipe[3][l] <= issue_pipe[2][l];
        issue_pipe[4][l] <= issue_pipe[3][l];
      end
    end
  end

  // Keep row j of the factor as the pivot lane reads it, for the other waves of the column
  logic [31:0]        row_buffer [32];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue_pipe[4][l].row) begin
        row_buffer[issue_pipe[4][l].t[4:0]] <= lane_a_data[l];
      end
    end
  end

  // Select the crossbar sources four cycles after issue
  always_comb begin
    issue_t rec;
    // Steer the bus by a lane that reads it, since a lane that starts from zero may capture beside it
    c_source = SRC_ZERO;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (issue_pipe[3][l].c_cap && issue_pipe[3][l].c_src != SRC_ZERO) begin
        c_source = issue_pipe[3][l].c_src;
      end
    end
    c_value = {32'd0, noise_floor};
    for (int l = 0; l < LANES; l++) begin
      rec = issue_pipe[3][l];
      a_source[l] = rec.a_src;
      a_half[l]   = rec.a_half;
      b_source[l] = rec.b_src;
      b_half[l]   = rec.b_half;
      case (rec.a_reg)
        AREG_HOLDG: a_value[l] = hold_g[rec.c];
        AREG_HOLDW: a_value[l] = hold_w;
        AREG_ODDG:  a_value[l] = hold_odd_g[rec.c];
        AREG_EVENW: a_value[l] = hold_even_w;
        AREG_U:     a_value[l] = u_all[rec.start][rec.t[1:0]];
        AREG_GROW:  a_value[l] = {16'd0, (rec.t < 7'(grow_p)) ? cur_zmax : best_zmax};
        default:    a_value[l] = 32'd0;
      endcase
      case (rec.b_reg)
        BREG_Y:     b_value[l] = {16'd0, wv_ylive ? diag_y : y_cur};
        BREG_ONE:   b_value[l] = 32'd1;
        BREG_MS:    b_value[l] = ms[ms_index(rec.c, rec.t[1:0])];
        BREG_USTAR: b_value[l] = u_star[rec.t[1:0]];
        BREG_GROW:  b_value[l] = {16'd0, (rec.t < 7'(grow_p)) ? best_umax : cur_umax};
        BREG_ROW:   b_value[l] = row_buffer[rec.t[4:0]];
        BREG_YOUT:  b_value[l] = {16'd0, y_out};
        default:    b_value[l] = 32'd0;
      endcase
    end
  end

  // Hand the aligned controls to the lanes
  always_comb begin
    issue_t rec;
    for (int l = 0; l < LANES; l++) begin
      rec = issue_pipe[4][l];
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
      lane_scale[l]   = rec.scale;
    end
  end

  assign diag_take = take_diag[3];

  // Merge reads, sequencer writes and sequencer reads onto the ports
  logic               chan_req_next  [8];
  logic               chan_we_next   [8];
  logic [7:0]         chan_addr_next [8];
  logic               work_req_next  [4];
  logic               work_we_next   [4];
  logic [7:0]         work_addr_next [4];
  logic [63:0]        port_wdata;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      chan_req_next[m]  = read_req[m];
      chan_we_next[m]   = 1'b0;
      chan_addr_next[m] = read_addr[m];
      if (seq_write && seq_write_src == 4'(m)) begin
        chan_req_next[m]  = 1'b1;
        chan_we_next[m]   = 1'b1;
        chan_addr_next[m] = seq_write_addr;
      end
    end
    for (int m = 0; m < 4; m++) begin
      work_req_next[m]  = read_req[8 + m];
      work_we_next[m]   = 1'b0;
      work_addr_next[m] = read_addr[8 + m];
      if (seq_write && seq_write_src == 4'(8 + m)) begin
        work_req_next[m]  = 1'b1;
        work_we_next[m]   = 1'b1;
        work_addr_next[m] = seq_write_addr;
      end
      if (seq_read && seq_read_src == 4'(8 + m)) begin
        work_req_next[m]  = 1'b1;
        work_addr_next[m] = seq_read_addr;
      end
    end
  end

  // Register the ports, so that the conflict check ends at these flops and not at the wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        chan_req[m] <= 1'b0;
        chan_we[m]  <= 1'b0;
      end
      for (int m = 0; m < 4; m++) begin
        work_req[m] <= 1'b0;
        work_we[m]  <= 1'b0;
      end
    end else begin
      chan_req <= chan_req_next;
      chan_we  <= chan_we_next;
      work_req <= work_req_next;
      work_we  <= work_we_next;
    end
  end

  always_ff @(posedge clk) begin
    chan_addr  <= chan_addr_next;
    work_addr  <= work_addr_next;
    port_wdata <= seq_write_data;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      chan_wdata[m] = port_wdata;
    end
    for (int m = 0; m < 4; m++) begin
      work_wdata[m] = port_wdata;
    end
  end

  // Phase states
  typedef enum logic [6:0] {
    S_IDLE,
    S_R1_WAVE,
    S_CLAMP_WRITE,
    S_CLAMP_READ,
    S_CLAMP_WAIT,
    S_R2_WAVE,
    S_R2_PAIRS,
    S_Q_WAVE,
    S_Q_PAIRS,
    S_Q_START,
    S_C_START,
    S_C_WAVE,
    S_C_END,
    S_F_START,
    S_F_WAVE,
    S_F_NEXT,
    S_F_END,
    S_G_WAVE,
    S_R_SHIFT,
    S_R_LOAD,
    S_MD_WAVE,
    S_MA_WAVE,
    S_P_START,
    S_P_WAVE,
    S_P_ROUND,
    S_P_END,
    S_P_GROW,
    S_P_DECIDE,
    S_P_JUDGE,
    S_P_NEXT,
    S_S1_WAVE,
    S_S2_WAVE,
    S_B_START,
    S_B_WAVE,
    S_B_NEXT,
    S_B_END,
    S_AW_WAVE,
    S_PP_WAVE,
    S_PP_POST,
    S_PP_READ,
    S_PP_WAIT,
    S_O_START,
    S_O_WAVE,
    S_O_ZERO,
    S_USER_END,
    S_ABANDON,
    S_RUN,
    S_DRAIN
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


  state_t             state [2];
  state_t             ret [2];

  // Retirement of pipelined waves
  typedef enum logic [3:0] {
    RT_IDLE,
    RT_WAIT,
    RT_CF_READ,
    RT_CF_LOOP,
    RT_MS,
    RT_POW,
    RT_SOLVE,
    RT_OUT
  } rt_state_t;

  localparam logic [3:0] PT_PAIRS  = 4'd0;
  localparam logic [3:0] PT_RPASS  = 4'd1;
  localparam logic [3:0] PT_QPASS  = 4'd2;
  localparam logic [3:0] PT_CFIRST = 4'd3;
  localparam logic [3:0] PT_CHOL   = 4'd4;
  localparam logic [3:0] PT_MS     = 4'd5;
  localparam logic [3:0] PT_POW    = 4'd6;
  localparam logic [3:0] PT_HOLD   = 4'd8;
  localparam logic [3:0] PT_FWD    = 4'd9;
  localparam logic [3:0] PT_BACK   = 4'd10;
  localparam logic [3:0] PT_OUT    = 4'd11;
  localparam logic [3:0] PT_NONE   = 4'd7;

  localparam logic [2:0] TG_FACTOR = 3'd0;
  localparam logic [2:0] TG_LIN0   = 3'd1;
  localparam logic [2:0] TG_LIN1   = 3'd2;
  localparam logic [2:0] TG_CHAN   = 3'd3;
  localparam logic [2:0] TG_VS     = 3'd4;
  localparam logic [2:0] TG_W      = 3'd5;

  typedef struct packed {
    logic [3:0]            post;
    logic [2:0]            target;
    logic [2:0]            lanes;
    logic                  slot;
    logic signed [6:0]     shift;
    logic [4:0]            column;
    logic [3:0]            word_r;
    logic                  area;
    logic [3:0]            user;
    logic                  bank;
    logic [2:0]            base;
    logic [LANES-1:0][8:0] elem;
  } token_t;

  rt_state_t          rt_state;
  rt_state_t          rt_ret;
  token_t             tok_next [2];
  token_t             tok_push;
  token_t             tok_held;
  logic               tok_held_valid;
  token_t             tok_q [4];
  logic [2:0]         tok_count;
  logic [2:0]         ready_count;
  token_t             rt_tok;
  logic [4:0]         rt_count;
  logic               rt_dispatch;
  logic [2:0]         rt_lane;
  logic [8:0]         rt_elem;
  logic [2:0]         launch_gap;
  logic [2:0]         launch_need;
  logic               last_scaled;
  logic               wv_measure [2];
  logic               next_slot;
  logic               last_issue;
  logic               tok_pushed;
  logic [11:0]        dl_valid;
  logic [11:0]        dl_token;
  logic [11:0]        dl_measure;
  logic [11:0]        dl_pow;
  logic [1:0]         dl_start [12];
  logic               dl_area [12];
  logic [LANES-1:0]   free_lanes [2];
  logic               ctx_busy [2];
  logic               issuer;
  logic [LANES-1:0]   dl_lanes [12];
  logic [5:0]         measured_bits;
  logic [8:0]         job_e [2][LANES];
  logic [8:0]         elem_next;
  logic [2:0]         stream_lanes;
  logic [2:0]         q_lanes;
  logic [8:0]         pair_elem [LANES];
  logic [4:0]         pair_m [LANES];
  logic [4:0]         pair_i [LANES];
  logic [4:0]         row_now [2];
  logic [2:0]         chol_lanes [2];

  // Issue order of the 240 pair words of R and Q. The words whose two antenna pairs share a channel macro come
  // last, paired so that fewest waves need two words of one macro; the rest keep their address order.
  localparam logic [7:0] PACKED_WORD [240] = '{
    8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7, 8'd8, 8'd9, 8'd10, 8'd11, 8'd14, 8'd15, 8'd16, 8'd17,
    8'd18, 8'd19, 8'd20, 8'd21, 8'd24, 8'd25, 8'd26, 8'd27, 8'd28, 8'd29, 8'd36, 8'd30, 8'd31, 8'd32, 8'd33, 8'd37,
    8'd38, 8'd39, 8'd40, 8'd41, 8'd42, 8'd43, 8'd44, 8'd45, 8'd46, 8'd47, 8'd50, 8'd51, 8'd52, 8'd53, 8'd54, 8'd55,
    8'd58, 8'd59, 8'd60, 8'd61, 8'd62, 8'd63, 8'd66, 8'd67, 8'd68, 8'd69, 8'd70, 8'd71, 8'd72, 8'd73, 8'd76, 8'd77,
    8'd78, 8'd79, 8'd80, 8'd81, 8'd84, 8'd85, 8'd86, 8'd87, 8'd88, 8'd89, 8'd96, 8'd90, 8'd91, 8'd92, 8'd93, 8'd97,
    8'd98, 8'd99, 8'd100, 8'd101, 8'd104, 8'd105, 8'd106, 8'd107, 8'd108, 8'd109, 8'd110, 8'd111, 8'd112, 8'd113, 8'd114, 8'd115,
    8'd118, 8'd119, 8'd120, 8'd121, 8'd122, 8'd123, 8'd126, 8'd127, 8'd128, 8'd129, 8'd130, 8'd131, 8'd134, 8'd135, 8'd136, 8'd137,
    8'd138, 8'd139, 8'd142, 8'd143, 8'd144, 8'd145, 8'd146, 8'd147, 8'd150, 8'd151, 8'd152, 8'd153, 8'd154, 8'd155, 8'd156, 8'd157,
    8'd160, 8'd161, 8'd162, 8'd163, 8'd164, 8'd165, 8'd168, 8'd169, 8'd170, 8'd171, 8'd172, 8'd173, 8'd176, 8'd177, 8'd178, 8'd179,
    8'd180, 8'd181, 8'd188, 8'd182, 8'd183, 8'd184, 8'd185, 8'd189, 8'd190, 8'd191, 8'd192, 8'd193, 8'd196, 8'd197, 8'd198, 8'd199,
    8'd200, 8'd201, 8'd204, 8'd205, 8'd206, 8'd207, 8'd208, 8'd209, 8'd210, 8'd211, 8'd212, 8'd213, 8'd214, 8'd215, 8'd218, 8'd219,
    8'd220, 8'd221, 8'd222, 8'd223, 8'd226, 8'd227, 8'd228, 8'd229, 8'd230, 8'd231, 8'd234, 8'd235, 8'd236, 8'd237, 8'd238, 8'd239,
    8'd12, 8'd13, 8'd22, 8'd23, 8'd34, 8'd35, 8'd48, 8'd49, 8'd56, 8'd57, 8'd74, 8'd75, 8'd64, 8'd65, 8'd82, 8'd83,
    8'd94, 8'd95, 8'd102, 8'd103, 8'd116, 8'd117, 8'd132, 8'd133, 8'd124, 8'd125, 8'd140, 8'd141, 8'd158, 8'd159, 8'd148, 8'd149,
    8'd166, 8'd167, 8'd186, 8'd187, 8'd174, 8'd175, 8'd194, 8'd195, 8'd216, 8'd217, 8'd202, 8'd203, 8'd224, 8'd225, 8'd232, 8'd233
  };

  // Place pair word a of the covariance layout: {r, m} with a = r(r-1) + m
  function automatic logic [8:0] pair_place(input logic [7:0] address);
    logic [3:0] r;
    r = 4'd1;
    for (int k = 2; k < 16; k++) begin
      if (8'(k * (k - 1)) <= address) begin
        r = 4'(k);
      end
    end
    return {r, 5'(address - 8'(r * (r - 4'd1)))};
  endfunction

  // Places of the packed words, so that a wave's entries come from one table
  typedef logic [8:0] place_table_t [240];

  function automatic place_table_t packed_places();
    place_table_t table_out;
    for (int k = 0; k < 240; k++) begin
      table_out[k] = pair_place(PACKED_WORD[k]);
    end
    return table_out;
  endfunction

  localparam place_table_t PACKED_PLACE = packed_places();

  // Entries of the next packed wave of R or Q
  always_comb begin
    logic [8:0] e;
    logic [8:0] place;
    for (int l = 0; l < LANES; l++) begin
      e            = elem_next + 9'(l);
      pair_elem[l] = {(e[8:1] < 8'd240) ? PACKED_WORD[e[8:1]] : 8'd0, e[0]};
      place        = (e[8:1] < 8'd240) ? PACKED_PLACE[e[8:1]] : pair_place(8'd0);
      pair_m[l]    = place[4:0];
      pair_i[l]    = {place[8:5], e[0]};
    end
    stream_lanes = (9'd480 - elem_next > 9'(LANES)) ? LANE_COUNT : 3'(9'd480 - elem_next);

    // Give Q at most four lanes, since five entries span three words for the one initial-value bus
    q_lanes = (LANES > 4 && stream_lanes > 3'd4) ? 3'd4 : stream_lanes;
  end

  // Rows of a Cholesky wave: at most four, and from four lanes on each wave after the first starts on an even row
  always_comb begin
    logic [5:0] left;
    for (int x = 0; x < 2; x++) begin
      row_now[x]    = first_wave[x] ? column[x] : row_next[x];
      left          = 6'd32 - 6'(row_now[x]);
      chol_lanes[x] = (LANES > 4) ? 3'd4 : LANE_COUNT;
      if (LANES > 3 && first_wave[x] && column[x][0]) begin
        chol_lanes[x] = 3'd3;
      end
      if (left < 6'(chol_lanes[x])) begin
        chol_lanes[x] = 3'(left);
      end
    end
  end

  // The context whose wave may end in this cycle. The younger context's last term waits while the older one is
  // at its last term, so this needs no grant.
  assign issuer     = older_at_last ? older : ~older;
  assign last_issue = (last_now[0] && wv_pipe[0]) || (last_now[1] && wv_pipe[1]);
  assign tok_pushed = last_issue && tok_next[issuer].post != PT_NONE && tok_next[issuer].post != PT_HOLD;
  assign pipe_busy  = dl_valid != '0 || tok_count != 3'd0 || rt_state != RT_IDLE || wq_count != 2'd0 || wp_valid || wx_en;

  // Carry each pipelined wave to the cycles its results and bit lengths are ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid   <= '0;
      dl_pow     <= '0;
      dl_token   <= '0;
      dl_measure <= '0;
    end else begin
      dl_valid   <= {dl_valid[10:0], last_issue};
      dl_token   <= {dl_token[10:0], tok_pushed};
      dl_measure <= {dl_measure[10:0], last_issue & wv_measure[issuer]};
      dl_pow     <= {dl_pow[10:0], last_issue & (wv_kind[issuer] == K_POW)};
    end
  end

  always_ff @(posedge clk) begin
    dl_lanes[0] <= wv_lanes[issuer] << wv_base[issuer];
    dl_start[0] <= wv_start;
    dl_area[0]  <= issuer;
    for (int k = 1; k < 12; k++) begin
      dl_lanes[k] <= dl_lanes[k-1];
      dl_start[k] <= dl_start[k-1];
      dl_area[k]  <= dl_area[k-1];
    end
  end

  always_comb begin
    measured_bits = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      if (dl_lanes[11][l] && lane_bits[l] > measured_bits) begin
        measured_bits = lane_bits[l];
      end
    end
  end

  // Queue the tokens of issued waves for the retire engine
  always_comb begin
    tok_push = tok_next[issuer];
    for (int l = 0; l < LANES; l++) begin
      tok_push.elem[l] = job_e[issuer][l];
    end
  end

  // Hold the token for a cycle before the queue takes it, since the issuing wave ends late in the cycle. The
  // retire engine reads it seven cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_held_valid <= 1'b0;
      tok_count      <= 3'd0;
      ready_count    <= 3'd0;
    end else begin
      tok_held_valid <= tok_pushed;
      ready_count    <= ready_count + 3'(dl_token[7]) - 3'(rt_dispatch);
      tok_count      <= tok_count + 3'(tok_held_valid) - 3'(rt_dispatch);
    end
  end

  always_ff @(posedge clk) begin
    tok_held <= tok_push;
  end

  always_ff @(posedge clk) begin
    if (rt_dispatch) begin
      for (int k = 0; k < 3; k++) begin
        tok_q[k] <= tok_q[k+1];
      end
    end
    if (tok_held_valid) begin
      tok_q[2'(tok_count - 3'(rt_dispatch))] <= tok_held;
    end
  end

  // Element of the lane being sent
  always_comb begin
    rt_elem = 9'd0;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) == rt_lane) begin
        rt_elem = rt_tok.elem[l];
      end
    end
  end

  // Launch a retiring wave only when its round and scale outputs cannot overtake the writes of the one before
  always_comb begin
    logic writer_idle;
    logic fits;
    writer_idle = wq_count == 2'd0 && !wp_valid;
    fits        = 2'(wq_count) + 2'(wp_valid) < 2'd3 && (writer_idle || last_scaled == (tok_q[0].post == PT_CHOL));
    case (tok_q[0].post)
      PT_RPASS: launch_need = 3'd1;
      PT_QPASS: launch_need = 3'd3;
      PT_CHOL:  launch_need = (tok_q[0].lanes > 3'd4) ? tok_q[0].lanes : 3'd4;
      default:  launch_need = tok_q[0].lanes;
    endcase
    rt_dispatch = rt_state == RT_IDLE && ready_count != 3'd0 && launch_gap == 3'd0;
    case (tok_q[0].post)
      PT_CFIRST, PT_MS, PT_POW, PT_FWD, PT_BACK, PT_OUT: rt_dispatch = rt_dispatch && writer_idle;
      default:                  rt_dispatch = rt_dispatch && fits;
    endcase
  end

  // Writer of retired results, at a fixed offset after their round or scale
  typedef struct packed {
    token_t     tok;
    logic [2:0] lane;
    logic       scale;
    logic       first;
  } wjob_t;

  wjob_t              wq [3];
  logic [3:0]         wq_delay [3];
  wjob_t              wp_job;
  logic [3:0]         wp_delay;
  logic               w_go;
  logic               w_done;
  logic [2:0]         w_step;
  logic [8:0]         w_elem;
  logic [8:0]         w_factor;
  logic [8:0]         w_place;
  logic [4:0]         w_pair_row;
  logic [12:0]        w_chan;
  logic               w_en;
  logic [3:0]         w_src;
  logic [7:0]         w_addr;
  logic [3:0]         w_kind;
  logic [2:0]         w_p;
  logic [2:0]         w_q;
  logic               w_hold;
  logic [3:0]         wx_src;
  logic [7:0]         wx_addr;
  logic [3:0]         wx_kind;
  logic [2:0]         wx_p;
  logic [2:0]         wx_q;
  logic               wx_scale;
  logic               wx_first;
  logic               wx_factor;
  logic [4:0]         wx_column;
  logic [4:0]         wx_row;
  logic               wx_hold;
  logic [2:0]         wx_hold_lane;
  logic               wx_hold_scale;
  logic               wx_ctx;

  assign w_go = wq_count != 2'd0 && wq_delay[0] == 4'd0;

  always_comb begin
    w_elem = 9'd0;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) == wq[0].lane) begin
        w_elem = wq[0].tok.elem[l];
      end
    end
  end

  assign w_factor = fpos(w_elem[4:0] | 5'd1, wq[0].tok.column);
  assign w_place  = pair_place(w_elem[8:1]);
  assign w_pair_row = {w_place[8:5], 1'b0};
  assign w_chan   = chan_ref(set_bank[wq[0].tok.bank], wq[0].tok.user, w_elem[6:5], w_elem[4:0]);

  // Choose the next write of the head job
  always_comb begin
    logic [2:0] last;
    logic       odd;
    last   = wq[0].tok.lanes - 3'd1;
    odd    = w_elem[0];
    w_en   = 1'b0;
    w_src  = SRC_WORK1;
    w_addr = 8'd0;
    w_kind = WD_PAIR;
    w_p    = wq[0].lane;
    w_q    = wq[0].lane;
    w_hold = 1'b0;
    w_done = 1'b0;
    w_step = 3'd1;
    if (w_go) begin
      case (wq[0].tok.post)
        PT_RPASS: begin
          w_en   = 1'b1;
          w_src  = SRC_WORK0;
          w_addr = 8'd240 + 8'(wq[0].tok.word_r);
          w_kind = WD_RPASS;
          w_done = 1'b1;
        end
        PT_QPASS: begin
          w_en = 1'b1;
          if (wq[0].lane == 3'd0) begin
            w_src  = factor_macro(wq[0].tok.area, {wq[0].tok.word_r, 1'b0});
            w_addr = 8'd240 + 8'(wq[0].tok.word_r);
            w_kind = WD_PASS;
            w_p    = 3'd2;
          end else begin
            w_src  = SRC_WORK3;
            w_addr = {wq[0].tok.area, 2'd0, wq[0].tok.word_r, wq[0].lane == 3'd2};
            w_kind = WD_DVAL;
            w_p    = wq[0].lane - 3'd1;
            w_done = wq[0].lane == 3'd2;
          end
        end
        default: begin
          if (odd || wq[0].lane < last) begin
            w_en   = 1'b1;
            w_kind = odd ? WD_HOLDLO : WD_PAIR;
            w_q    = odd ? wq[0].lane : wq[0].lane + 3'd1;
            w_step = odd ? 3'd1 : 3'd2;
            w_done = wq[0].lane + w_step > last;
            case (wq[0].tok.target)
              TG_FACTOR: begin
                w_src  = factor_macro(wq[0].tok.area, w_elem[4:0]);
                w_addr = w_factor[8:1];
                if (odd && w_elem[4:0] - 5'd1 == wq[0].tok.column) begin
                  w_addr = 8'd240 + 8'(w_elem[4:1]);
                  w_kind = WD_PASS;
                end
              end
              TG_LIN0: begin
                w_src  = SRC_WORK0;
                w_addr = w_elem[8:1];
              end
              TG_LIN1: begin
                w_src  = factor_macro(wq[0].tok.area, w_pair_row);
                w_addr = w_elem[8:1];
              end
              TG_CHAN: begin
                w_src  = w_chan[12:9];
                w_addr = w_chan[8:1];
              end
              TG_VS: begin
                w_src  = SRC_WORK3;
                w_addr = {wq[0].tok.area, 7'd0} | (W3_VS + 8'(w_elem[4:1]));
              end
              default: begin
                w_src  = SRC_WORK3;
                w_addr = {wq[0].tok.area, 7'd0} | (W3_W + 8'(w_elem[4:1]));
              end
            endcase
          end else begin
            w_hold = 1'b1;
            w_done = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_count <= 2'd0;
      wx_en    <= 1'b0;
      wx_hold  <= 1'b0;
      wx_first <= 1'b0;
      wx_factor <= 1'b0;
    end else begin
      wx_en         <= w_en;
      wx_src        <= w_src;
      wx_addr       <= w_addr;
      wx_kind       <= w_kind;
      wx_p          <= w_p + wq[0].tok.base;
      wx_q          <= w_q + wq[0].tok.base;
      wx_ctx        <= wq[0].tok.area;
      wx_scale      <= wq[0].scale;
      wx_first      <= w_en & wq[0].first;
      wx_factor     <= w_en && wq[0].tok.target == TG_FACTOR;
      wx_column     <= wq[0].tok.column;
      wx_row        <= w_elem[4:0] | 5'd1;
      wx_hold       <= w_hold;
      wx_hold_lane  <= wq[0].lane + wq[0].tok.base;
      wx_hold_scale <= wq[0].scale;
      for (int e = 0; e < 3; e++) begin
        if (wq_delay[e] != 4'd0) begin
          wq_delay[e] <= wq_delay[e] - 4'd1;
        end
      end
      if (w_go && w_done) begin
        wq[0]       <= wq[1];
        wq[1]       <= wq[2];
        wq_delay[0] <= (wq_delay[1] == 4'd0) ? 4'd0 : wq_delay[1] - 4'd1;
        wq_delay[1] <= (wq_delay[2] == 4'd0) ? 4'd0 : wq_delay[2] - 4'd1;
      end else if (w_go) begin
        wq[0].lane  <= wq[0].lane + w_step;
        wq[0].first <= wq[0].first & ~w_en;
      end
      if (wp_valid) begin
        wq[wq_count - 2'(w_go & w_done)]       <= wp_job;
        wq_delay[wq_count - 2'(w_go & w_done)] <= wp_delay;
      end
      wq_count <= wq_count - 2'(w_go & w_done) + 2'(wp_valid);
    end
  end
  // Work of each context still in the retire engine and the writer
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ctx_busy[x]   = (rt_state != RT_IDLE && rt_tok.area == 1'(x)) || (wp_valid && wp_job.tok.area == 1'(x)) ||
                      ((wx_en || wx_hold) && wx_ctx == 1'(x));
      free_lanes[x] = ~wv_held[1 - x];
      for (int k = 0; k < 12; k++) begin
        if (dl_valid[k] && dl_area[k] == 1'(x)) begin
          ctx_busy[x] = 1'b1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < tok_count && tok_q[k].area == 1'(x)) begin
          ctx_busy[x] = 1'b1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < wq_count && wq[k].tok.area == 1'(x)) begin
          ctx_busy[x] = 1'b1;
        end
      end
    end
  end

  logic [4:0]         count [2];
  logic [7:0]         job_next [2];
  logic               wave_two [2];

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
  logic               hold_ctx;
  logic [7:0]         rd_addr;
  logic               rd_diag;
  logic [1:0]         rd_kind;
  logic [1:0]         rd_tag;
  logic               rd_bank;
  logic [1:0]         take_kind [4];
  logic [1:0]         take_tag  [4];
  logic               take_bank [4];
  logic               round_go;
  logic [LANES-1:0]   round_mask;
  logic               round_slot_q;
  logic signed [6:0]  round_shift_q;

  // Diagonal loop check
  logic               loop_open;
  logic [4:0]         loop_count;
  logic               loop_start;
  logic               loop_write;

  // Weight beats
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_first;
  logic               beat_area;
  logic [3:0]         beat_user;
  logic               beat_bank;
  logic [3:0]         beats_left;

  // Sent packets waiting for the egress to finish them
  logic [1:0]         sent_flags [4];
  logic [6:0]         sent_subband [4];
  logic [1:0]         sent_head;
  logic [1:0]         sent_tail;
  logic               sent_push;
  logic [1:0]         sent_push_flags;
  logic [6:0]         sent_push_subband;
  logic               clear_seen;

  logic [31:0]        value_now [LANES];
  logic [31:0]        lane_value;
  logic [31:0]        lane_partner;

  // Take the write of the writer or of the phase sequencer, which never write in the same cycle
  logic               eff_scale;
  logic [2:0]         eff_p;
  logic [2:0]         eff_q;
  logic [3:0]         eff_kind;

  assign eff_scale = wx_en ? wx_scale : wr_scale;
  assign eff_p     = wx_en ? wx_p : wr_p;
  assign eff_q     = wx_en ? wx_q : wr_q;
  assign eff_kind  = wx_en ? wx_kind : wr_kind;

  // Pick scaled or rounded outputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      value_now[l] = eff_scale ? lane_scale_out[l] : lane_round_out[l];
    end
    lane_value   = pick32(value_now, eff_p);
    lane_partner = pick32(value_now, eff_q);
  end

  // Form the write word in the cycle it is presented
  always_comb begin
    seq_write      = wr_en | wx_en;
    seq_write_src  = wx_en ? wx_src : wr_src;
    seq_write_addr = wx_en ? wx_addr : wr_addr;
    case (eff_kind)
      WD_PAIR:   seq_write_data = {lane_partner, lane_value};
      WD_HOLDLO: seq_write_data = {lane_value, hold_pair[wx_ctx]};
      WD_PASS:   seq_write_data = {lane_value, 32'd0};
      WD_RPASS:  seq_write_data = {lane_round_out[2], lane_round_out[1][15:0], lane_round_out[0][15:0]};
      WD_DVAL:   seq_write_data = 64'($signed({lane_value[15:0], 15'd0}));
      WD_RAW:    seq_write_data = 64'(pick40(lane_raw_re, eff_p));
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
    lane_raw_slot    = (rt_state != RT_IDLE) ? rt_tok.slot : 1'b0;
  end

  // Extra arithmetic state of the phases
  logic [5:0]         shift_m;
  logic               wr_first;
  logic [31:0]        nf_round;
  logic [15:0]        zs_max;
  logic [15:0]        u_max_now;
  logic signed [7:0]  delta_ns;

  // Round the noise floor into covariance units
  always_comb begin
    logic [32:0] sum;
    sum = 33'(noise_floor) + ((shift_r == 6'd0) ? 33'd0 : (33'd1 << (shift_r - 6'd1)));
    nf_round = 32'(sum >> shift_r);
  end

  // Iterate of the start being retired or judged
  logic [1:0]         u_pick;
  logic [15:0]        part_max [4];

  assign u_pick = (rt_state != RT_IDLE && rt_tok.post == PT_POW) ? rt_tok.word_r[1:0] : start;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      u_cur[c] = u_all[u_pick][c];
    end
  end

  assign pow_shift = 7'($signed({1'b0, bits_pow[rt_tok.word_r[1:0]]})) - 7'sd14;

  // Find the largest part of that iterate in two register stages; it is read
  // at least two cycles after the pick settles
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      part_max[c] <= maxabs32(u_cur[c]);
    end
    zs_max <= (part_max[0] > part_max[1] ? part_max[0] : part_max[1]) > (part_max[2] > part_max[3] ? part_max[2] : part_max[3]) ?
              (part_max[0] > part_max[1] ? part_max[0] : part_max[1]) : (part_max[2] > part_max[3] ? part_max[2] : part_max[3]);
  end

  assign u_max_now = zs_max;

  logic signed [8:0]  n_sum;


  assign n_sum     = 9'($signed({3'b000, bits_max[rt_tok.area]})) + 9'(k_col[rt_tok.area][rt_tok.column]) - 9'sd29;
  assign solve_n   = (n_sum > 9'sd0) ? n_sum[5:0] : 6'd0;

  // Vector stored in each cycle of a forward row's retirement, and its lane
  logic [1:0] solve_vector;
  logic [2:0] solve_lane;
  logic [2:0] solve_lane_even;

  logic [1:0] solve_held;

  assign solve_vector    = 2'(rt_count - 5'd10);
  assign solve_held      = 2'(rt_count - 5'd11);
  // The wave that a two-wave row holds takes every lane from lane 0; its one-lane partner may sit on any lane
  assign solve_lane      = (rt_tok.word_r[3] && 3'(solve_vector) >= LANE_COUNT) ? 3'(solve_vector) - LANE_COUNT + rt_tok.base :
                           3'(solve_vector) + (rt_tok.word_r[3] ? 3'd0 : rt_tok.base);
  assign solve_lane_even = (rt_tok.word_r[3] && 3'(solve_held) >= LANE_COUNT) ? 3'(solve_held) - LANE_COUNT + rt_tok.base :
                           3'(solve_held) + (rt_tok.word_r[3] ? 3'd0 : rt_tok.base);
  assign solve_ref       = chan_ref(set_bank[rt_tok.bank], rt_tok.user, solve_vector, rt_tok.column);

  assign delta_ns  = 8'(cur_ns) - 8'(best_ns);

  // Lane mask of the first n lanes
  function automatic logic [LANES-1:0] first_lanes(input logic [6:0] n);
    logic [LANES-1:0] mask;
    for (int l = 0; l < LANES; l++) begin
      mask[l] = 7'(l) < n;
    end
    return mask;
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input logic [2:0] n, input logic [2:0] base);
    return first_lanes(7'(n)) << base;
  endfunction

  function automatic logic [2:0] lanes_for(input logic [7:0] left);
    return (left > 8'(LANES)) ? LANE_COUNT : left[2:0];
  endfunction

  // Place a wave of n lanes on the free lanes: at lane 0 with its whole width, or, when it may be narrower, on
  // the lowest run of free lanes that holds it, else on the longest run. Returns {base, width}; width 0 waits.
  function automatic logic [5:0] place(input logic [LANES-1:0] free, input logic [2:0] n, input logic narrow);
    logic [2:0] best_base;
    logic [2:0] best_width;
    logic [2:0] run;
    if (!narrow) begin
      return ((first_lanes(7'(n)) & ~free) == '0) ? {3'd0, n} : 6'd0;
    end
    for (int b = 0; b < LANES; b++) begin
      if (b + n <= LANES && ((lane_mask(n, 3'(b)) & ~free) == '0)) begin
        return {3'(b), n};
      end
    end
    best_base  = 3'd0;
    best_width = 3'd0;
    for (int b = 0; b < LANES; b++) begin
      run = 3'd0;
      for (int e = b; e < LANES; e++) begin
        if (free[e] && run == 3'(e - b)) begin
          run = run + 3'd1;
        end
      end
      if (run > best_width) begin
        best_base  = 3'(b);
        best_width = run;
      end
    end
    return {best_base, best_width};
  endfunction

  // Start a wave that runs alone, the retire engine and the other context idle; S_RUN issues it and S_DRAIN
  // waits for its results
  task automatic begin_wave(input logic x, input logic [3:0] kind, input logic [2:0] lanes, input logic [6:0] real_terms,
                            input logic slot, input state_t next);
    began[x]      = 1'b1;
    wv_kind[x]    <= kind;
    wv_lanes[x]   <= first_lanes(7'(lanes));
    wv_base[x]    <= 3'd0;
    wv_real[x]    <= real_terms;
    wv_terms[x]   <= real_terms;
    wv_t[x]       <= 7'd0;
    wv_slot[x]    <= slot;
    wv_issue[x]   <= 1'b1;
    wv_fresh[x]   <= 1'b1;
    wv_pipe[x]    <= 1'b0;
    wv_measure[x] <= 1'b0;
    wv_gate[x]    <= 1'b0;
    wv_solve[x]   <= 1'b0;
    wv_col[x]     <= column[x];
    ret[x]        <= next;
    state[x]      <= S_RUN;
  endtask

  // Start a wave whose results the retire engine takes, so that the next wave can issue while this one drains.
  // A wave without a token measures bit lengths only; it waits for its slot as well but does not take it.
  task automatic begin_pwave(input logic x, input logic [3:0] kind, input logic [5:0] placed, input logic [6:0] real_terms,
                             input logic [3:0] post, input logic [2:0] target, input logic signed [6:0] shift,
                             input state_t next);
    logic [2:0] lanes;
    lanes               = placed[2:0];
    began[x]            = 1'b1;
    wv_kind[x]          <= kind;
    wv_lanes[x]         <= first_lanes(7'(lanes));
    wv_base[x]          <= placed[5:3];
    wv_real[x]          <= real_terms;
    wv_terms[x]         <= (real_terms < 7'd4 && (kind == K_Q || kind == K_CHOL || kind == K_FWD || kind == K_BACK)) ?
                           7'd4 : real_terms;
    wv_t[x]             <= 7'd0;
    wv_issue[x]         <= 1'b1;
    wv_fresh[x]         <= 1'b1;
    wv_pipe[x]          <= 1'b1;
    wv_measure[x]       <= post == PT_NONE;
    wv_gate[x]          <= 1'b0;
    wv_solve[x]         <= 1'b0;
    wv_col[x]           <= column[x];
    tok_next[x].post    <= post;
    tok_next[x].target  <= target;
    tok_next[x].lanes   <= lanes;
    tok_next[x].shift   <= shift;
    tok_next[x].column  <= column[x];
    tok_next[x].word_r  <= word_r[x];
    tok_next[x].area    <= x;
    tok_next[x].user    <= user[x];
    tok_next[x].bank    <= cbank[x];
    tok_next[x].base    <= placed[5:3];
    wv_owns[x]          <= post != PT_NONE;
    wv_slot[x]          <= next_slot;
    if (post != PT_NONE) begin
      tok_next[x].slot  <= next_slot;
      next_slot         <= ~next_slot;
    end
    ret[x]              <= next;
    state[x]            <= S_RUN;
  endtask

  // Round the held results of a retiring wave
  task automatic rt_round(input logic [2:0] lanes, input logic [2:0] base, input logic slot,
                          input logic signed [6:0] shift, input rt_state_t next);
    round_go        <= 1'b1;
    round_mask      <= lane_mask(lanes, base);
    round_slot_q    <= slot;
    round_shift_q   <= shift;
    slot_busy[slot] <= 1'b0;
    rt_count        <= 5'd1;
    rt_ret          <= next;
    rt_state        <= RT_WAIT;
  endtask

  // Next packed wave of R
  task automatic next_r_pairs(input logic x, input logic [5:0] placed);
    for (int l = 0; l < LANES; l++) begin
      job_a[x][l] <= pair_m[l];
      job_b[x][l] <= pair_i[l];
      job_e[x][l] <= pair_elem[l];
    end
    elem_next <= elem_next + 9'(placed[2:0]);
    begin_pwave(x, K_RALL, placed, 7'd64, PT_PAIRS, TG_LIN0, 7'($signed({1'b0, shift_r_bank[cbank[x]]})), S_R2_PAIRS);
  endtask

  // Next packed wave of Q
  task automatic next_q_pairs(input logic x, input logic [5:0] placed);
    for (int l = 0; l < LANES; l++) begin
      job_a[x][l] <= pair_m[l];
      job_b[x][l] <= pair_i[l];
      job_e[x][l] <= pair_elem[l];
    end
    elem_next <= elem_next + 9'(placed[2:0]);
    begin_pwave(x, K_Q, placed, 7'd4, PT_PAIRS, TG_LIN1, 7'($signed({1'b0, shift_r_bank[cbank[x]]})), S_Q_PAIRS);
  endtask

  // Next wave of the Cholesky column, then step to the next rows or column
  task automatic next_chol(input logic x, input logic [5:0] placed);
    logic [2:0] lanes;
    lanes = placed[2:0];
    for (int l = 0; l < LANES; l++) begin
      job_diag[x][l] <= first_wave[x] && l == 0;
      job_a[x][l]    <= 5'(7'(row_now[x]) + 7'(l));
      job_e[x][l]    <= 9'(7'(row_now[x]) + 7'(l));
    end
    begin_pwave(x, K_CHOL, placed, 7'(column[x]), first_wave[x] ? PT_CFIRST : PT_CHOL, TG_FACTOR, 7'sd0, S_C_WAVE);
    wv_gate[x]     <= column[x] != 5'd0;
    wv_row_last[x] <= 5'(7'(row_now[x]) + 7'(lanes) - 7'd1);
    row_next[x]    <= 5'(7'(row_now[x]) + 7'(lanes));
    first_wave[x]  <= 1'b0;
    if (7'(row_now[x]) + 7'(lanes) >= 7'd32) begin
      first_wave[x] <= 1'b1;
      if (column[x] == 5'd31) begin
        ret[x] <= S_C_END;
      end else begin
        column[x] <= column[x] + 5'd1;
      end
    end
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


  // Phase of a context's user, from 1 (Q) to 10 (weight beats) and 11 at its end; 0 when idle or in the R phases
  function automatic logic [3:0] phase_index(input state_t st, input state_t rt);
    state_t p;
    p = (st == S_RUN || st == S_DRAIN) ? rt : st;
    case (p)
      S_Q_START, S_Q_WAVE, S_Q_PAIRS:                                       return 4'd1;
      S_C_START, S_C_WAVE, S_C_END:                                         return 4'd2;
      S_F_START, S_F_WAVE, S_F_NEXT, S_F_END:                               return 4'd3;
      S_G_WAVE:                                                             return 4'd4;
      S_MD_WAVE, S_MA_WAVE:                                                 return 4'd5;
      S_P_START, S_P_WAVE, S_P_ROUND, S_P_END, S_P_GROW, S_P_DECIDE,
      S_P_JUDGE, S_P_NEXT:                                                  return 4'd6;
      S_S1_WAVE, S_S2_WAVE:                                                 return 4'd7;
      S_B_START, S_B_WAVE, S_B_NEXT, S_B_END:                               return 4'd8;
      S_AW_WAVE, S_PP_WAVE, S_PP_POST, S_PP_READ, S_PP_WAIT:                return 4'd9;
      S_O_START, S_O_WAVE, S_O_ZERO:                                        return 4'd10;
      S_USER_END:                                                           return 4'd11;
      default:                                                              return 4'd0;
    endcase
  endfunction

  // The younger user enters a phase only once the older one has ended the phase that the phase rule names
  function automatic logic may_enter(input logic x, input logic [3:0] named);
    logic [3:0] other;
    other = phase_index(state[~x], ret[~x]);
    return older == x || other == 4'd0 || other > named;
  endfunction

  // A sequencer write waits for an idle retire engine and writer; a read gives way to the pivot's read-back
  logic               fsm_write_ok;
  logic               fsm_read_ok;

  assign fsm_write_ok = rt_state == RT_IDLE && !rt_dispatch && !w_en;
  assign fsm_read_ok  = rt_state != RT_CF_READ;

  // A held wave keeps its slot from its start until its partner's token frees it
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      hold_open[x] = wave_two[x] || slot_hold[held_slot[x]] && slot_busy[held_slot[x]] && slot_hold_ctx[held_slot[x]] == 1'(x);
    end
  end

  // A context that runs alone (the growth compare and the power of w read the raw result of lane 0) keeps the
  // other from starting waves while it waits
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      solo_want[x] = state[x] == S_PP_WAVE || state[x] == S_P_DECIDE;
    end
  end

  // Next wave of each context, placed on the lanes that the other context leaves free
  logic [5:0]         next_place [2];
  logic               start_want [2];
  logic               port_want [2];
  logic               start_ok [2];
  logic               port_ok [2];

  always_comb begin
    state_t     wave_state;
    logic [2:0] width;
    logic       narrow;
    logic       work_left;
    for (int x = 0; x < 2; x++) begin
      wave_state = (state[x] == S_RUN) ? ret[x] : state[x];
      width      = 3'd0;
      narrow     = 1'b1;
      work_left  = 1'b1;
      case (wave_state)
        S_R1_WAVE: begin
          width     = lanes_for(8'd32 - job_next[x]);
          work_left = job_next[x] < 8'd32 && !hold_req;
        end
        S_R2_WAVE: begin
          width     = 3'd3;
          narrow    = 1'b0;
          work_left = !hold_req;
        end
        S_R2_PAIRS: begin
          width     = stream_lanes;
          work_left = elem_next < 9'd480 && !hold_req;
        end
        S_Q_WAVE: begin
          width  = 3'd3;
          narrow = 1'b0;
        end
        S_Q_PAIRS: begin
          width     = q_lanes;
          work_left = elem_next < 9'd480;
        end
        S_C_WAVE: begin
          width = chol_lanes[x];
        end
        S_F_WAVE, S_P_WAVE: begin
          width     = wave_two[x] ? 3'(4 - LANES) : ((LANES < 4) ? LANE_COUNT : 3'd4);
          narrow    = wave_two[x];
          work_left = wave_state == S_F_WAVE || pow_done[start];
        end
        S_G_WAVE: begin
          width     = lanes_for(8'd128 - job_next[x]);
          work_left = job_next[x] < 8'd128;
        end
        S_MD_WAVE: begin
          width     = lanes_for(8'd4 - job_next[x]);
          work_left = job_next[x] < 8'd4;
        end
        S_MA_WAVE: begin
          width     = lanes_for(8'd10 - job_next[x]);
          work_left = job_next[x] < 8'd10;
        end
        S_S1_WAVE, S_S2_WAVE, S_AW_WAVE, S_O_WAVE: begin
          width     = lanes_for(8'd32 - job_next[x]);
          work_left = job_next[x] < 8'd32;
        end
        S_B_WAVE: begin
          width = 3'd1;
        end
        default: begin
          work_left = 1'b0;
        end
      endcase

      // No wave starts beside a context that runs alone, nor on the slot that the other context's held wave
      // keeps for its one-lane partner, because it could then hold the lanes that the partner needs
      if (width == 3'd0 || solo[1-x] || solo_want[1-x] && !solo[x] || hold_open[1-x] && next_slot == held_slot[1-x]) begin
        next_place[x] = 6'd0;
      end else begin
        next_place[x] = place(free_lanes[x], width, narrow);
      end

      // Keep the width of a column's first wave, since the diagonal loop ends on the write of its first word
      // pair, and start the three-lane wave of a row or step only while the other context holds no slot
      if (wave_state == S_C_WAVE && first_wave[x] && next_place[x][2:0] != chol_lanes[x] ||
          (wave_state == S_F_WAVE || wave_state == S_P_WAVE) && LANES < 4 && !wave_two[x] && hold_open[1-x]) begin
        next_place[x] = 6'd0;
      end

      // Claims of the wave start and the sequencer's memory port, from registers alone
      start_want[x] = state[x] != S_RUN && work_left && next_place[x][2:0] != 3'd0 ||
                      state[x] == S_PP_WAVE ||
                      state[x] == S_P_DECIDE && cur_umax != 16'd0 && best_valid && delta_ns < 8'sd3 && delta_ns > -8'sd3;
      port_want[x]  = (state[x] == S_CLAMP_WRITE || state[x] == S_PP_POST && lane_raw_re[0] != 40'sd0) && fsm_write_ok ||
                      (state[x] == S_CLAMP_READ || state[x] == S_PP_READ) && fsm_read_ok;
    end

    // The younger context starts no wave while the older one starts or may start one by streaming, and takes
    // the port only when the older one leaves it
    for (int x = 0; x < 2; x++) begin
      start_ok[x] = older == 1'(x) || !(start_want[older] || older_may_stream);
      port_ok[x]  = older == 1'(x) || !port_want[older];
    end
  end

  // Placed next wave of context x, if it may start in this cycle
  function automatic logic [5:0] fit(input logic x);
    return start_ok[x] ? next_place[x] : 6'd0;
  endfunction

  // One step of context x; its claims on the shared wave start and port are settled by start_ok and port_ok
  task automatic step_context(input logic x, input logic next_set);
    logic [5:0] placed;
    case (state[x])
      // Admit the programs in order: the R phases of a subband on the set after the present one, once the last
      // user of the present subband has ended Q, then its users, each in the context of its factor area. MBIST
      // admits none.
      S_IDLE: begin
        if (!hold_req && x == next_area) begin
          if (next_needs_r) begin
            // The set after the present one must be full and free: the last users of the subband two before
            // may still read it, and it is released a cycle after their end
            if (set_full[next_set] && !set_release[next_set] && cfg_enable &&
                (state[~x] == S_IDLE || OVERLAP && phase_index(state[~x], ret[~x]) > 4'd1 && set_bank[cbank[~x]] != next_set)) begin
              // Copy from the bank in use when the configuration is not copied, never keep the older bank
              bank                    <= ~bank;
              set_bank[~bank]         <= next_set;
              subband_bank[~bank]     <= set_subband[next_set];
              headroom_bank[~bank]    <= set_headroom[next_set];
              served_bank[~bank]      <= cfg_copy ? cfg_served : served_bank[bank];
              iterations_bank[~bank]  <= cfg_copy ? cfg_iterations : iterations_bank[bank];
              noise_floor_bank[~bank] <= cfg_copy ? cfg_noise_floor : noise_floor;
              diag_floor_bank[~bank]  <= cfg_copy ? cfg_diag_floor : diag_floor;
              core_set     <= next_set;
              started      <= 1'b1;
              cbank[x]     <= ~bank;
              next_needs_r <= 1'b0;
              next_user    <= 4'd0;
              r_busy       <= 1'b1;
              older        <= (state[~x] == S_IDLE) ? x : ~x;
              job_next[x]  <= 8'd0;
              bits_max[x]  <= 6'd0;
              state[x]     <= S_R1_WAVE;
            end
          end else if (!r_busy && (state[~x] == S_IDLE || OVERLAP && phase_index(state[~x], ret[~x]) > 4'd1)) begin
            user[x]   <= next_user;
            cbank[x]  <= bank;
            next_user <= next_user + 4'd1;
            next_area <= ~next_area;
            if (next_user == served_bank[bank] - 4'd1) begin
              next_needs_r <= 1'b1;
            end
            older    <= (state[~x] == S_IDLE) ? x : ~x;
            state[x] <= S_Q_START;
          end
        end
      end

      // Diagonal of R with the noise floor, for its exponent
      S_R1_WAVE: begin
        if (job_next[x] >= 8'd32) begin
          if (!ctx_busy[x]) begin
            state[x] <= S_R_SHIFT;
          end
        end else if (hold_req) begin
          state[x] <= S_ABANDON;
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_a[x][l] <= 5'(job_next[x] + 8'(l));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_RDIAG, placed, 7'd64, PT_NONE, TG_LIN0, 7'sd0, S_R1_WAVE);
          end
        end
      end
      S_R_SHIFT: begin
        shift_r_bank[bank] <= (bits_max[x] > 6'd15) ? bits_max[x] - 6'd15 : 6'd0;
        state[x]   <= S_R_LOAD;
      end
      S_R_LOAD: begin
        loading_bank[bank] <= (nf_round > 32'(diag_floor)) ? 17'(nf_round) : 17'(diag_floor);
        state[x]   <= S_CLAMP_WRITE;
      end

      // Reciprocal of the pivot clamp value
      S_CLAMP_WRITE: begin
        if (fsm_write_ok && port_ok[x]) begin
          ported[x] = 1'b1;
          write_word(SRC_WORK3, W3_CLAMP, WD_CONST, 3'd0, 3'd0, 1'b0);
          state[x] <= S_CLAMP_READ;
        end
      end
      S_CLAMP_READ: begin
        if (fsm_read_ok && port_ok[x]) begin
          ported[x] = 1'b1;
          rd_en    <= 1'b1;
          rd_src   <= SRC_WORK3;
          rd_addr  <= W3_CLAMP;
          rd_diag  <= 1'b1;
          rd_kind  <= DK_CLAMP;
          rd_tag   <= {1'b0, cbank[x]};
          rd_bank  <= cbank[x];
          state[x] <= S_CLAMP_WAIT;
        end
      end
      S_CLAMP_WAIT: begin
        if (diag_valid && diag_tag == {1'b0, cbank[x]}) begin
          word_r[x]     <= 4'd0;
          state[x]      <= S_R2_WAVE;
        end
      end

      // Pass words of R, then every other entry packed over the lanes
      S_R2_WAVE: begin
        placed = fit(x);
        if (hold_req) begin
          state[x] <= S_ABANDON;
        end else if (placed[2:0] != 3'd0) begin
          job_a[x][0] <= {word_r[x], 1'b0};
          job_b[x][0] <= {word_r[x], 1'b0};
          job_a[x][1] <= {word_r[x], 1'b1};
          job_b[x][1] <= {word_r[x], 1'b1};
          job_a[x][2] <= {word_r[x], 1'b0};
          job_b[x][2] <= {word_r[x], 1'b1};
          word_r[x]   <= word_r[x] + 4'd1;
          elem_next   <= 9'd0;
          begin_pwave(x, K_RALL, placed, 7'd64, PT_RPASS, TG_LIN0, 7'($signed({1'b0, shift_r_bank[cbank[x]]})),
                      (word_r[x] == 4'd15) ? S_R2_PAIRS : S_R2_WAVE);
        end
      end
      S_R2_PAIRS: begin
        if (elem_next >= 9'd480) begin
          if (!ctx_busy[x]) begin
            r_busy   <= 1'b0;
            state[x] <= S_IDLE;
          end
        end else if (hold_req) begin
          state[x] <= S_ABANDON;
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            next_r_pairs(x, placed);
          end
        end
      end

      // Drop the R phases of a subband that MBIST stops, once their waves have left the retire engine
      S_ABANDON: begin
        if (!ctx_busy[x]) begin
          state[x] <= S_IDLE;
        end
      end

      // Leakage-plus-noise matrix of one served_bank[cbank[x]] user[x], in the same order
      S_Q_START: begin
        word_r[x]      <= 4'd0;
        user_pivots[x] <= 6'd0;
        user_zero[x]   <= 1'b0;
        state[x]       <= S_Q_WAVE;
      end
      S_Q_WAVE: begin
        placed = fit(x);
        if (placed[2:0] != 3'd0) begin
          job_a[x][0] <= {word_r[x], 1'b0};
          job_b[x][0] <= {word_r[x], 1'b0};
          job_a[x][1] <= {word_r[x], 1'b1};
          job_b[x][1] <= {word_r[x], 1'b1};
          job_a[x][2] <= {word_r[x], 1'b0};
          job_b[x][2] <= {word_r[x], 1'b1};
          word_r[x]   <= word_r[x] + 4'd1;
          elem_next   <= 9'd0;
          begin_pwave(x, K_Q, placed, 7'd4, PT_QPASS, TG_LIN1, 7'($signed({1'b0, shift_r_bank[cbank[x]]})),
                      (word_r[x] == 4'd15) ? S_Q_PAIRS : S_Q_WAVE);
        end
      end
      S_Q_PAIRS: begin
        if (elem_next >= 9'd480) begin
          if (!ctx_busy[x] && may_enter(x, 4'd2)) begin
            state[x] <= S_C_START;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            next_q_pairs(x, placed);
          end
        end
      end

      // Cholesky columns; a column[x] starts once the previous one is written
      S_C_START: begin
        column[x]     <= 5'd0;
        row_next[x]   <= 5'd0;
        first_wave[x] <= 1'b1;
        landed_valid <= 1'b0;
        state[x]      <= S_C_WAVE;
      end
      S_C_WAVE: begin
        // The first wave of a column keeps its width, because the diagonal loop ends on the write of its
        // first word pair
        placed = fit(x);
        if (placed[2:0] != 3'd0) begin
          next_chol(x, placed);
        end
      end
      S_C_END: begin
        if (!ctx_busy[x] && may_enter(x, 4'd4)) begin
          state[x] <= S_F_START;
        end
      end

      // Forward solves, one row of four vectors at a time; a row issues
      // while the row before it retires and holds its last term until then
      S_F_START: begin
        column[x]     <= 5'd0;
        exponent[x] <= -10'($signed({1'b0, headroom_bank[cbank[x]][4*user[x] +: 4]}));
        bits_max[x] <= 6'd0;
        wave_two[x]   <= 1'b0;
        state[x]      <= S_F_WAVE;
      end
      S_F_WAVE: begin
        for (int l = 0; l < LANES; l++) begin
          job_c[x][l] <= 2'((wave_two[x] ? LANES : 0) + l);
        end
        placed = fit(x);
        if (placed[2:0] != 3'd0) begin
          if (LANES < 4 && !wave_two[x]) begin
            begin_pwave(x, K_FWD, placed, 7'(column[x]), PT_HOLD, TG_LIN0, 7'sd0, S_F_WAVE);
            held_slot[x] <= next_slot;
            wave_two[x]  <= 1'b1;
          end else begin
            begin_pwave(x, K_FWD, placed, 7'(column[x]), PT_FWD, TG_LIN0, 7'sd0, S_F_NEXT);
            tok_next[x].word_r <= {LANES < 4, 2'b00, held_slot[x]};
            wave_two[x]        <= 1'b0;
            if (LANES < 4) begin
              wv_slot[x]       <= ~held_slot[x];
              tok_next[x].slot <= ~held_slot[x];
              next_slot        <= held_slot[x];
            end
          end
          wv_measure[x] <= 1'b1;
          wv_gate[x]    <= 1'b1;
          wv_solve[x]   <= 1'b1;
        end
      end
      S_F_NEXT: begin
        if (column[x] == 5'd31) begin
          state[x] <= S_F_END;
        end else begin
          column[x] <= column[x] + 5'd1;
          state[x]  <= S_F_WAVE;
        end
      end
      S_F_END: begin
        if (!ctx_busy[x] && may_enter(x, 4'd4)) begin
          exp_g    <= exponent[x];
          job_next[x] <= 8'd0;
          state[x]    <= S_G_WAVE;
        end
      end

      // Align G to its last exponent, in place
      S_G_WAVE: begin
        if (job_next[x] >= 8'd128) begin
          if (!ctx_busy[x] && may_enter(x, 4'd6)) begin
            job_next[x] <= 8'd0;
            bits_max[x] <= 6'd0;
            state[x]    <= S_MD_WAVE;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_c[x][l]     <= 2'((job_next[x] + 8'(l)) >> 5);
              job_a[x][l]     <= 5'(job_next[x] + 8'(l));
              job_e[x][l]     <= 9'(job_next[x] + 8'(l));
              job_shift[x][l] <= limit_shift(11'(exp_g) - 11'(e_fwd[5'(job_next[x] + 8'(l))]));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_ALIGNG, placed, 7'd1, PT_PAIRS, TG_CHAN, 7'sd0, S_G_WAVE);
          end
        end
      end

      // Diagonal of the Gram matrix, for its exponent
      S_MD_WAVE: begin
        if (job_next[x] >= 8'd4) begin
          if (!ctx_busy[x]) begin
            shift_m  <= (bits_max[x] > 6'd15) ? bits_max[x] - 6'd15 : 6'd0;
            job_next[x] <= 8'd0;
            state[x]    <= S_MA_WAVE;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_c[x][l] <= 2'(job_next[x] + 8'(l));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_MDIAG, placed, 7'd32, PT_NONE, TG_LIN0, 7'sd0, S_MD_WAVE);
          end
        end
      end

      // Upper triangle of the Gram matrix, rounded into Ms
      S_MA_WAVE: begin
        if (job_next[x] >= 8'd10) begin
          if (!ctx_busy[x] && may_enter(x, 4'd7)) begin
            start      <= 2'd0;
            best_valid <= 1'b0;
            state[x]      <= S_P_START;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_e[x][l] <= 9'(job_next[x] + 8'(l));
              case (4'(job_next[x] + 8'(l)))
                4'd0:    begin job_c[x][l] <= 2'd0; job_b[x][l] <= 5'd0; end
                4'd1:    begin job_c[x][l] <= 2'd0; job_b[x][l] <= 5'd1; end
                4'd2:    begin job_c[x][l] <= 2'd0; job_b[x][l] <= 5'd2; end
                4'd3:    begin job_c[x][l] <= 2'd0; job_b[x][l] <= 5'd3; end
                4'd4:    begin job_c[x][l] <= 2'd1; job_b[x][l] <= 5'd1; end
                4'd5:    begin job_c[x][l] <= 2'd1; job_b[x][l] <= 5'd2; end
                4'd6:    begin job_c[x][l] <= 2'd1; job_b[x][l] <= 5'd3; end
                4'd7:    begin job_c[x][l] <= 2'd2; job_b[x][l] <= 5'd2; end
                4'd8:    begin job_c[x][l] <= 2'd2; job_b[x][l] <= 5'd3; end
                default: begin job_c[x][l] <= 2'd3; job_b[x][l] <= 5'd3; end
              endcase
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_MALL, placed, 7'd32, PT_MS, TG_LIN0, 7'($signed({1'b0, shift_m})),
                        S_MA_WAVE);
          end
        end
      end

      // Power iteration, the four starts interleaved
      S_P_START: begin
        for (int t = 0; t < 4; t++) begin
          for (int c = 0; c < 4; c++) begin
            u_all[t][c] <= (c == t) ? 32'd16384 : 32'd0;
          end
        end
        for (int t = 0; t < 4; t++) begin
          bits_pow[t] <= 6'd0;
        end
        iteration <= 4'd0;
        start     <= 2'd0;
        wave_two[x]  <= 1'b0;
        pow_done  <= 4'b1111;
        state[x]     <= S_P_WAVE;
      end
      S_P_WAVE: begin
        placed = fit(x);
        if (pow_done[start] && placed[2:0] != 3'd0) begin
          for (int l = 0; l < LANES; l++) begin
            job_c[x][l] <= 2'((wave_two[x] ? LANES : 0) + l);
          end
          if (LANES < 4 && !wave_two[x]) begin
            begin_pwave(x, K_POW, placed, 7'd4, PT_HOLD, TG_LIN0, 7'sd0, S_P_WAVE);
            held_slot[x] <= next_slot;
            wave_two[x]  <= 1'b1;
          end else begin
            begin_pwave(x, K_POW, placed, 7'd4, PT_POW, TG_LIN0, 7'sd0, S_P_ROUND);
            tok_next[x].word_r    <= {LANES < 4, 1'b0, start};
            tok_next[x].column[0] <= held_slot[x];
            if (LANES < 4) begin
              wv_slot[x]       <= ~held_slot[x];
              tok_next[x].slot <= ~held_slot[x];
              next_slot        <= held_slot[x];
            end
            pow_done[start]    <= 1'b0;
            wave_two[x]           <= 1'b0;
          end
          wv_measure[x] <= 1'b1;
          wv_start   <= start;
        end
      end
      S_P_ROUND: begin
        start <= start + 2'd1;
        if (start == 2'd3) begin
          if (iteration == iterations_bank[cbank[x]]) begin
            state[x] <= S_P_END;
          end else begin
            iteration <= iteration + 4'd1;
            state[x]     <= S_P_WAVE;
          end
        end else begin
          state[x] <= S_P_WAVE;
        end
      end
      S_P_END: begin
        if (!ctx_busy[x]) begin
          start      <= 2'd0;
          best_valid <= 1'b0;
          count[x]      <= 5'd2;
          state[x]      <= S_P_GROW;
        end
      end
      S_P_GROW: begin
        if (count[x] != 5'd0) begin
          count[x] <= count[x] - 5'd1;
        end else begin
          cur_zmax <= u_max_now;
          cur_umax <= pow_umax[start];
          cur_ns   <= pow_ns[start];
          state[x]    <= S_P_DECIDE;
        end
      end
      S_P_DECIDE: begin
        if (cur_umax == 16'd0) begin
          state[x] <= S_P_NEXT;
        end else if (!best_valid || delta_ns >= 8'sd3) begin
          best_valid <= 1'b1;
          best_zmax  <= cur_zmax;
          best_umax  <= cur_umax;
          best_ns    <= cur_ns;
          for (int c = 0; c < 4; c++) begin
            u_star[c] <= u_cur[c];
          end
          state[x] <= S_P_NEXT;
        end else if (delta_ns <= -8'sd3) begin
          state[x] <= S_P_NEXT;
        end else if (start_ok[x] && !wv_issue[~x] && !pipe_busy && !solo[~x]) begin
          grow_p  <= (delta_ns > 8'sd0) ? (3'd1 << delta_ns[1:0]) : 3'd1;
          solo[x] <= 1'b1;
          begin_wave(x, K_GROW, 3'd1,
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
        solo[x]  <= 1'b0;
        state[x] <= S_P_NEXT;
      end
      S_P_NEXT: begin
        if (start == 2'd3 && may_enter(x, 4'd7)) begin
          if (!best_valid) begin
            user_zero[x] <= 1'b1;
            for (int c = 0; c < 4; c++) begin
              u_star[c] <= 32'd0;
            end
          end
          job_next[x] <= 8'd0;
          bits_max[x] <= 6'd0;
          state[x]    <= S_S1_WAVE;
        end else if (start != 2'd3) begin
          start <= start + 2'd1;
          count[x] <= 5'd2;
          state[x] <= S_P_GROW;
        end
      end

      // Steered vector v = A u*, first for its exponent, then rounded
      S_S1_WAVE: begin
        if (job_next[x] >= 8'd32) begin
          if (!ctx_busy[x]) begin
            job_next[x] <= 8'd0;
            state[x]    <= S_S2_WAVE;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_a[x][l] <= 5'(job_next[x] + 8'(l));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_STEER, placed, 7'd4, PT_NONE, TG_LIN0, 7'sd0, S_S1_WAVE);
          end
        end
      end
      S_S2_WAVE: begin
        if (job_next[x] >= 8'd32) begin
          if (!ctx_busy[x] && may_enter(x, 4'd9)) begin
            state[x] <= S_B_START;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_a[x][l] <= 5'(job_next[x] + 8'(l));
              job_e[x][l] <= 9'(job_next[x] + 8'(l));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_STEER, placed, 7'd4, PT_PAIRS, TG_VS,
                        7'($signed({1'b0, bits_max[x]})) - 7'sd14, S_S2_WAVE);
          end
        end
      end

      // Back solve, rows 31 down to 0, overlapped as the forward solve
      S_B_START: begin
        column[x]   <= 5'd31;
        exponent[x] <= 10'sd0;
        bits_max[x] <= 6'd0;
        state[x]    <= S_B_WAVE;
      end
      S_B_WAVE: begin
        placed = fit(x);
        if (placed[2:0] != 3'd0) begin
          job_a[x][0] <= column[x];
          begin_pwave(x, K_BACK, placed, 7'd31 - 7'(column[x]), PT_BACK, TG_LIN0, 7'sd0, S_B_NEXT);
          wv_measure[x] <= 1'b1;
          wv_gate[x]    <= 1'b1;
          wv_solve[x]   <= 1'b1;
        end
      end
      S_B_NEXT: begin
        if (column[x] == 5'd0) begin
          state[x] <= S_B_END;
        end else begin
          column[x] <= column[x] - 5'd1;
          state[x]  <= S_B_WAVE;
        end
      end
      S_B_END: begin
        if (!ctx_busy[x] && may_enter(x, 4'd10)) begin
          exp_w    <= exponent[x];
          job_next[x] <= 8'd0;
          state[x]    <= S_AW_WAVE;
        end
      end

      // Align w to its last exponent, in place
      S_AW_WAVE: begin
        if (job_next[x] >= 8'd32) begin
          if (!ctx_busy[x]) begin
            state[x] <= S_PP_WAVE;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_a[x][l]     <= 5'(job_next[x] + 8'(l));
              job_e[x][l]     <= 9'(job_next[x] + 8'(l));
              job_shift[x][l] <= limit_shift(11'(exp_w) - 11'(e_back[5'(job_next[x] + 8'(l))]));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_ALIGNW, placed, 7'd1, PT_PAIRS, TG_W, 7'sd0, S_AW_WAVE);
          end
        end
      end

      // Power of the aligned w and its reciprocal square root
      S_PP_WAVE: begin
        if (start_ok[x] && !wv_issue[~x] && !pipe_busy && !solo[~x]) begin
          solo[x] <= 1'b1;
          begin_wave(x, K_POWP, 3'd1, 7'd32, 1'b0, S_PP_POST);
        end
      end
      S_PP_POST: begin
        if (lane_raw_re[0] == 40'sd0) begin
          user_zero[x] <= 1'b1;
          solo[x]      <= 1'b0;
          state[x]     <= S_O_START;
        end else if (fsm_write_ok && port_ok[x]) begin
          ported[x] = 1'b1;
          write_word(SRC_WORK3, {x, 7'd0} | W3_SCRATCH, WD_RAW, 3'd0, 3'd0, 1'b0);
          state[x] <= S_PP_READ;
        end
      end
      S_PP_READ: begin
        solo[x] <= 1'b0;
        if (fsm_read_ok && port_ok[x]) begin
          ported[x] = 1'b1;
          rd_en    <= 1'b1;
          rd_src   <= SRC_WORK3;
          rd_addr  <= {x, 7'd0} | W3_SCRATCH;
          rd_diag  <= 1'b1;
          rd_kind  <= DK_PLAIN;
          rd_tag   <= {1'b1, x};
          rd_bank  <= cbank[x];
          state[x] <= S_PP_WAIT;
        end
      end
      S_PP_WAIT: begin
        if (diag_valid && diag_tag == {1'b1, x}) begin
          y_p   <= diag_y;
          t_p   <= diag_t;
          state[x] <= S_O_START;
        end
      end

      // Unit-power weights to the egress
      S_O_START: begin
        job_next[x]   <= 8'd0;
        beats_left <= 4'd15;
        y_out      <= y_p;
        state[x]   <= user_zero[x] ? S_O_ZERO : S_O_WAVE;
      end
      S_O_WAVE: begin
        if (job_next[x] >= 8'd32) begin
          if (!ctx_busy[x]) begin
            state[x] <= S_USER_END;
          end
        end else begin
          placed = fit(x);
          if (placed[2:0] != 3'd0) begin
            for (int l = 0; l < LANES; l++) begin
              job_a[x][l] <= 5'(job_next[x] + 8'(l));
              job_e[x][l] <= 9'(job_next[x] + 8'(l));
            end
            job_next[x] <= job_next[x] + 8'(placed[2:0]);
            begin_pwave(x, K_OUT, placed, 7'd1, PT_OUT, TG_LIN0, 7'(t_p) + 7'sd7, S_O_WAVE);
          end
        end
      end
      S_O_ZERO: begin
        if (!beat_valid || eg_ready) begin
          beat_valid <= 1'b1;
          beat_data  <= 64'd0;
          beat_first <= beats_left == 4'd15;
          beat_area  <= x;
          beat_user  <= user[x];
          beat_bank  <= cbank[x];
          beats_left <= beats_left - 4'd1;
          if (beats_left == 4'd0) begin
            sent_push         <= 1'b1;
            sent_push_flags   <= {user[x] == served_bank[cbank[x]] - 4'd1, 1'b1};
            sent_push_subband <= subband_bank[cbank[x]];
            state[x]           <= S_USER_END;
          end
        end
      end

      // Next user[x] or next subband
      // Free the channel set once the last user of its subband has ended
      S_USER_END: begin
        if (user[x] == served_bank[cbank[x]] - 4'd1) begin
          set_release[set_bank[cbank[x]]] <= 1'b1;
        end
        if (state[~x] != S_IDLE) begin
          older <= ~x;
        end
        state[x] <= S_IDLE;
      end

      // Issue the terms of a wave
      S_RUN: begin
        if (scale_go) begin
          wv_fresh[x] <= 1'b1;
        end else begin
          wv_fresh[x] <= step_done[x];
          for (int q = 0; q < NQ; q++) begin
            if (lane_on[q/3] && lane_ctx[q/3] == x) begin
              pending[q] <= pend_now[q] & ~grant[q];
            end
          end
        end
        if (spec_restart[x]) begin
          wv_t[x]     <= 7'd0;
          wv_fresh[x] <= 1'b1;
        end else if (step_done[x]) begin
          if (wv_t[x] == wv_terms[x] - 7'd1) begin
            wv_issue[x] <= 1'b0;
            if (wv_pipe[x] && wv_owns[x]) begin
              slot_busy[wv_slot[x]] <= 1'b1;
            end
            if (wv_pipe[x] && tok_next[x].post == PT_HOLD) begin
              slot_hold[wv_slot[x]]     <= 1'b1;
              slot_hold_ctx[wv_slot[x]] <= x;
            end
            if (wv_pipe[x]) begin
              // Start the next wave of a streaming phase in the cycle this one ends
              state[x] <= ret[x];
              case (ret[x])
                S_R2_PAIRS: begin
                  placed = fit(x);
                  if (elem_next < 9'd480 && !hold_req && placed[2:0] != 3'd0) begin
                    next_r_pairs(x, placed);
                  end
                end
                S_Q_PAIRS: begin
                  placed = fit(x);
                  if (elem_next < 9'd480 && placed[2:0] != 3'd0) begin
                    next_q_pairs(x, placed);
                  end
                end
                S_C_WAVE: begin
                  placed = fit(x);
                  if (placed[2:0] != 3'd0) begin
                    next_chol(x, placed);
                  end
                end
                default: begin
                end
              endcase
            end else begin
              count[x] <= 5'd10;
              state[x] <= S_DRAIN;
            end
          end else begin
            wv_t[x] <= wv_t[x] + 7'd1;
          end
        end
      end
      S_DRAIN: begin
        if (count[x] == 5'd0) begin
          state[x] <= ret[x];
        end else begin
          count[x] <= count[x] - 5'd1;
        end
      end

      default: begin
        state[x] <= S_IDLE;
      end
    endcase
  endtask

  // Phase sequencer
  always_ff @(posedge clk) begin
    logic       next_set;
    // Clear the flags of the checks at every edge, in reset too, since a random start may set them
    began[0]   = 1'b0;
    began[1]   = 1'b0;
    ported[0]  = 1'b0;
    ported[1]  = 1'b0;
    wr_en      <= 1'b0;
    wr_first   <= 1'b0;
    rd_en      <= 1'b0;
    rd_diag    <= 1'b0;
    round_go   <= 1'b0;
    scale_go   <= 1'b0;
    hold_take  <= 1'b0;
    sent_push  <= 1'b0;
    loop_start <= 1'b0;
    wp_valid   <= 1'b0;
    spec_restart[0] <= 1'b0;
    spec_restart[1] <= 1'b0;
    set_release <= 2'b00;
    if (launch_gap != 3'd0) begin
      launch_gap <= launch_gap - 3'd1;
    end
    for (int b = 0; b < 2; b++) begin
      if (!slot_busy[b]) begin
        slot_hold[b] <= 1'b0;
      end
    end
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        state[c]      <= S_IDLE;
        ret[c]        <= S_IDLE;
        wv_pipe[c]    <= 1'b0;
        wv_measure[c] <= 1'b0;
        wv_gate[c]    <= 1'b0;
        wv_issue[c]   <= 1'b0;
        wv_fresh[c]   <= 1'b0;
        wv_lanes[c]   <= '0;
        wv_base[c]    <= 3'd0;
        solo[c]       <= 1'b0;
        wave_two[c]   <= 1'b0;
        cbank[c]      <= 1'b0;
        user[c]       <= 4'd0;
      end
      older        <= 1'b0;
      slot_hold[0] <= 1'b0;
      slot_hold[1] <= 1'b0;
      // Reset the held slots' owners too, since both contexts' next waves now read them in every cycle
      held_slot[0]     <= 1'b0;
      held_slot[1]     <= 1'b0;
      slot_hold_ctx[0] <= 1'b0;
      slot_hold_ctx[1] <= 1'b0;
      next_area    <= 1'b0;
      next_user    <= 4'd0;
      next_needs_r <= 1'b1;
      r_busy       <= 1'b0;
      started      <= 1'b0;
      rt_state    <= RT_IDLE;
      rt_ret      <= RT_IDLE;
      launch_gap  <= 3'd0;
      last_scaled <= 1'b0;
      solve_pending[0] <= 1'b0;
      solve_pending[1] <= 1'b0;
      slot_busy   <= 2'b00;
      next_slot   <= 1'b0;
      wv_ylive    <= 1'b0;
      core_set    <= 1'b0;
      beat_valid  <= 1'b0;
      bank        <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        served_bank[b]      <= 4'd8;
        iterations_bank[b]  <= 4'd8;
        noise_floor_bank[b] <= 32'd0;
        diag_floor_bank[b]  <= 16'd12;
      end
      scale_mask  <= '0;
      round_mask  <= '0;
      landed_valid <= 1'b0;
    end else begin
      if (hold_take) begin
        hold_pair[hold_ctx] <= pick32(lane_round_out, hold_lane);
      end else if (wx_hold) begin
        hold_pair[wx_ctx] <= wx_hold_scale ? pick32(lane_scale_out, wx_hold_lane) : pick32(lane_round_out, wx_hold_lane);
      end
      if (wx_en && wx_factor) begin
        landed_valid  <= 1'b1;
        landed_column <= wx_column;
        landed_row    <= wx_row;
      end
      if (tok_pushed && (tok_next[issuer].post == PT_FWD || tok_next[issuer].post == PT_BACK)) begin
        solve_pending[issuer] <= 1'b1;
      end
      if (dl_measure[11] && dl_pow[11]) begin
        if (measured_bits > bits_pow[dl_start[11]]) begin
          bits_pow[dl_start[11]] <= measured_bits;
        end
      end else if (dl_measure[11] && measured_bits > bits_max[dl_area[11]]) begin
        bits_max[dl_area[11]] <= measured_bits;
      end
      if (beat_valid && eg_ready) begin
        beat_valid <= 1'b0;
      end

      // Step each context once; the older one's claims were resolved above
      next_set = started ? ~core_set : core_set;
      step_context(1'b0, next_set);
      step_context(1'b1, next_set);

      // Retire pipelined waves in order: round, scale and write their results
      case (rt_state)
        RT_IDLE: begin
          if (rt_dispatch) begin
            rt_tok <= tok_q[0];
            case (tok_q[0].post)
              PT_CFIRST: begin
                write_word(SRC_WORK3, {tok_q[0].area, 7'd0} | 8'(tok_q[0].column), WD_RAW, tok_q[0].base, 3'd0, 1'b0);
                if (tok_q[0].lanes == 3'd1) begin
                  slot_busy[tok_q[0].slot] <= 1'b0;
                end
                rt_state <= RT_CF_READ;
              end
              PT_MS: begin
                rt_round(tok_q[0].lanes, tok_q[0].base, tok_q[0].slot, tok_q[0].shift, RT_MS);
              end
              PT_POW: begin
                rt_count <= 5'd2;
                rt_ret   <= RT_POW;
                rt_state <= RT_WAIT;
              end
              PT_OUT: begin
                rt_lane <= 3'd0;
                rt_round(tok_q[0].lanes, tok_q[0].base, tok_q[0].slot, tok_q[0].shift, RT_OUT);
              end
              PT_FWD, PT_BACK: begin
                rt_count <= 5'd0;
                rt_state <= RT_SOLVE;
              end
              default: begin
                round_go                 <= 1'b1;
                round_mask               <= lane_mask(tok_q[0].lanes, tok_q[0].base);
                round_slot_q             <= tok_q[0].slot;
                round_shift_q            <= (tok_q[0].post == PT_CHOL) ? 7'sd15 - 7'(k_cur) : tok_q[0].shift;
                slot_busy[tok_q[0].slot] <= 1'b0;
                wp_valid                 <= 1'b1;
                wp_job.tok               <= tok_q[0];
                wp_job.lane              <= 3'd0;
                wp_job.scale             <= tok_q[0].post == PT_CHOL;
                wp_job.first             <= 1'b0;
                wp_delay                 <= (tok_q[0].post == PT_CHOL) ? 4'd7 : 4'd0;
                last_scaled              <= tok_q[0].post == PT_CHOL;
                launch_gap               <= launch_need - 3'd1;
                if (tok_q[0].post == PT_CHOL) begin
                  y_cur      <= y_col[tok_q[0].area][tok_q[0].column];
                  scale_go   <= 1'b1;
                  scale_mask <= lane_mask(tok_q[0].lanes, tok_q[0].base);
                end
              end
            endcase
          end
        end
        RT_WAIT: begin
          if (rt_count == 5'd0) begin
            rt_state <= rt_ret;
          end else begin
            rt_count <= rt_count - 5'd1;
          end
        end

        // Normalize one start's iterate: round the wave held in the other slot first when a step took two
        RT_POW: begin
          rt_count <= rt_count + 5'd1;
          if (rt_count == 5'd0) begin
            round_go      <= 1'b1;
            round_shift_q <= pow_shift;
            pow_umax[rt_tok.word_r[1:0]] <= u_max_now;
            pow_ns[rt_tok.word_r[1:0]]   <= pow_shift;
            bits_pow[rt_tok.word_r[1:0]] <= 6'd0;
            if (rt_tok.word_r[3]) begin
              round_mask                    <= first_lanes(7'(LANES));
              round_slot_q                  <= rt_tok.column[0];
              slot_busy[rt_tok.column[0]]   <= 1'b0;
            end else begin
              round_mask              <= lane_mask(rt_tok.lanes, rt_tok.base);
              round_slot_q            <= rt_tok.slot;
              slot_busy[rt_tok.slot]  <= 1'b0;
            end
          end
          if (rt_count == 5'd1 && rt_tok.word_r[3]) begin
            round_go               <= 1'b1;
            round_mask             <= lane_mask(3'd1, rt_tok.base);
            round_slot_q           <= rt_tok.slot;
            slot_busy[rt_tok.slot] <= 1'b0;
          end
          if (rt_count == 5'd3) begin
            for (int l = 0; l < LANES && l < 4; l++) begin
              u_all[rt_tok.word_r[1:0]][l] <= pick32(lane_round_out, 3'(l) + (rt_tok.word_r[3] ? 3'd0 : rt_tok.base));
            end
            if (!rt_tok.word_r[3]) begin
              pow_done[rt_tok.word_r[1:0]] <= 1'b1;
              rt_state                     <= RT_IDLE;
            end
          end
          if (rt_count == 5'd4) begin
            u_all[rt_tok.word_r[1:0]][3] <= pick32(lane_round_out, rt_tok.base);
            pow_done[rt_tok.word_r[1:0]] <= 1'b1;
            rt_state                     <= RT_IDLE;
          end
        end

        // Finish a row of a solve: its exponent, then round, scale and store it
        RT_SOLVE: begin
          rt_count <= rt_count + 5'd1;
          if (rt_count == 5'd0) begin
            exponent[rt_tok.area] <= exponent[rt_tok.area] + 10'(solve_n);
            solve_n_used  <= solve_n;
            spec_restart[rt_tok.area] <= solve_n != 6'd0;
            y_cur         <= y_col[rt_tok.area][rt_tok.column];
            round_go      <= 1'b1;
            round_shift_q <= 7'sd15 - 7'(k_col[rt_tok.area][rt_tok.column]) + 7'(solve_n);
            scale_go      <= 1'b1;
            if (rt_tok.post == PT_FWD) begin
              e_fwd[rt_tok.column] <= exponent[rt_tok.area] + 10'(solve_n);
            end else begin
              e_back[rt_tok.column] <= exponent[rt_tok.area] + 10'(solve_n);
            end
            if (rt_tok.word_r[3]) begin
              round_mask                   <= first_lanes(7'(LANES));
              scale_mask                   <= first_lanes(7'(LANES));
              round_slot_q                 <= rt_tok.word_r[0];
            end else begin
              round_mask             <= lane_mask(rt_tok.lanes, rt_tok.base);
              scale_mask             <= lane_mask(rt_tok.lanes, rt_tok.base);
              round_slot_q           <= rt_tok.slot;
            end
          end

          // Round the row before its last bit length is known, and round it again from its result slot when
          // that length shows growth. Release the slot only in the round that shows none, so that it is released
          // once and no other wave can take it between the two rounds.
          if (rt_count == 5'd3) begin
            if (solve_n != solve_n_used) begin
              exponent[rt_tok.area] <= exponent[rt_tok.area] - 10'(solve_n_used);
              rt_count <= 5'd0;
            end else begin
              bits_max[rt_tok.area] <= 6'd0;
              slot_busy[rt_tok.word_r[3] ? rt_tok.word_r[0] : rt_tok.slot] <= 1'b0;
            end
          end

          // Take the lane that holds two vectors of the row a second time, once its first value is captured
          if (rt_count == 5'd4 && rt_tok.word_r[3]) begin
            round_go               <= 1'b1;
            round_mask             <= lane_mask(3'd1, rt_tok.base);
            scale_go               <= 1'b1;
            scale_mask             <= lane_mask(3'd1, rt_tok.base);
            round_slot_q           <= rt_tok.slot;
            slot_busy[rt_tok.slot] <= 1'b0;
          end
          if (rt_tok.post == PT_FWD) begin
            if (rt_tok.column[0] && rt_count >= 5'd10 && rt_count <= 5'd13) begin
              write_word(solve_ref[12:9], solve_ref[8:1], WD_HOLDG, solve_lane, 3'd0, 1'b1);
              wr_c <= solve_vector;
            end
            if (!rt_tok.column[0] && rt_count >= 5'd11 && rt_count <= 5'd14) begin
              hold_g[solve_held] <= pick32(lane_scale_out, solve_lane_even);
            end
            if (rt_tok.column[0] && rt_count >= 5'd11 && rt_count <= 5'd14) begin
              hold_odd_g[solve_held] <= pick32(lane_scale_out, solve_lane_even);
            end

            // Let the next row's last term issue before the row is held, since it reads the holding register
            // four cycles after issue. Below four lanes the fourth vector goes in a later wave, a cycle more.
            if (rt_count == ((LANES < 4) ? 5'd9 : 5'd10)) begin
              solve_pending[rt_tok.area] <= 1'b0;
            end
            if (rt_count == 5'd14) begin
              rt_state      <= RT_IDLE;
            end
          end else begin
            if (!rt_tok.column[0] && rt_count == 5'd9) begin
              write_word(SRC_WORK3, {rt_tok.area, 7'd0} | (W3_W + 8'(rt_tok.column[4:1])), WD_HOLDW, rt_tok.base, 3'd0, 1'b1);
            end
            if (rt_tok.column[0] && rt_count == 5'd10) begin
              hold_w <= pick32(lane_scale_out, rt_tok.base);
            end
            if (!rt_tok.column[0] && rt_count == 5'd10) begin
              hold_even_w <= pick32(lane_scale_out, rt_tok.base);
            end
            // Release the next row as early as its read of the holding registers allows
            if (rt_count == 5'd6) begin
              solve_pending[rt_tok.area] <= 1'b0;
            end
            if (rt_count == 5'd10) begin
              rt_state      <= RT_IDLE;
            end
          end
        end

        // Weight beats to the egress, two lanes a beat, waiting while it is full
        RT_OUT: begin
          if (!beat_valid || eg_ready) begin
            beat_area <= rt_tok.area;
            beat_user <= rt_tok.user;
            beat_bank <= rt_tok.bank;
            if (rt_elem[0]) begin
              beat_valid <= 1'b1;
              beat_data  <= {pick32(lane_round_out, rt_lane + rt_tok.base), hold_pair[rt_tok.area]};
              beat_first <= rt_elem[4:1] == 4'd0;
              rt_lane    <= rt_lane + 3'd1;
              if (rt_lane + 3'd1 >= rt_tok.lanes) begin
                rt_state <= RT_IDLE;
              end
            end else if (rt_lane + 3'd1 < rt_tok.lanes) begin
              beat_valid <= 1'b1;
              beat_data  <= {pick32(lane_round_out, rt_lane + rt_tok.base + 3'd1), pick32(lane_round_out, rt_lane + rt_tok.base)};
              beat_first <= rt_elem[4:1] == 4'd0;
              rt_lane    <= rt_lane + 3'd2;
              if (rt_lane + 3'd2 >= rt_tok.lanes) begin
                rt_state <= RT_IDLE;
              end
            end else begin
              hold_take  <= 1'b1;
              hold_lane  <= rt_lane + rt_tok.base;
              hold_ctx   <= rt_tok.area;
              rt_state   <= RT_IDLE;
            end
            if (rt_elem[4:0] == 5'd31 || rt_elem[4:0] == 5'd30 && rt_lane + 3'd1 < rt_tok.lanes) begin
              sent_push       <= 1'b1;
              sent_push_flags   <= {rt_tok.user == served_bank[rt_tok.bank] - 4'd1, user_zero[rt_tok.area]};
              sent_push_subband <= subband_bank[rt_tok.bank];
            end
          end
        end

        // Entries of the Gram matrix
        RT_MS: begin
          for (int l = 0; l < LANES; l++) begin
            if (3'(l) < rt_tok.lanes) begin
              ms[4'(rt_tok.elem[l])] <= pick32(lane_round_out, 3'(l) + rt_tok.base);
            end
          end
          rt_state <= RT_IDLE;
        end

        // Diagonal loop of a column's first wave
        RT_CF_READ: begin
          loop_start <= rt_tok.lanes > 3'd1;
          rd_en      <= 1'b1;
          rd_src     <= SRC_WORK3;
          rd_addr    <= {rt_tok.area, 7'd0} | 8'(rt_tok.column);
          rd_diag    <= 1'b1;
          rd_kind    <= DK_PIVOT;
          rd_tag     <= {1'b1, rt_tok.area};
          rd_bank    <= rt_tok.bank;
          rt_count   <= 5'd0;
          rt_state   <= RT_CF_LOOP;
        end
        RT_CF_LOOP: begin
          rt_count <= rt_count + 5'd1;
          if (rt_count == 5'd6) begin
            k_cur <= 6'sd7 - early_t;
          end
          if (rt_count == 5'd5) begin
            if (rt_tok.lanes > 3'd1) begin
              scale_go   <= 1'b1;
              scale_mask <= lane_mask(rt_tok.lanes, rt_tok.base) & ~lane_mask(3'd1, rt_tok.base);
              wv_ylive   <= 1'b1;
            end
          end
          if (rt_count == 5'd7 && rt_tok.lanes > 3'd1) begin
            round_go      <= 1'b1;
            round_mask    <= lane_mask(rt_tok.lanes, rt_tok.base) & ~lane_mask(3'd1, rt_tok.base);
            round_slot_q  <= rt_tok.slot;
            round_shift_q <= 7'sd15 - 7'(k_cur);
            slot_busy[rt_tok.slot] <= 1'b0;
          end
          if (rt_count == 5'd10) begin
            y_cur                 <= diag_y;
            y_col[rt_tok.area][rt_tok.column] <= diag_y;
            k_col[rt_tok.area][rt_tok.column] <= k_cur;
            if (diag_pivot) begin
              user_pivots[rt_tok.area] <= user_pivots[rt_tok.area] + 6'd1;
            end
          end
          if (rt_count == 5'd11) begin
            wv_ylive <= 1'b0;
            if (rt_tok.lanes == 3'd1) begin
              rt_state <= RT_IDLE;
            end
          end
          if (rt_count == 5'd12) begin
            wp_valid       <= 1'b1;
            wp_job.tok     <= rt_tok;
            wp_job.lane    <= 3'd1;
            wp_job.scale   <= 1'b1;
            wp_job.first   <= 1'b1;
            wp_delay       <= 4'd0;
            last_scaled    <= 1'b1;
            rt_state       <= RT_IDLE;
          end
        end

        default: begin
          rt_state <= RT_IDLE;
        end
      endcase
    end
  end

  // Weight beats to the egress
  assign eg_valid   = beat_valid;
  assign eg_data    = beat_data;
  assign eg_first   = beat_first;
  assign eg_user    = beat_user[2:0];
  assign eg_pivot   = user_pivots[beat_area] != 6'd0;
  assign eg_zero    = user_zero[beat_area];
  assign eg_subband = subband_bank[beat_bank];

  // Remember each packet until the egress has sent its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
    end else begin
      if (sent_push) begin
        sent_flags[sent_tail]   <= sent_push_flags;
        sent_subband[sent_tail] <= sent_push_subband;
        sent_tail               <= sent_tail + 2'd1;
      end
      if (eg_packet_sent && sent_head != sent_tail) begin
        sent_head <= sent_head + 2'd1;
      end
    end
  end

  // Count subbands, discarded packets, clamped pivots and zero vectors
  logic packet_done;
  logic subband_event;
  logic zero_event;
  logic pivot_event;
  logic counts_clear;

  assign packet_done   = eg_packet_sent && sent_head != sent_tail;
  assign subband_event = packet_done && sent_flags[sent_head][1];
  assign zero_event    = packet_done && sent_flags[sent_head][0];
  assign pivot_event   = (rt_state == RT_CF_LOOP) && (rt_count == 5'd10) && diag_pivot;
  assign counts_clear  = clear_seen != clear_toggle;

  // Add up to two events, holding at the top
  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clear takes effect before the events of its own edge, so those events count from zero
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
      if (counts_clear) begin
        subband_count <= 16'(subband_event);
        short_count   <= 16'(short_events);
        pivot_count   <= 16'(pivot_event);
        zero_count    <= 16'(zero_event);
      end else begin
        if (subband_event) begin
          subband_count <= subband_count + 16'd1;
        end
        if (short_events != 2'd0) begin
          short_count <= count_up(short_count, short_events);
        end
        if (pivot_event) begin
          pivot_count <= count_up(pivot_count, 2'd1);
        end
        if (zero_event) begin
          zero_count <= count_up(zero_count, 2'd1);
        end
      end
      if (subband_event) begin
        last_subband <= sent_subband[sent_head];
      end
    end
  end

  // Register the busy level for the register clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= (state[0] != S_IDLE) || (state[1] != S_IDLE) || !eg_idle;
    end
  end

  assign core_held   = hold_req && state[0] == S_IDLE && state[1] == S_IDLE && !pipe_busy;
  assign core_active = state[0] != S_IDLE || state[1] != S_IDLE;

  // Feed the crossbar's diagonal register four cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_diag <= 4'd0;
    end else begin
      take_diag <= {take_diag[2:0], rd_en & rd_diag};
    end
  end

  // Carry the kind, clamp bank and requester of each read beside it. The bank is the requester's own, because
  // the next R flips the bank in use while the last user of the present subband still factors.
  always_ff @(posedge clk) begin
    take_kind[0] <= rd_kind;
    take_tag[0]  <= rd_tag;
    take_bank[0] <= rd_bank;
    for (int k = 1; k < 4; k++) begin
      take_kind[k] <= take_kind[k-1];
      take_tag[k]  <= take_tag[k-1];
      take_bank[k] <= take_bank[k-1];
    end
  end

  assign diag_kind    = take_kind[3];
  assign diag_request = take_tag[3];
  assign diag_bank    = take_bank[3];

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

  assign loop_write = (wr_en & wr_first) | (wx_en & wx_first);

  // Judge the checks only after the core's reset has acted once. The flag starts at 0 in every simulation, from
  // a random start too, and nothing but the checks reads it, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Sample the checks on the falling edge, where every edge sees the state that the next rising edge would
  // sample, and hold them off until the synchronized reset is known and has acted
  loop_within_16 : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) loop_open |-> loop_count <= 5'd16);

  // Queues of the retire engine never overflow
  token_room : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) tok_held_valid |-> tok_count < 3'd4 || rt_dispatch);
  writer_room : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) wp_valid |-> wq_count < 2'd3 || (w_go && w_done));
  ready_known : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) ready_count <= tok_count);

  // Every result of the diagonal unit reaches the program that asked for it
  clamp_tag : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
      (state[0] == S_CLAMP_WAIT || state[1] == S_CLAMP_WAIT) && diag_valid && !diag_tag[1] |-> diag_tag[0] == bank);
  pivot_tag : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) rt_state == RT_CF_LOOP && rt_count == 5'd10 |-> diag_valid && diag_tag == {1'b1, rt_tok.area});
  // A pivot is clamped with the reciprocal of its own subband
  pivot_bank : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
      take_diag[3] && take_kind[3] == DK_PIVOT |-> take_bank[3] == rt_tok.bank);
  power_tag : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
      diag_valid && diag_tag[1] && rt_state != RT_CF_LOOP |-> state[diag_tag[0]] == S_PP_WAIT);

  // Two waves in flight never share a lane, and at most one wave ends in a cycle
  lanes_apart : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) (wv_held[0] & wv_held[1]) == '0);
  one_end : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(last_now[0] && last_now[1]));

  // Every memory that is read takes the address of the request that leads it
  logic read_address_led;

  always_comb begin
    read_address_led = 1'b1;
    for (int q = 0; q < NQ; q++) begin
      if (leader[q] && read_addr[q_src[q]] != q_addr[q]) begin
        read_address_led = 1'b0;
      end
    end
  end

  read_address : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) read_address_led);

  // At most one wave starts and one context takes the memory port in a cycle, and a held token is in the delay
  // line, which every drain check reads
  one_start : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(began[0] && began[1]));
  one_port : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(ported[0] && ported[1]));
  token_seen : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) tok_held_valid |-> dl_valid[0]);

  // A step ends exactly when every pending request is granted
  step_served : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
      step_done[0] == step_full[0] && step_done[1] == step_full[1]);

  one_writer : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(wr_en && wx_en));

  // Every lane that takes an initial word from the bus gets the source it asked for
  logic initial_word_shared;

  always_comb begin
    initial_word_shared = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (issue_pipe[3][l].c_cap && issue_pipe[3][l].c_src != SRC_ZERO && issue_pipe[3][l].c_src != c_source) begin
        initial_word_shared = 1'b0;
      end
    end
  end

  one_initial_word : assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) initial_word_shared);

endmodule
