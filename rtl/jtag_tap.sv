// JTAG test access port

module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h1D07_B001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        scan_mode,
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [11:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_e;

  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_SCAN_MODE    = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_RUN    = 4'b1001;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1010;

  tap_state_e  state;
  tap_state_e  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        done_sync;
  logic        running_sync;
  logic [15:0] status;

  // Follow TMS through the 1149.1 state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // Reset straight from trst_n, so the first edge after release already follows TMS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture and shift the instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction and the test controls
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
      scan_mode   <= 1'b0;
      mbist_run   <= 1'b0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
      scan_mode   <= 1'b0;
      mbist_run   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      scan_mode   <= ir_shift == INSTR_SCAN_MODE;
      mbist_run   <= ir_shift == INSTR_MBIST_RUN;
    end
  end

  // Bring the MBIST status into tck
  sync_2ff u_sync_done (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_2ff u_sync_running (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_running),
    .q     (running_sync)
  );

  // Take the fail flags only while done holds them steady
  assign status = {2'b00, running_sync, done_sync, done_sync ? mbist_fail : 12'h000};

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= IDCODE;
        INSTR_MBIST_STATUS: dr_shift <= {16'h0000, status};
        default:            dr_shift <= 32'h0000_0000;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        INSTR_MBIST_STATUS: dr_shift <= {16'h0000, tdi, dr_shift[15:1]};
        default:            dr_shift <= {31'h0000_0000, tdi};
      endcase
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
