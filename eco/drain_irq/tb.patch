--- a/tb/pisces_rsb_tb.sv
+++ b/tb/pisces_rsb_tb.sv
@@ -136,6 +136,12 @@
   bit [31:0] ready_random = 32'h0F0F_1234;
   bit [31:0] stream_random [4] = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};
 
+  // random states at the end of start_up, taken back by a restart
+  bit [31:0] test_random_start;
+  bit [31:0] noise_random_start;
+  bit [31:0] ready_random_start;
+  bit [31:0] stream_random_start [4];
+
   // models and expected symbols
   rsb_stream model [4];
   rsb_symbol pending [4][$];
@@ -180,6 +186,7 @@
   int latency_count = 0;
   int core_reset_edges = 0;
   int core_release_edges = 100;
+  longint beats_moved = 0;
   real clk_rise_ns = -100.0;
   real pclk_rise_ns = -100.0;
 
@@ -191,6 +198,9 @@
   int apb_wait_states = 0;
   bit apb_aborted = 1'b0;
 
+  // IRQ_ENABLE as written (version 2: bits 7:0), held in the core
+  bit [31:0] irq_enable_expected = '0;
+
   // report helpers
   function automatic void fail(string message);
     failures++;
@@ -318,6 +328,9 @@
     while (near_rising_edge(clk_rise_ns, period_ns) || near_rising_edge(pclk_rise_ns, PCLK_PERIOD_NS)) begin
       #(EDGE_GUARD_NS);
     end
+    if (!level) begin
+      irq_enable_expected = '0;
+    end
     rst_n = level;
   endtask
 
@@ -644,6 +657,7 @@
 
     open_beats.push_back(fft_data);
     model[s].beat_moved();
+    beats_moved++;
     last_beat_cycle = cycle;
     open_last_cycle = cycle;
 
@@ -787,6 +801,57 @@
     apb_penable = 1'b0;
   endtask
 
+  // Version 2: the drain flags in IRQ_STATUS bits 7:4 and their enables. A STATUS
+  // read that shows a stream idle tells the model that its idle rise has come,
+  // every IRQ_STATUS read is held to the model's drain flags, and every IRQ_ENABLE
+  // read to the value written.
+  function automatic void note_register_read(bit [11:0] address, bit [31:0] data);
+    int wanted;
+    if (address == STATUS) begin
+      for (int s = 0; s < 4; s++) begin
+        if (data[4 + s] != model[s].enabled) begin
+          fail($sformatf("STATUS reads %08h, stream %0d enabled %b, expected %b", data, s, data[4 + s], model[s].enabled));
+        end
+        if (data[s] && model[s].certainly_busy()) begin
+          fail($sformatf("STATUS reads %08h, stream %0d idle while it still holds a symbol", data, s));
+        end
+        if (data[s]) begin
+          model[s].drain_idle_seen();
+        end
+      end
+    end
+    else if (address == IRQ_STATUS) begin
+      if (data[31:8] != 0) begin
+        fail($sformatf("IRQ_STATUS reads %08h, bits 31:8 must read 0", data));
+      end
+      for (int s = 0; s < 4; s++) begin
+        wanted = model[s].drain_expected();
+        if (wanted != DRAIN_UNKNOWN && int'(data[4 + s]) != wanted) begin
+          fail($sformatf("IRQ_STATUS reads %08h, drain flag of stream %0d is %b, expected %0d", data, s, data[4 + s], wanted));
+        end
+        model[s].drain_read(data[4 + s]);
+      end
+    end
+    else if (address == IRQ_ENABLE) begin
+      if (data != irq_enable_expected) begin
+        fail($sformatf("IRQ_ENABLE reads %08h, expected %08h", data, irq_enable_expected));
+      end
+    end
+  endfunction
+
+  function automatic void note_register_write(bit [11:0] address, bit [31:0] data);
+    if (address == IRQ_STATUS) begin
+      for (int s = 0; s < 4; s++) begin
+        if (data[4 + s]) begin
+          model[s].drain_cleared();
+        end
+      end
+    end
+    else if (address == IRQ_ENABLE) begin
+      irq_enable_expected = data & 32'h0000_00FF;
+    end
+  endfunction
+
   task automatic write_expect(bit [11:0] address, bit [31:0] data, bit expect_error);
     bit [31:0] read_data;
     bit error;
@@ -794,6 +859,9 @@
     if (error != expect_error) begin
       fail($sformatf("write of %08h to %03h: pslverr %b, expected %b", data, address, error, expect_error));
     end
+    if (!error) begin
+      note_register_write(address, data);
+    end
   endtask
 
   task automatic write_register(bit [11:0] address, bit [31:0] data);
@@ -806,6 +874,18 @@
     if (error) begin
       fail($sformatf("read of %03h: unexpected pslverr", address));
     end
+    else begin
+      note_register_read(address, data);
+    end
+  endtask
+
+  // IRQ_STATUS with the given overrun flags; the drain flags are held to the model
+  task automatic expect_irq_status(bit [3:0] overrun_flags, string name);
+    bit [31:0] value;
+    read_register(IRQ_STATUS, value);
+    if (value[3:0] != overrun_flags) begin
+      fail($sformatf("%s reads %08h, expected overrun flags %04b", name, value, overrun_flags));
+    end
   endtask
 
   task automatic read_expect(bit [11:0] address, bit [31:0] expected, string name);
@@ -1107,23 +1187,28 @@
     logic irq;
     bit [31:0] flags;
     bit [31:0] enables;
-    flags = '0;
+    bit [3:0] settled;
     for (int s = 0; s < 4; s++) begin
       read_expect(stream_register(s, OVERRUNS), 32'(model[s].overruns), $sformatf("OVERRUNS of stream %0d", s));
-      flags[s] = model[s].overruns > 0;
     end
-    read_expect(IRQ_STATUS, flags, "IRQ_STATUS");
+
+    // overrun flags from the model, drain flags as the model predicts or as read
+    read_register(IRQ_STATUS, flags);
+    for (int s = 0; s < 4; s++) begin
+      if (flags[s] != (model[s].overruns > 0)) begin
+        fail($sformatf("IRQ_STATUS reads %08h, overrun flag of stream %0d expected %b", flags, s, model[s].overruns > 0));
+      end
+      settled[s] = model[s].drain_expected() != DRAIN_UNKNOWN;
+    end
     read_register(IRQ_ENABLE, enables);
     sample_irq(irq);
-    if (irq !== |(flags & enables)) begin
+    if ((enables[7:4] & ~settled) == 0 && irq !== |(flags[7:0] & enables[7:0])) begin
       fail($sformatf("apb_irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", irq, flags, enables));
     end
   endtask
 
   // resets at the start
   task automatic start_up();
-    bit [31:0] value;
-
     rst_n = 1'b0;
     presetn = 1'b0;
     apb_psel = 1'b0;
@@ -1137,6 +1222,18 @@
     fft_ready = 1'b1;
     scan_en = 1'b0;
     scan_in = '0;
+    release_resets();
+
+    // keep the random states for a restart
+    test_random_start = test_random;
+    noise_random_start = noise_random;
+    ready_random_start = ready_random;
+    stream_random_start = stream_random;
+  endtask
+
+  // release both resets, APB first, and check the capability
+  task automatic release_resets();
+    bit [31:0] value;
 
     #(80.7);
     drive_apb_reset(1'b1);
@@ -1150,12 +1247,76 @@
     read_register(CAPABILITY, value);
     lanes = int'(value[7:0]);
     note($sformatf("CAPABILITY %08h: %0d lanes", value, lanes));
-    if (lanes != LANES || value[15:8] != 8'd4 || value[23:16] != 8'd16 || value[31:24] != 8'd1) begin
-      fail($sformatf("CAPABILITY reads %08h, expected %0d lanes, 4 streams, 16 banks, version 1", value, LANES));
+    if (lanes != LANES || value[15:8] != 8'd4 || value[23:16] != 8'd16 || value[31:24] != 8'(INTERFACE_VERSION)) begin
+      fail($sformatf("CAPABILITY reads %08h, expected %0d lanes, 4 streams, 16 banks, version %0d", value, LANES, INTERFACE_VERSION));
     end
     read_expect(STATUS, 32'h0000_000F, "STATUS after reset");
   endtask
 
+  // Start again from the state after start_up, so that one run can carry a second
+  // scenario. Both resets are pulsed with the checkers armed, and the models, the
+  // queues, the counters and the random states are set back. The models keep their
+  // coefficients, because the design keeps its coefficient memory through a reset.
+  task automatic restart(string scenario);
+    note($sformatf("restart for %s: rst_n and presetn low", scenario));
+
+    // quiet stimulus
+    stop_all_feeds();
+    ready_mode = READY_HELD;
+    ready_level = 1'b1;
+    wait_cycles(4);
+
+    // both resets low
+    apb_reset_seen = 1'b1;
+    drive_apb_reset(1'b0);
+    drive_core_reset(1'b0);
+    for (int s = 0; s < 4; s++) begin
+      model[s].reset();
+      model[s].track_descriptors = 1'b1;
+    end
+    rotation_saturations = 0;
+    window_saturations = 0;
+    overlap_saturations = 0;
+
+    // clear the bookkeeping
+    for (int s = 0; s < 4; s++) begin
+      pending[s].delete();
+      pending_cycle[s].delete();
+      sync_points[s].delete();
+      skip_mode[s] = 1'b0;
+      skipped[s] = 0;
+      first_skipped[s] = -1;
+      delivered[s] = 0;
+      feed_interval[s] = 1;
+      feed_jitter[s] = 0;
+      feed_wait[s] = 0;
+      data_mode[s] = DATA_FULL;
+      last_sample_cycle[s] = -10;
+      held_back[s] = 0;
+    end
+    ready_percent = 100;
+    pattern_step = 0;
+    open_active = 1'b0;
+    open_beats.delete();
+    last_beat_cycle = cycle;
+    longest_symbol_cycles = 0;
+    latency_worst = -1;
+    latency_count = 0;
+    beats_moved = 0;
+
+    release_resets();
+    apb_reset_seen = 1'b0;
+
+    // Take the random states back after a rising edge, away from the falling edge
+    // at which the drivers draw from them.
+    @(posedge clk);
+    test_random = test_random_start;
+    noise_random = noise_random_start;
+    ready_random = ready_random_start;
+    stream_random = stream_random_start;
+    note($sformatf("restart for %s: done", scenario));
+  endtask
+
   // sizing case at 122.88 Msps
   task automatic run_workload();
     int long_table[$];
@@ -2157,7 +2318,7 @@
 
     // normal traffic, then a long stall
     wait_completed(1, 2);
-    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS before the stall");
+    expect_irq_status(4'h0, "IRQ_STATUS before the stall");
     note("overrun: fft_ready low");
     ready_mode = READY_HELD;
     ready_level = 1'b0;
@@ -2191,14 +2352,14 @@
 
     // clear the flags and the counters
     write_register(IRQ_STATUS, 32'h1);
-    read_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing flag 0");
+    expect_irq_status(4'h2, "IRQ_STATUS after clearing flag 0");
     wait_cycles(40);
     sample_irq(irq);
     if (irq !== 1'b0) begin
       fail("overrun: apb_irq high after its flag was cleared");
     end
     write_register(IRQ_STATUS, 32'h2);
-    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing flag 1");
+    expect_irq_status(4'h0, "IRQ_STATUS after clearing flag 1");
     write_register(stream_register(0, OVERRUNS), 32'h0);
     read_expect(stream_register(0, OVERRUNS), 32'h0, "OVERRUNS of stream 0 after a write");
 
@@ -2239,7 +2400,7 @@
         read_expect(stream_register(s, OVERRUNS), 32'h0, $sformatf("OVERRUNS of stream %0d after the aligned completions", s));
       end
     end
-    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the aligned completions");
+    expect_irq_status(4'h0, "IRQ_STATUS after the aligned completions");
   endtask
 
   // full descriptor queue
@@ -2752,8 +2913,8 @@
     read_expect(stream_register(1, REGION), region_value(5, 3), "REGION with unlisted bits written");
     write_register(prefix_address(1, 31), 32'hFFFF_F800 | 32'h123);
     read_expect(prefix_address(1, 31), 32'h123, "prefix entry with unlisted bits written");
-    write_register(IRQ_ENABLE, 32'hFFFF_FFF0 | 32'h5);
-    read_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE with unlisted bits written");
+    write_register(IRQ_ENABLE, 32'hFFFF_FF00 | 32'h5A);
+    read_expect(IRQ_ENABLE, 32'h5A, "IRQ_ENABLE with unlisted bits written");
     write_register(IRQ_ENABLE, 32'h0);
     write_register(stream_register(2, CONTROL), 32'hFFFF_FFFE);
     read_expect(stream_register(2, CONTROL), 32'h0, "CONTROL with unlisted bits written");
@@ -2847,8 +3008,801 @@
     check_overrun_counts();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Drain interrupt, version 2 of the register interface
+  // ---------------------------------------------------------------------------
+
+  // apb_irq once the synchronizer has settled
+  task automatic check_irq(bit expected, string moment);
+    logic irq;
+    repeat (5) @(posedge pclk);
+    sample_irq(irq);
+    if (irq !== expected) begin
+      fail($sformatf("apb_irq is %b %s, expected %b", irq, moment, expected));
+    end
+  endtask
+
+  // IRQ_STATUS must read exactly this value
+  task automatic expect_flags(bit [7:0] flags, string moment);
+    bit [31:0] value;
+    read_register(IRQ_STATUS, value);
+    if (value != 32'(flags)) begin
+      fail($sformatf("IRQ_STATUS reads %08h %s, expected %08h", value, moment, flags));
+    end
+  endtask
+
+  task automatic expect_status_bits(int s, bit idle, bit enabled, string moment);
+    bit [31:0] value;
+    read_register(STATUS, value);
+    if (value[s] != idle || value[4 + s] != enabled) begin
+      fail($sformatf("STATUS reads %08h %s, stream %0d expected idle %b and enabled %b", value, moment, s, idle, enabled));
+    end
+  endtask
+
+  // Enable and disable a stream that receives nothing, so that its idle condition
+  // falls and rises again, and wait until STATUS shows it idle.
+  task automatic drain_pulse(int s);
+    enable_stream(s);
+    disable_stream(s);
+    wait_idle(s);
+  endtask
+
+  // Move exactly count beats at the port, then hold fft_ready low. The level for
+  // the next edge is taken at the falling edge, so it is changed after a rising one.
+  task automatic move_beats(int count);
+    longint target;
+    target = beats_moved + longint'(count);
+    ready_mode = READY_HELD;
+    @(posedge clk);
+    ready_level = 1'b1;
+    while (beats_moved < target) begin
+      @(posedge clk);
+    end
+    ready_level = 1'b0;
+  endtask
+
+  // One refused start: with W equal to the prefix every sync pushes at once, and a
+  // second sync on the next sample pushes in the cycle after a push.
+  task automatic refused_start(int s);
+    int overruns;
+    overruns = model[s].overruns;
+    if (!model[s].synchronized) begin
+      sync_points[s].push_back(point(-1, model[s].presented));
+    end
+    else if (model[s].receiving) begin
+      sync_points[s].push_back(point(model[s].started - 1, model[s].position));
+    end
+    else begin
+      sync_points[s].push_back(point(model[s].started, 0));
+    end
+    sync_points[s].push_back(point(model[s].started, 1));
+    start_feed(s, 2, 1, 0);
+    wait_feed(s);
+    wait_cycles(4);
+    if (model[s].overruns != overruns + 1 || sync_points[s].size() != 0) begin
+      fail($sformatf("test error: stream %0d did not take one refused start", s));
+    end
+  endtask
+
+  // disables of idle streams, the rising edge, write-1-to-clear of each bit, version 2
+  task automatic run_drain_idle();
+    bit [31:0] value;
+    int table_idle[$];
+
+    table_idle = '{32};
+    note("drain_idle: version 2, disables of idle streams and the rising edge of the idle condition");
+
+    read_register(CAPABILITY, value);
+    if (value[31:24] != 8'd2 || value[23:0] != {8'd16, 8'd4, 8'(LANES)}) begin
+      fail($sformatf("CAPABILITY reads %08h, expected version 2, 16 banks, 4 streams and %0d lanes", value, LANES));
+    end
+
+    // out of reset every stream is idle, and no flag is set
+    expect_flags(8'h00, "after the reset at the start");
+    read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the reset at the start");
+    wait_cycles(300);
+    expect_flags(8'h00, "300 cycles after the reset");
+
+    // a disable written to a stream that is already idle sets nothing
+    for (int s = 0; s < 4; s++) begin
+      disable_stream(s);
+    end
+    write_register(IRQ_ENABLE, 32'hF0);
+    for (int s = 0; s < 4; s++) begin
+      configure(s, 7, 0, table_idle, 8 * s, 8, next_random(test_random));
+      write_register(stream_register(s, OVERRUNS), 32'h0);
+    end
+    expect_flags(8'h00, "after disables and settings writes to idle streams");
+    check_irq(1'b0, "with every drain flag enabled and none set");
+
+    // each stream enabled and disabled once: its flag alone rises, once
+    for (int s = 0; s < 4; s++) begin
+      enable_stream(s);
+      expect_status_bits(s, 1'b0, 1'b1, $sformatf("with stream %0d enabled", s));
+      expect_flags(8'((1 << (4 + s)) - 16), $sformatf("with stream %0d enabled", s));
+      disable_stream(s);
+      wait_idle(s);
+      expect_flags(8'((2 << (4 + s)) - 16), $sformatf("after stream %0d was enabled and disabled", s));
+    end
+    check_irq(1'b1, "with four drain flags set and enabled");
+
+    // writes of 0 and of the overrun bits leave the drain flags, each bit clears its own
+    write_register(IRQ_STATUS, 32'h0);
+    write_register(IRQ_STATUS, 32'hFFFF_FF0F);
+    expect_flags(8'hF0, "after writes without drain bits");
+    for (int s = 3; s >= 0; s--) begin
+      write_register(IRQ_STATUS, 32'(1 << (4 + s)));
+      expect_flags(8'((1 << (4 + s)) - 16), $sformatf("after the drain flag of stream %0d was cleared", s));
+    end
+    check_irq(1'b0, "after every drain flag was cleared");
+
+    // the streams stay idle, which sets nothing, and a clear of clear flags sets nothing
+    wait_cycles(2000);
+    write_register(IRQ_STATUS, 32'hFF);
+    expect_flags(8'h00, "with the streams idle for 2,000 cycles after the clear");
+
+    // disables again of the idle streams
+    for (int s = 0; s < 4; s++) begin
+      disable_stream(s);
+      expect_flags(8'h00, $sformatf("after a disable of the idle stream %0d", s));
+    end
+
+    // enable written twice, then a disable: one rise
+    enable_stream(2);
+    write_register(stream_register(2, CONTROL), 32'h1);
+    disable_stream(2);
+    wait_idle(2);
+    disable_stream(2);
+    expect_flags(8'h40, "after stream 2 was enabled twice and disabled twice");
+    write_register(IRQ_STATUS, 32'h40);
+    wait_cycles(500);
+    expect_flags(8'h00, "500 cycles after the flag of the idle stream 2 was cleared");
+    check_irq(1'b0, "at the end");
+    write_register(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // A disable in the middle of a symbol while fft_ready holds three whole symbols.
+  // The flag must stay clear while a symbol is held and be set once the last beat
+  // has moved; in the release window of the last symbol either is allowed, but the
+  // flag and STATUS must agree.
+  task automatic run_drain_stall();
+    int table_stall[$];
+    bit [31:0] value;
+    bit [31:0] first_flags;
+    bit [31:0] status;
+    bit [31:0] second_flags;
+    logic irq;
+    int step;
+    int window_beats;
+    int seen_beat;
+
+    table_stall = '{40, 48};
+    note("drain_stall: stream 2 disabled in the body of its fourth symbol with three held behind fft_ready low");
+    configure(2, 7, 4, table_stall, 16, 8, next_random(test_random));
+    load_coefficients(2, COEFFICIENT_RANDOM, 1'b0);
+    write_register(IRQ_ENABLE, 32'h40);
+
+    ready_mode = READY_HELD;
+    ready_level = 1'b0;
+    enable_stream(2);
+    sync_points[2].push_back(point(-1, 0));
+    start_feed(2, 1000000, 2, 0);
+    wait_completed(2, 3);
+    wait_body(2, 16);
+
+    // disable while samples arrive, in the body of the fourth symbol
+    write_register(stream_register(2, CONTROL), 32'h0);
+    feed_left[2] = 0;
+    if (!model[2].receiving || model[2].body_position() < 0 || model[2].body_position() > 100) begin
+      fail("test error: the disable of stream 2 did not land in the body of a symbol");
+    end
+    model[2].disable_stream();
+    wait_cycles(60);
+    note($sformatf("drain_stall: stream 2 disabled with %0d symbols held and %0d descriptors", pending[2].size(),
+                   model[2].held_descriptors()));
+    if (pending[2].size() != 3) begin
+      fail($sformatf("test error: %0d symbols of stream 2 held, expected 3", pending[2].size()));
+    end
+    read_expect(stream_register(2, QUEUED), 32'(model[2].held_descriptors()), "QUEUED of the disabled stream 2");
+    expect_status_bits(2, 1'b0, 1'b0, "with three symbols held");
+    expect_flags(8'h00, "with three symbols held");
+    check_irq(1'b0, "with three symbols held");
+
+    // move the beats, eight at a time while two symbols are held, then one at a time
+    step = 0;
+    window_beats = -1;
+    seen_beat = -1;
+    while (pending[2].size() > 0) begin
+      move_beats(pending[2].size() > 1 ? 8 : 1);
+      step++;
+      wait_cycles(30);
+      read_register(IRQ_STATUS, first_flags);
+      read_register(STATUS, status);
+      read_register(IRQ_STATUS, second_flags);
+      sample_irq(irq);
+      if (model[2].certainly_busy()) begin
+        if (first_flags[6] || status[2] || second_flags[6] || irq !== 1'b0) begin
+          fail($sformatf("drain_stall: after %0d beats, with a symbol held, drain flag %b, idle %b, drain flag %b, apb_irq %b",
+                         beats_moved, first_flags[6], status[2], second_flags[6], irq));
+        end
+      end
+      else if (pending[2].size() > 0) begin
+        // release window of the last symbol
+        if (window_beats < 0) begin
+          window_beats = model[2].head_beats;
+        end
+        if ((first_flags[6] && !status[2]) || (status[2] && !second_flags[6])) begin
+          fail($sformatf("drain_stall: drain flag %b, STATUS idle %b, drain flag %b in that order disagree",
+                         first_flags[6], status[2], second_flags[6]));
+        end
+        if (second_flags[6] && seen_beat < 0) begin
+          seen_beat = model[2].head_beats;
+        end
+        if (irq !== logic'(second_flags[6])) begin
+          fail($sformatf("drain_stall: apb_irq %b with the enabled drain flag %b and fft_ready low", irq, second_flags[6]));
+        end
+      end
+    end
+
+    // the last beat has left: idle, flag set, apb_irq high
+    read_register(IRQ_STATUS, value);
+    if (value[7:0] != 8'h40) begin
+      fail($sformatf("drain_stall: IRQ_STATUS reads %08h right after the last beat, expected 00000040", value));
+    end
+    expect_status_bits(2, 1'b1, 1'b0, "after the last beat");
+    check_irq(1'b1, "after the last beat of the disabled stream");
+    note($sformatf("drain_stall: release window from beat %0d of 32 of the last symbol, drain flag first seen after beat %0d",
+                   window_beats, seen_beat < 0 ? 32 : seen_beat));
+    read_expect(stream_register(2, QUEUED), 32'h0, "QUEUED after the last beat");
+
+    // cleared, and it stays clear while the stream stays idle
+    write_register(IRQ_STATUS, 32'h40);
+    check_irq(1'b0, "after the drain flag was cleared");
+    wait_cycles(1000);
+    expect_flags(8'h00, "1,000 cycles after the clear, the stream idle");
+
+    // disabled and enabled again while a symbol is held: never idle, no flag
+    note("drain_stall: stream 2 disabled and enabled again with a symbol held, then disabled once it is empty");
+    ready_level = 1'b0;
+    enable_stream(2);
+    sync_points[2].push_back(point(-1, 0));
+    start_feed(2, symbol_samples(2, 0, 1), 1, 0);
+    wait_feed(2);
+    wait_cycles(40);
+    disable_stream(2);
+    expect_status_bits(2, 1'b0, 1'b0, "disabled with a symbol held");
+    enable_stream(2);
+    expect_status_bits(2, 1'b0, 1'b1, "enabled again with a symbol held");
+    ready_level = 1'b1;
+    wait_drained();
+    expect_flags(8'h00, "after the held symbol left the enabled stream");
+    check_irq(1'b0, "after the held symbol left the enabled stream");
+
+    // disabled with nothing held: the rise comes with the disable
+    disable_stream(2);
+    expect_flags(8'h40, "after the disable of the empty stream 2");
+    expect_status_bits(2, 1'b1, 1'b0, "after the disable of the empty stream 2");
+    check_irq(1'b1, "after the disable of the empty stream 2");
+    write_register(IRQ_STATUS, 32'h40);
+    expect_flags(8'h00, "at the end");
+    if (delivered[2] != 4) begin
+      fail($sformatf("drain_stall: stream 2 emitted %0d symbols, expected 4", delivered[2]));
+    end
+  endtask
+
+  // IRQ_ENABLE bits 7:4 and apb_irq, with overrun and drain flags together
+  task automatic run_drain_irq();
+    int table_push[$];
+    bit [7:0] patterns[$];
+    bit [7:0] bit_drain;
+
+    table_push = '{16};
+    note("drain_irq: IRQ_ENABLE bits 7:4 and apb_irq");
+    patterns = '{8'hF0, 8'h5A, 8'hA5, 8'h0F, 8'hFF, 8'h00};
+    foreach (patterns[p]) begin
+      write_register(IRQ_ENABLE, 32'hFFFF_FF00 | 32'(patterns[p]));
+      read_expect(IRQ_ENABLE, 32'(patterns[p]), "IRQ_ENABLE with unlisted bits written");
+    end
+
+    // each drain flag alone against every enable
+    for (int s = 0; s < 4; s++) begin
+      bit_drain = 8'(1 << (4 + s));
+      drain_pulse(s);
+      expect_flags(bit_drain, $sformatf("after stream %0d drained", s));
+      check_irq(1'b0, $sformatf("with the drain flag of stream %0d set and IRQ_ENABLE 0", s));
+      write_register(IRQ_ENABLE, 32'(1 << s));
+      check_irq(1'b0, $sformatf("with the drain flag of stream %0d set and only its overrun flag enabled", s));
+      write_register(IRQ_ENABLE, 32'(8'hFF & ~bit_drain));
+      check_irq(1'b0, $sformatf("with the drain flag of stream %0d set and every other flag enabled", s));
+      write_register(IRQ_ENABLE, 32'(bit_drain));
+      check_irq(1'b1, $sformatf("with the drain flag of stream %0d set and enabled", s));
+      write_register(IRQ_STATUS, 32'(8'hFF & ~bit_drain));
+      expect_flags(bit_drain, $sformatf("after a clear of every other flag than stream %0d's drain flag", s));
+      check_irq(1'b1, $sformatf("after a clear of the other flags, stream %0d", s));
+      write_register(IRQ_ENABLE, 32'h0);
+      check_irq(1'b0, $sformatf("after the drain enable of stream %0d was cleared", s));
+      write_register(IRQ_ENABLE, 32'(bit_drain));
+      check_irq(1'b1, $sformatf("after the drain enable of stream %0d was set again", s));
+      write_register(IRQ_STATUS, 32'(bit_drain));
+      expect_flags(8'h00, $sformatf("after the drain flag of stream %0d was cleared", s));
+      check_irq(1'b0, $sformatf("after the drain flag of stream %0d was cleared", s));
+    end
+
+    // all four at once
+    for (int s = 0; s < 4; s++) begin
+      drain_pulse(s);
+    end
+    expect_flags(8'hF0, "after all four streams drained");
+    write_register(IRQ_ENABLE, 32'h0F);
+    check_irq(1'b0, "with four drain flags set and only the overrun flags enabled");
+    write_register(IRQ_ENABLE, 32'hF0);
+    check_irq(1'b1, "with four drain flags set and enabled");
+    write_register(IRQ_STATUS, 32'h70);
+    check_irq(1'b1, "with the drain flag of stream 3 left");
+    write_register(IRQ_STATUS, 32'h80);
+    expect_flags(8'h00, "after the four drain flags were cleared");
+    check_irq(1'b0, "after the four drain flags were cleared");
+
+    // an overrun flag and a drain flag together
+    note("drain_irq: overrun flag of stream 3 and drain flag of stream 0 together");
+    configure(3, 7, 4, table_push, 24, 8, next_random(test_random));
+    enable_stream(3);
+    refused_start(3);
+    drain_pulse(0);
+    expect_flags(8'h18, "with the overrun flag of stream 3 and the drain flag of stream 0");
+    write_register(IRQ_ENABLE, 32'h08);
+    check_irq(1'b1, "with the overrun flag enabled");
+    write_register(IRQ_ENABLE, 32'h10);
+    check_irq(1'b1, "with the drain flag enabled");
+    write_register(IRQ_ENABLE, 32'hE7);
+    check_irq(1'b0, "with every flag but the two set ones enabled");
+    write_register(IRQ_ENABLE, 32'h18);
+    check_irq(1'b1, "with both flags enabled");
+    write_register(IRQ_STATUS, 32'h08);
+    expect_flags(8'h10, "after the overrun flag was cleared");
+    check_irq(1'b1, "with the drain flag left");
+    write_register(IRQ_STATUS, 32'h10);
+    expect_flags(8'h00, "after both flags were cleared");
+    check_irq(1'b0, "after both flags were cleared");
+
+    // the other order, and both cleared in one write
+    refused_start(3);
+    drain_pulse(0);
+    expect_flags(8'h18, "with both flags set again");
+    check_irq(1'b1, "with both flags set again");
+    write_register(IRQ_STATUS, 32'h10);
+    expect_flags(8'h08, "after the drain flag was cleared");
+    check_irq(1'b1, "with the overrun flag left");
+    write_register(IRQ_STATUS, 32'h08);
+    check_irq(1'b0, "after the overrun flag was cleared too");
+    refused_start(3);
+    drain_pulse(0);
+    write_register(IRQ_ENABLE, 32'h10);
+    write_register(IRQ_STATUS, 32'h10);
+    check_irq(1'b0, "with the overrun flag set but not enabled and the drain flag cleared");
+    drain_pulse(0);
+    check_irq(1'b1, "with the drain flag set again");
+    write_register(IRQ_STATUS, 32'h18);
+    expect_flags(8'h00, "after both flags were cleared in one write");
+    check_irq(1'b0, "after both flags were cleared in one write");
+    write_register(IRQ_ENABLE, 32'h0);
+    read_expect(stream_register(3, OVERRUNS), 32'(model[3].overruns), "OVERRUNS of stream 3");
+  endtask
+
+  // each reset alone in mid-traffic
+  task automatic run_drain_reset();
+    bit [31:0] value;
+    bit [31:0] read_data;
+    bit error;
+    int table_hold[$];
+
+    table_hold = '{40};
+    note("drain_reset: core reset alone with drain flags and enables set and streams running");
+    for (int s = 0; s < 3; s++) begin
+      load_coefficients(s, COEFFICIENT_RANDOM, 1'b0);
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    start_reset_traffic(1'b0);
+    configure(3, 7, 0, table_hold, 24, 8, next_random(test_random));
+    write_register(IRQ_ENABLE, 32'hFF);
+    drain_pulse(3);
+    wait_position(0, 2, 100);
+    wait_completed(1, 3);
+    read_register(IRQ_STATUS, value);
+    if (value[7:4] != 4'h8) begin
+      fail($sformatf("drain_reset: IRQ_STATUS reads %08h before the core reset, expected the drain flag of stream 3", value));
+    end
+    check_irq(1'b1, "before the core reset");
+
+    // stream 1 disabled just before the reset, its symbols still leaving
+    feed_left[1] = 0;
+    @(posedge clk);
+    disable_stream(1);
+
+    note("drain_reset: rst_n low");
+    #(0.31);
+    drive_core_reset(1'b0);
+    for (int s = 0; s < 4; s++) begin
+      model[s].reset();
+      sync_points[s].delete();
+    end
+    feed_left[0] = 0;
+    repeat (4) @(posedge pclk);
+    access_in_core_reset(1'b0, IRQ_STATUS, 32'h0);
+    access_in_core_reset(1'b1, IRQ_ENABLE, 32'hFF);
+    access_in_core_reset(1'b1, IRQ_STATUS, 32'hFF);
+    #(2.3);
+    drive_core_reset(1'b1);
+    note("drain_reset: rst_n high");
+
+    // first access after the copy of the reset falls
+    repeat (2) @(posedge pclk);
+    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS read in the first cycle after the core reset");
+    read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
+    read_expect(STATUS, 32'h0000_000F, "STATUS after the core reset");
+    check_irq(1'b0, "after the core reset");
+    wait_cycles(1000);
+    expect_flags(8'h00, "1,000 cycles after the core reset, every stream idle since");
+
+    // the flags work again after the reset
+    write_register(IRQ_ENABLE, 32'h80);
+    configure(3, 7, 0, table_hold, 24, 8, next_random(test_random));
+    drain_pulse(3);
+    expect_flags(8'h80, "after stream 3 drained after the core reset");
+    check_irq(1'b1, "after stream 3 drained after the core reset");
+
+    // APB reset alone: stream 2 holds a symbol and drains while presetn is low
+    note("drain_reset: APB reset alone with a drain flag set and another rising inside the reset");
+    write_register(IRQ_ENABLE, 32'hC8);
+    expect_flags(8'h80, "before the APB reset");
+    check_irq(1'b1, "before the APB reset");
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    start_reset_traffic(1'b0);
+    configure(2, 7, 4, table_hold, 16, 8, next_random(test_random));
+    enable_stream(2);
+    sync_points[2].push_back(point(-1, 0));
+    wait_completed(0, 1);
+    start_feed(2, symbol_samples(2, 0, 1), 1, 0);
+    wait_feed(2);
+
+    // fft_ready low for a short while, so that the disabled stream 2 still holds its symbol
+    ready_mode = READY_HELD;
+    ready_level = 1'b0;
+    wait_cycles(2);
+    if (pending[2].size() != 1) begin
+      fail("test error: the symbol of stream 2 is not held");
+    end
+    disable_stream(2);
+    drive_apb_reset(1'b0);
+    apb_reset_seen = 1'b1;
+    repeat (2) @(posedge pclk);
+    if (pending[2].size() != 1) begin
+      fail("test error: the symbol of stream 2 left before presetn fell");
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    while (pending[2].size() > 0) begin
+      @(posedge clk);
+    end
+    wait_cycles(60);
+    #(3.9);
+    drive_apb_reset(1'b1);
+    note("drain_reset: presetn high, stream 2 drained while it was low");
+
+    // first cycle after the domain leaves reset
+    @(posedge pclk);
+    apb_access(1'b0, IRQ_STATUS, 32'h0, read_data, error);
+    if (error || read_data != 32'h0000_00C0) begin
+      fail($sformatf("drain_reset: IRQ_STATUS reads %08h with pslverr %b right after the APB reset, expected 000000c0",
+                     read_data, error));
+    end
+    if (apb_wait_states < 2) begin
+      fail($sformatf("drain_reset: first access completed after %0d wait states, within the reset window", apb_wait_states));
+    end
+    model[2].drain_idle_seen();
+    read_expect(IRQ_ENABLE, 32'hC8, "IRQ_ENABLE after the APB reset");
+    expect_status_bits(2, 1'b1, 1'b0, "after the APB reset");
+    check_irq(1'b1, "after the APB reset");
+    write_register(IRQ_STATUS, 32'h80);
+    expect_flags(8'h40, "after the drain flag of stream 3 was cleared");
+    check_irq(1'b1, "with the drain flag of stream 2 left");
+    write_register(IRQ_STATUS, 32'h40);
+    check_irq(1'b0, "after both drain flags were cleared");
+
+    // a two-cycle presetn pulse with a write-1-to-clear waiting for the core
+    drain_pulse(3);
+    check_irq(1'b1, "before the two-cycle APB reset");
+    fork
+      apb_access(1'b1, IRQ_STATUS, 32'h80, read_data, error);
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #(3.7);
+        drive_apb_reset(1'b0);
+        repeat (2) @(posedge pclk);
+        #(3.7);
+        drive_apb_reset(1'b1);
+      end
+    join
+    if (!apb_aborted) begin
+      fail("drain_reset: the clear completed before the two-cycle presetn pulse, the case was not reached");
+    end
+    @(posedge pclk);
+    model[3].drain_state = DRAIN_UNKNOWN;
+    read_register(IRQ_STATUS, value);
+    note($sformatf("drain_reset: a clear cut by a two-cycle presetn pulse left IRQ_STATUS at %08h", value));
+    if (value[7:0] != 8'h80 && value[7:0] != 8'h00) begin
+      fail($sformatf("drain_reset: IRQ_STATUS reads %08h after a cut clear, expected all or nothing", value));
+    end
+    read_expect(IRQ_ENABLE, 32'hC8, "IRQ_ENABLE after the two-cycle APB reset");
+    check_irq(value[7], "after the two-cycle APB reset");
+
+    // streams 0 and 1 keep running through both
+    stop_all_feeds();
+    ready_mode = READY_HELD;
+    ready_level = 1'b1;
+    wait_drained();
+    if (delivered[2] != 1) begin
+      fail($sformatf("drain_reset: stream 2 emitted %0d symbols, expected 1", delivered[2]));
+    end
+    write_register(IRQ_STATUS, 32'hFF);
+    write_register(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // A set and a write-1-to-clear of one flag in the same core cycle
+  // ---------------------------------------------------------------------------
+  // The ports cannot show the core cycle in which an access is carried out, so the
+  // run measures it against the overrun flags, which the specification gives the
+  // same rule and the same access path. Each trial launches one IRQ_STATUS access
+  // from a pclk edge at the same phase of clk, so that the access meets the core in
+  // the same cycle every time, and makes the flag's set event k clk edges after
+  // that pclk edge. A read returns 1 while the set came early enough for it, and a
+  // write-1-to-clear leaves the flag set once the set is late enough. Over k, each
+  // gives one step. The distance between the two steps depends only on how the
+  // flag register orders a set against a clear and on how the read samples it, so
+  // it must be the same for a drain flag and an overrun flag. A clear that wins
+  // over a set in the same cycle moves the drain flag's write step by one.
+
+  localparam int COLLISION_LEAD = 6;
+  localparam int COLLISION_COARSE = 8;
+  localparam int COLLISION_FIRST = 3;
+  localparam int COLLISION_DRAIN = 1;
+  localparam int COLLISION_OVERRUN = 3;
+
+  // clk phase of a pclk edge, as a fraction of the period after the last clk rise
+  function automatic real clk_phase();
+    return ($realtime - clk_rise_ns) / period_ns;
+  endfunction
+
+  // set up the flag's set event: a disabled stream holding one symbol behind
+  // fft_ready low for a drain flag, a stream at rest for an overrun flag
+  task automatic collision_prepare(bit drain);
+    if (drain) begin
+      ready_mode = READY_HELD;
+      ready_level = 1'b0;
+      enable_stream(COLLISION_DRAIN);
+      sync_points[COLLISION_DRAIN].push_back(point(-1, 0));
+      start_feed(COLLISION_DRAIN, symbol_samples(COLLISION_DRAIN, 0, 1), 1, 0);
+      wait_feed(COLLISION_DRAIN);
+      wait_cycles(80);
+      disable_stream(COLLISION_DRAIN);
+      write_register(IRQ_STATUS, 32'(1 << (4 + COLLISION_DRAIN)));
+      wait_cycles(100);
+    end
+    else begin
+      write_register(IRQ_STATUS, 32'(1 << COLLISION_OVERRUN));
+      if (!model[COLLISION_OVERRUN].synchronized) begin
+        sync_points[COLLISION_OVERRUN].push_back(point(-1, model[COLLISION_OVERRUN].presented));
+      end
+      else if (model[COLLISION_OVERRUN].receiving) begin
+        sync_points[COLLISION_OVERRUN].push_back(point(model[COLLISION_OVERRUN].started - 1, model[COLLISION_OVERRUN].position));
+      end
+      else begin
+        sync_points[COLLISION_OVERRUN].push_back(point(model[COLLISION_OVERRUN].started, 0));
+      end
+      sync_points[COLLISION_OVERRUN].push_back(point(model[COLLISION_OVERRUN].started, 1));
+    end
+  endtask
+
+  // One trial. Returns 1 when the set event came after the access: the read returns
+  // 0, or the flag survives the write-1-to-clear.
+  task automatic collision_trial(bit drain, bit write, int k, output bit late);
+    longint reference;
+    bit [31:0] read_data;
+    bit [31:0] value;
+    bit error;
+    int flag_bit;
+    int overruns;
+
+    flag_bit = drain ? 4 + COLLISION_DRAIN : COLLISION_OVERRUN;
+    overruns = model[COLLISION_OVERRUN].overruns;
+    collision_prepare(drain);
+
+    // A pclk edge in the first half of a clk period, at least 0.08 of a period from
+    // either clk edge. The pclk edges that follow fall alternately near this phase
+    // and half a period later, drifting by less than 0.001 of a period an edge, so
+    // none of the trial's edges comes near a clk edge and every trial counts the
+    // same clk edges from this one.
+    forever begin
+      @(posedge pclk);
+      if (clk_phase() > 0.08 && clk_phase() < 0.42) begin
+        break;
+      end
+    end
+    reference = cycle;
+    fork
+      begin
+        repeat (COLLISION_LEAD - 1) @(posedge pclk);
+        apb_access(write, IRQ_STATUS, write ? 32'(1 << flag_bit) : 32'h0, read_data, error);
+        if (error) begin
+          fail($sformatf("drain_collision: IRQ_STATUS %s with pslverr", write ? "write" : "read"));
+        end
+      end
+      begin
+        // The event is timed from the middle of a clk cycle: the level of fft_ready
+        // and the samples are driven at the falling edge for the next rising one.
+        forever begin
+          @(posedge clk);
+          #(period_ns / 4.0);
+          if (cycle >= reference + longint'(k) - (drain ? 1 : 2)) begin
+            break;
+          end
+        end
+        if (drain) begin
+          ready_level = 1'b1;
+        end
+        else begin
+          start_feed(COLLISION_OVERRUN, 2, 1, 0);
+        end
+      end
+    join
+
+    // the outcome, once the event has certainly come
+    if (drain) begin
+      while (pending[COLLISION_DRAIN].size() > 0) begin
+        @(posedge clk);
+      end
+    end
+    else begin
+      wait_feed(COLLISION_OVERRUN);
+    end
+    wait_cycles(40);
+    if (!drain && (model[COLLISION_OVERRUN].overruns != overruns + 1 || sync_points[COLLISION_OVERRUN].size() != 0)) begin
+      fail("test error: the overrun trial did not make one refused start");
+    end
+    if (write) begin
+      note_register_write(IRQ_STATUS, 32'(1 << flag_bit));
+      read_register(IRQ_STATUS, value);
+      late = value[flag_bit];
+    end
+    else begin
+      late = !read_data[flag_bit];
+      read_register(IRQ_STATUS, value);
+      if (!value[flag_bit]) begin
+        fail($sformatf("drain_collision: flag bit %0d clear after its set event", flag_bit));
+      end
+    end
+    if (drain) begin
+      expect_status_bits(COLLISION_DRAIN, 1'b1, 1'b0, "after a trial");
+    end
+  endtask
+
+  // Sweep k coarsely, then by single cycles around the step. Every outcome must fit
+  // one step from early to late; returns the first late k.
+  task automatic collision_sweep(bit drain, bit write, output int first_late);
+    string name;
+    bit outcome [int];
+    int coarse_step;
+    int low;
+    int high;
+    int last_early;
+    bit late;
+    string flag_name;
+    string access_name;
+
+    flag_name = drain ? "drain" : "overrun";
+    access_name = write ? "write-1-to-clear" : "read";
+    name = {flag_name, " flag, ", access_name};
+    coarse_step = -1;
+    for (int k = COLLISION_FIRST; k <= COLLISION_FIRST + 20 * COLLISION_COARSE; k += COLLISION_COARSE) begin
+      collision_trial(drain, write, k, late);
+      outcome[k] = late;
+      if (late && coarse_step < 0) begin
+        coarse_step = k;
+      end
+    end
+    if (coarse_step <= COLLISION_FIRST) begin
+      fail($sformatf("drain_collision: %s, %s over the whole sweep, the collision was not reached", name,
+                     coarse_step < 0 ? "no late outcome" : "no early outcome"));
+      first_late = 0;
+      return;
+    end
+    low = coarse_step - COLLISION_COARSE - 3;
+    high = coarse_step + 3;
+    for (int k = low; k <= high; k++) begin
+      if (!outcome.exists(k)) begin
+        collision_trial(drain, write, k, late);
+        outcome[k] = late;
+      end
+    end
+
+    // one step, early before it and late from it on
+    first_late = -1;
+    last_early = -1;
+    foreach (outcome[k]) begin
+      if (outcome[k] && first_late < 0) begin
+        first_late = k;
+      end
+      if (!outcome[k]) begin
+        last_early = k;
+      end
+    end
+    if (last_early > first_late) begin
+      fail($sformatf("drain_collision: %s, outcomes do not form one step, early at %0d after late at %0d", name, last_early, first_late));
+    end
+    if (first_late != last_early + 1) begin
+      fail($sformatf("test error: %s, the step between %0d and %0d was not resolved", name, last_early, first_late));
+    end
+    note($sformatf("drain_collision: %s, %0d trials, set event late from %0d clk edges after the launch edge",
+                   name, outcome.num(), first_late));
+  endtask
+
+  task automatic run_drain_collision();
+    int table_drain[$];
+    int table_push[$];
+    int drain_read;
+    int drain_write;
+    int overrun_read;
+    int overrun_write;
+
+    table_drain = '{16};
+    table_push = '{16};
+    note("drain_collision: a drain flag and an overrun flag set in the cycle of a write-1-to-clear");
+    configure(COLLISION_DRAIN, 7, 0, table_drain, 0, 8, next_random(test_random));
+    configure(COLLISION_OVERRUN, 7, 4, table_push, 16, 8, next_random(test_random));
+    enable_stream(COLLISION_OVERRUN);
+    write_register(IRQ_ENABLE, 32'(1 << (4 + COLLISION_DRAIN)) | 32'(1 << COLLISION_OVERRUN));
+
+    collision_sweep(1'b1, 1'b0, drain_read);
+    collision_sweep(1'b1, 1'b1, drain_write);
+    collision_sweep(1'b0, 1'b0, overrun_read);
+    collision_sweep(1'b0, 1'b1, overrun_write);
+    note($sformatf("drain_collision: write step minus read step, drain flag %0d, overrun flag %0d",
+                   drain_write - drain_read, overrun_write - overrun_read));
+    if (drain_write - drain_read != overrun_write - overrun_read) begin
+      fail($sformatf("drain_collision: a set and a clear in one cycle end differently for the drain flag (steps %0d and %0d) and the overrun flag (steps %0d and %0d)",
+                     drain_read, drain_write, overrun_read, overrun_write));
+    end
+    write_register(IRQ_STATUS, 32'hFF);
+    write_register(IRQ_ENABLE, 32'h0);
+    read_expect(stream_register(COLLISION_OVERRUN, OVERRUNS), 32'(model[COLLISION_OVERRUN].overruns), "OVERRUNS of the overrun stream");
+  endtask
+
+  // drain scenario that a run carries after its own
+  function automatic string drain_scenario(string name);
+    case (name)
+      "latency": return "drain_idle";
+      "reset_apb": return "drain_reset";
+      "fcw_step": return "drain_irq";
+      "busy_writes": return "drain_collision";
+      "phases": return "drain_stall";
+      default: return "";
+    endcase
+  endfunction
+
+  // final checks of one scenario
+  task automatic scenario_done(string name);
+    final_checks();
+    note($sformatf("%s done: %0d, %0d, %0d and %0d symbols checked", name,
+                   delivered[0], delivered[1], delivered[2], delivered[3]));
+  endtask
+
   initial begin : main
     real limit;
+    string drain_name;
 
     for (int s = 0; s < 4; s++) begin
       model[s] = new();
@@ -2869,16 +3823,16 @@
 
     case (test_name)
       "workload": limit = 160000.0;
-      "latency": limit = 30000.0;
+      "latency": limit = 60000.0;
       "ready_random": limit = 80000.0;
       "reset_core": limit = 60000.0;
-      "reset_apb": limit = 40000.0;
+      "reset_apb": limit = 90000.0;
       "sync_discard": limit = 120000.0;
       "overrun": limit = 80000.0;
       "desc_full": limit = 80000.0;
-      "fcw_step": limit = 40000.0;
-      "busy_writes": limit = 50000.0;
-      "phases": limit = 40000.0;
+      "fcw_step": limit = 70000.0;
+      "busy_writes": limit = 250000.0;
+      "phases": limit = 80000.0;
       "formats": limit = 150000.0;
       default: limit = 1000.0;
     endcase
@@ -2902,10 +3856,21 @@
       "formats": run_formats();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    scenario_done(test_name);
 
-    final_checks();
-    note($sformatf("run %s done: %0d, %0d, %0d and %0d symbols checked", test_name,
-                   delivered[0], delivered[1], delivered[2], delivered[3]));
+    // the run's drain scenario from a fresh start
+    drain_name = drain_scenario(test_name);
+    if (drain_name != "") begin
+      restart(drain_name);
+      case (drain_name)
+        "drain_idle": run_drain_idle();
+        "drain_stall": run_drain_stall();
+        "drain_collision": run_drain_collision();
+        "drain_irq": run_drain_irq();
+        "drain_reset": run_drain_reset();
+      endcase
+      scenario_done(drain_name);
+    end
     finish_run();
   end
 
