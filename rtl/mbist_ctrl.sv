// Memory BIST controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_req,
  output logic        hold_req,
  input  logic        hold_ack,
  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_we,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  output logic [7:0]  bist_addr,
  input  logic [11:0] bist_fail,
  output logic        done,
  output logic        running,
  output logic [11:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } bist_state_e;

  // Read results reach the wrappers' fail flags four cycles after the request
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  bist_state_e state;
  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  address;
  logic [2:0]  drain_count;

  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        read_value;
  logic        write_value;
  logic        op_read;
  logic        address_done;
  logic        element_done;

  // Look up the March C- element
  always_comb begin
    case (element)
      3'd0: {element_reads, element_writes, element_down, read_value, write_value} = 5'b01_0_00;
      3'd1: {element_reads, element_writes, element_down, read_value, write_value} = 5'b11_0_01;
      3'd2: {element_reads, element_writes, element_down, read_value, write_value} = 5'b11_0_10;
      3'd3: {element_reads, element_writes, element_down, read_value, write_value} = 5'b11_1_01;
      3'd4: {element_reads, element_writes, element_down, read_value, write_value} = 5'b11_1_10;
      default: {element_reads, element_writes, element_down, read_value, write_value} = 5'b10_0_00;
    endcase
  end

  assign op_read      = element_reads & ~second_op;
  assign address_done = ~(element_reads & element_writes) | second_op;
  assign element_done = element_down ? (address == 8'h00) : (address == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      second_op   <= 1'b0;
      address     <= 8'h00;
      drain_count <= 3'd0;
      hold_req    <= 1'b0;
      bist_mode   <= 1'b0;
      bist_req    <= 1'b0;
      bist_we     <= 1'b0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_clear  <= 1'b0;
      bist_addr   <= 8'h00;
      done        <= 1'b0;
      running     <= 1'b0;
    end else begin
      bist_req   <= 1'b0;
      bist_we    <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (run_req) begin
            state    <= HOLD;
            hold_req <= 1'b1;
            running  <= 1'b1;
            done     <= 1'b0;
          end
        end

        // Keep a withdrawn request's hold until it is granted, so that the restart finds the egress idle
        HOLD: begin
          running <= run_req;
          if (hold_ack && run_req) begin
            state     <= CLEAR;
            bist_mode <= 1'b1;
          end else if (hold_ack) begin
            state    <= IDLE;
            hold_req <= 1'b0;
          end
        end

        CLEAR: begin
          state      <= MARCH;
          bist_clear <= 1'b1;
          element    <= 3'd0;
          second_op  <= 1'b0;
          address    <= 8'h00;
        end

        MARCH: begin
          bist_req   <= 1'b1;
          bist_we    <= ~op_read;
          bist_check <= op_read;
          bist_data  <= op_read ? read_value : write_value;
          bist_addr  <= address;

          // Step to the next operation, address and element
          if (!address_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_done) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end

        DRAIN: begin
          if (drain_count == 3'd0) begin
            state     <= FINISHED;
            bist_mode <= 1'b0;
            running   <= 1'b0;
            done      <= 1'b1;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        default: begin
          if (!run_req) begin
            state    <= IDLE;
            hold_req <= 1'b0;
          end
        end
      endcase

      // Abandon a run whose request was withdrawn after its hold was granted
      if (!run_req && state != IDLE && state != HOLD && state != FINISHED) begin
        state     <= IDLE;
        hold_req  <= 1'b0;
        bist_mode <= 1'b0;
        bist_req  <= 1'b0;
        running   <= 1'b0;
      end
    end
  end

  // Take the fail flags on the edge on which done rises and on no other. The TAP reads them whenever its copy of
  // done is set, which lags done by up to two tck edges, so neither rst_n nor the next run's start may clear them.
  always_ff @(posedge clk) begin
    if (rst_n && state == DRAIN && drain_count == 3'd0) begin
      fail <= bist_fail;
    end
  end

endmodule
