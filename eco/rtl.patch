--- a/rtl/slice/slice_copy_port.sv
+++ b/rtl/slice/slice_copy_port.sv
@@ -21,7 +21,7 @@
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       credit_in <= 1'b0;
-      credits <= 5'd16;
+      credits <= 5'd12;
     end else begin
       credit_in <= copy_credit;
       credits <= credits + {4'd0, credit_in} - {4'd0, issue};
