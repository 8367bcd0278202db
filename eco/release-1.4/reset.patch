diff -ru a/rtl/bank_xbar.sv b/rtl/bank_xbar.sv
--- a/rtl/bank_xbar.sv
+++ b/rtl/bank_xbar.sv
@@ -4,6 +4,7 @@
   parameter int LANES = 4
 ) (
   input  logic             clk,
+  input  logic             rst_n,
   input  logic [63:0]      chan_rdata [8],
   input  logic [63:0]      work_rdata [4],
   // per-lane selects, valid in the cycle the data is taken
@@ -72,6 +73,7 @@
     diag_valid <= diag_take;
     diag_data  <= work_rdata[3][39:0];
     diag_bits  <= length;
+    if (!rst_n) diag_valid <= 1'b0;
   end
 
 endmodule
diff -ru a/rtl/dottyback.sv b/rtl/dottyback.sv
--- a/rtl/dottyback.sv
+++ b/rtl/dottyback.sv
@@ -414,6 +414,7 @@
 
   bank_xbar #(.LANES(LANES)) u_xbar (
     .clk        (clk),
+    .rst_n      (logic_rst_n),
     .chan_rdata (chan_rdata),
     .work_rdata (work_rdata),
     .a_source   (a_source),
