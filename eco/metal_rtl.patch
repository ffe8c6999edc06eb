diff --git a/rtl/lagan_mod.sv b/rtl/lagan_mod.sv
index f218c99..3ad86c8 100644
--- a/rtl/lagan_mod.sv
+++ b/rtl/lagan_mod.sv
@@ -304,6 +304,7 @@ module lagan_mod
     .rst_n          (core_rst_n),
     .sym_strobe     (sym_strobe),
     .config_valid   (config_valid),
+    .mute           (active_config.mute),
     .twiddle_ready  (twiddle_ready),
     .slot_full      (slot_full),
     .slot_config    (slot_config),
diff --git a/rtl/lagan_pkg.sv b/rtl/lagan_pkg.sv
index 4dc7c96..5fde6b1 100644
--- a/rtl/lagan_pkg.sv
+++ b/rtl/lagan_pkg.sv
@@ -2,6 +2,7 @@ package lagan_pkg;
 
   // frame format and per-symbol fields of one register set
   typedef struct packed {
+    logic            mute;
     logic [1:0]      mode;
     logic [1:0]      occupancy;
     logic            msc_qam;
diff --git a/rtl/papr_sequencer.sv b/rtl/papr_sequencer.sv
index ea787d1..1254c8a 100644
--- a/rtl/papr_sequencer.sv
+++ b/rtl/papr_sequencer.sv
@@ -5,6 +5,7 @@ module papr_sequencer
   input  logic           rst_n,
   input  logic           sym_strobe,
   input  logic           config_valid,
+  input  logic           mute,
   input  logic           twiddle_ready,
   input  logic [1:0]     slot_full,
   input  symbol_config_t slot_config [2],
@@ -215,7 +216,7 @@ module papr_sequencer
     end else begin
       send_start <= send_now;
       if (send_now) begin
-        send_zero <= zero;
+        send_zero <= zero | mute;
         send_buffer <= copy_buffer;
         send_guard <= guard_length(process_config.mode);
       end
diff --git a/rtl/ring_config.sv b/rtl/ring_config.sv
index a6ab049..cdef44b 100644
--- a/rtl/ring_config.sv
+++ b/rtl/ring_config.sv
@@ -20,6 +20,7 @@ module ring_config
   // register fields in the chain
   function automatic config_t fields(input logic [RING_BITS-1:0] bits);
     config_t result;
+    result.mute = bits[44];
     result.mode = bits[33:32];
     result.occupancy = bits[35:34];
     result.msc_qam = bits[36];
