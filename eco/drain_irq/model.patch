--- a/model/rsb_model.sv
+++ b/model/rsb_model.sv
@@ -11,6 +11,10 @@
   localparam int DESCRIPTOR_LIMIT = 4;
   localparam int OUTPUT_FIFO_DEPTH = 20;
 
+  // register interface version, and a drain flag that the ports cannot predict
+  localparam int INTERFACE_VERSION = 2;
+  localparam int DRAIN_UNKNOWN = -1;
+
   // saturation events of rotation, window and overlap-add
   int rotation_saturations = 0;
   int window_saturations = 0;
@@ -227,6 +231,13 @@
     bit settle_from_port;
     int unsettled_number;
 
+    // Drain flag of IRQ_STATUS bit 4 + s (version 2). The flag is set when the
+    // idle condition rises, so it is known while the stream is enabled or
+    // certainly holds a symbol, and after a STATUS read has shown the stream idle.
+    // Between the disable and that read the rise may or may not have come.
+    int drain_state;
+    bit drain_armed;
+
     function new();
       foreach (coefficient[i]) begin
         coefficient[i] = 0;
@@ -269,6 +280,8 @@
       undecided_pushes = 0;
       settle_from_port = 1'b0;
       unsettled_number = -1;
+      drain_state = 0;
+      drain_armed = 1'b0;
     endfunction
 
     function void set_format(int size_log2, int words, int last_entry);
@@ -298,6 +311,11 @@
     endfunction
 
     function void enable();
+      // a stream enabled again before the testbench saw it idle may have risen
+      if (!enabled && drain_armed && drain_state == 0 && !certainly_busy()) begin
+        drain_state = DRAIN_UNKNOWN;
+      end
+      drain_armed = 1'b1;
       presented = 0;
       enabled = 1'b1;
       latch_pending = 1'b1;
@@ -407,6 +425,61 @@
       return head_beats >= size() / 4 - OUTPUT_FIFO_DEPTH - 1;
     endfunction
 
+    // The stream is not idle: it is enabled, or it still holds a symbol whose last
+    // emission read cannot have been made yet, or two whole symbols.
+    function bit certainly_busy();
+      int live;
+      if (enabled) begin
+        return 1'b1;
+      end
+      if (!track_descriptors) begin
+        return 1'b0;
+      end
+      live = 0;
+      foreach (descriptor_discarded[i]) begin
+        if (!descriptor_discarded[i]) begin
+          live++;
+        end
+      end
+      return live >= 2 || (live == 1 && !head_leaving());
+    endfunction
+
+    // expected drain flag, 0, 1 or DRAIN_UNKNOWN
+    function int drain_expected();
+      if (drain_state == 1) begin
+        return 1;
+      end
+      if (drain_armed && !certainly_busy()) begin
+        return DRAIN_UNKNOWN;
+      end
+      return drain_state;
+    endfunction
+
+    // STATUS showed the stream idle, so a rise since the enable has come
+    function void drain_idle_seen();
+      if (!enabled && drain_armed) begin
+        drain_state = 1;
+        drain_armed = 1'b0;
+      end
+    endfunction
+
+    // IRQ_STATUS written with the stream's drain bit set. A rise that may meet
+    // the clear leaves the flag unknown.
+    function void drain_cleared();
+      if (drain_armed && !certainly_busy()) begin
+        drain_state = DRAIN_UNKNOWN;
+        drain_armed = 1'b0;
+      end
+      else begin
+        drain_state = 0;
+      end
+    endfunction
+
+    // a read of the flag that agreed with drain_expected
+    function void drain_read(bit value);
+      drain_state = int'(value);
+    endfunction
+
     // keep one sample
     function void keep(bit [31:0] sample);
       int k;
