--- a/rtl/fru_egress.sv
+++ b/rtl/fru_egress.sv
@@ -46,7 +46,7 @@
 
   // CREDITS
   logic       credit_in;                 // port register
-  logic [7:0] credits;
+  logic [8:0] credits;                   // router buffers of up to 511 flits
   logic       send;
 
   always_ff @(posedge clk) begin
