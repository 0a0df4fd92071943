--- a/model/fme_model.py	2026-12-26 06:41:44.146729792 +0000
+++ b/model/fme_model.py	2026-12-26 06:41:48.694653262 +0000
@@ -77,6 +77,8 @@
 COST_BITS = 24
 BS_BIT = 59                 # best of steps 1 and 2 is a step 1 candidate
 QP_BIT = 60                 # final best is a step 3 candidate
+TID_SHIFT = 24              # result header: temporal layer, bits 26:24
+RP_BIT = 27                 # result header: residual prediction flag
 
 M16 = 0xFFFF
 M64 = (1 << 64) - 1
@@ -662,9 +664,12 @@
                   ymin=sx(rng >> 32, 16), ymax=sx(rng >> 48, 16))
 
 
-def result_beats(tag: int, parts) -> List[Tuple[int, int]]:
-    """Six beats of a result record; parts are (mvx, mvy, cost, bs, qp)."""
-    out = [(REC_RESULT | (tag & 0xFF) << 8, 0)]
+def result_beats(tag: int, parts, tid: int = 0,
+                 rp: int = 0) -> List[Tuple[int, int]]:
+    """Six beats of a result record; parts are (mvx, mvy, cost, bs, qp).
+    The header carries the command's tid and rp."""
+    out = [(REC_RESULT | (tag & 0xFF) << 8 | (tid & 7) << TID_SHIFT
+            | (rp & 1) << RP_BIT, 0)]
     for p, (mx, my, cost, bs, qp) in enumerate(parts):
         if not 0 <= cost < 1 << COST_BITS:
             raise ModelError("cost out of field")
@@ -826,9 +831,10 @@
     walks: dict
 
     def result_beats(self):
+        done = [m.slot for m in self.mbs if m.status == "result"]
         out = []
-        for tag, parts in self.results:
-            out += result_beats(tag, parts)
+        for slot, (tag, parts) in zip(done, self.results):
+            out += result_beats(tag, parts, slot.tid, slot.rp)
         return out
 
     def error_beats(self):
--- a/model/test_model.py	2026-12-26 06:41:44.146942851 +0000
+++ b/model/test_model.py	2026-12-26 06:41:54.986757845 +0000
@@ -446,6 +446,11 @@
     assert rec[4] == (0xFFFF | 2 << 16 | 5 << 32 | 3 << 56 | 1 << 59, 0)
     assert rec[5] == (0xFFFF | 2 << 16 | 5 << 32 | 4 << 56 | 1 << 60, 1)
     assert fm.error_beat(5, 0x12) == (0x051202, 1)
+    # tid 5 and rp 1 in the header: 0x1201 | 5 << 24 | 1 << 27
+    rec = fm.result_beats(0x12, [(0, 0, 0, 0, 0)] * 5, tid=5, rp=1)
+    assert rec[0] == (0x0D00_1201, 0)
+    assert fm.result_beats(0xFF, [(0, 0, 0, 0, 0)] * 5, tid=7,
+                           rp=0)[0] == (0x0700_FF01, 0)
     # residual sample -1 with junk in bits 15:9 still reads -1
     data = fm.org_data_beats(FLAT_O, [[-1] * 8] * 8,
                              resid_junk=[[0x55] * 8] * 8)
@@ -485,6 +490,26 @@
     assert out.results[1][1][0] == (0, 0, 18, 0, 0)
 
 
+def test_header_layer_fields():
+    # Each result header takes tid and rp from its own command. A failed
+    # MB and a cut command with tid 7 and rp 1 give error records with
+    # bits 63:24 at 0.
+    m = [make_cmd(tag=0x20 + i, tid=t, rp=r)
+         for i, (t, r) in enumerate(((6, 1), (1, 0), (7, 1), (0, 1)))]
+    cmd, win, org = stream(m)
+    cut = [(d, int(i == 2)) for i, (d, _) in
+           enumerate(fm.encode_mb_cmd(make_cmd(tag=0x2F, tid=7, rp=1))[:3])]
+    cmd = cmd[:14] + cut + cmd[14:]
+    short = [(d, 0) for d, _ in fm.encode_window(0x22, FLAT_W)[:9]]
+    short[-1] = (short[-1][0], 1)
+    win = (fm.encode_window(0x20, FLAT_W) + fm.encode_window(0x21, FLAT_W)
+           + short + fm.encode_window(0x23, FLAT_W))
+    out = fm.run_streams(cmd, win, org)
+    heads = [d for d, _ in out.result_beats()[::6]]
+    assert heads == [0x0E00_2001, 0x0100_2101, 0x0800_2301]
+    assert sorted(out.error_beats()) == [(0x01_2F02, 1), (0x03_2202, 1)]
+
+
 def test_load_matching_rules():
     m = [make_cmd(tag=0x10 + i) for i in range(5)]
     cmd, _, _ = stream(m)
