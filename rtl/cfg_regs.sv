// Configuration registers

module cfg_regs #(
  parameter int LANES = 4
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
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
  output logic        ctrl_enable,
  output logic [3:0]  cfg_served,
  output logic [3:0]  cfg_iterations,
  output logic [31:0] cfg_noise_floor,
  output logic [15:0] cfg_diag_floor,
  output logic        clear_toggle,
  input  logic [15:0] subband_count,
  input  logic [15:0] short_count,
  input  logic [15:0] pivot_count,
  input  logic [15:0] zero_count,
  input  logic [6:0]  last_subband,
  input  logic        core_busy,
  input  logic        core_reset,
  input  logic        test_hold,
  input  logic        set_full
);

  // Word addresses
  localparam logic [9:0] WORD_IDENT         = 10'd0;
  localparam logic [9:0] WORD_CAPABILITY    = 10'd1;
  localparam logic [9:0] WORD_CONTROL       = 10'd2;
  localparam logic [9:0] WORD_COMMAND       = 10'd3;
  localparam logic [9:0] WORD_SERVED        = 10'd4;
  localparam logic [9:0] WORD_ITERATIONS    = 10'd5;
  localparam logic [9:0] WORD_NOISE_FLOOR   = 10'd6;
  localparam logic [9:0] WORD_DIAG_FLOOR    = 10'd7;
  localparam logic [9:0] WORD_STATUS        = 10'd8;
  localparam logic [9:0] WORD_SUBBAND_COUNT = 10'd9;
  localparam logic [9:0] WORD_SHORT_COUNT   = 10'd10;
  localparam logic [9:0] WORD_PIVOT_COUNT   = 10'd11;
  localparam logic [9:0] WORD_ZERO_COUNT    = 10'd12;
  localparam logic [9:0] WORD_LAST_SUBBAND  = 10'd13;

  localparam logic [31:0] IDENT_VALUE      = 32'h534C_4E52;
  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'd16, 8'd32, 4'd8, 4'(LANES)};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        handshake_rst_n;
  logic [1:0]  config_rst_delay;
  logic        config_rst_n;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_go;
  logic        read_address_held;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  logic [3:0]  unused_offset;
  logic        irq_enable;
  logic        short_seen;
  logic        pivot_seen;
  logic        zero_seen;

  // Ignore the byte offset, as registers are whole words
  assign unused_offset = {cfg_awaddr[1:0], cfg_araddr[1:0]};

  // Synchronize the register reset
  reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (handshake_rst_n)
  );

  // Delay the configuration reset by two edges so that the core, which sees
  // reg_rst_n through its own synchronizer, stops copying before any field clears
  always_ff @(posedge reg_clk) begin
    config_rst_delay <= {config_rst_delay[0], handshake_rst_n};
  end

  assign config_rst_n = config_rst_delay[1];

  // Gate the handshake outputs with the synchronized reset, so that they fall
  // after the second reg_clk edge of reg_rst_n and no transfer is taken while
  // the slave resets
  assign cfg_awready = awready_q & handshake_rst_n;
  assign cfg_wready  = wready_q & handshake_rst_n;
  assign cfg_bvalid  = bvalid_q & handshake_rst_n;
  assign cfg_arready = arready_q & handshake_rst_n;
  assign cfg_rvalid  = rvalid_q & handshake_rst_n;

  // Take write address and data in either order
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      awready_q          <= 1'b0;
      wready_q           <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else if (cfg_bvalid && cfg_bready) begin
      awready_q          <= 1'b1;
      wready_q           <= 1'b1;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        write_address_held <= 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        write_data_held <= 1'b1;
      end
      awready_q <= ~write_address_held & ~(cfg_awvalid & cfg_awready);
      wready_q  <= ~write_data_held & ~(cfg_wvalid & cfg_wready);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (cfg_awvalid && cfg_awready) begin
      write_word <= cfg_awaddr[11:2];
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data   <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
  end

  // Write on the edge after both are held
  assign write_go = write_address_held & write_data_held & ~cfg_bvalid & handshake_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      bvalid_q  <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end else if (write_go) begin
      bvalid_q  <= 1'b1;
      cfg_bresp <= (write_word > WORD_LAST_SUBBAND) ? RESP_SLVERR : RESP_OKAY;
    end else if (cfg_bready) begin
      bvalid_q  <= 1'b0;
    end
  end

  // Update the configuration fields
  always_ff @(posedge reg_clk) begin
    if (!config_rst_n) begin
      ctrl_enable     <= 1'b0;
      irq_enable      <= 1'b0;
      cfg_served      <= 4'd8;
      cfg_iterations  <= 4'd8;
      cfg_noise_floor <= 32'd0;
      cfg_diag_floor  <= 16'd12;
    end else if (write_go) begin
      case (write_word)
        WORD_CONTROL: begin
          if (write_strobe[0]) begin
            ctrl_enable <= write_data[0];
            irq_enable  <= write_data[1];
          end
        end

        WORD_SERVED: begin
          if (write_strobe[0] && write_data[3:0] != 4'd0 && write_data[3:0] <= 4'd8) begin
            cfg_served <= write_data[3:0];
          end
        end

        WORD_ITERATIONS: begin
          if (write_strobe[0] && write_data[3:0] != 4'd0) begin
            cfg_iterations <= write_data[3:0];
          end
        end

        WORD_NOISE_FLOOR: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strobe[b]) begin
              cfg_noise_floor[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end

        WORD_DIAG_FLOOR: begin
          for (int b = 0; b < 2; b++) begin
            if (write_strobe[b]) begin
              cfg_diag_floor[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Toggle once for each clear command. The toggle is set to 0 only while the
  // core is in reset, where the core follows it without acting, because a
  // change caused by reg_rst_n would look like a command and clear the counters.
  always_ff @(posedge reg_clk) begin
    if (core_reset) begin
      clear_toggle <= 1'b0;
    end else if (write_go && write_word == WORD_COMMAND && write_strobe[0] && write_data[0]) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  // Sample the core's status on reg_clk, so that every path from the core
  // ends at one of these flops and the read multiplexer stays in reg_clk
  logic [15:0] subband_count_q;
  logic [15:0] short_count_q;
  logic [15:0] pivot_count_q;
  logic [15:0] zero_count_q;
  logic [6:0]  last_subband_q;
  logic [3:0]  status_q;

  always_ff @(posedge reg_clk) begin
    subband_count_q <= subband_count;
    short_count_q   <= short_count;
    pivot_count_q   <= pivot_count;
    zero_count_q    <= zero_count;
    last_subband_q  <= last_subband;
    status_q        <= {set_full, test_hold, core_reset, core_busy};
  end

  // Summarize the counters
  assign short_seen = short_count_q != 16'd0;
  assign pivot_seen = pivot_count_q != 16'd0;
  assign zero_seen  = zero_count_q != 16'd0;

  always_ff @(posedge reg_clk) begin
    if (!config_rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_enable & (short_seen | pivot_seen | zero_seen);
    end
  end

  // Take the read address
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      arready_q         <= 1'b0;
      read_address_held <= 1'b0;
    end else if (cfg_arvalid && cfg_arready) begin
      arready_q         <= 1'b0;
      read_address_held <= 1'b1;
    end else if (cfg_rvalid && cfg_rready) begin
      arready_q         <= 1'b1;
    end else begin
      arready_q         <= ~read_address_held & ~cfg_rvalid;
      read_address_held <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (cfg_arvalid && cfg_arready) begin
      read_word <= cfg_araddr[11:2];
    end
  end

  // Select the read data
  always_comb begin
    case (read_word)
      WORD_IDENT:         read_value = IDENT_VALUE;
      WORD_CAPABILITY:    read_value = CAPABILITY_VALUE;
      WORD_CONTROL:       read_value = {30'd0, irq_enable, ctrl_enable};
      WORD_SERVED:        read_value = {28'd0, cfg_served};
      WORD_ITERATIONS:    read_value = {28'd0, cfg_iterations};
      WORD_NOISE_FLOOR:   read_value = cfg_noise_floor;
      WORD_DIAG_FLOOR:    read_value = {16'd0, cfg_diag_floor};
      WORD_STATUS:        read_value = {21'd0, zero_seen, pivot_seen, short_seen, 4'd0, status_q};
      WORD_SUBBAND_COUNT: read_value = {16'd0, subband_count_q};
      WORD_SHORT_COUNT:   read_value = {16'd0, short_count_q};
      WORD_PIVOT_COUNT:   read_value = {16'd0, pivot_count_q};
      WORD_ZERO_COUNT:    read_value = {16'd0, zero_count_q};
      WORD_LAST_SUBBAND:  read_value = {25'd0, last_subband_q};
      default:            read_value = 32'd0;
    endcase
  end

  // Return the data of the edge after the address
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      rvalid_q  <= 1'b0;
      cfg_rresp <= RESP_OKAY;
    end else if (read_address_held) begin
      rvalid_q  <= 1'b1;
      cfg_rresp <= (read_word > WORD_LAST_SUBBAND) ? RESP_SLVERR : RESP_OKAY;
    end else if (cfg_rready) begin
      rvalid_q  <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_address_held) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
