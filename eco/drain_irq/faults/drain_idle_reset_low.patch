deliberate test bug: the stored idle value resets to 0, so leaving a core reset sets every drain flag

--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -543,7 +543,7 @@
   // flag set.
   always_ff @(posedge clk) begin
     if (rst) begin
-      idle_prev <= '1;
+      idle_prev <= '0;
       drain_status <= '0;
       drain_enable <= '0;
     end else begin
