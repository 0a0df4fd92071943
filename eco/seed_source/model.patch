diff -ruN a/model/fme_model.py b/model/fme_model.py
--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -20,7 +20,7 @@
     clamp_seeds(cmd, cfg)          clamped S1 and S0(0..4), quarter-pel
     candidates(...)                evaluation order of one partition
     refine_mb(slot, window, org, resid, trace=False)
-                                   5 x (mvx, mvy, cost), P0 to P4
+                                   5 x (mvx, mvy, cost, bs, qp), P0 to P4
 
 Ports (doc/interface.rst), at transaction level:
 
@@ -75,6 +75,8 @@
 ERR_ORG_LENGTH, ERR_ORG_STRAY, ERR_ORG_SKIP = 6, 7, 8
 
 COST_BITS = 24
+BS_BIT = 59                 # best of steps 1 and 2 is a step 1 candidate
+QP_BIT = 60                 # final best is a step 3 candidate
 
 M16 = 0xFFFF
 M64 = (1 << 64) - 1
@@ -482,9 +484,14 @@
 
     slot: a Slot (make_slot(cmd, cfg)); window: 64 x 64 pixels [y][x];
     org: 16 x 16 original [y][x]; resid: 8 x 8 base residual [i][j]
-    (ignored when slot.rp is 0). Returns a list of five (mvx, mvy, cost),
-    P0 to P4; with trace=True returns (results, traces) where traces[p] is
-    the list of Candidate in evaluation order."""
+    (ignored when slot.rp is 0). Returns a list of five
+    (mvx, mvy, cost, bs, qp), P0 to P4; with trace=True returns
+    (results, traces) where traces[p] is the list of Candidate in evaluation
+    order.
+
+    bs is 1 when h*(p), the best of steps 1 and 2, is an S1 candidate, and
+    qp is 1 when the final best is a quarter-pel candidate. Both follow the
+    strict tie rule, and a quarter-pel winner keeps the bs of h*(p)."""
     if planes is None:
         planes = qpel_planes(window)
     o = np.asarray(org, dtype=np.int64).reshape(16, 16)
@@ -511,7 +518,10 @@
             j = s + slot.lam * r
             took = best is None or j < best[2]
             if took:
-                best = (v[0], v[1], j)
+                if gname == "Q":
+                    best = (v[0], v[1], j, best[3], 1)
+                else:
+                    best = (v[0], v[1], j, int(gname == "S1"), 0)
             if trace:
                 tr.append(Candidate(gname, tuple(v), s, r, j, took))
 
@@ -653,13 +663,13 @@
 
 
 def result_beats(tag: int, parts) -> List[Tuple[int, int]]:
-    """Six beats of a result record."""
+    """Six beats of a result record; parts are (mvx, mvy, cost, bs, qp)."""
     out = [(REC_RESULT | (tag & 0xFF) << 8, 0)]
-    for p, (mx, my, cost) in enumerate(parts):
+    for p, (mx, my, cost, bs, qp) in enumerate(parts):
         if not 0 <= cost < 1 << COST_BITS:
             raise ModelError("cost out of field")
-        out.append(((mx & M16) | (my & M16) << 16 | cost << 32 | p << 56,
-                    int(p == 4)))
+        out.append(((mx & M16) | (my & M16) << 16 | cost << 32 | p << 56
+                    | (bs & 1) << BS_BIT | (qp & 1) << QP_BIT, int(p == 4)))
     return out
 
 
@@ -810,7 +820,7 @@
 @dataclasses.dataclass
 class StreamOutcome:
     mbs: List[MbOutcome]
-    results: List[Tuple[int, list]]      # (tag, 5 x (mvx, mvy, cost))
+    results: List[Tuple[int, list]]      # (tag, 5 x (mx, my, cost, bs, qp))
     errors: List[Tuple[int, int]]        # (code, tag), order free
     pending: List[str]
     walks: dict
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,10 +2,13 @@
 # gen_cases.py
 # Generator of the testbench cases
 # =============================================================================
-"""Generate the testbench cases under tests/cases/ from the reference model.
+"""Generate the testbench cases of the seed source ECO from the reference
+model, under eco/seed_source/cases/ of the working folder.
 
-    python3 model/gen_cases.py            write every case and print a summary
-    python3 model/gen_cases.py NAME ...   write only the named cases
+Run from the repository root, on the patched copy:
+
+    python3 build/seed/src/model/gen_cases.py            every case, summary
+    python3 build/seed/src/model/gen_cases.py NAME ...   the named cases only
 
 The output is the same byte for byte on every run: all content comes from
 fixed seeds through integer arithmetic. Each case's expected results and
@@ -13,7 +16,7 @@
 cmd.hex, win.hex and org.hex, so the expected files are what the model says
 of the input files.
 
-Files of tests/cases/<case>/ (hex, one value a line, no comments):
+Files of eco/seed_source/cases/<case>/ (hex, one value a line, no comments):
 
     cmd.hex     17 digits: bit 64 cmd_last, bits 63:0 cmd_data
     win.hex     33 digits: bit 128 win_last, bits 127:0 win_data
@@ -40,9 +43,8 @@
 import fme_model as fm          # noqa: E402
 import content as ct            # noqa: E402
 
-ROOT = os.path.dirname(HERE)
-OUT = os.path.join(ROOT, "tests", "cases")
-CMD = "python3 model/gen_cases.py"
+OUT = os.path.join("eco", "seed_source", "cases")
+CMD = "python3 build/seed/src/model/gen_cases.py"
 
 DEFAULT = fm.DEFAULT_CONFIG
 
@@ -123,13 +125,16 @@
 
 def summarize(name, out):
     parts = [p for _, ps in out.results for p in ps]
-    frac = sum(1 for x, y, _ in parts if x % 4 or y % 4)
-    quarter = sum(1 for x, y, _ in parts if x % 2 or y % 2)
+    frac = sum(1 for x, y, *_ in parts if x % 4 or y % 4)
+    quarter = sum(1 for x, y, *_ in parts if x % 2 or y % 2)
+    base = sum(p[3] for p in parts)
+    qpel = sum(p[4] for p in parts)
     pct = 100.0 * frac / len(parts) if parts else 0.0
     codes = sorted(c for c, _ in out.errors)
     return (f"{name:8s} MBs {len(out.mbs):3d}  results {len(out.results):3d}"
             f"  errors {len(out.errors):3d}  fractional winners "
             f"{frac:3d}/{len(parts):3d} ({pct:5.1f}%)  quarter {quarter:3d}"
+            f"  bs {base:3d}  qp {qpel:3d}"
             + (f"  codes {codes}" if codes else ""))
 
 
@@ -864,6 +869,182 @@
     return c
 
 
+# ---------------------------------------------------------------------------
+# Seed source cases
+# ---------------------------------------------------------------------------
+
+def sources(res):
+    """The (bs, qp) pair of each partition."""
+    return [tuple(p[3:]) for p in res]
+
+
+def source_mb(c, cmd, cfg, window, org, resid, expect, text):
+    """Add one MB and require its seed source, the same pair in every
+    partition or a list of five pairs."""
+    check_legal(cmd, cfg)
+    c.mb(cmd, window, org, resid)
+    res = results_under(cmd, cfg, window, org, resid)
+    got = sources(res)
+    if isinstance(expect, tuple):
+        expect = [expect] * 5
+    assert got == expect, f"tag {cmd.tag:#04x}: {text}: {got}"
+    c.items.append(f"{cmd.tag:#04x}: {text}; results "
+                   + ", ".join(str(p) for p in res))
+    return res
+
+
+def case_source_a():
+    c = Case("source_a", "every seed source outcome, enable changes between "
+             "commands and an error record between results")
+    rng = random.Random(909)
+    tex = texture()
+    c1 = fm.Config(lambdas=(4,) * 8)
+    c2 = fm.Config(lambdas=(4,) * 8, s1en=0)
+    c3 = fm.Config(lambdas=(4,) * 8, qen=0)
+    c4 = fm.Config(lambdas=(4,) * 8, s1en=0, qen=0)
+
+    # S1 best in steps 1 and 2, then a quarter-pel winner
+    c.config(c1)
+    c.items.append("configuration C1: lambda 4, s1en = qen = 1, default "
+                   "range")
+    true = (37, -21)
+    cmd = cmd_of(0x90, 2, 1, 1, (9, -5), (18, -11), (13, -1), true)
+    w, o, r = explicit_mb(tex, rng, 16, 32, cmd, true, noise=1)
+    source_mb(c, cmd, c1, w, o, r, (1, 1),
+              "S1 (36, -22) is h*, its quarter neighbour (37, -21) wins "
+              "(bs 1, qp 1)")
+
+    # S0 best, nothing gained in its quarter ring
+    s0 = (-6, 4)
+    true = (4 * s0[0] + 2, 4 * s0[1])
+    cmd = cmd_of(0x91, 3, 0, 0, (-5, 4), (-20, 0), s0, true)
+    w = tex.window(48, 32, cmd.wc)
+    source_mb(c, cmd, c1, w, org_at(cmd, w, true), ct.make_resid(rng, 30),
+              (0, 0), "the original is the prediction at S0's half-pel "
+              "neighbour (-22, 16), S1 (-40, 0) is far (bs 0, qp 0)")
+
+    # quarter-pel winner around S0
+    s0 = (7, 7)
+    true = (4 * s0[0] + 1, 4 * s0[1] - 1)
+    cmd = cmd_of(0x92, 4, 0, 1, (6, 8), (5, 22), s0, true)
+    w = tex.window(80, 32, cmd.wc)
+    source_mb(c, cmd, c1, w, org_at(cmd, w, true), ct.make_resid(rng, 30),
+              (0, 1), "the original is the prediction at (29, 27), a quarter "
+              "neighbour of S0 (28, 28), S1 (10, 44) is far (bs 0, qp 1)")
+
+    # A cut command behind three MB commands is decoded only once the first
+    # record frees a slot, so its error record falls between results.
+    cut = cmd_of(0x9F, 1, 0, 0, (0, 0), (0, 0), (0, 0), (0, 0))
+    c.cmd += [(d, int(i == 3)) for i, (d, _) in
+              enumerate(fm.encode_mb_cmd(cut)[:4])]
+    c.items.append("MB command tag 0x9f cut after 4 beats: error 1 (0x9f); "
+                   "with both slots taken it waits behind 0x92, so its "
+                   "record follows at least one result")
+
+    # S1 and S0(p) clamped to one vector at the window edge
+    s0 = ((60, 30), (70, 40), (45, 25), (31, 16), (90, 90))
+    true = (121, 59)
+    cmd = cmd_of(0x93, 5, 1, 0, (10, -5), (200, 100), s0, true)
+    w, o, r = explicit_mb(tex, rng, 112, 32, cmd, true, noise=1)
+    s1c, s0c = fm.clamp_seeds(cmd, c1)
+    assert all(v == s1c for v in s0c), (s1c, s0c)
+    source_mb(c, cmd, c1, w, o, r, (1, 1),
+              f"S1 (400, 200) and every S0(p) clamp to {s1c}, so each S0 "
+              "candidate ties its S1 twin and h* stays in step 1 (bs 1)")
+
+    # a different source in each 8x8 partition
+    s1 = (-14, 22)
+    s0 = ((0, 0), (-9, 4), (-1, 2), (2, 9), (-7, 3))
+    quadrants = [(s1[0] + 1, s1[1] + 1), (4 * s0[2][0] + 2, 4 * s0[2][1]),
+                 (4 * s0[3][0] + 1, 4 * s0[3][1] - 1), (s1[0] + 2, s1[1])]
+    cmd = cmd_of(0x94, 3, 0, 1, (-3, 6), (-7, 11), s0,
+                 [quadrants[0]] + quadrants)
+    w = tex.window(240, 32, cmd.wc)
+    o = np.zeros((16, 16), dtype=np.int64)
+    for q, (bx, by, _, _) in enumerate(fm.PARTS[1:]):
+        o[by:by + 8, bx:bx + 8] = org_at(cmd, w, quadrants[q])[by:by + 8,
+                                                               bx:bx + 8]
+    source_mb(c, cmd, c1, w, o, ct.make_resid(rng, 30),
+              [(1, 1), (1, 1), (0, 0), (0, 1), (1, 0)],
+              "each 8x8 quadrant is the prediction at its own vector: P1 a "
+              "quarter neighbour of S1 (-14, 22), P2 S0's half-pel neighbour "
+              "(-2, 8), P3 a quarter neighbour of S0 (8, 36), P4 S1's "
+              "half-pel neighbour (-12, 22)")
+
+    # s1en to 0 between two commands
+    c.config(c2)
+    c.items.append("configuration C2: s1en = 0")
+    true = (-43, 27)
+    cmd = cmd_of(0x95, 6, 1, 0, (-11, 7), (-22, 13), (-7, 2), true)
+    w, o, r = explicit_mb(tex, rng, 144, 32, cmd, true, noise=1)
+    assert sources(results_under(cmd, c1, w, o, r)) == [(1, 1)] * 5
+    source_mb(c, cmd, c2, w, o, r, (0, 1),
+              "content as for a step 1 winner at S1 (-44, 26), which C1 "
+              "would give (1, 1); with s1en = 0, S0's quarter ring wins "
+              "(bs 0, qp 1)")
+
+    # qen to 0 between two commands
+    c.config(c3)
+    c.items.append("configuration C3: s1en = 1, qen = 0")
+    true = (-19, -33)
+    cmd = cmd_of(0x96, 7, 0, 1, (-5, -8), (-10, -17), (-1, -3), true)
+    w, o, r = explicit_mb(tex, rng, 176, 32, cmd, true, noise=1)
+    assert sources(results_under(cmd, c2, w, o, r)) == [(0, 1)] * 5
+    assert sources(results_under(cmd, c1, w, o, r)) == [(1, 1)] * 5
+    source_mb(c, cmd, c3, w, o, r, (1, 0),
+              "content that gives a quarter-pel winner and bs 1 under C1; "
+              "with qen = 0 the step 1 best stands (bs 1, qp 0)")
+
+    # the macroblock that the core reset cuts
+    c.config(c4)
+    c.items.append("configuration C4: s1en = qen = 0")
+    true = (25, 14)
+    cmd = cmd_of(0x97, 1, 1, 1, (6, 4), (12, 7), (6, 3), true)
+    w, o, r = explicit_mb(tex, rng, 208, 32, cmd, true, noise=1)
+    source_mb(c, cmd, c4, w, o, r, (0, 0),
+              "the last MB, inside which the seed_source run resets the "
+              "core; its record never comes out")
+
+    mbs, errors, _ = fm.decode_commands(c.cmd)
+    packets = [m.packet for m in mbs]
+    assert errors == [(fm.ERR_CMD_LENGTH, 0x9F)]
+    assert packets == [1, 2, 3, 5, 6, 8, 10, 12], \
+        "the cut command follows three MBs, C2 to C4 lie between two MBs"
+    c.note("Configuration packets and MBs in stream order, with results as "
+           "(mv.x, mv.y, cost, bs, qp) for P0 to P4. Every MB but 0x94 has "
+           "one seed source in all five partitions, so every partition sees "
+           "both values of both bits, and 0x94 gives four different pairs "
+           "in P1 to P4.")
+    return c
+
+
+def case_source_b():
+    c = Case("source_b", "the macroblocks that follow the core reset of the "
+             "seed_source run")
+    rng = random.Random(910)
+    tex = texture()
+    c4 = fm.Config(lambdas=(4,) * 8, s1en=0, qen=0)
+    true = (-29, 39)
+    cmd = cmd_of(0x98, 0, 1, 0, (-7, 10), (-15, 19), (-3, 14), true)
+    w, o, r = explicit_mb(tex, rng, 16, 64, cmd, true, noise=1)
+    assert sources(results_under(cmd, c4, w, o, r)) == [(0, 0)] * 5
+    source_mb(c, cmd, DEFAULT, w, o, r, (1, 1),
+              "first packet of the stream, on the port in the first cycle "
+              "after the reset; the settings after reset give (1, 1) where "
+              "the C4 of source_a would give (0, 0)")
+    s0 = (3, -9)
+    true = (4 * s0[0], 4 * s0[1] - 2)
+    cmd = cmd_of(0x99, 1, 0, 0, (3, -8), (20, 10), s0, true)
+    w = tex.window(48, 64, cmd.wc)
+    source_mb(c, cmd, DEFAULT, w, org_at(cmd, w, true),
+              ct.make_resid(rng, 30), (0, 0), "the original is the "
+              "prediction at S0's neighbour (12, -38) (bs 0, qp 0)")
+    assert c.cmd[0][0] & 0xF == fm.PKT_MB
+    c.note("No configuration packet: the MBs rely on the settings after "
+           "reset (lambda 0, s1en = qen = 1, full range).")
+    return c
+
+
 CASES = {
     "workload": case_workload,
     "mixed": case_mixed,
@@ -873,25 +1054,30 @@
     "order": case_order,
     "reset_a": lambda: case_reset("reset_a", 707, 0xA0, True),
     "reset_b": lambda: case_reset("reset_b", 808, 0xB0, False),
+    "source_a": case_source_a,
+    "source_b": case_source_b,
 }
 
 
 README_HEAD = """\
 ..
    ===========================================================================
-   tests/cases/README.rst
+   eco/seed_source/cases/README.rst
    GENERATED by `{cmd}`: do not edit. Every file under
-   tests/cases/ comes from that command, byte for byte.
+   eco/seed_source/cases/ comes from that command, byte for byte.
    ===========================================================================
 
-=================
-fme Test Cases
-=================
-
-Every file in this folder is generated by ``{cmd}`` (run from the
-repository root; it needs Python 3 and NumPy only). Do not edit them: change
-the generator and run it again. The expected files come from the reference
-model applied to the very input files beside them.
+===============================
+fme Test Cases, Seed Source ECO
+===============================
+
+Every file in this folder is generated by ``{cmd}``, run from the
+repository root on the patched copy that ``python3 scripts/eco_tree.py
+--patches eco/seed_source --out build/seed/src`` builds. It needs Python 3
+and NumPy only. Do not edit the files: change the generator patch and run
+it again. The expected files come from the patched reference model applied
+to the very input files beside them, so every partition beat carries the
+seed source bits ``bs`` (bit 59) and ``qp`` (bit 60).
 
 1. Files
 ========
@@ -911,14 +1097,18 @@
 
 A file whose count is 0 holds the single line ``0``. The three input
 streams are independent: the expected outcome does not depend on how they
-are interleaved or throttled (doc/interface.rst, section 5). Where a note
-suggests delaying a load, the delay exercises another path in the block but
-leaves the outcome the same.
-
-``python3 model/fme_model.py check tests/cases/NAME`` recomputes a case's
-expected files from its inputs; ``python3 model/fme_model.py trace
-tests/cases/NAME TAG`` prints every candidate of one macroblock with its
-SATD, rate and cost, in evaluation order.
+are interleaved or throttled (fme Interface Description, section 5). Where
+a note suggests delaying a load, the delay exercises another path in the
+block but leaves the outcome the same. The input files of the release 1.1
+cases are unchanged, and only their expected result beats gain the two
+bits. In each summary, ``bs`` and ``qp`` count the partition beats that
+carry the bit set.
+
+``python3 build/seed/src/model/fme_model.py check eco/seed_source/cases/NAME``
+recomputes a case's expected files from its inputs, and ``python3
+build/seed/src/model/fme_model.py trace eco/seed_source/cases/NAME TAG``
+prints every candidate of one macroblock with its SATD, rate and cost, in
+evaluation order.
 
 2. Cases
 ========
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,7 +4,7 @@
 # =============================================================================
 """Self-checks of the fme reference model.
 
-Run with `python3 -m pytest -q model` or `python3 model/test_model.py`.
+Run from the repository root with `python3 build/seed/src/model/test_model.py`.
 The hand-worked values below were computed on paper from the clauses
 named in each test, not taken from the model.
 """
@@ -317,20 +317,20 @@
 def test_refine_flat_hand():
     # Window all 100, original all 110, lambda 0: e = 10 everywhere, each 4x4
     # block has SATD 160; P0 = 16 * 160 = 2560, P1..P4 = 640. Every candidate
-    # ties, so S1's centre (2 vb = (6, -2)) is kept; with s1en = 0 each
-    # partition keeps its own S0 centre.
+    # ties, so S1's centre (2 vb = (6, -2)) is kept (bs 1, qp 0); with
+    # s1en = 0 each partition keeps its own S0 centre (bs 0, qp 0).
     w = np.full((64, 64), 100)
     o = np.full((16, 16), 110)
     s0 = ((1, 1), (2, 0), (0, 2), (-1, 0), (0, -1))
     res, tr = fm.refine_mb(flat_slot(fm.DEFAULT_CONFIG, vb=(3, -1), s0=s0),
                            w, o, trace=True)
-    assert res == [(6, -2, 2560)] + [(6, -2, 640)] * 4
+    assert res == [(6, -2, 2560, 1, 0)] + [(6, -2, 640, 1, 0)] * 4
     assert [len(t) for t in tr] == [26] * 5
     cfg = fm.Config(s1en=0)
     res, tr = fm.refine_mb(flat_slot(cfg, vb=(3, -1), s0=s0), w, o,
                            trace=True)
-    assert res == [(4, 4, 2560), (8, 0, 640), (0, 8, 640), (-4, 0, 640),
-                   (0, -4, 640)]
+    assert res == [(4, 4, 2560, 0, 0), (8, 0, 640, 0, 0), (0, 8, 640, 0, 0),
+                   (-4, 0, 640, 0, 0), (0, -4, 640, 0, 0)]
     assert [len(t) for t in tr] == [17] * 5
     cfg = fm.Config(s1en=0, qen=0)
     _, tr = fm.refine_mb(flat_slot(cfg, s0=s0), w, o, trace=True)
@@ -341,7 +341,37 @@
     res, tr = fm.refine_mb(flat_slot(cfg, vb=(3, -1), s0=(0, 0), tid=3),
                            w, o, trace=True)
     assert tr[0][0].cost == 2584 and tr[0][0].rate == 12
-    assert res[0] == (0, 0, 2560 + 2 * 2)
+    assert res[0] == (0, 0, 2560 + 2 * 2, 0, 0)
+
+
+def test_seed_source_hand():
+    # Flat window and original (SATD 0), lambda[1] = 1, mvp (11, 9), so the
+    # rate alone decides. S1 = 2 vb = (10, 6), S0 = 4 (2, 3) = (8, 12).
+    # Rates: S1 centre (-1, -3) 3 + 5 = 8; its neighbours (10, 8) (-1, -1)
+    # and (12, 8) (1, -1) cost 6, the first is kept. S0 group: the best is
+    # (10, 10) (-1, 1) at 6, a tie, so h* stays (10, 8) from step 1.
+    # Quarter ring of (10, 8): (11, 9) (0, 0) costs 1 + 1 = 2 and wins.
+    w = np.full((64, 64), 100)
+    o = np.full((16, 16), 100)
+    lam = (0, 1, 0, 0, 0, 0, 0, 0)
+
+    def run(s1en, qen, vb=(5, 3)):
+        cfg = fm.Config(lambdas=lam, s1en=s1en, qen=qen)
+        slot = fm.make_slot(make_cmd(vb=vb, s0=(2, 3), mvp=(11, 9), tid=1),
+                            cfg)
+        return fm.refine_mb(slot, w, o)
+
+    # quarter winner after an S1 best: bs keeps 1
+    assert run(1, 1) == [(11, 9, 2, 1, 1)] * 5
+    # no quarter step: (10, 8) from step 1
+    assert run(1, 0) == [(10, 8, 6, 1, 0)] * 5
+    # no S1 step: h* is (10, 10) from S0, then (11, 9)
+    assert run(0, 1) == [(11, 9, 2, 0, 1)] * 5
+    assert run(0, 0) == [(10, 10, 6, 0, 0)] * 5
+    # S1 = (8, 12) equals S0: every S0 candidate ties its S1 twin, so
+    # h* = (10, 10) is the S1 candidate
+    assert run(1, 0, vb=(4, 6)) == [(10, 10, 6, 1, 0)] * 5
+    assert run(1, 1, vb=(4, 6)) == [(11, 9, 2, 1, 1)] * 5
 
 
 def test_refine_against_scalar_path():
@@ -411,10 +441,10 @@
     assert b[0] == (0x2 | 1 << 33, 0) and b[1] == (0xFF07_0605_0403_0201, 0)
     assert b[2] == (0x00FE_FEFF_01FF_FE00, 1)
     assert fm.decode_config([d for d, _ in b]) == c
-    rec = fm.result_beats(0x12, [(-1, 2, 5)] * 5)
+    rec = fm.result_beats(0x12, [(-1, 2, 5, 1, 0)] * 4 + [(-1, 2, 5, 0, 1)])
     assert rec[0] == (0x1201, 0)
-    assert rec[4] == (0xFFFF | 2 << 16 | 5 << 32 | 3 << 56, 0)
-    assert rec[5][1] == 1
+    assert rec[4] == (0xFFFF | 2 << 16 | 5 << 32 | 3 << 56 | 1 << 59, 0)
+    assert rec[5] == (0xFFFF | 2 << 16 | 5 << 32 | 4 << 56 | 1 << 60, 1)
     assert fm.error_beat(5, 0x12) == (0x051202, 1)
     # residual sample -1 with junk in bits 15:9 still reads -1
     data = fm.org_data_beats(FLAT_O, [[-1] * 8] * 8,
@@ -451,8 +481,8 @@
     assert out.mbs[0].slot.lam == 0 and out.mbs[0].slot.qen == 1
     assert out.mbs[1].slot.lam == 9 and out.mbs[2].slot.qen == 0
     # lambda 0: S1 centre (6, -2) kept; lambda 9: rate decides, (0, 0)
-    assert out.results[0][1][0] == (6, -2, 0)
-    assert out.results[1][1][0] == (0, 0, 18)
+    assert out.results[0][1][0] == (6, -2, 0, 1, 0)
+    assert out.results[1][1][0] == (0, 0, 18, 0, 0)
 
 
 def test_load_matching_rules():
@@ -502,11 +532,13 @@
 # Generated cases
 # ---------------------------------------------------------------------------
 
-CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")
+# The ECO's cases sit in the project, outside the patched copy, so this test
+# finds them from the repository root only.
+CASES_DIR = os.path.join("eco", "seed_source", "cases")
 
 
 def test_committed_cases_are_generated():
-    """gen_cases.py reproduces tests/cases/ byte for byte."""
+    """gen_cases.py reproduces eco/seed_source/cases/ byte for byte."""
     if not os.path.isdir(CASES_DIR):
         return
     import gen_cases
