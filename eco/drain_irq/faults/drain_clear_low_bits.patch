deliberate test bug: IRQ_STATUS write bits 3:0 clear the drain flags instead of bits 7:4

--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -548,7 +548,7 @@
       drain_enable <= '0;
     end else begin
       idle_prev <= idle;
-      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | (idle & ~idle_prev);
+      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[3:0] : 4'b0)) | (idle & ~idle_prev);
       if (write_irq_enable) begin
         drain_enable <= core_wdata[7:4];
       end
