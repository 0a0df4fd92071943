# =============================================================================
# gen_cases.py
# Generator of the testbench cases
# =============================================================================
"""Generate the testbench cases under tests/cases/ from the reference model.

    python3 model/gen_cases.py            write every case and print a summary
    python3 model/gen_cases.py NAME ...   write only the named cases

The output is the same byte for byte on every run: all content comes from
fixed seeds through integer arithmetic. Each case's expected results and
errors are computed by fme_model.run_streams from the very beats written to
cmd.hex, win.hex and org.hex, so the expected files are what the model says
of the input files.

Files of tests/cases/<case>/ (hex, one value a line, no comments):

    cmd.hex     17 digits: bit 64 cmd_last, bits 63:0 cmd_data
    win.hex     33 digits: bit 128 win_last, bits 127:0 win_data
    org.hex     17 digits: bit 64 org_last, bits 63:0 org_data
    res.hex     17 digits: bit 64 res_last, bits 63:0 res_data; result
                records in order
    err.hex     17 digits: error records, any order, res_last always 1
    counts.hex  5 lines of 8 digits: lines of cmd, win, org, res, err

A file whose count is 0 holds the single line 0.
"""

from __future__ import annotations

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fme_model as fm          # noqa: E402
import content as ct            # noqa: E402

OUT = os.path.join("tests", "cases")
CMD = "python3 model/gen_cases.py"

DEFAULT = fm.DEFAULT_CONFIG


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

def write_hex(path, beats, width):
    digits = (width + 1 + 3) // 4
    with open(path, "w", newline="\n") as f:
        if not beats:
            f.write("0\n")
        for d, l in beats:
            f.write(f"{(int(l) << width) | int(d):0{digits}x}\n")


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.cmd, self.win, self.org = [], [], []
        self.notes = []
        self.items = []
        self.outcome = None
        self.summary = None

    # -- inputs -------------------------------------------------------------
    def config(self, cfg, junk=0):
        self.cmd += fm.encode_config(cfg, junk=junk)

    def command(self, cmd, junk=0):
        self.cmd += fm.encode_mb_cmd(cmd, junk=junk)

    def window(self, tag, window, junk=0):
        self.win += fm.encode_window(tag, window, junk=junk)

    def original(self, tag, org, resid, junk=0, resid_junk=None):
        self.org += fm.encode_org(tag, org, resid, junk=junk,
                                  resid_junk=resid_junk)

    def mb(self, cmd, window, org, resid, send_win=True, send_org=True,
           junk=0, resid_junk=None):
        """A macroblock command and its two loads."""
        self.command(cmd, junk=junk)
        if send_win:
            self.window(cmd.tag, window, junk=junk)
        if send_org:
            self.original(cmd.tag, org, resid, junk=junk,
                          resid_junk=resid_junk)

    def note(self, text):
        self.notes.append(text)

    # -- outputs ------------------------------------------------------------
    def run(self):
        self.outcome = fm.run_streams(self.cmd, self.win, self.org)
        return self.outcome

    def write(self, root=OUT):
        out = self.run()
        d = os.path.join(root, self.name)
        os.makedirs(d, exist_ok=True)
        res = out.result_beats()
        err = out.error_beats()
        write_hex(os.path.join(d, "cmd.hex"), self.cmd, 64)
        write_hex(os.path.join(d, "win.hex"), self.win, 128)
        write_hex(os.path.join(d, "org.hex"), self.org, 64)
        write_hex(os.path.join(d, "res.hex"), res, 64)
        write_hex(os.path.join(d, "err.hex"), err, 64)
        with open(os.path.join(d, "counts.hex"), "w", newline="\n") as f:
            for n in (len(self.cmd), len(self.win), len(self.org), len(res),
                      len(err)):
                f.write(f"{n:08x}\n")
        self.summary = summarize(self.name, out)
        return self.summary


def summarize(name, out):
    parts = [p for _, ps in out.results for p in ps]
    frac = sum(1 for x, y, *_ in parts if x % 4 or y % 4)
    quarter = sum(1 for x, y, *_ in parts if x % 2 or y % 2)
    base = sum(p[3] for p in parts)
    qpel = sum(p[4] for p in parts)
    pct = 100.0 * frac / len(parts) if parts else 0.0
    codes = sorted(c for c, _ in out.errors)
    done = [m.slot for m in out.mbs if m.status == "result"]
    tids = "".join(str(t) for t in sorted({s.tid for s in done}))
    rps = "".join(str(r) for r in sorted({s.rp for s in done}))
    return (f"{name:8s} MBs {len(out.mbs):3d}  results {len(out.results):3d}"
            f"  errors {len(out.errors):3d}  fractional winners "
            f"{frac:3d}/{len(parts):3d} ({pct:5.1f}%)  quarter {quarter:3d}"
            f"  bs {base:3d}  qp {qpel:3d}  tid {tids or '-'}  rp {rps or '-'}"
            + (f"  codes {codes}" if codes else ""))


def results_under(cmd, cfg, window, org, resid):
    return fm.refine_mb(fm.make_slot(cmd, cfg), window, org, resid)


def check_legal(cmd, cfg):
    slot = fm.make_slot(cmd, cfg)
    if not fm.command_is_legal(slot):
        raise AssertionError(f"illegal command {cmd} under {cfg}")


# ---------------------------------------------------------------------------
# Content helpers
# ---------------------------------------------------------------------------

TEX_SEED = 2027
_TEX = {}


def texture(seed=TEX_SEED):
    if seed not in _TEX:
        _TEX[seed] = ct.Texture(seed)
    return _TEX[seed]


def explicit_mb(tex, rng, px, py, cmd, mv_true, noise=2, resid_amp=40,
                spikes=0, quad_spread=0):
    """Window, original and residual for a command whose fields are given,
    with content that moved by mv_true."""
    mvq = [(mv_true[0] + rng.randrange(-quad_spread, quad_spread + 1),
            mv_true[1] + rng.randrange(-quad_spread, quad_spread + 1))
           for _ in range(4)]
    resid = ct.make_resid(rng, resid_amp, spikes)
    window = tex.window(px, py, cmd.wc)
    org = ct.make_org(tex, rng, px, py, mvq, resid, cmd.rp, cmd.bt8, noise)
    return window, org, resid


def cmd_of(tag, tid, rp, bt8, wc, vb, s0, mvp):
    if isinstance(s0[0], int):
        s0 = (tuple(s0),) * 5
    if isinstance(mvp[0], int):
        mvp = (tuple(mvp),) * 5
    return fm.MbCmd(tag=tag, tid=tid, rp=rp, bt8=bt8, wc=tuple(wc),
                    vb=tuple(vb), s0=tuple(tuple(v) for v in s0),
                    mvp=tuple(tuple(v) for v in mvp))


def rand_mv(rng, span):
    return (rng.randrange(-span, span + 1), rng.randrange(-span, span + 1))


def frac_mv(rng, span):
    """A quarter-pel vector with a nonzero fraction in at least one axis."""
    while True:
        v = rand_mv(rng, span)
        if v[0] % 4 or v[1] % 4:
            return v


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    c = Case("workload", "48 macroblocks back to back, residual prediction "
             "on, realistic content")
    rng = random.Random(101)
    tex = texture()
    cfg = fm.Config(lambdas=(2, 3, 4, 5, 6, 8, 10, 12))
    c.config(cfg)
    resids = set()
    gx, gy = 0, 0
    for i in range(48):
        px, py = 16 * (i % 8), 16 * (i // 8)
        # a smooth global motion plus a local part
        gx = max(-48, min(48, gx + rng.randrange(-6, 7)))
        gy = max(-32, min(32, gy + rng.randrange(-4, 5)))
        mv = (gx + rng.randrange(-10, 11), gy + rng.randrange(-10, 11))
        cmd, win, org, resid = ct.realistic_mb(
            tex, rng, px, py, tag=i, tid=rng.randrange(8), rp=1,
            bt8=rng.randrange(2), mv_true=mv,
            quad_spread=3 if i % 3 == 2 else 0,
            resid_amp=rng.choice((12, 24, 40, 60)),
            spikes=1 if i % 11 == 5 else 0)
        check_legal(cmd, cfg)
        key = tuple(v for row in resid for v in row)
        assert key not in resids, "residual repeats"
        resids.add(key)
        c.mb(cmd, win, org, resid)
    c.note("A configuration packet first (lambda 2, 3, 4, 5, 6, 8, 10, 12 by "
           "tid; s1en = qen = 1; default range), then 48 MBs with tags 0 to "
           "47, rp = 1, bt8 and tid mixed. Each MB's content moved by its own "
           "quarter-pel vector (every third MB by a different vector in each "
           "8x8 quadrant); the original is the moved reference plus the "
           "upsampled base residual plus noise of +/-2. The base residual "
           "differs in every MB; MBs 5, 16, 27 and 38 carry one residual "
           "sample at the 9-bit extremes.")
    return c


def case_mixed():
    c = Case("mixed", "16 macroblocks with mixed tid, rp, bt8 and vectors, "
             "for throttling runs")
    rng = random.Random(202)
    tex = texture()
    cfg = fm.Config(lambdas=(0, 1, 3, 7, 15, 31, 63, 127))
    c.config(cfg, junk=rng.getrandbits(64))
    tids = list(range(8)) * 2
    rng.shuffle(tids)
    tags = rng.sample(range(256), 16)
    for i in range(16):
        span = rng.choice((8, 24, 48, 64))
        mv = rand_mv(rng, span)
        rp, bt8 = (i >> 1) & 1, i & 1
        cmd, win, org, resid = ct.realistic_mb(
            tex, rng, 16 * rng.randrange(16), 16 * rng.randrange(16),
            tag=tags[i], tid=tids[i], rp=rp, bt8=bt8, mv_true=mv,
            quad_spread=rng.choice((0, 2, 6)), wc_jitter=rng.choice((3, 10)),
            s0_miss=0.4, mvp_spread=rng.choice((2, 12, 40)),
            resid_amp=rng.choice((20, 60)), spikes=rng.randrange(2))
        check_legal(cmd, cfg)
        junk = rng.getrandbits(64) if i % 2 else 0
        rjunk = [[rng.randrange(128) for _ in range(8)] for _ in range(8)]
        c.mb(cmd, win, org, resid, junk=junk, resid_junk=rjunk)
    c.note("A configuration packet with lambda 0, 1, 3, 7, 15, 31, 63, 127 by "
           "tid, then 16 MBs with random tags, every tid twice, all four "
           "(rp, bt8) pairs, vectors up to 16 pels. Reserved bits are not 0 "
           "here, to check that the block ignores them: the configuration "
           "header and every second MB command header and its load headers "
           "carry random reserved bits, and every residual sample carries "
           "random bits in its ignored bits 16i+15 to 16i+9.")
    return c


def case_config():
    c = Case("config", "a configuration packet before each of 12 "
             "macroblocks, changing lambdas, enables and the vector range")
    rng = random.Random(303)
    tex = texture()
    enables = [(1, 1), (0, 1), (1, 0), (0, 0)] * 3
    prev = DEFAULT
    changed = 0
    lines = []
    for i in range(12):
        mv = frac_mv(rng, 56)
        tid = rng.randrange(8)
        cmd, win, org, resid = ct.realistic_mb(
            tex, rng, 16 * i, 48, tag=0x40 + i, tid=tid, rp=i % 2,
            bt8=(i // 2) % 2, mv_true=mv, mvp_spread=24)
        # a range that cuts the true vector in some way
        kind = i % 4
        lx, ly = 4 * cmd.wc[0], 4 * cmd.wc[1]
        if kind == 0:
            rngx, rngy = (DEFAULT.xmin, DEFAULT.xmax), (DEFAULT.ymin,
                                                        DEFAULT.ymax)
        elif kind == 1:     # upper bounds just under the true vector
            rngx = (mv[0] - 200, mv[0] - rng.randrange(3, 9))
            rngy = (mv[1] - 150, mv[1] - rng.randrange(3, 9))
        elif kind == 2:     # lower bounds just over it, odd values
            rngx = (mv[0] + rng.randrange(2, 9) | 1, mv[0] + 301)
            rngy = (mv[1] + rng.randrange(2, 9) | 1, mv[1] + 177)
        else:               # the narrowest legal range, 12 quarter-pels
            x0 = lx + rng.randrange(-30, 10)
            y0 = ly + rng.randrange(-30, 10)
            rngx, rngy = (x0, x0 + 12), (y0, y0 + 12)
        lam = tuple(rng.choice((0, 1, 4, 16, 64, 255)) for _ in range(8))
        cfg = fm.Config(lambdas=lam, s1en=enables[i][0], qen=enables[i][1],
                        xmin=rngx[0], xmax=rngx[1], ymin=rngy[0],
                        ymax=rngy[1])
        check_legal(cmd, cfg)
        c.config(cfg)
        c.mb(cmd, win, org, resid)
        now = results_under(cmd, cfg, win, org, resid)
        before = results_under(cmd, prev, win, org, resid)
        if now != before:
            changed += 1
        lines.append(f"MB {i} (tag {0x40 + i:#04x}): s1en {cfg.s1en} qen "
                     f"{cfg.qen} lambda[{tid}] {lam[tid]} x [{rngx[0]}, "
                     f"{rngx[1]}] y [{rngy[0]}, {rngy[1]}]")
        prev = cfg
    assert changed == 12, f"only {changed} MBs see their configuration"
    c.note("Before each MB a configuration packet with new lambdas, the next "
           "of the four (s1en, qen) pairs, and a new range: the default, one "
           "whose upper ends lie just below the MB's true vector, one whose "
           "lower ends (odd) lie just above it, or the narrowest legal range "
           "(12 quarter-pels). Every MB's result differs from what the "
           "previous configuration would give.")
    c.items = lines
    return c


def case_framing():
    c = Case("framing", "each framing fault followed by a good macroblock")
    rng = random.Random(404)
    tex = texture()
    cfg = fm.Config(lambdas=(3,) * 8)
    c.config(cfg)
    mbs = []

    def good(i):
        mv = frac_mv(rng, 40)
        cmd, win, org, resid = ct.realistic_mb(
            tex, rng, 16 * (i % 16), 16 * (i // 16) + 100, tag=0x10 + i,
            tid=rng.randrange(8), rp=rng.randrange(2), bt8=rng.randrange(2),
            mv_true=mv)
        check_legal(cmd, cfg)
        mbs.append((cmd, win, org, resid))
        return cmd, win, org, resid

    def lastfix(beats, n):
        """The first n beats, last on the final one only."""
        out = [(d, 0) for d, _ in beats[:n]]
        out[-1] = (out[-1][0], 1)
        return out

    def nolast(beats):
        return [(d, 0) for d, _ in beats]

    log = []

    def step(text):
        log.append(text)

    i = 0
    cur = good(i); c.mb(*cur); i += 1                           # m0
    step("m0 good")

    # 1. cut command (early cmd_last on beat 3); its loads are still sent
    cmd80 = fm.MbCmd(0x80, 1, 0, 0, (0, 0), (0, 0), ((0, 0),) * 5,
                     ((0, 0),) * 5)
    c.cmd += lastfix(fm.encode_mb_cmd(cmd80), 4)
    c.window(0x80, tex.window(0, 0, (0, 0)))
    c.original(0x80, tex.moved(0, 0, [(0, 0)] * 4), [[0] * 8] * 8)
    step("MB command tag 0x80 cut after 4 beats: error 1 (0x80); its window "
         "and original loads match no queued command: errors 4 and 7 (0x80)")
    cur = good(i); c.mb(*cur); i += 1                           # m1
    step("m1 good")

    # 2. long command (cmd_last missing on beat 6, one more beat with last)
    cmd81 = fm.MbCmd(0x81, 2, 0, 0, (0, 0), (0, 0), ((0, 0),) * 5,
                     ((0, 0),) * 5)
    c.cmd += nolast(fm.encode_mb_cmd(cmd81)) + [(0x1234_5678_9ABC_DEF0, 1)]
    step("MB command tag 0x81 with no cmd_last on beat 6 and one more beat: "
         "error 1 (0x81); no loads sent")
    cur = good(i); c.mb(*cur); i += 1                           # m2
    step("m2 good")

    # 3. bad packet type
    c.cmd += [(0x8205, 0), (0xFFFF_FFFF_FFFF_FFFF, 0), (0, 0), (7, 1)]
    step("packet of type 5, tag field 0x82, 4 beats: error 2 (0x82)")
    cur = good(i); c.mb(*cur); i += 1                           # m3
    step("m3 good")

    # 4. short window load
    cmd, win, org, resid = good(i); i += 1                      # m4
    c.command(cmd)
    c.win += lastfix(fm.encode_window(cmd.tag, win), 1 + 200)
    c.original(cmd.tag, org, resid)
    step(f"m4 ({cmd.tag:#04x}) window load of 200 data beats: error 3; its "
         f"good original load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m5
    step("m5 good")

    # 5. long window load
    cmd, win, org, resid = good(i); i += 1                      # m6
    c.command(cmd)
    c.win += nolast(fm.encode_window(cmd.tag, win)) + [
        (rng.getrandbits(128), 0), (rng.getrandbits(128), 0),
        (rng.getrandbits(128), 1)]
    c.original(cmd.tag, org, resid)
    step(f"m6 ({cmd.tag:#04x}) window load of 259 data beats, win_last only "
         f"on the last: error 3")
    cur = good(i); c.mb(*cur); i += 1                           # m7
    step("m7 good")

    # 6. short original load
    cmd, win, org, resid = good(i); i += 1                      # m8
    c.command(cmd)
    c.window(cmd.tag, win)
    c.org += lastfix(fm.encode_org(cmd.tag, org, resid), 1 + 40)
    step(f"m8 ({cmd.tag:#04x}) original load of 40 data beats: error 6; its "
         f"good window load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m9
    step("m9 good")

    # 7. long original load
    cmd, win, org, resid = good(i); i += 1                      # m10
    c.command(cmd)
    c.window(cmd.tag, win)
    c.org += nolast(fm.encode_org(cmd.tag, org, resid)) + [
        (rng.getrandbits(64), 0), (rng.getrandbits(64), 1)]
    step(f"m10 ({cmd.tag:#04x}) original load of 50 data beats, org_last only "
         f"on the last: error 6")
    cur = good(i); c.mb(*cur); i += 1                           # m11
    step("m11 good")

    # 8. original load without its residual part
    cmd, win, org, resid = good(i); i += 1                      # m12
    c.command(cmd)
    c.window(cmd.tag, win)
    c.org += lastfix(fm.encode_org(cmd.tag, org, resid), 1 + 32)
    step(f"m12 ({cmd.tag:#04x}) original load of 32 data beats (residual "
         f"missing, org_last on beat 31): error 6")
    cur = good(i); c.mb(*cur); i += 1                           # m13
    step("m13 good")

    # 9. wrong tag on a window load
    cmd, win, org, resid = good(i); i += 1                      # m14
    c.command(cmd)
    c.window(0xE0, win)
    c.original(cmd.tag, org, resid)
    step(f"m14 ({cmd.tag:#04x}) window load carries tag 0xe0: error 4 (0xe0); "
         f"then m15's window skips m14: error 5 ({cmd.tag:#04x}); m14's "
         f"original load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m15
    step("m15 good")

    # 10. wrong tag on an original load
    cmd, win, org, resid = good(i); i += 1                      # m16
    c.command(cmd)
    c.window(cmd.tag, win)
    c.original(0xE1, org, resid)
    step(f"m16 ({cmd.tag:#04x}) original load carries tag 0xe1: error 7 "
         f"(0xe1); then m17's original skips m16: error 8 ({cmd.tag:#04x})")
    cur = good(i); c.mb(*cur); i += 1                           # m17
    step("m17 good")

    # 11. stray loads on both ports
    cmd, win, org, resid = good(i); i += 1                      # m18
    c.command(cmd)
    c.window(0xE2, tex.window(50, 50, (1, 1)))
    c.window(cmd.tag, win)
    c.original(0xE3, tex.moved(50, 50, [(1, 1)] * 4), [[5] * 8] * 8)
    c.original(cmd.tag, org, resid)
    step("stray window load 0xe2 and stray original load 0xe3 before m18's "
         "own loads: errors 4 (0xe2) and 7 (0xe3); m18 good")

    # 12. skipped window load, skipped original load
    cmd, win, org, resid = good(i); i += 1                      # m19
    c.command(cmd)
    c.original(cmd.tag, org, resid)
    step(f"m19 ({cmd.tag:#04x}) window never sent: m20's window skips it, "
         f"error 5; m19's original load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m20
    step("m20 good")
    cmd, win, org, resid = good(i); i += 1                      # m21
    c.command(cmd)
    c.window(cmd.tag, win)
    step(f"m21 ({cmd.tag:#04x}) original never sent: m22's original skips "
         f"it, error 8; m21's window load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m22
    step("m22 good")

    # 13. wrong header types
    cmd, win, org, resid = good(i); i += 1                      # m23
    c.command(cmd)
    bad = fm.encode_org(0xE4, org, resid)          # 49 beats on the window
    c.win += [(d, l) for d, l in bad]
    c.window(cmd.tag, win)
    c.org += [(0xE503, 0)] + [(rng.getrandbits(64), 0) for _ in range(18)] \
        + [(rng.getrandbits(64), 1)]
    c.original(cmd.tag, org, resid)
    step("window port gets a type-4 header (tag 0xe4, 49 beats) and the "
         "original port a type-3 header (tag 0xe5, 20 beats) before m23's own "
         "loads: errors 4 (0xe4) and 7 (0xe5), no wait; m23 good")
    cmd, win, org, resid = good(i); i += 1                      # m24
    c.command(cmd)
    c.win += [((cmd.tag << 8), 0)] + [(d, l) for d, l in
                                      fm.encode_window(cmd.tag, win)[1:]]
    c.window(cmd.tag, win)
    c.original(cmd.tag, org, resid)
    step(f"window port gets a type-0 header carrying m24's own tag "
         f"({cmd.tag:#04x}) and 256 data beats, then m24's real window: "
         f"error 4 ({cmd.tag:#04x}); m24 good")

    # 14. cut configuration packet, long configuration packet
    would = fm.Config(lambdas=(255,) * 8, s1en=0, qen=0, xmin=-40, xmax=40,
                      ymin=-40, ymax=40)
    c.cmd += lastfix(fm.encode_config(would), 2)
    step("configuration packet cut after 2 beats (lambda 255, s1en = qen = 0, "
         "range +/-10 pels): error 1 (0x00), no setting changes")
    cmd, win, org, resid = good(i); i += 1                      # m25
    c.mb(cmd, win, org, resid)
    assert results_under(cmd, would, win, org, resid) != \
        results_under(cmd, cfg, win, org, resid)
    step("m25 good, and its result shows the old settings")
    c.cmd += nolast(fm.encode_config(would)) + [(0, 1)]
    step("configuration packet with no cmd_last on beat 2 and one more beat: "
         "error 1 (0x00), no setting changes")
    cmd, win, org, resid = good(i); i += 1                      # m26
    c.mb(cmd, win, org, resid)
    assert results_under(cmd, would, win, org, resid) != \
        results_under(cmd, cfg, win, org, resid)
    step("m26 good, and its result shows the old settings")

    # 15. a failed MB's other load arriving later
    cmd, win, org, resid = good(i); i += 1                      # m27
    c.command(cmd)
    c.org += lastfix(fm.encode_org(cmd.tag, org, resid), 1 + 47)
    c.window(cmd.tag, win)
    step(f"m27 ({cmd.tag:#04x}) original load of 47 data beats: error 6; its "
         f"window load is good and is to arrive after the fault (hold the "
         f"window stream back here) and be discarded silently")
    for _ in range(3):
        cur = good(i); c.mb(*cur); i += 1                       # m28..m30
    step("m28, m29, m30 good")

    # 16. header-only packets on the command stream
    c.cmd += [(fm.PKT_MB | 0x83 << 8, 1)]
    c.cmd += [(fm.PKT_CONFIG, 1)]
    c.cmd += [(6 | 0x86 << 8, 1)]
    step("header-only packets, cmd_last on the first beat: MB command tag "
         "0x83, error 1 (0x83); configuration with s1en = qen = 0, error 1 "
         "(0x00); type 6 with tag field 0x86, error 2 (0x86)")
    cmd, win, org, resid = good(i); i += 1                      # m31
    c.mb(cmd, win, org, resid)
    cleared = fm.Config(lambdas=cfg.lambdas, s1en=0, qen=0)
    assert results_under(cmd, cleared, win, org, resid) != \
        results_under(cmd, cfg, win, org, resid)
    step("m31 good, and its result shows s1en = qen = 1")

    # 17. header-only loads for a queued MB
    cmd, win, org, resid = good(i); i += 1                      # m32
    c.command(cmd)
    c.win += [(fm.LOAD_WINDOW | cmd.tag << 8, 1)]
    c.original(cmd.tag, org, resid)
    step(f"m32 ({cmd.tag:#04x}) window load is its header alone, win_last "
         f"set: error 3; its good original load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m33
    step("m33 good")
    cmd, win, org, resid = good(i); i += 1                      # m34
    c.command(cmd)
    c.window(cmd.tag, win)
    c.org += [(fm.LOAD_ORIGINAL | cmd.tag << 8, 1)]
    step(f"m34 ({cmd.tag:#04x}) original load is its header alone, org_last "
         f"set: error 6; its good window load is discarded")
    cur = good(i); c.mb(*cur); i += 1                           # m35
    step("m35 good")

    # 18. header-only stray loads, right tag type and wrong
    cmd, win, org, resid = good(i); i += 1                      # m36
    c.command(cmd)
    c.win += [(fm.LOAD_WINDOW | 0xE6 << 8, 1), (fm.LOAD_ORIGINAL | 0xE8 << 8, 1)]
    c.window(cmd.tag, win)
    c.org += [(fm.LOAD_ORIGINAL | 0xE7 << 8, 1), (fm.LOAD_WINDOW | 0xE9 << 8, 1)]
    c.original(cmd.tag, org, resid)
    step("before m36's own loads, header-only loads: window tag 0xe6 and a "
         "type-4 header 0xe8 on the window port, errors 4 (0xe6, 0xe8); "
         "original tag 0xe7 and a type-3 header 0xe9 on the original port, "
         "errors 7 (0xe7, 0xe9); m36 good")

    # 19. stray loads while the port's error record waits
    cmd, win, org, resid = good(i); i += 1                      # m37
    c.command(cmd)
    c.win += [(fm.LOAD_WINDOW | 0xEA << 8, 1)]
    c.window(0xEC, tex.window(60, 60, (2, 1)))
    c.win += [(fm.LOAD_WINDOW | 0xED << 8, 1)]
    c.window(cmd.tag, win)
    c.org += [(fm.LOAD_ORIGINAL | 0xEA << 8, 1)]
    c.original(0xEB, tex.moved(60, 60, [(2, 1)] * 4), [[-3] * 8] * 8)
    c.original(0xEE, tex.moved(70, 60, [(1, 2)] * 4), [[4] * 8] * 8)
    c.original(cmd.tag, org, resid)
    step("before m37's own loads, back to back on each port: a header-only "
         "load 0xea, a stray load with all its data beats (window 0xec, "
         "original 0xeb) and a third stray (window 0xed header-only, "
         "original 0xee with data): errors 4 (0xea, 0xec, 0xed) and 7 (0xea, "
         "0xeb, 0xee); the run holds res_ready low once 0xea is taken, so "
         "the later stray headers meet their port's error records still "
         "waiting; m37 good")
    for _ in range(2):
        cur = good(i); c.mb(*cur); i += 1                       # m38, m39
    step("m38, m39 good")
    c.note("MB mn has tag 0x10 + n. A configuration packet first "
           "(lambda 3), then in stream order:")
    c.items = log
    return c


def flat_window(v):
    return np.full((64, 64), v, dtype=np.int64)


def stripes_window(rng, rows=True):
    f = [rng.randrange(20, 236) for _ in range(64)]
    w = np.array([[f[y]] * 64 for y in range(64)], dtype=np.int64)
    return w if rows else w.T.copy()


def org_at(cmd, window, target):
    """An original equal to the prediction at quarter-pel vector target."""
    planes = fm.qpel_planes(window)
    W = (4 * cmd.wc[0], 4 * cmd.wc[1])
    return fm.predict(planes, 96 + target[0] - W[0], 96 + target[1] - W[1],
                      16, 16).copy()


def case_seeds():
    c = Case("seeds", "seed clamping at the range ends and the window, and "
             "equal-cost ties")
    rng = random.Random(505)
    tex = texture()
    log = []
    tag = [0x60]

    def add(cmd, cfg, win, org, resid, text):
        check_legal(cmd, cfg)
        c.mb(cmd, win, org, resid)
        s1, s0 = fm.clamp_seeds(cmd, cfg)
        res = results_under(cmd, cfg, win, org, resid)
        log.append(f"{cmd.tag:#04x}: {text}; clamped S1 {s1}, S0 "
                   f"{', '.join(str(v) for v in s0)}; results "
                   f"{', '.join(str(v) for v in res)}")

    def next_tag():
        tag[0] += 1
        return tag[0] - 1

    # -- default range (no configuration packet yet) -------------------------
    cfg = DEFAULT
    cmd = cmd_of(next_tag(), 0, 1, 1, (-2048, -512), (-4096, -1024),
                 ((-2048, -512), (-2047, -511), (-2048, -510), (-2046, -512),
                  (-2048, -512)),
                 ((-8192, -2048), (-8190, -2047), (-8185, -2040),
                  (-8192, -2046), (-8180, -2048)))
    w, o, r = explicit_mb(tex, rng, 0, 0, cmd, (-8190, -2047), quad_spread=1)
    add(cmd, cfg, w, o, r, "default range, lower ends: wc (-2048, -512), S0 "
        "and 2 vb at the ends")
    cmd = cmd_of(next_tag(), 3, 0, 0, (2047, 511), (4095, 1023),
                 ((2047, 511), (2047, 510), (2046, 511), (2047, 511),
                  (2045, 509)),
                 ((8191, 2047), (8191, 2040), (8180, 2047), (8191, 2047),
                  (8170, 2030)))
    w, o, r = explicit_mb(tex, rng, 16, 0, cmd, (8190, 2046), quad_spread=1)
    add(cmd, cfg, w, o, r, "default range, upper ends: wc (2047, 511), "
        "S1 = (8190, 2046) rounds inward to (8188, 2044)")
    cmd = cmd_of(next_tag(), 5, 1, 0, (-2040, 505), (-4096, 1023),
                 ((-2048, 511), (-2047, 508), (-2030, 511), (-2048, 500),
                  (-2040, 505)),
                 ((-8192, 2047), (-8150, 2000), (-8000, 2047), (-8192, 1900),
                  (-8160, 2020)))
    w, o, r = explicit_mb(tex, rng, 32, 0, cmd, (-8186, 2043), quad_spread=2)
    add(cmd, cfg, w, o, r, "default range, mixed corner")

    # -- -128 to +127.75 pels ------------------------------------------------
    cfg = fm.Config(lambdas=(5,) * 8, xmin=-512, xmax=511, ymin=-257,
                    ymax=254)
    c.config(cfg)
    log.append("configuration: lambda 5, x [-512, 511], y [-257, 254]")
    cmd = cmd_of(next_tag(), 0, 0, 1, (-140, -70), (-265, -135),
                 ((-135, -66), (-127, -63), (-130, -70), (-128, -64),
                  (-140, -60)),
                 ((-515, -260), (-500, -250), (-520, -255), (-505, -262),
                  (-512, -257)))
    w, o, r = explicit_mb(tex, rng, 48, 0, cmd, (-515, -260))
    add(cmd, cfg, w, o, r, "lower ends: S0 to (-508, -252) and S1 to "
        "(-508, -254); x + 3 = -509 and y + 3 = -254 would be quarter and "
        "half positions")
    cmd = cmd_of(next_tag(), 1, 1, 0, (140, 70), (265, 131),
                 ((135, 66), (127, 63), (130, 70), (128, 64), (140, 60)),
                 ((515, 258), (500, 250), (520, 255), (505, 262), (511, 254)))
    w, o, r = explicit_mb(tex, rng, 64, 0, cmd, (513, 257))
    add(cmd, cfg, w, o, r, "upper ends: S0 to (508, 248) and S1 to "
        "(508, 250)")

    # -- seeds far from wc ---------------------------------------------------
    cfg = fm.Config(lambdas=(3,) * 8)
    c.config(cfg)
    log.append("configuration: lambda 3, default range")
    cmd = cmd_of(next_tag(), 2, 1, 1, (100, -50), (260, -140),
                 ((125, -80), (121, -50), (79, -50), (100, -29), (100, -71)),
                 ((470, -270), (480, -200), (320, -200), (400, -120),
                  (400, -280)))
    w, o, r = explicit_mb(tex, rng, 80, 0, cmd, (471, -273))
    add(cmd, cfg, w, o, r, "S0 25 pels right and 30 up, then 21 pels "
        "right, left, down and up of wc: all go to the window edge; S1 "
        "(520, -280) is 30 pels right (clamped) and exactly 20 up (kept)")
    cmd = cmd_of(next_tag(), 4, 0, 0, (-30, 40), (-120, 130),
                 ((-30, 40), (-29, 41), (-31, 39), (-30, 41), (-31, 40)),
                 ((-199, 238), (-199, 238), (-199, 238), (-199, 238),
                  (-199, 238)))
    w, o, r = explicit_mb(tex, rng, 96, 0, cmd, (-199, 239))
    add(cmd, cfg, w, o, r, "S1 = (-240, 260), 30 pels left and 25 down of "
        "wc: clamped to (-200, 240), next to the true vector")

    # -- ties ----------------------------------------------------------------
    cfg = fm.Config(lambdas=(0, 1, 0, 0, 0, 0, 0, 0))
    c.config(cfg)
    log.append("configuration: lambda 0 except lambda[1] = 1, s1en = qen = 1")
    s0_5 = ((2, 3), (3, 2), (1, 1), (2, 2), (4, 4))
    flat = flat_window(100)
    org100 = np.full((16, 16), 100, dtype=np.int64)
    cmd = cmd_of(next_tag(), 0, 0, 0, (2, 2), (5, 3), s0_5, (0, 0))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 30),
        "flat picture, lambda 0: all 26 candidates cost 0, S1 (10, 6) wins")
    cmd = cmd_of(next_tag(), 0, 1, 1, (2, 2), (5, 3), s0_5, (0, 0))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 50, 2),
        "flat picture with rp = 1: every candidate costs the SATD of the "
        "upsampled residual, S1 wins")
    cmd = cmd_of(next_tag(), 1, 0, 0, (2, 2), (5, 3), s0_5,
                 (110, -90))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 30),
        "flat picture, lambda 1, predictor (110, -90): every candidate has "
        "rate 30, S1 wins")
    cmd = cmd_of(next_tag(), 1, 0, 0, (2, 2), (5, 3), s0_5, (11, 9))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 30),
        "flat picture, lambda 1, predictor (11, 9): rates decide; S1's "
        "neighbours (10, 8) and (12, 8) (and, in P0, S0's (10, 10)) tie at rate 6 and "
        "the first, (10, 8), is kept; in its quarter ring (11, 8) and (10, 9) "
        "tie at rate 4 before (11, 9) reaches rate 2")
    wrow = stripes_window(rng, rows=True)
    cmd = cmd_of(next_tag(), 0, 0, 0, (0, 0), (1, -2), s0_5, (0, 0))
    o = org_at(cmd, wrow, (2 - 2, -4 + 2))
    add(cmd, cfg, wrow, o, ct.make_resid(rng, 30),
        "rows constant, the original is the prediction at (0, -2): the 3 "
        "candidates of each row of a group tie, and S1's neighbour (-1, +1) "
        "= (0, -2) comes first")
    wcol = stripes_window(rng, rows=False)
    cmd = cmd_of(next_tag(), 0, 0, 1, (0, 0), (6, 1), (1, 1), (0, 0))
    o = org_at(cmd, wcol, (2, 2))
    add(cmd, cfg, wcol, o, ct.make_resid(rng, 30),
        "columns constant, the original is the prediction at (2, 2): S1 "
        "(12, 2) and its neighbours miss, S0 (4, 4)'s neighbour (-1, -1) = "
        "(2, 2) is the first of 3 exact ones")
    cmd = cmd_of(next_tag(), 0, 1, 0, (0, 0), (2, 0), (0, 0), (0, 0))
    r = ct.make_resid(rng, 30)
    o = org_at(cmd, wrow, (3, 1)) + fm.upsample(r, 0)
    add(cmd, cfg, wrow, np.clip(o, 0, 255), r,
        "rows constant, the original is the prediction at (3, 1) plus the "
        "upsampled residual: S1 (4, 0), (2, 0), (6, 0) and S0 (0, 0) tie and "
        "S1 is kept; of the exact (3, 1), (4, 1) and (5, 1) in its quarter "
        "ring the first, (3, 1), is kept")
    cfg = fm.Config(lambdas=(0, 1, 0, 0, 0, 0, 0, 0), s1en=0)
    c.config(cfg)
    log.append("configuration: s1en = 0")
    cmd = cmd_of(next_tag(), 0, 0, 0, (2, 2), (5, 3), s0_5, (0, 0))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 30),
        "flat picture with s1en = 0: each partition's S0 centre wins")
    cfg = fm.Config(lambdas=(0, 1, 0, 0, 0, 0, 0, 0), qen=0)
    c.config(cfg)
    log.append("configuration: s1en = 1, qen = 0")
    cmd = cmd_of(next_tag(), 1, 0, 0, (2, 2), (5, 3), s0_5, (11, 9))
    add(cmd, cfg, flat, org100, ct.make_resid(rng, 30),
        "flat picture, lambda 1, predictor (11, 9), qen = 0: the half-pel "
        "tie between (10, 8) and (12, 8) is kept by the earlier, (10, 8)")
    c.note("No configuration packet first, so the first MBs use the "
           "settings after reset. In stream order (vectors in quarter-pel):")
    c.items = log
    return c


def case_order():
    c = Case("order", "a range change while one macroblock runs and the next "
             "is queued")
    rng = random.Random(606)
    tex = texture()
    cfg_a = fm.Config(lambdas=(4,) * 8, xmin=-200, xmax=200, ymin=-120,
                      ymax=120)
    cfg_b = fm.Config(lambdas=(9,) * 8, qen=0, xmin=-60, xmax=60, ymin=-40,
                      ymax=40)
    cfg_c = fm.Config(lambdas=(0,) * 8, s1en=0)
    plan = [(cfg_a, (150, -90)), (cfg_a, (-141, 101)),
            (cfg_b, (100, 62)), (cfg_b, (-93, -70)),
            (cfg_c, (171, 131)), (cfg_c, (-55, 23))]
    other = {0: cfg_b, 1: cfg_b, 2: cfg_a, 3: cfg_a, 4: cfg_b, 5: cfg_b}
    cur = None
    for i, (cfg, mv) in enumerate(plan):
        if cfg is not cur:
            c.config(cfg)
            cur = cfg
        # window and seeds inside the range of the MB's own configuration
        wc = (max(cfg.xmin // 4 + 2, min(cfg.xmax // 4 - 2,
                                         ct.round_div(mv[0], 4))),
              max(cfg.ymin // 4 + 2, min(cfg.ymax // 4 - 2,
                                         ct.round_div(mv[1], 4))))
        cmd = cmd_of(0x70 + i, i % 8, i % 2, (i // 2) % 2, wc,
                     (ct.round_div(mv[0], 2), ct.round_div(mv[1], 2)),
                     tuple((ct.round_div(mv[0], 4) + dx,
                            ct.round_div(mv[1], 4) + dy)
                           for dx, dy in ((0, 0), (1, 0), (0, 1), (-1, 0),
                                          (0, -1))),
                     (mv[0] + 3, mv[1] - 2))
        w, o, r = explicit_mb(tex, rng, 16 * i, 200, cmd, mv)
        check_legal(cmd, cfg)
        c.mb(cmd, w, o, r)
        assert results_under(cmd, cfg, w, o, r) != \
            results_under(cmd, other[i], w, o, r)
    c.note("Configuration A (lambda 4, x [-200, 200], y [-120, 120]), MBs "
           "0x70 and 0x71, configuration B (lambda 9, qen = 0, x [-60, 60], "
           "y [-40, 40]), MBs 0x72 and 0x73, configuration C (lambda 0, "
           "s1en = 0, default range), MBs 0x74 and 0x75. With slots free, "
           "B is decoded while 0x70 runs and 0x71 waits; 0x71 must still use "
           "A. Each MB's result differs from what the other configuration "
           "would give.")
    return c


def case_reset(name, seed, tag0, with_config):
    c = Case(name, "six macroblocks for a reset run")
    rng = random.Random(seed)
    tex = texture()
    cfg_a = fm.Config(lambdas=(20, 24, 28, 32, 36, 40, 44, 48), s1en=0,
                      qen=0, xmin=-100, xmax=100, ymin=-60, ymax=60)
    cfg = cfg_a if with_config else DEFAULT
    if with_config:
        c.config(cfg)
    for i in range(6):
        if with_config:
            mv = frac_mv(rng, 40)
        else:   # outside a's range and off the half-pel grid
            mv = (rng.choice((-1, 1)) * rng.randrange(110, 180) | 1,
                  rng.choice((-1, 1)) * rng.randrange(70, 120) | 1)
        cmd, w, o, r = ct.realistic_mb(
            tex, rng, 16 * i, 16 * (seed % 7), tag=tag0 + i,
            tid=rng.randrange(8), rp=rng.randrange(2), bt8=rng.randrange(2),
            mv_true=mv)
        check_legal(cmd, cfg)
        c.mb(cmd, w, o, r)
        if not with_config:
            assert results_under(cmd, cfg_a, w, o, r) != \
                results_under(cmd, cfg, w, o, r)
    if with_config:
        c.note("A configuration packet (lambda 20 to 48, s1en = qen = 0, x "
               "[-100, 100], y [-60, 60]) and six MBs, tags 0xa0 to 0xa5.")
    else:
        c.note("No configuration packet: six MBs, tags 0xb0 to 0xb5, that "
               "rely on the settings after reset (lambda 0, s1en = qen = 1, "
               "full range); under reset_a's configuration every one of them "
               "would give another result.")
    return c


# ---------------------------------------------------------------------------
# Seed source cases
# ---------------------------------------------------------------------------

def sources(res):
    """The (bs, qp) pair of each partition."""
    return [tuple(p[3:]) for p in res]


def source_mb(c, cmd, cfg, window, org, resid, expect, text):
    """Add one MB and require its seed source, the same pair in every
    partition or a list of five pairs."""
    check_legal(cmd, cfg)
    c.mb(cmd, window, org, resid)
    res = results_under(cmd, cfg, window, org, resid)
    got = sources(res)
    if isinstance(expect, tuple):
        expect = [expect] * 5
    assert got == expect, f"tag {cmd.tag:#04x}: {text}: {got}"
    c.items.append(f"{cmd.tag:#04x}: {text}; results "
                   + ", ".join(str(p) for p in res))
    return res


def case_source_a():
    c = Case("source_a", "every seed source outcome, enable changes between "
             "commands and an error record between results")
    rng = random.Random(909)
    tex = texture()
    c1 = fm.Config(lambdas=(4,) * 8)
    c2 = fm.Config(lambdas=(4,) * 8, s1en=0)
    c3 = fm.Config(lambdas=(4,) * 8, qen=0)
    c4 = fm.Config(lambdas=(4,) * 8, s1en=0, qen=0)

    # S1 best in steps 1 and 2, then a quarter-pel winner
    c.config(c1)
    c.items.append("configuration C1: lambda 4, s1en = qen = 1, default "
                   "range")
    true = (37, -21)
    cmd = cmd_of(0x90, 2, 1, 1, (9, -5), (18, -11), (13, -1), true)
    w, o, r = explicit_mb(tex, rng, 16, 32, cmd, true, noise=1)
    source_mb(c, cmd, c1, w, o, r, (1, 1),
              "S1 (36, -22) is h*, its quarter neighbour (37, -21) wins "
              "(bs 1, qp 1)")

    # S0 best, nothing gained in its quarter ring
    s0 = (-6, 4)
    true = (4 * s0[0] + 2, 4 * s0[1])
    cmd = cmd_of(0x91, 3, 0, 0, (-5, 4), (-20, 0), s0, true)
    w = tex.window(48, 32, cmd.wc)
    source_mb(c, cmd, c1, w, org_at(cmd, w, true), ct.make_resid(rng, 30),
              (0, 0), "the original is the prediction at S0's half-pel "
              "neighbour (-22, 16), S1 (-40, 0) is far (bs 0, qp 0)")

    # quarter-pel winner around S0
    s0 = (7, 7)
    true = (4 * s0[0] + 1, 4 * s0[1] - 1)
    cmd = cmd_of(0x92, 4, 0, 1, (6, 8), (5, 22), s0, true)
    w = tex.window(80, 32, cmd.wc)
    source_mb(c, cmd, c1, w, org_at(cmd, w, true), ct.make_resid(rng, 30),
              (0, 1), "the original is the prediction at (29, 27), a quarter "
              "neighbour of S0 (28, 28), S1 (10, 44) is far (bs 0, qp 1)")

    # A cut command behind three MB commands is decoded only once the first
    # record frees a slot, so its error record falls between results.
    cut = cmd_of(0x9F, 1, 0, 0, (0, 0), (0, 0), (0, 0), (0, 0))
    c.cmd += [(d, int(i == 3)) for i, (d, _) in
              enumerate(fm.encode_mb_cmd(cut)[:4])]
    c.items.append("MB command tag 0x9f cut after 4 beats: error 1 (0x9f); "
                   "with both slots taken it waits behind 0x92, so its "
                   "record follows at least one result")

    # S1 and S0(p) clamped to one vector at the window edge
    s0 = ((60, 30), (70, 40), (45, 25), (31, 16), (90, 90))
    true = (121, 59)
    cmd = cmd_of(0x93, 5, 1, 0, (10, -5), (200, 100), s0, true)
    w, o, r = explicit_mb(tex, rng, 112, 32, cmd, true, noise=1)
    s1c, s0c = fm.clamp_seeds(cmd, c1)
    assert all(v == s1c for v in s0c), (s1c, s0c)
    source_mb(c, cmd, c1, w, o, r, (1, 1),
              f"S1 (400, 200) and every S0(p) clamp to {s1c}, so each S0 "
              "candidate ties its S1 twin and h* stays in step 1 (bs 1)")

    # a different source in each 8x8 partition
    s1 = (-14, 22)
    s0 = ((0, 0), (-9, 4), (-1, 2), (2, 9), (-7, 3))
    quadrants = [(s1[0] + 1, s1[1] + 1), (4 * s0[2][0] + 2, 4 * s0[2][1]),
                 (4 * s0[3][0] + 1, 4 * s0[3][1] - 1), (s1[0] + 2, s1[1])]
    cmd = cmd_of(0x94, 3, 0, 1, (-3, 6), (-7, 11), s0,
                 [quadrants[0]] + quadrants)
    w = tex.window(240, 32, cmd.wc)
    o = np.zeros((16, 16), dtype=np.int64)
    for q, (bx, by, _, _) in enumerate(fm.PARTS[1:]):
        o[by:by + 8, bx:bx + 8] = org_at(cmd, w, quadrants[q])[by:by + 8,
                                                               bx:bx + 8]
    source_mb(c, cmd, c1, w, o, ct.make_resid(rng, 30),
              [(1, 1), (1, 1), (0, 0), (0, 1), (1, 0)],
              "each 8x8 quadrant is the prediction at its own vector: P1 a "
              "quarter neighbour of S1 (-14, 22), P2 S0's half-pel neighbour "
              "(-2, 8), P3 a quarter neighbour of S0 (8, 36), P4 S1's "
              "half-pel neighbour (-12, 22)")

    # s1en to 0 between two commands
    c.config(c2)
    c.items.append("configuration C2: s1en = 0")
    true = (-43, 27)
    cmd = cmd_of(0x95, 6, 1, 0, (-11, 7), (-22, 13), (-7, 2), true)
    w, o, r = explicit_mb(tex, rng, 144, 32, cmd, true, noise=1)
    assert sources(results_under(cmd, c1, w, o, r)) == [(1, 1)] * 5
    source_mb(c, cmd, c2, w, o, r, (0, 1),
              "content as for a step 1 winner at S1 (-44, 26), which C1 "
              "would give (1, 1); with s1en = 0, S0's quarter ring wins "
              "(bs 0, qp 1)")

    # qen to 0 between two commands
    c.config(c3)
    c.items.append("configuration C3: s1en = 1, qen = 0")
    true = (-19, -33)
    cmd = cmd_of(0x96, 7, 0, 1, (-5, -8), (-10, -17), (-1, -3), true)
    w, o, r = explicit_mb(tex, rng, 176, 32, cmd, true, noise=1)
    assert sources(results_under(cmd, c2, w, o, r)) == [(0, 1)] * 5
    assert sources(results_under(cmd, c1, w, o, r)) == [(1, 1)] * 5
    source_mb(c, cmd, c3, w, o, r, (1, 0),
              "content that gives a quarter-pel winner and bs 1 under C1; "
              "with qen = 0 the step 1 best stands (bs 1, qp 0)")

    # the macroblock that the core reset cuts
    c.config(c4)
    c.items.append("configuration C4: s1en = qen = 0")
    true = (25, 14)
    cmd = cmd_of(0x97, 1, 1, 1, (6, 4), (12, 7), (6, 3), true)
    w, o, r = explicit_mb(tex, rng, 208, 32, cmd, true, noise=1)
    source_mb(c, cmd, c4, w, o, r, (0, 0),
              "the last MB, inside which the seed_source run resets the "
              "core; its record never comes out")

    mbs, errors, _ = fm.decode_commands(c.cmd)
    packets = [m.packet for m in mbs]
    assert errors == [(fm.ERR_CMD_LENGTH, 0x9F)]
    assert packets == [1, 2, 3, 5, 6, 8, 10, 12], \
        "the cut command follows three MBs, C2 to C4 lie between two MBs"
    c.note("Configuration packets and MBs in stream order, with results as "
           "(mv.x, mv.y, cost, bs, qp) for P0 to P4. Every MB but 0x94 has "
           "one seed source in all five partitions, so every partition sees "
           "both values of both bits, and 0x94 gives four different pairs "
           "in P1 to P4.")
    return c


def case_source_b():
    c = Case("source_b", "the macroblocks that follow the core reset of the "
             "seed_source run")
    rng = random.Random(910)
    tex = texture()
    c4 = fm.Config(lambdas=(4,) * 8, s1en=0, qen=0)
    true = (-29, 39)
    cmd = cmd_of(0x98, 0, 1, 0, (-7, 10), (-15, 19), (-3, 14), true)
    w, o, r = explicit_mb(tex, rng, 16, 64, cmd, true, noise=1)
    assert sources(results_under(cmd, c4, w, o, r)) == [(0, 0)] * 5
    source_mb(c, cmd, DEFAULT, w, o, r, (1, 1),
              "first packet of the stream, on the port in the first cycle "
              "after the reset; the settings after reset give (1, 1) where "
              "the C4 of source_a would give (0, 0)")
    s0 = (3, -9)
    true = (4 * s0[0], 4 * s0[1] - 2)
    cmd = cmd_of(0x99, 1, 0, 0, (3, -8), (20, 10), s0, true)
    w = tex.window(48, 64, cmd.wc)
    source_mb(c, cmd, DEFAULT, w, org_at(cmd, w, true),
              ct.make_resid(rng, 30), (0, 0), "the original is the "
              "prediction at S0's neighbour (12, -38) (bs 0, qp 0)")
    assert c.cmd[0][0] & 0xF == fm.PKT_MB
    c.note("No configuration packet: the MBs rely on the settings after "
           "reset (lambda 0, s1en = qen = 1, full range).")
    return c


# ---------------------------------------------------------------------------
# Temporal layer cases
# ---------------------------------------------------------------------------

# (tid, rp) of the result MBs of layers_a in command order: every pair once,
# rp alternating in each half, and every tid different from both neighbours
LAYER_ORDER = ((0, 0), (7, 1), (1, 0), (6, 1), (2, 0), (5, 1), (3, 0),
               (4, 1), (7, 0), (0, 1), (6, 0), (1, 1), (5, 0), (2, 1),
               (4, 0), (3, 1))


def layer_mb(tex, rng, cfg, tag, tid, rp, column, row):
    mv = frac_mv(rng, 48)
    cmd, win, org, resid = ct.realistic_mb(
        tex, rng, 16 * column, 16 * row, tag=tag, tid=tid, rp=rp,
        bt8=rng.randrange(2), mv_true=mv, mvp_spread=12)
    check_legal(cmd, cfg)
    return cmd, win, org, resid


def reserved_junk(rng, rp):
    """Random reserved header bits with bit 19 the inverse of rp, so that a
    header taking rp from the wrong bit differs."""
    junk = rng.getrandbits(64) & ~(1 << 19)
    return junk | (1 - rp) << 19


def case_layers_a():
    c = Case("layers_a", "every temporal layer with both residual prediction "
             "flags, the two slots alternating, error records between results")
    rng = random.Random(1111)
    tex = texture()
    cfg = fm.Config(lambdas=(3, 5, 7, 9, 11, 13, 15, 17))
    c.config(cfg)
    c.items.append("configuration: lambda 3, 5, 7, 9, 11, 13, 15, 17 by tid, "
                   "s1en = qen = 1, default range")
    tags = iter(range(0xC0, 0xD0))
    for i, (tid, rp) in enumerate(LAYER_ORDER):
        tag = next(tags)
        cmd, win, org, resid = layer_mb(tex, rng, cfg, tag, tid, rp, i, 12)
        junk = reserved_junk(rng, rp) if i % 4 != 0 else 0
        c.mb(cmd, win, org, resid, junk=junk)
        c.items.append(f"{tag:#04x}: tid {tid} rp {rp}"
                       + (", reserved header bits set" if junk else ""))
        if i == 2:
            # Decoded only once the first record frees a slot, so its
            # error record falls between results.
            cut = cmd_of(0xD8, 7, 1, 1, (0, 0), (0, 0), (0, 0), (0, 0))
            c.cmd += [(d, int(k == 3)) for k, (d, _) in
                      enumerate(fm.encode_mb_cmd(cut)[:4])]
            c.items.append("MB command tag 0xd8, tid 7 and rp 1, cut after 4 "
                           "beats: error 1 (0xd8) behind three MB commands")
        if i == 6:
            bad, win, org, resid = layer_mb(tex, rng, cfg, 0xD9, 7, 1, i,
                                            13)
            c.command(bad)
            c.win += [(d, 0) for d, _ in
                      fm.encode_window(bad.tag, win)[:1 + 100]]
            c.win[-1] = (c.win[-1][0], 1)
            c.original(bad.tag, org, resid)
            c.items.append("0xd9: tid 7 rp 1, window load of 100 data beats: "
                           "error 3 (0xd9) from a slot that holds tid 7")
        if i == 11:
            c.cmd += [(0x17_DA05, 0), (0, 0), (0, 1)]
            c.items.append("packet of type 5 with tag field 0xda and header "
                           "bits 20 and 18:16 set: error 2 (0xda)")

    out = fm.run_streams(c.cmd, c.win, c.org)
    done = [m.slot for m in out.mbs if m.status == "result"]
    assert [(s.tid, s.rp) for s in done] == list(LAYER_ORDER)
    slots = [m.slot.tid for m in out.mbs]
    assert all(a != b for a, b in zip(slots, slots[1:])), slots
    assert sorted(out.errors) == [(1, 0xD8), (2, 0xDA), (3, 0xD9)]
    c.note("A configuration packet, then sixteen MBs with results, tags 0xc0 "
           "to 0xcf, in which every (tid, rp) pair comes once and each "
           "command's tid differs from those of the commands before and "
           "after it, the failed one included. Three of every four MB "
           "command headers carry random reserved bits, with bit 19 the "
           "inverse of rp. The layers run resets the core inside the record "
           "of the last MB, 0xcf, after its header and two partition beats. "
           "In stream order:")
    return c


def case_layers_b():
    c = Case("layers_b", "the macroblocks that follow the core reset of the "
             "layers run")
    rng = random.Random(1212)
    tex = texture()
    for i, (tid, rp) in enumerate(((5, 1), (2, 0), (6, 1))):
        tag = 0xD0 + i
        cmd, win, org, resid = layer_mb(tex, rng, DEFAULT, tag, tid, rp, i,
                                        14)
        c.mb(cmd, win, org, resid)
        c.items.append(f"{tag:#04x}: tid {tid} rp {rp}")
    assert c.cmd[0][0] & 0xF == fm.PKT_MB
    c.note("No configuration packet, so lambda is 0 for every tid. The first "
           "MB command is on the port in the first cycle after the reset, and "
           "its tid and rp differ from the values after reset.")
    return c


CASES = {
    "workload": case_workload,
    "mixed": case_mixed,
    "config": case_config,
    "framing": case_framing,
    "seeds": case_seeds,
    "order": case_order,
    "reset_a": lambda: case_reset("reset_a", 707, 0xA0, True),
    "reset_b": lambda: case_reset("reset_b", 808, 0xB0, False),
    "source_a": case_source_a,
    "source_b": case_source_b,
    "layers_a": case_layers_a,
    "layers_b": case_layers_b,
}


README_HEAD = """\
..
   ===========================================================================
   tests/cases/README.rst
   GENERATED by `{cmd}`: do not edit. Every file under
   tests/cases/ comes from that command, byte for byte.
   ===========================================================================

==============
fme Test Cases
==============

Every file in this folder is generated by ``{cmd}`` (run from the
repository root; it needs Python 3 and NumPy only). Do not edit them: change
the generator and run it again. The expected files come from the reference
model applied to the very input files beside them, so every partition beat
carries the seed source bits ``bs`` (bit 59) and ``qp`` (bit 60), and every
result header the command's ``tid`` (bits 26:24) and ``rp`` (bit 27).

1. Files
========

Each case folder holds these files, one hexadecimal value a line.

============ ====== =========================================================
File         Digits Contents
============ ====== =========================================================
cmd.hex      17     Command beats: bit 64 ``cmd_last``, bits 63:0 ``cmd_data``
win.hex      33     Window beats: bit 128 ``win_last``, bits 127:0 data
org.hex      17     Original beats: bit 64 ``org_last``, bits 63:0 data
res.hex      17     Expected result records in order: bit 64 ``res_last``
err.hex      17     Expected error records, in any order (``res_last`` = 1)
counts.hex   8      Five lines: the number of lines of cmd, win, org, res, err
============ ====== =========================================================

A file whose count is 0 holds the single line ``0``. The three input
streams are independent: the expected outcome does not depend on how they
are interleaved or throttled (fme Interface Description, section 5). Where
a note suggests delaying a load, the delay exercises another path in the
block but leaves the outcome the same. In each summary, ``bs`` and ``qp``
count the partition beats that carry the bit set, and ``tid`` and ``rp``
list the values that the result headers carry.

``python3 model/fme_model.py check tests/cases/NAME``
recomputes a case's expected files from its inputs, and ``python3
model/fme_model.py trace tests/cases/NAME TAG``
prints every candidate of one macroblock with its SATD, rate and cost, in
evaluation order.

2. Cases
========

"""


def write_readme(cases, root=OUT):
    lines = [README_HEAD.format(cmd=CMD)]
    for c in cases:
        title = f"{c.name}"
        lines.append(title + "\n" + "-" * len(title) + "\n\n")
        lines.append(c.title[0].upper() + c.title[1:] + ".\n\n")
        lines.append("Summary: ``" + " ".join(c.summary.split()) + "``\n\n")
        for n in c.notes:
            lines.append(n + "\n\n")
        for it in c.items:
            lines.append("- " + it + "\n")
        if c.items:
            lines.append("\n")
    text = "".join(lines).rstrip("\n") + "\n"
    with open(os.path.join(root, "README.rst"), "w", newline="\n") as f:
        f.write(text)


def main(argv):
    names = argv or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        print(f"unknown case(s): {', '.join(unknown)}; known: "
              f"{', '.join(CASES)}")
        return 2
    os.makedirs(OUT, exist_ok=True)
    built = []
    for n in names:
        c = CASES[n]()
        print(c.write())
        built.append(c)
    if not argv:
        write_readme(built)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
