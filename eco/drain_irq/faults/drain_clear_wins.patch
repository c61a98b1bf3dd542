deliberate test bug: a write-1-to-clear of a drain flag wins over its set in the same cycle

--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -548,7 +548,7 @@
       drain_enable <= '0;
     end else begin
       idle_prev <= idle;
-      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | (idle & ~idle_prev);
+      drain_status <= (drain_status | (idle & ~idle_prev)) & ~(write_irq_status ? core_wdata[7:4] : 4'b0);
       if (write_irq_enable) begin
         drain_enable <= core_wdata[7:4];
       end
