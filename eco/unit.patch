diff --git a/tests/unit/clip_run.sh b/tests/unit/clip_run.sh
index b9dde1b..a560f4d 100755
--- a/tests/unit/clip_run.sh
+++ b/tests/unit/clip_run.sh
@@ -3,10 +3,21 @@ set -e
 cd "$(dirname "$0")/../.."
 mkdir -p build/unit
 
-PYTHONPATH=. python3 tests/unit/clip_vectors.py build/unit/clip_vectors.txt
+# the first argument eco checks the ECO revision with floor_enable set
+revision=base
+vectors=build/unit/clip_vectors.txt
+floor=
+if [ "$1" = eco ]; then
+  revision=eco
+  vectors=build/unit/clip_vectors_eco.txt
+  floor=+floor_enable
+  shift
+fi
+
+PYTHONPATH=. python3 tests/unit/clip_vectors.py $vectors $revision
 
 verilator --binary --timing -j 2 --top-module clip_tb -Mdir build/unit/clip_obj \
   rtl/lagan_pkg.sv rtl/clip_root_table.sv rtl/clip_lane.sv rtl/clip_unit.sv \
   tests/unit/clip_tb.sv
 
-build/unit/clip_obj/Vclip_tb +vectors=build/unit/clip_vectors.txt "$@"
+build/unit/clip_obj/Vclip_tb +vectors=$vectors $floor "$@"
diff --git a/tests/unit/clip_tb.sv b/tests/unit/clip_tb.sv
index 59f4b7a..362fb81 100644
--- a/tests/unit/clip_tb.sv
+++ b/tests/unit/clip_tb.sv
@@ -5,6 +5,7 @@ module clip_tb;
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
   logic [14:0] threshold = '0;
+  logic        floor_enable = 1'b0;
   logic        in_valid = 1'b0;
   logic [31:0] sample0 = '0;
   logic [31:0] sample1 = '0;
@@ -13,15 +14,16 @@ module clip_tb;
   logic [31:0] noise1;
 
   clip_unit dut (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .threshold (threshold),
-    .in_valid  (in_valid),
-    .sample0   (sample0),
-    .sample1   (sample1),
-    .out_valid (out_valid),
-    .noise0    (noise0),
-    .noise1    (noise1)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .threshold    (threshold),
+    .floor_enable (floor_enable),
+    .in_valid     (in_valid),
+    .sample0      (sample0),
+    .sample1      (sample1),
+    .out_valid    (out_valid),
+    .noise0       (noise0),
+    .noise1       (noise1)
   );
 
   always #5 clk = ~clk;
@@ -131,8 +133,9 @@ module clip_tb;
       seed = 1;
     end
     void'($urandom(seed));
+    floor_enable = $test$plusargs("floor_enable");
     read_vectors(path);
-    $display("clip_tb: %0d vectors from %s", vectors.size(), path);
+    $display("clip_tb: %0d vectors from %s, floor_enable %0d", vectors.size(), path, floor_enable);
 
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
diff --git a/tests/unit/clip_vectors.py b/tests/unit/clip_vectors.py
index 5819cc5..928a4ba 100644
--- a/tests/unit/clip_vectors.py
+++ b/tests/unit/clip_vectors.py
@@ -1,6 +1,11 @@
-"""Writes the clip unit's test vectors: threshold, two samples, their phasors and their noise."""
+"""Writes the clip unit's test vectors: threshold, two samples, their phasors and their noise.
+
+The argument eco selects the noise of the ECO revision with floor_enable set. The stored sweep in
+tests/cases/clip_sweep is checked against the noise file of the revision.
+"""
 
 import math
+import os
 import random
 import sys
 
@@ -30,8 +35,46 @@ def pack(i, q):
     return ((i & 0xffff) << 16) | (q & 0xffff)
 
 
+def stored_sweep(revision):
+    """the stored sweep by threshold: samples and their packed noise"""
+    directory = os.path.join("tests", "cases", "clip_sweep")
+    with open(os.path.join(directory, "inputs.txt")) as inputs:
+        lines = [line.split() for line in inputs]
+    with open(os.path.join(directory, "noise_%s.txt" % revision)) as noise_file:
+        noise = [int(line, 16) for line in noise_file]
+    groups = []
+    for (threshold, sample), word in zip(lines, noise):
+        threshold = int(threshold, 16)
+        sample = int(sample, 16)
+        if not groups or groups[-1][0] != threshold:
+            groups.append((threshold, [], []))
+        i = sample >> 16
+        q = sample & 0xffff
+        groups[-1][1].append((i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q))
+        groups[-1][2].append(word)
+    return groups
+
+
+def write_group(vectors, threshold, samples, noise):
+    """a line per pair of samples, noise packed as on the port"""
+    if len(samples) % 2:
+        samples = samples + [(0, 0)]
+        noise = noise + [0]
+    i = np.array([sample[0] for sample in samples], dtype=np.int64)
+    q = np.array([sample[1] for sample in samples], dtype=np.int64)
+    unit_i, unit_q, _ = unit_phasor(i, q)
+    for index in range(0, len(samples), 2):
+        pair = (index, index + 1)
+        fields = [threshold]
+        fields += [pack(int(i[n]), int(q[n])) for n in pair]
+        fields += [pack(int(unit_i[n]), int(unit_q[n])) for n in pair]
+        fields += [noise[n] for n in pair]
+        vectors.write(" ".join(f"{field:08x}" for field in fields) + "\n")
+
+
 def main():
     output = sys.argv[1]
+    revision = "eco" if sys.argv[2:] == ["eco"] else "base"
     generator = random.Random(11)
     groups = []
 
@@ -62,19 +105,14 @@ def main():
 
     with open(output, "w") as vectors:
         for threshold, samples in groups:
-            if len(samples) % 2:
-                samples.append((0, 0))
             i = np.array([sample[0] for sample in samples], dtype=np.int64)
             q = np.array([sample[1] for sample in samples], dtype=np.int64)
-            unit_i, unit_q, _ = unit_phasor(i, q)
-            noise_i, noise_q = clip_noise(i, q, threshold)
-            for index in range(0, len(samples), 2):
-                pair = (index, index + 1)
-                fields = [threshold]
-                fields += [pack(int(i[n]), int(q[n])) for n in pair]
-                fields += [pack(int(unit_i[n]), int(unit_q[n])) for n in pair]
-                fields += [pack(int(noise_i[n]), int(noise_q[n])) for n in pair]
-                vectors.write(" ".join(f"{field:08x}" for field in fields) + "\n")
+            noise_i, noise_q = clip_noise(i, q, threshold, revision == "eco")
+            write_group(vectors, threshold, samples, [pack(int(a), int(b)) for a, b in zip(noise_i, noise_q)])
+
+        # the stored sweep, with the noise from its file
+        for threshold, samples, noise in stored_sweep(revision):
+            write_group(vectors, threshold, samples, noise)
 
 
 if __name__ == "__main__":
