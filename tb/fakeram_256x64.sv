// SRAM macro model for simulation

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic        stuck_bit;
  string       fault_text;

  // Return true when text contains pattern
  function automatic bit has_text(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the fault hook: +sram_fault=TEXT sticks read bit 0 at 1 in every
  // instance whose hierarchical name contains TEXT
  initial begin
    stuck_bit = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (fault_text.len() > 0 && has_text($sformatf("%m"), fault_text)) begin
        stuck_bit = 1'b1;
        $display("fakeram_256x64: %m reads bit 0 stuck at 1");
      end
    end
  end

  // Write plainly and read the old word on the rising edge; hold rd_out while disabled.
  // An unknown enable, write enable or address spoils the read, and a possible
  // write spoils the whole array, as the macro gives no guarantee then.
  always @(posedge clk) begin
    if ($isunknown(ce_in)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int a = 0; a < 256; a++) begin
          mem[a] <= 'x;
        end
      end
    end else if (ce_in) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int a = 0; a < 256; a++) begin
            mem[a] <= 'x;
          end
        end
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in] | {63'd0, stuck_bit};
      end
    end
  end

endmodule
