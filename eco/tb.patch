diff --git a/tb/lagan_mod_tb.sv b/tb/lagan_mod_tb.sv
index 257eabd..71fc23d 100644
--- a/tb/lagan_mod_tb.sv
+++ b/tb/lagan_mod_tb.sv
@@ -1089,6 +1089,46 @@ module lagan_mod_tb;
     check_status("at the end");
   endtask
 
+  // the ECO's floor_enable (chain bit 43): the set of every segment has it
+  // set, and the output is checked from the first symbol. The chain is read
+  // back once after the release, with the coder held so that the first-strobe
+  // cell is still to come, and once more after the bit is cleared at the end.
+  // underrun_hold holds the coder because follow_updates sets cell_hold.
+  task automatic check_floor_bit(logic expected, string where);
+    read_status();
+    if (status_chain[43] !== expected) begin
+      fail($sformatf("%s: floor_enable reads back as %b, written %b", where, status_chain[43], expected));
+    end
+  endtask
+
+  task automatic run_floor();
+    int segments;
+    logic [RING_LENGTH-1:0] cleared;
+    segments = key_item("segments", 0, 1);
+    for (int segment = 0; segment < segments; segment++) begin
+      if (set_memory[segment_item(segment, "ring", 0, 0)][43] !== 1'b1) begin
+        fail($sformatf("the set of segment %0d has floor_enable clear", segment));
+      end
+    end
+    underrun_hold = 0;
+    startup();
+    check_floor_bit(1'b1, "after the first write");
+    underrun_hold = CELL_CAPACITY;
+    for (int segment = 0; segment < segments; segment++) begin
+      run_segment(segment, segment + 1 < segments);
+      if (segment + 1 < segments) begin
+        core_reset(segment + 1);
+      end
+    end
+    wait_cycles(3000);
+    check_status("at the end");
+    cleared = chain_value;
+    cleared[43] = 1'b0;
+    write_set(cleared);
+    check_floor_bit(1'b0, "after clearing it");
+    check_status("after clearing floor_enable");
+  endtask
+
   // ring and core resets in traffic: the case runs on the ring's reset values,
   // so a ring reset leaves the output as it was; after the core reset the cells
   // start again from line 0 and the output again from the first symbol
@@ -1782,7 +1822,7 @@ module lagan_mod_tb;
       case_name = "abnormal";
     end
     void'($value$plusargs("case=%s", case_name));
-    case_path = {"tests/cases/", case_name};
+    case_path = {(test_name == "floor") ? "tests/cases_eco/" : "tests/cases/", case_name};
     void'($value$plusargs("cycles=%d", cycle_override));
     read_files();
     if (error_count > 0) begin
@@ -1803,6 +1843,7 @@ module lagan_mod_tb;
         cycle_limit *= 2;
         run_resets();
       end
+      "floor": run_floor();
       default: run_standard();
     endcase
     finish_run();
