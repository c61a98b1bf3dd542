deliberate test bug: a drain flag drives apb_irq whether or not its IRQ_ENABLE bit is set

--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -532,7 +532,7 @@
       if (write_irq_enable) begin
         irq_enable <= core_wdata[3:0];
       end
-      core_irq <= |(irq_status & irq_enable) || |(drain_status & drain_enable);
+      core_irq <= |(irq_status & irq_enable) || |drain_status;
     end
   end
 
