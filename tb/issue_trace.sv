// Issue trace of the sequencer
module issue_trace #(
  parameter int LANES = 3
) (
  input logic             clk,
  input logic             rst_n,
  input logic [6:0]       state_0,
  input logic [6:0]       state_1,
  input logic [6:0]       ret_0,
  input logic [6:0]       ret_1,
  input logic [6:0]       wv_t_0,
  input logic [6:0]       wv_t_1,
  input logic [2:0]       wv_base_0,
  input logic [2:0]       wv_base_1,
  input logic [LANES-1:0] wv_lanes_0,
  input logic [LANES-1:0] wv_lanes_1,
  input logic             wv_issue_0,
  input logic             wv_issue_1,
  input logic             step_done_0,
  input logic             step_done_1,
  input logic             older,
  input logic             chan_req [8],
  input logic [7:0]       chan_addr [8],
  input logic             chan_we [8],
  input logic             work_req [4],
  input logic [7:0]       work_addr [4],
  input logic             work_we [4],
  input logic             lane_fire [LANES],
  input logic             lane_first [LANES],
  input logic             lane_last [LANES],
  input logic             eg_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  int     file = 0;
  longint cycle = 0;
  string  line;
  string  last = "";

  // Open the trace named by +issue_trace=FILE
  initial begin
    string name;
    if ($value$plusargs("issue_trace=%s", name)) begin
      file = $fopen(name, "w");
    end
  end

  // Write every cycle whose issue state differs from the one before. Which context is older matters only while
  // one of them runs, so it is left out while both are idle.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (file != 0 && rst_n === 1'b1) begin
      line = $sformatf("%h %h %h %h %h %h %h %h %h %h %b %b %b %b %b", state_0, state_1, ret_0, ret_1, wv_t_0, wv_t_1,
                       wv_base_0, wv_base_1, wv_lanes_0, wv_lanes_1, wv_issue_0, wv_issue_1, step_done_0, step_done_1,
                       (state_0 == '0 && state_1 == '0) ? 1'b0 : older);
      for (int m = 0; m < 8; m++) begin
        line = {line, $sformatf(" %b%b%h", chan_req[m], chan_we[m], chan_req[m] ? chan_addr[m] : 8'd0)};
      end
      for (int m = 0; m < 4; m++) begin
        line = {line, $sformatf(" %b%b%h", work_req[m], work_we[m], work_req[m] ? work_addr[m] : 8'd0)};
      end
      for (int l = 0; l < LANES; l++) begin
        line = {line, $sformatf(" %b%b%b", lane_fire[l], lane_first[l], lane_last[l])};
      end
      line = {line, $sformatf(" %b", eg_valid)};
      if (line != last) begin
        $fdisplay(file, "%0d %s", cycle, line);
        last = line;
      end
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end
endmodule

bind seq_ctrl issue_trace #(.LANES(LANES)) u_issue_trace (
  .clk         (clk),
  .rst_n       (rst_n),
  .state_0     (state[0]),
  .state_1     (state[1]),
  .ret_0       (ret[0]),
  .ret_1       (ret[1]),
  .wv_t_0      (wv_t[0]),
  .wv_t_1      (wv_t[1]),
  .wv_base_0   (wv_base[0]),
  .wv_base_1   (wv_base[1]),
  .wv_lanes_0  (wv_lanes[0]),
  .wv_lanes_1  (wv_lanes[1]),
  .wv_issue_0  (wv_issue[0]),
  .wv_issue_1  (wv_issue[1]),
  .step_done_0 (step_done[0]),
  .step_done_1 (step_done[1]),
  .older       (older),
  .chan_req    (chan_req),
  .chan_addr   (chan_addr),
  .chan_we     (chan_we),
  .work_req    (work_req),
  .work_addr   (work_addr),
  .work_we     (work_we),
  .lane_fire   (lane_fire),
  .lane_first  (lane_first),
  .lane_last   (lane_last),
  .eg_valid    (eg_valid)
);
