Engine ECO: a product that reduces to exactly q leaves as 0

diff -ruN a/model/bru_model.py b/model/bru_model.py
--- a/model/bru_model.py
+++ b/model/bru_model.py
@@ -16,7 +16,7 @@
 
 
 # Montgomery multiplication, two 16-bit word-level iterations
-def mont(a, b, q_high, eco=False):
+def mont(a, b, q_high, eco=True):
     q = q_of(q_high)
     t = a * b
     for _ in range(2):
@@ -151,7 +151,7 @@
     return a
 
 
-def pointwise(f, k0, k1, q_high, eco=False):
+def pointwise(f, k0, k1, q_high, eco=True):
     p0 = [mont(f[j], k0[j], q_high, eco) for j in range(N)]
     p1 = [mont(f[j], k1[j], q_high, eco) for j in range(N)]
     return p0, p1
@@ -226,7 +226,7 @@
 
 
 # One loop step; keys[e] = (K_e0, K_e1)
-def step(a0, a1, a_i, keys, tw, q_high, eco=False):
+def step(a0, a1, a_i, keys, tw, q_high, eco=True):
     q = q_of(q_high)
     digits = []
     for poly in (a0, a1):
@@ -262,7 +262,7 @@
     return pack(a0, a1) + [m & 0x7FF for m in masks]
 
 
-def run_ciphertext(a0, a1, masks, key_steps, tw, q_high, eco=False):
+def run_ciphertext(a0, a1, masks, key_steps, tw, q_high, eco=True):
     for i, a_i in enumerate(masks):
         a0, a1 = step(a0, a1, a_i, key_steps[i], tw, q_high, eco)
     return pack(a0, a1)
diff -ruN a/model/gen_engine_cases.py b/model/gen_engine_cases.py
--- a/model/gen_engine_cases.py
+++ b/model/gen_engine_cases.py
@@ -98,8 +98,9 @@
 
     p0, p1 = products[engine]
     check(all(v < q for v in digits[engine]), "digit range")
-    check(all(v <= q for v in p0 + p1), "product range")
-    check(any(v == q for v in p0 + p1), "no product equal to q")
+    check(all(v < q for v in p0 + p1), "product range")
+    check(any(k == q and f != 0 for k, f in zip(keys[engine][0] + keys[engine][1], 2 * spectra[engine])),
+          "no key equal to q on a nonzero coefficient")
     check(all(v < q for v in sums[half]), "sum range")
     check(all(v < q for v in result), "result range")
     return {
@@ -199,7 +200,9 @@
         corner.append(poly)
     corner_products = m.pointwise(mid["spectrum"], corner[0], corner[1], q_high)
     check(corner_products[0][3] == mid["spectrum"][3], "Montgomery one is the identity")
-    check(sum(v == q for v in corner_products[0] + corner_products[1]) > 200, "products equal to q")
+    aliased = [v for k, f, v in zip(corner[0] + corner[1], 2 * mid["spectrum"], corner_products[0] + corner_products[1])
+               if k == q and f != 0]
+    check(len(aliased) > 200 and not any(aliased), "keys equal to q give zero products")
     write_hex("corner_keys.hex", pairs(*corner), 16)
     write_hex("corner_products.hex", pairs(*corner_products), 16)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -20,11 +20,9 @@
     for a, b in cases:
         got = m.mont(a, b, q_high)
         want = a * b * r_inv % q
-        if want == 0 and a * b != 0:
-            check(got == q, f"mont({a}, {b}) should leave as q")
-        else:
-            check(got == want, f"mont({a}, {b}) = {got}, want {want}")
-        check(m.mont(a, b, q_high, eco=True) == want, f"eco mont({a}, {b})")
+        check(got == want, f"mont({a}, {b}) = {got}, want {want}")
+        frozen = q if want == 0 and a * b != 0 else want
+        check(m.mont(a, b, q_high, eco=False) == frozen, f"mont({a}, {b}) before the ECO")
 
 
 def check_transforms(q_high, rng):
diff -ruN a/rtl/engine/bru_mont_mul.sv b/rtl/engine/bru_mont_mul.sv
--- a/rtl/engine/bru_mont_mul.sv
+++ b/rtl/engine/bru_mont_mul.sv
@@ -287,14 +287,13 @@
     second_row_carry <= second_carry_next;
   end
 
-  // Final correction. A product that reduces to exactly q leaves as q, and
-  // the engine ECO changes this one comparison to >= so that it leaves as 0.
+  // Final correction. A product that reduces to exactly q leaves as 0.
   logic [32:0] second_sum;
   logic        above_q;
   logic [31:0] reduced;
 
   assign second_sum = second_row_sum + second_row_carry;
-  assign above_q = (second_sum > q);
+  assign above_q = (second_sum >= q);
   assign reduced = 32'(second_sum - q);
 
   always_ff @(posedge stage_clk[5]) begin
diff -ruN a/tb/bru_engine_tb.sv b/tb/bru_engine_tb.sv
--- a/tb/bru_engine_tb.sv
+++ b/tb/bru_engine_tb.sv
@@ -5,7 +5,7 @@
 
   import bru_pkg::*;
 
-  localparam string CASE_DIR = "tests/cases/engine/";
+  localparam string CASE_DIR = "build/eco/src/tests/cases/engine/";
 
   // Cycle rules and bounds
   localparam int WORDS = N / 2;
@@ -337,8 +337,8 @@
     if (out_data !== want)
       fail($sformatf("%s output beat %0d: got %h, want %h", phase_name(run_op), j, out_data, want));
     else products_checked = products_checked + 1;
-    if (out_data[31:0] > q || out_data[63:32] > q)
-      fail($sformatf("%s output beat %0d: %h has a product above q", phase_name(run_op), j, out_data));
+    if (out_data[31:0] >= q || out_data[63:32] >= q)
+      fail($sformatf("%s output beat %0d: %h has a product not below q", phase_name(run_op), j, out_data));
   endtask
 
   task automatic check_result(int c);
diff -ruN a/tests/unit/engine/bru_engine_phases_tb.sv b/tests/unit/engine/bru_engine_phases_tb.sv
--- a/tests/unit/engine/bru_engine_phases_tb.sv
+++ b/tests/unit/engine/bru_engine_phases_tb.sv
@@ -171,7 +171,7 @@
           if (out_data !== products[outs_seen])
             fail($sformatf("product %0d: got %h, want %h", outs_seen, out_data, products[outs_seen]));
           else checks++;
-          if (out_data[31:0] > q || out_data[63:32] > q) fail($sformatf("product %0d above q", outs_seen));
+          if (out_data[31:0] >= q || out_data[63:32] >= q) fail($sformatf("product %0d not below q", outs_seen));
           out_cycle[outs_seen] = cycle;
           outs_seen++;
           last_out = cycle;
diff -ruN a/tests/unit/engine/bru_mont_mul_tb.sv b/tests/unit/engine/bru_mont_mul_tb.sv
--- a/tests/unit/engine/bru_mont_mul_tb.sv
+++ b/tests/unit/engine/bru_mont_mul_tb.sv
@@ -66,7 +66,6 @@
     longint unsigned result;
     product_mod = (x * y) % q;
     result = (product_mod * r_inverse) % q;
-    if (result == 0 && x * y != 0) result = q;
     return result;
   endfunction
 
diff -ruN a/tests/unit/engine/engine_cases.py b/tests/unit/engine/engine_cases.py
--- a/tests/unit/engine/engine_cases.py
+++ b/tests/unit/engine/engine_cases.py
@@ -67,7 +67,8 @@
     sums[6] = 0
     result = m.engine_inverse(sums, table, q_high)
 
-    assert any(v == q for v in p0 + p1), "no product of exactly q"
+    assert all(v < q for v in p0 + p1), "a product not below q"
+    assert any(k == q and x != 0 for k, x in zip(keys[0] + keys[1], 2 * f)), "no key of q on a nonzero coefficient"
     os.makedirs(args.folder, exist_ok=True)
     write_hex(args.folder, "config.hex", [q_high], 4)
     write_hex(args.folder, "twiddles.hex", table, 8)
