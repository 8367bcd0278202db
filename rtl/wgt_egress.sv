// Weight stream egress

module wgt_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic [2:0]  in_user,
  input  logic        in_pivot,
  input  logic        in_zero,
  input  logic [6:0]  in_subband,
  output logic [63:0] wgt_tdata,
  output logic        wgt_tvalid,
  input  logic        wgt_tready,
  output logic        wgt_tlast,
  output logic [7:0]  wgt_tuser,
  output logic        idle,
  output logic        packet_sent
);

  localparam int DEPTH = 32;

  // At most three packets are open at once: the oldest partly sent, one
  // complete and one being written
  localparam int HEADERS = 4;

  typedef struct packed {
    logic [6:0] subband;
    logic       zero;
    logic       pivot;
    logic [2:0] user;
  } header_t;

  logic [63:0] beats [DEPTH];
  logic [4:0]  write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [63:0] head_data;
  logic [5:0]  fill;
  logic [5:0]  fill_next;
  logic [3:0]  in_beat;
  logic [3:0]  out_beat;
  logic [1:0]  whole_packets;

  header_t     headers [HEADERS];
  logic [1:0]  header_write;
  logic [1:0]  header_read;
  header_t     head;

  logic        accept;
  logic        load;
  logic [7:0]  tuser_next;

  // Start a packet only once all its beats are buffered, so that wgt_tvalid
  // never drops inside a packet however the core spaces its beats
  assign accept = in_valid & in_ready;
  assign load   = (~wgt_tvalid | wgt_tready) & ((out_beat != 4'd0) | (whole_packets != 2'd0));
  assign head   = headers[header_read];

  // Count beats in the buffer
  always_comb begin
    fill_next = fill;
    if (accept && !load) begin
      fill_next = fill + 6'd1;
    end else if (load && !accept) begin
      fill_next = fill - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill     <= 6'd0;
      in_ready <= 1'b0;
    end else begin
      fill     <= fill_next;
      in_ready <= fill_next != 6'(DEPTH);
    end
  end

  // Count whole packets not yet started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_packets <= 2'd0;
    end else if (accept && in_beat == 4'd15 && !(load && out_beat == 4'd0)) begin
      whole_packets <= whole_packets + 2'd1;
    end else if (load && out_beat == 4'd0 && !(accept && in_beat == 4'd15)) begin
      whole_packets <= whole_packets - 2'd1;
    end
  end

  // Write beats and packet headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      in_beat       <= 4'd0;
      header_write  <= 2'd0;
    end else if (accept) begin
      write_pointer <= write_pointer + 5'd1;
      in_beat       <= in_beat + 4'd1;
      if (in_first) begin
        header_write <= header_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beats[write_pointer] <= in_data;
    end
    if (accept && in_first) begin
      headers[header_write] <= '{subband: in_subband, zero: in_zero, pivot: in_pivot, user: in_user};
    end
  end

  // Read the oldest beat through a one-hot select, which keeps the wide mux shallow
  always_comb begin
    head_data = 64'd0;
    for (int r = 0; r < DEPTH; r++) begin
      head_data = head_data | ({64{read_select[r]}} & beats[r]);
    end
  end

  // Form tuser from the beat's place in its packet
  always_comb begin
    case (out_beat)
      4'd0:    tuser_next = {2'b00, head.zero, head.pivot, head.user, 1'b1};
      4'd1:    tuser_next = {head.subband, 1'b0};
      default: tuser_next = 8'h00;
    endcase
  end

  // Load the output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= DEPTH'(1);
      out_beat     <= 4'd0;
      header_read  <= 2'd0;
      wgt_tvalid   <= 1'b0;
      wgt_tlast    <= 1'b0;
      wgt_tuser    <= 8'h00;
    end else if (load) begin
      read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      out_beat     <= out_beat + 4'd1;
      wgt_tvalid   <= 1'b1;
      wgt_tlast    <= out_beat == 4'd15;
      wgt_tuser    <= tuser_next;
      if (out_beat == 4'd15) begin
        header_read <= header_read + 2'd1;
      end
    end else if (wgt_tready) begin
      wgt_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wgt_tdata <= head_data;
    end
  end

  // Report a sent packet and an empty egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= wgt_tvalid & wgt_tready & wgt_tlast;
    end
  end

  assign idle = (fill == 6'd0) & ~wgt_tvalid & (in_beat == 4'd0);

endmodule
