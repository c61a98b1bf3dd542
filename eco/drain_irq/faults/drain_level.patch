deliberate test bug: the drain flag is set on the idle level instead of its rise, so it is set again at once after a clear of an idle stream

--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -548,7 +548,7 @@
       drain_enable <= '0;
     end else begin
       idle_prev <= idle;
-      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | (idle & ~idle_prev);
+      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | idle;
       if (write_irq_enable) begin
         drain_enable <= core_wdata[7:4];
       end
