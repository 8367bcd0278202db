// Q diagonal probe
module q_diagonal_probe (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  // Kind of the sequencer's write of a diagonal entry of Q, which holds the entry times 2^15
  localparam logic [3:0] WRITE_DIAGONAL = 4'd4;
  localparam logic [63:0] SATURATED = 64'(32767) << 15;

  int writes = 0;
  int wrong = 0;
  int first_wrong = 0;

  // Count the writes of the diagonal and those that are not 32,767
  always @(posedge clk) begin
    if (full_scale_tb.rst_n && full_scale_tb.dut.u_seq.seq_write
        && full_scale_tb.dut.u_seq.eff_kind == WRITE_DIAGONAL) begin
      if (full_scale_tb.dut.u_seq.seq_write_data !== SATURATED) begin
        if (wrong == 0) begin
          first_wrong = int'($signed(full_scale_tb.dut.u_seq.seq_write_data[30:15]));
        end
        wrong++;
      end
      writes++;
    end
  end

  function automatic void clear();
    writes = 0;
    wrong = 0;
  endfunction

endmodule
