diff --git a/tb/lagan_mod_tb.sv b/tb/lagan_mod_tb.sv
index 257eabd..7c0aba9 100644
--- a/tb/lagan_mod_tb.sv
+++ b/tb/lagan_mod_tb.sv
@@ -131,6 +131,7 @@ module lagan_mod_tb;
   bit         symbol_was_late [SYMBOL_CAPACITY];
   bit         symbol_was_cut [SYMBOL_CAPACITY];
   int         symbol_result [SYMBOL_CAPACITY];
+  bit         symbol_muted [SYMBOL_CAPACITY];
 
   // clocked state
   longint cycle = 0;
@@ -200,6 +201,7 @@ module lagan_mod_tb;
   logic [RING_LENGTH-1:0] chain_value = '0;
   bit                        ring_busy = 1'b0;
   bit                        ring_actions_done = 1'b0;
+  bit                        mute_actions_done = 1'b0;
 
   logic [RING_LENGTH-1:0] status_chain = '0;
   int                        status_iteration = 0;
@@ -393,6 +395,7 @@ module lagan_mod_tb;
       symbol_was_late[s] = 1'b0;
       symbol_was_cut[s] = 1'b0;
       symbol_result[s] = -1;
+      symbol_muted[s] = 1'b0;
     end
     if (symbol_total == 0 || cell_total == 0 || set_total == 0) begin
       fail($sformatf("case %s is incomplete: %0d symbols, %0d cells, %0d sets", case_path, symbol_total, cell_total, set_total));
@@ -455,7 +458,7 @@ module lagan_mod_tb;
       start_after_cut = 1'b1;
       cut_close = cycle;
     end
-    if (symbol_result[symbol] == 7 && !symbol_zero[symbol]) begin
+    if (symbol_result[symbol] == 7 && !symbol_zero[symbol] && !symbol_muted[symbol]) begin
       count_zero++;
     end
     receive_active = 1'b0;
@@ -1103,11 +1106,101 @@ module lagan_mod_tb;
     end
     core_reset(0);
     rewind(segment_item(0, "symbols", 0, 0), segment_item(0, "symbols", 1, 0));
+    fork
+      mute_actions(segment_item(0, "symbols", 0, 0), segment_item(0, "symbols", 1, 0));
+    join_none
     run_segment(0, 1'b0);
+    while (!mute_actions_done) begin
+      wait_cycles(256);
+    end
     wait_cycles(3000);
     check_status("at the end");
   endtask
 
+  // the output mute (chain bit 44) in the second pass, whose symbols the first
+  // pass has already checked: symbol 0 leaves as it is, symbols 1 and 2 leave
+  // as zeros, and symbol 3 is the first after the bit is cleared. Each write
+  // must arrive between two strobes, because the mute takes effect with the
+  // set and not at a super frame start.
+  task automatic check_mute_bit(logic expected, string where);
+    read_status();
+    if (status_chain[44] !== expected) begin
+      fail($sformatf("%s: mute reads back as %b, written %b", where, status_chain[44], expected));
+    end
+  endtask
+
+  task automatic mute_actions(int first, int count);
+    logic [RING_LENGTH-1:0] written;
+    logic [RING_LENGTH-1:0] muted;
+    int strobes;
+    int zero_before;
+    longint latency;
+    longint muted_latency;
+    longint delay;
+
+    if (count < 4) begin
+      fail("the reset case needs four symbols for the mute");
+      mute_actions_done = 1'b1;
+      return;
+    end
+    written = chain_value;
+    if (written[44] !== 1'b0) begin
+      fail("the set of the reset case has mute set");
+    end
+    muted = written;
+    muted[44] = 1'b1;
+
+    // set while symbol 0 leaves
+    strobes = strobe_count;
+    while (strobe_count < strobes + 2) begin
+      wait_cycles(64);
+    end
+    strobes = strobe_count;
+    for (int s = first + 1; s <= first + 2; s++) begin
+      symbol_muted[s] = 1'b1;
+      symbol_allowed[s] = ZERO_RESULT;
+    end
+    write_set(muted);
+    check_mute_bit(1'b1, "after setting mute");
+    zero_before = int'(status_chain[11:6]);
+    if (strobe_count != strobes) begin
+      fail("the set with mute did not arrive before the next strobe");
+    end
+
+    // clear after the muted symbols
+    wait_received(first + 3);
+    check_status("after the muted symbols");
+    if (int'(status_chain[11:6]) != zero_before) begin
+      fail($sformatf("the zero-symbol count went from %0d to %0d with mute set", zero_before, status_chain[11:6]));
+    end
+    strobes = strobe_count;
+    write_set(written);
+    check_mute_bit(1'b0, "after clearing mute");
+    if (strobe_count != strobes) begin
+      fail("the set without mute did not arrive before the next strobe");
+    end
+
+    // start timing: a muted symbol leaves like a zero symbol, which reads no
+    // buffer and so starts a few cycles before a normal one. The muted symbols
+    // must start alike and within the start limit, symbol 3 as symbol 0.
+    wait_received(first + 4);
+    latency = symbol_start[first] - symbol_process[first + 1];
+    muted_latency = symbol_start[first + 1] - symbol_process[first + 2];
+    for (int s = first + 1; s <= first + 3; s++) begin
+      delay = symbol_start[s] - symbol_process[s + 1];
+      if (delay != (symbol_muted[s] ? muted_latency : latency) || delay > START_LIMIT) begin
+        fail($sformatf("symbol %0d started %0d cycles after its strobe, symbol %0d %0d cycles, symbol %0d %0d cycles",
+                       s, delay, first, latency, first + 1, muted_latency));
+      end
+      if (symbol_was_cut[s]) begin
+        fail($sformatf("symbol %0d was cut", s));
+      end
+    end
+    $display("mute: symbols %0d and %0d muted, started %0d cycles after their strobes, symbols %0d and %0d after %0d",
+             first + 1, first + 2, muted_latency, first, first + 3, latency);
+    mute_actions_done = 1'b1;
+  endtask
+
   task automatic ring_actions();
     logic [RING_LENGTH-1:0] seen;
     logic [RING_LENGTH-1:0] written;
