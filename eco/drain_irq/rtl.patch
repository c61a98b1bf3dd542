--- a/rtl/rsb_config.sv
+++ b/rtl/rsb_config.sv
@@ -313,6 +313,9 @@
   logic [STREAMS-1:0][15:0] overrun_total;
   logic [3:0]               irq_status;
   logic [3:0]               irq_enable;
+  logic [STREAMS-1:0]       idle_prev;
+  logic [STREAMS-1:0]       drain_status;
+  logic [STREAMS-1:0]       drain_enable;
 
   assign idle = ~stream_enable & ~busy;
 
@@ -410,16 +413,16 @@
   always_comb begin
     case (core_addr[3:2])
       2'd0: begin
-        global_word = {8'd1, 8'(BANKS), 8'(STREAMS), 8'(LANES)};
+        global_word = {8'd2, 8'(BANKS), 8'(STREAMS), 8'(LANES)};
       end
       2'd1: begin
         global_word = {24'b0, stream_enable, idle};
       end
       2'd2: begin
-        global_word = {28'b0, irq_status};
+        global_word = {24'b0, drain_status, irq_status};
       end
       default: begin
-        global_word = {28'b0, irq_enable};
+        global_word = {24'b0, drain_enable, irq_enable};
       end
     endcase
   end
@@ -529,7 +532,26 @@
       if (write_irq_enable) begin
         irq_enable <= core_wdata[3:0];
       end
-      core_irq <= |(irq_status & irq_enable);
+      core_irq <= |(irq_status & irq_enable) || |(drain_status & drain_enable);
+    end
+  end
+
+  // drain interrupt
+  // A drain flag is set in the cycle after its stream's idle condition rises.
+  // The stored idle value resets to 1, since every stream is idle in reset,
+  // so leaving reset sets no flag. A clear in the cycle of a set leaves the
+  // flag set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      idle_prev <= '1;
+      drain_status <= '0;
+      drain_enable <= '0;
+    end else begin
+      idle_prev <= idle;
+      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | (idle & ~idle_prev);
+      if (write_irq_enable) begin
+        drain_enable <= core_wdata[7:4];
+      end
     end
   end
 
