// Channel stream ingress

module chan_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        hold,
  // AXI4-Stream slave
  input  logic [63:0] chan_tdata,
  input  logic        chan_tvalid,
  output logic        chan_tready,
  input  logic        chan_tlast,
  input  logic [7:0]  chan_tuser,
  // channel sets
  input  logic [1:0]  set_release,
  output logic [1:0]  set_full,
  output logic [6:0]  set_subband [2],
  output logic [63:0] set_headroom [2],
  output logic        fill_set,
  // write port of the set being filled
  output logic        write_req,
  output logic        write_set,
  output logic [1:0]  write_macro,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [1:0]  short_events,
  output logic        idle
);

  logic        in_packet;
  logic [9:0]  beat;
  logic [6:0]  subband;
  logic        take;
  logic        first;
  logic        complete;
  logic        cut_open;
  logic        cut_lone;
  logic        run_long;
  logic        starts;
  logic        in_packet_next;
  logic        fill_next;
  logic [1:0]  full_next;
  logic        free_next;

  logic        peak_valid;
  logic [3:0]  peak_user;
  logic        peak_end;
  logic [15:0] beat_peak;
  logic [15:0] user_peak;
  logic [15:0] peak_total;
  logic [4:0]  peak_bits;

  function automatic logic [15:0] magnitude(input logic [15:0] x);
    return x[15] ? 16'(-$signed(x)) : x;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  // Classify the beat taken in this cycle
  assign take      = chan_tvalid & chan_tready;
  assign first     = chan_tuser[0];
  assign starts    = take & first;
  assign complete  = take & in_packet & ~first & (beat == 10'd1023) & chan_tlast;
  assign run_long  = take & in_packet & ~first & (beat == 10'd1023) & ~chan_tlast;
  assign cut_open  = (take & in_packet & first) |
                     (take & in_packet & ~first & (beat != 10'd1023) & chan_tlast) |
                     run_long;

  // A beat marked first and last is a short packet of its own, also when it cuts an open packet, so one beat can
  // discard two packets
  assign cut_lone  = take & first & chan_tlast;

  // Follow packets across beats
  always_comb begin
    in_packet_next = in_packet;
    if (take) begin
      if (first) begin
        in_packet_next = ~chan_tlast;
      end else if (in_packet && (chan_tlast || beat == 10'd1023)) begin
        in_packet_next = 1'b0;
      end
    end
    full_next = (set_full & ~set_release);
    fill_next = fill_set;
    if (complete) begin
      full_next[fill_set] = 1'b1;
      fill_next           = ~fill_set;
    end
    free_next = ~full_next[fill_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      beat      <= 10'd0;
      set_full  <= 2'b00;
      fill_set  <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      set_full  <= full_next;
      fill_set  <= fill_next;
      if (take) begin
        beat <= first ? 10'd1 : beat + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      subband <= chan_tuser[7:1];
    end
    if (complete) begin
      set_subband[fill_set] <= subband;
    end
  end

  // Accept beats inside a packet, or between packets while a set is free and enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_tready <= 1'b0;
    end else begin
      chan_tready <= ~scan_mode & (in_packet_next | (free_next & enable & ~hold));
    end
  end

  // Write the beat into the set being filled, antennas rotated by vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req <= 1'b0;
    end else begin
      write_req <= take & (first | in_packet);
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] index;
    index       = first ? 10'd0 : beat;
    write_set   <= fill_set;
    write_macro <= index[1:0] + index[5:4];
    write_addr  <= {index[9:4], index[3:2]};
    write_data  <= chan_tdata;
  end

  // Track the largest sample of each user slot for its headroom, from the
  // registered beat so that the port sees no logic
  logic       peak_first;
  logic       peak_set;
  logic [3:0] taken_user;
  logic       taken_first;
  logic       taken_end;
  logic       taken_set;

  always_ff @(posedge clk) begin
    logic [9:0] index;
    index       = first ? 10'd0 : beat;
    taken_user  <= index[9:6];
    taken_first <= index[5:0] == 6'd0;
    taken_end   <= index[5:0] == 6'd63;
    taken_set   <= fill_set;
  end

  always_ff @(posedge clk) begin
    beat_peak  <= larger(larger(magnitude(write_data[15:0]), magnitude(write_data[31:16])),
                         larger(magnitude(write_data[47:32]), magnitude(write_data[63:48])));
    peak_user  <= taken_user;
    peak_first <= taken_first;
    peak_end   <= taken_end;
    peak_set   <= taken_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= write_req;
    end
  end

  assign peak_total = peak_first ? beat_peak : larger(user_peak, beat_peak);

  always_comb begin
    peak_bits = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (peak_total[i]) begin
        peak_bits = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      user_peak <= peak_total;
      // Write the nibble through constant indexes, because one reader kept only user 0 of a variable part-select write
      for (int s = 0; s < 2; s++) begin
        for (int u = 0; u < 16; u++) begin
          if (peak_end && peak_set == 1'(s) && peak_user == 4'(u)) begin
            set_headroom[s][4*u +: 4] <= (peak_bits >= 5'd15) ? 4'd0 : 4'(5'd15 - peak_bits);
          end
        end
      end
    end
  end

  // Register the discards for the counters, which are far from ingress and take them one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_events <= 2'd0;
    end else begin
      short_events <= 2'(cut_open) + 2'(cut_lone);
    end
  end

  assign idle       = ~in_packet;

endmodule
