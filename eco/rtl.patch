diff --git a/rtl/clip_lane.sv b/rtl/clip_lane.sv
index d14a0a5..31abbf8 100644
--- a/rtl/clip_lane.sv
+++ b/rtl/clip_lane.sv
@@ -6,6 +6,7 @@ module clip_lane
   input  logic [CLIP_LATENCY:1]   stage_load,
   input  logic [14:0]             threshold,
   input  logic [29:0]             threshold_square,
+  input  logic                    floor_enable,
   input  logic [31:0]             sample,
   output logic [31:0]             noise
 );
@@ -93,12 +94,14 @@ module clip_lane
   logic [3:0]  exponent_delay [5:9];
   logic [15:0] root_delay [5:7];
   logic        region_delay [5:CLIP_LATENCY-1];
+  logic        floor_delay [5:CLIP_LATENCY-1];
 
   always_ff @(posedge clk) begin
     if (stage_load[5]) begin
       exponent_delay[5] <= exponent;
       root_delay[5] <= table_root;
       region_delay[5] <= power > {2'b00, threshold_square};
+      floor_delay[5] <= floor_enable & (power != 32'd0) & ({power, 6'd0} < {8'd0, threshold_square});
     end
     for (int stage = 6; stage <= 9; stage++) begin
       if (stage_load[stage]) begin
@@ -113,6 +116,7 @@ module clip_lane
     for (int stage = 6; stage < CLIP_LATENCY; stage++) begin
       if (stage_load[stage]) begin
         region_delay[stage] <= region_delay[stage - 1];
+        floor_delay[stage] <= floor_delay[stage - 1];
       end
     end
   end
@@ -237,9 +241,15 @@ module clip_lane
   // verilator lint_off UNUSEDSIGNAL
   logic signed [30:0] clipped_round_i;
   logic signed [30:0] clipped_round_q;
+  logic signed [14:0] raised_round_i;
+  logic signed [14:0] raised_round_q;
   // verilator lint_on UNUSEDSIGNAL
   logic signed [15:0] clipped_i;
   logic signed [15:0] clipped_q;
+  logic signed [15:0] raised_i;
+  logic signed [15:0] raised_q;
+  logic signed [15:0] target_i;
+  logic signed [15:0] target_q;
   logic signed [15:0] original_i;
   logic signed [15:0] original_q;
   logic signed [17:0] difference_i;
@@ -249,16 +259,27 @@ module clip_lane
   assign clipped_round_q = scaled_q + 31'sd16384;
   assign clipped_i = clipped_round_i[30:15];
   assign clipped_q = clipped_round_q[30:15];
+
+  // T u reaches 2^30 - 2^16 + 1, where adding 2^17 would overflow 31 bits, so the floor rounds
+  // bits 30:17 with a bit of headroom
+  assign raised_round_i = {scaled_i[30], scaled_i[30:17]} + 15'sd1;
+  assign raised_round_q = {scaled_q[30], scaled_q[30:17]} + 15'sd1;
+  assign raised_i = {{2{raised_round_i[14]}}, raised_round_i[14:1]};
+  assign raised_q = {{2{raised_round_q[14]}}, raised_round_q[14:1]};
+  assign target_i = floor_delay[CLIP_LATENCY-1] ? raised_i : clipped_i;
+  assign target_q = floor_delay[CLIP_LATENCY-1] ? raised_q : clipped_q;
+
   assign original_i = sample_delay[CLIP_LATENCY-1][31:16];
   assign original_q = sample_delay[CLIP_LATENCY-1][15:0];
-  assign difference_i = 18'(clipped_i) - 18'(original_i);
-  assign difference_q = 18'(clipped_q) - 18'(original_q);
+  assign difference_i = 18'(target_i) - 18'(original_i);
+  assign difference_q = 18'(target_q) - 18'(original_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       noise <= '0;
     end else if (stage_load[CLIP_LATENCY]) begin
-      noise <= region_delay[CLIP_LATENCY-1] ? {limit(difference_i), limit(difference_q)} : '0;
+      noise <= (region_delay[CLIP_LATENCY-1] | floor_delay[CLIP_LATENCY-1])
+               ? {limit(difference_i), limit(difference_q)} : '0;
     end
   end
 
diff --git a/rtl/clip_unit.sv b/rtl/clip_unit.sv
index fe75413..9a3d3f0 100644
--- a/rtl/clip_unit.sv
+++ b/rtl/clip_unit.sv
@@ -4,6 +4,7 @@ module clip_unit
   input  logic        clk,
   input  logic        rst_n,
   input  logic [14:0] threshold,
+  input  logic        floor_enable,
   input  logic        in_valid,
   input  logic [31:0] sample0,
   input  logic [31:0] sample1,
@@ -44,6 +45,7 @@ module clip_unit
     .stage_load       (stage_load),
     .threshold        (threshold),
     .threshold_square (threshold_square),
+    .floor_enable     (floor_enable),
     .sample           (sample0),
     .noise            (noise0)
   );
@@ -54,6 +56,7 @@ module clip_unit
     .stage_load       (stage_load),
     .threshold        (threshold),
     .threshold_square (threshold_square),
+    .floor_enable     (floor_enable),
     .sample           (sample1),
     .noise            (noise1)
   );
diff --git a/rtl/lagan_mod.sv b/rtl/lagan_mod.sv
index f218c99..deed6f0 100644
--- a/rtl/lagan_mod.sv
+++ b/rtl/lagan_mod.sv
@@ -166,6 +166,7 @@ module lagan_mod
   logic           assemble_ready;
   logic [1:0]     slot_full;
   symbol_config_t slot_config [2];
+  logic [1:0]     slot_floor_enable;
   logic           input_valid;
   logic           input_ready;
   logic           input_abort;
@@ -241,27 +242,28 @@ module lagan_mod
   );
 
   symbol_assembler u_symbol_assembler (
-    .clk              (front_clk),
-    .rst_n            (core_rst_n),
-    .active_config    (active_config),
-    .frame_config     (frame_config),
-    .queue_valid      (queue_valid),
-    .queue_abort      (queue_abort),
-    .queue_superframe (queue_superframe),
-    .queue_take       (queue_take),
-    .reader_format    (reader_format),
-    .read_request     (read_request),
-    .read_kind        (read_kind),
-    .read_valid       (read_valid),
-    .read_index       (read_index),
-    .store_write      (assemble_write),
-    .store_address    (assemble_address),
-    .store_data       (assemble_data),
-    .store_ready      (assemble_ready),
-    .slot_full        (slot_full),
-    .slot_config      (slot_config),
-    .slot_release     (slot_release),
-    .busy             (assembler_busy)
+    .clk               (front_clk),
+    .rst_n             (core_rst_n),
+    .active_config     (active_config),
+    .frame_config      (frame_config),
+    .queue_valid       (queue_valid),
+    .queue_abort       (queue_abort),
+    .queue_superframe  (queue_superframe),
+    .queue_take        (queue_take),
+    .reader_format     (reader_format),
+    .read_request      (read_request),
+    .read_kind         (read_kind),
+    .read_valid        (read_valid),
+    .read_index        (read_index),
+    .store_write       (assemble_write),
+    .store_address     (assemble_address),
+    .store_data        (assemble_data),
+    .store_ready       (assemble_ready),
+    .slot_full         (slot_full),
+    .slot_config       (slot_config),
+    .slot_floor_enable (slot_floor_enable),
+    .slot_release      (slot_release),
+    .busy              (assembler_busy)
   );
 
   assign front_busy = input_busy | interleaver_busy | assembler_busy;
@@ -292,6 +294,7 @@ module lagan_mod
   logic           engine_done;
   logic           process_slot;
   symbol_config_t process_config;
+  logic           process_floor_enable;
   logic           twiddle_ready;
   logic           send_zero;
   logic           send_buffer;
@@ -300,29 +303,31 @@ module lagan_mod
   logic           copy_buffer;
 
   papr_sequencer u_papr_sequencer (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .sym_strobe     (sym_strobe),
-    .config_valid   (config_valid),
-    .twiddle_ready  (twiddle_ready),
-    .slot_full      (slot_full),
-    .slot_config    (slot_config),
-    .slot_release   (slot_release),
-    .process_slot   (process_slot),
-    .process_config (process_config),
-    .engine_start   (engine_start),
-    .engine_op      (engine_op),
-    .engine_done    (engine_done),
-    .engine_active  (engine_active),
-    .copy_active    (copy_active),
-    .copy_buffer    (copy_buffer),
-    .send_start     (send_start),
-    .send_zero      (send_zero),
-    .send_buffer    (send_buffer),
-    .send_guard     (send_guard),
-    .send_cut       (send_cut),
-    .framing_error  (framing_error),
-    .status         (core_status)
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .sym_strobe           (sym_strobe),
+    .config_valid         (config_valid),
+    .twiddle_ready        (twiddle_ready),
+    .slot_full            (slot_full),
+    .slot_config          (slot_config),
+    .slot_floor_enable    (slot_floor_enable),
+    .slot_release         (slot_release),
+    .process_slot         (process_slot),
+    .process_config       (process_config),
+    .process_floor_enable (process_floor_enable),
+    .engine_start         (engine_start),
+    .engine_op            (engine_op),
+    .engine_done          (engine_done),
+    .engine_active        (engine_active),
+    .copy_active          (copy_active),
+    .copy_buffer          (copy_buffer),
+    .send_start           (send_start),
+    .send_zero            (send_zero),
+    .send_buffer          (send_buffer),
+    .send_guard           (send_guard),
+    .send_cut             (send_cut),
+    .framing_error        (framing_error),
+    .status               (core_status)
   );
 
   // transform engine and its neighbours
@@ -390,15 +395,16 @@ module lagan_mod
   );
 
   clip_unit u_clip_unit (
-    .clk        (engine_clk),
-    .rst_n      (core_rst_n),
-    .threshold  (process_config.threshold),
-    .in_valid   (clip_valid),
-    .sample0    (clip_sample0),
-    .sample1    (clip_sample1),
-    .out_valid  (noise_valid),
-    .noise0     (noise0),
-    .noise1     (noise1)
+    .clk          (engine_clk),
+    .rst_n        (core_rst_n),
+    .threshold    (process_config.threshold),
+    .floor_enable (process_floor_enable),
+    .in_valid     (clip_valid),
+    .sample0      (clip_sample0),
+    .sample1      (clip_sample1),
+    .out_valid    (noise_valid),
+    .noise0       (noise0),
+    .noise1       (noise1)
   );
 
   tone_mask u_tone_mask (
diff --git a/rtl/lagan_pkg.sv b/rtl/lagan_pkg.sv
index 4dc7c96..55ca8d7 100644
--- a/rtl/lagan_pkg.sv
+++ b/rtl/lagan_pkg.sv
@@ -2,6 +2,7 @@ package lagan_pkg;
 
   // frame format and per-symbol fields of one register set
   typedef struct packed {
+    logic            floor_enable;
     logic [1:0]      mode;
     logic [1:0]      occupancy;
     logic            msc_qam;
diff --git a/rtl/papr_sequencer.sv b/rtl/papr_sequencer.sv
index ea787d1..004e165 100644
--- a/rtl/papr_sequencer.sv
+++ b/rtl/papr_sequencer.sv
@@ -8,9 +8,11 @@ module papr_sequencer
   input  logic           twiddle_ready,
   input  logic [1:0]     slot_full,
   input  symbol_config_t slot_config [2],
+  input  logic [1:0]     slot_floor_enable,
   output logic [1:0]     slot_release,
   output logic           process_slot,
   output symbol_config_t process_config,
+  output logic           process_floor_enable,
   output logic           engine_start,
   output engine_op_t     engine_op,
   input  logic           engine_done,
@@ -124,6 +126,7 @@ module papr_sequencer
       stage <= OP_ZERO;
       process_slot <= 1'b0;
       process_config <= '0;
+      process_floor_enable <= 1'b0;
       copy_buffer <= 1'b0;
     end else begin
       if (strobe) begin
@@ -145,6 +148,7 @@ module papr_sequencer
         stage <= OP_ZERO;
         process_slot <= next_slot;
         process_config <= slot_config[next_slot];
+        process_floor_enable <= slot_floor_enable[next_slot];
         copy_buffer <= parity;
       end
 
diff --git a/rtl/ring_config.sv b/rtl/ring_config.sv
index a6ab049..fd49cfd 100644
--- a/rtl/ring_config.sv
+++ b/rtl/ring_config.sv
@@ -25,6 +25,7 @@ module ring_config
     result.msc_qam = bits[36];
     result.sdc_qam = bits[37];
     result.iterations = bits[42:38];
+    result.floor_enable = bits[43];
     result.threshold = bits[62:48];
     result.step = bits[79:64];
     result.tone_count = bits[84:80];
diff --git a/rtl/symbol_assembler.sv b/rtl/symbol_assembler.sv
index 161898a..6c67381 100644
--- a/rtl/symbol_assembler.sv
+++ b/rtl/symbol_assembler.sv
@@ -20,6 +20,7 @@ module symbol_assembler
   input  logic           store_ready,
   output logic [1:0]     slot_full,
   output symbol_config_t slot_config [2],
+  output logic [1:0]     slot_floor_enable,
   input  logic [1:0]     slot_release,
   output logic           busy
 );
@@ -67,6 +68,7 @@ module symbol_assembler
   // super frame being assembled: format reset, the rest taken with it
   logic [5:0]       superframe_format;
   logic [4:0]       superframe_iterations;
+  logic             superframe_floor_enable;
   logic [14:0]      superframe_threshold;
   logic [15:0]      superframe_step;
   logic [4:0]       superframe_tone_count;
@@ -266,6 +268,7 @@ module symbol_assembler
   // per-symbol set: the active one unless its frame format differs from the super frame's
   logic             same_format;
   logic [4:0]       symbol_iterations;
+  logic             symbol_floor_enable;
   logic [14:0]      symbol_threshold;
   logic [15:0]      symbol_step;
   logic [4:0]       symbol_tone_count;
@@ -274,6 +277,7 @@ module symbol_assembler
   assign same_format = frame_format(active_config.mode, active_config.occupancy,
                                      active_config.msc_qam, active_config.sdc_qam) == superframe_format;
   assign symbol_iterations = same_format ? active_config.iterations : superframe_iterations;
+  assign symbol_floor_enable = same_format ? active_config.floor_enable : superframe_floor_enable;
   assign symbol_threshold = same_format ? active_config.threshold : superframe_threshold;
   assign symbol_step = same_format ? active_config.step : superframe_step;
   assign symbol_tone_count = same_format ? active_config.tone_count : superframe_tone_count;
@@ -310,6 +314,7 @@ module symbol_assembler
       slot_full <= '0;
       slot_config[0] <= '0;
       slot_config[1] <= '0;
+      slot_floor_enable <= '0;
     end else begin
       read_request <= 1'b0;
       slot_full <= slot_full & ~slot_release;
@@ -340,6 +345,7 @@ module symbol_assembler
             threshold: symbol_threshold,
             step: symbol_step
           };
+          slot_floor_enable[write_slot] <= symbol_floor_enable;
           for (int index = 0; index < 16; index++) begin
             tone_enable[index] <= index < limit16(symbol_tone_count);
           end
@@ -450,6 +456,7 @@ module symbol_assembler
   always_ff @(posedge clk) begin
     if (frame_taken & queue_superframe) begin
       superframe_iterations <= frame_config.iterations;
+      superframe_floor_enable <= frame_config.floor_enable;
       superframe_threshold <= frame_config.threshold;
       superframe_step <= frame_config.step;
       superframe_tone_count <= frame_config.tone_count;
