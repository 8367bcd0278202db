// Testbench definitions
package dottyback_tb_pkg;

  // Register map
  localparam logic [11:0] REG_IDENT         = 12'h000;
  localparam logic [11:0] REG_CAPABILITY    = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h008;
  localparam logic [11:0] REG_COMMAND       = 12'h00C;
  localparam logic [11:0] REG_SERVED        = 12'h010;
  localparam logic [11:0] REG_ITERATIONS    = 12'h014;
  localparam logic [11:0] REG_NOISE_FLOOR   = 12'h018;
  localparam logic [11:0] REG_DIAG_FLOOR    = 12'h01C;
  localparam logic [11:0] REG_STATUS        = 12'h020;
  localparam logic [11:0] REG_SUBBAND_COUNT = 12'h024;
  localparam logic [11:0] REG_SHORT_COUNT   = 12'h028;
  localparam logic [11:0] REG_PIVOT_COUNT   = 12'h02C;
  localparam logic [11:0] REG_ZERO_COUNT    = 12'h030;
  localparam logic [11:0] REG_LAST_SUBBAND  = 12'h034;

  localparam logic [31:0] IDENT_VALUE  = 32'h534C_4E52;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D07_B001;

  // Field positions
  localparam int CONTROL_IRQ_ENABLE = 1;
  localparam int STATUS_CORE_BUSY   = 0;
  localparam int STATUS_CORE_RESET  = 1;
  localparam int STATUS_TEST_HOLD   = 2;
  localparam int STATUS_SET_FULL    = 3;
  localparam int STATUS_SHORT_SEEN  = 8;
  localparam int STATUS_PIVOT_SEEN  = 9;
  localparam int STATUS_ZERO_SEEN   = 10;

  // Steady-state cycles per user-subband of the plan's schedule, for 3, 4 and 5 lanes
  localparam int SCHEDULE_CYCLES [3] = '{9882, 7342, 7255};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b1000;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  typedef enum int {
    AXI_TOGETHER,
    AXI_AW_FIRST,
    AXI_W_FIRST
  } axi_order_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLD
  } ready_mode_t;

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // One channel beat as the source offers it
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
  } channel_beat_t;

  // One expected weight packet
  class weight_packet;
    logic [63:0] data [16];
    logic [2:0]  user;
    logic [6:0]  subband;
    logic        pivot;
    logic        zero;
    logic        closes_subband;
    string       label;

    function logic [7:0] tuser(int beat);
      if (beat == 0) return {2'b00, zero, pivot, user, 1'b1};
      if (beat == 1) return {subband, 1'b0};
      return 8'h00;
    endfunction
  endclass

endpackage
