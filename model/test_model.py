# =============================================================================
# test_model.py
# Self-checks of the reference model
# =============================================================================
"""Self-checks of the fme reference model.

Run with `python3 -m pytest -q model` or `python3 model/test_model.py`.
The hand-worked values below were computed on paper from the clauses
named in each test, not taken from the model.
"""

from __future__ import annotations

import filecmp
import os
import random
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fme_model as fm      # noqa: E402


def zero_window():
    return np.zeros((64, 64), dtype=np.int64)


# ---------------------------------------------------------------------------
# Prediction, H.264 clause 8.4.2.2.1
# ---------------------------------------------------------------------------

def test_sixtap_hand():
    # Row 30, columns 20..25 hold E, F, G, H, I, J = 10, 20, 30, 40, 50, 108
    # (G at column 22). b1 = 10 - 100 + 600 + 800 - 250 + 108 = 1168,
    # b = Clip1((1168 + 16) >> 5) = 1184 >> 5 = 37 (exactly: the +16 counts),
    # a = (G + b + 1) >> 1 = (30 + 37 + 1) >> 1 = 34 (the +1 counts),
    # c = (H + b + 1) >> 1 = (40 + 37 + 1) >> 1 = 39.
    w = zero_window()
    w[30, 20:26] = [10, 20, 30, 40, 50, 108]
    hp = fm.half_planes(w)
    assert hp["b1"][30, 22] == 1168
    assert hp["b"][30, 22] == 37
    P, _ = fm.qpel_planes(w)
    X, Y = 4 * 22, 4 * 30
    assert P[0][2][30, 22] == 37 and fm.sample(w, X + 2, Y) == 37
    assert P[0][1][30, 22] == 34 and fm.sample(w, X + 1, Y) == 34
    assert P[0][3][30, 22] == 39 and fm.sample(w, X + 3, Y) == 39


def test_sixtap_clip_hand():
    # 255, 0, 255, 255, 0, 255: b1 = 255 + 5100 + 5100 + 255 = 10710,
    # (10710 + 16) >> 5 = 335, Clip1 -> 255.
    # 0, 255, 0, 0, 255, 0: b1 = -1275 - 1275 = -2550,
    # (-2550 + 16) >> 5 = -80 (arithmetic shift), Clip1 -> 0.
    w = zero_window()
    w[10, 8:14] = [255, 0, 255, 255, 0, 255]
    w[20, 8:14] = [0, 255, 0, 0, 255, 0]
    hp = fm.half_planes(w)
    assert hp["b1"][10, 10] == 10710 and hp["b"][10, 10] == 255
    assert hp["b1"][20, 10] == -2550 and hp["b"][20, 10] == 0


def test_center_half_pel_hand():
    # Rows 28..33 are constant: 16, 0, 100, 100, 0, 0. At (x, 30):
    # h1 = 16 + 20*100 + 20*100 = 4016, h = (4016 + 16) >> 5 = 126 (exact);
    # each row's b1 = 32 v, so j1 = 32 * 4016 = 128512 and
    # j = (128512 + 512) >> 10 = 129024 >> 10 = 126 (exact: the +512 counts);
    # b at row 30 = (3200 + 16) >> 5 = 100;
    # f = (b + j + 1) >> 1 = 227 >> 1 = 113,
    # d = (G + h + 1) >> 1 = (100 + 126 + 1) >> 1 = 113,
    # n = (M + h + 1) >> 1 with M = 100: 113.
    w = zero_window()
    w[28, :] = 16
    w[30, :] = 100
    w[31, :] = 100
    hp = fm.half_planes(w)
    assert hp["j1"][30, 20] == 128512 and hp["j"][30, 20] == 126
    assert hp["h1"][30, 20] == 4016 and hp["h"][30, 20] == 126
    X, Y = 4 * 20, 4 * 30
    assert fm.sample(w, X + 2, Y + 2) == 126
    assert fm.sample(w, X + 2, Y + 1) == 113      # f
    assert fm.sample(w, X, Y + 1) == 113          # d
    assert fm.sample(w, X, Y + 3) == 113          # n


def test_planes_match_scalar_clause():
    """All 16 phase planes against the letter-by-letter scalar version."""
    rng = random.Random(7)
    for _ in range(2):
        w = np.array([[rng.randrange(256) for _ in range(64)]
                      for _ in range(64)], dtype=np.int64)
        P, V = fm.qpel_planes(w)
        for y in range(2, 58, 5):
            for x in range(2, 58, 3):
                for fy in range(4):
                    for fx in range(4):
                        assert V[fy][fx][y, x]
                        assert P[fy][fx][y, x] == \
                            fm.sample(w, 4 * x + fx, 4 * y + fy)
        # j by rows first (b1 then vertical) equals j by columns first
        hp = fm.half_planes(w)
        j1_cols, _ = fm._six(hp["h1"], hp["valid"]["h"], 1)
        vj = hp["valid"]["j"]
        assert (j1_cols[vj] == hp["j1"][vj]).all()


def test_window_taps_guarded():
    w = zero_window()
    try:
        fm.sample(w, 4 * 1 + 2, 40)      # b at column 1 needs column -1
    except fm.WindowTapError:
        pass
    else:
        raise AssertionError("tap outside the window not caught")
    P = fm.qpel_planes(w)
    try:
        fm.predict(P, 4 * 47 + 1, 40, 16, 16)   # b of columns 61, 62
    except fm.WindowTapError:
        pass
    else:
        raise AssertionError("block outside the window not caught")


# ---------------------------------------------------------------------------
# Upsampled base residual, H.264 G.8.6.3 as written in function.rst
# ---------------------------------------------------------------------------

def test_upsample_edge_hand():
    # r[i][j] = 10 j in every row, so u = (t + 8) >> 4 with t the column
    # interpolation in sixteenths.
    #  x = 6 (k 3, even): (2, 4), (3, 12): t = 80 + 360 = 440 -> 28
    #  x = 7 (k 3, odd):  (3, 12), (4, 4): 4x4 blocks: column 4 lies in the
    #     next block and is replaced by 3: t = 480 -> 30;
    #     8x8 blocks: t = 360 + 160 = 520 -> (528 >> 4) = 33
    #  x = 8 (k 4, even): (3, 4), (4, 12): 4x4: 3 replaced by 4: 640 -> 40;
    #     8x8: 120 + 480 = 600 -> 608 >> 4 = 38
    #  x = 0: column -1 replaced by 0 -> 0;  x = 15: column 8 replaced -> 70
    r = [[10 * j for j in range(8)] for _ in range(8)]
    u4 = fm.upsample(r, 0)
    u8 = fm.upsample(r, 1)
    for y in range(16):
        assert (u4[y, 6], u4[y, 7], u4[y, 8]) == (28, 30, 40)
        assert (u8[y, 6], u8[y, 7], u8[y, 8]) == (28, 33, 38)
        assert u4[y, 0] == u8[y, 0] == 0 and u4[y, 15] == u8[y, 15] == 70


def test_upsample_2d_negative_hand():
    # r = 0 except r[3][3] = -100.
    #  u[7][7], 8x8 blocks: columns (3, 12), (4, 4) and rows (3, 12), (4, 4):
    #     t(3) = -1200, t(4) = 0, u = (12 * -1200 + 128) >> 8 = -14272 >> 8
    #     = -56 (floor of -55.75)
    #  u[7][7], 4x4 blocks: both neighbours replaced by 3: t(3) = -1600,
    #     u = (16 * -1600 + 128) >> 8 = -25472 >> 8 = -100 (floor of -99.5)
    #  u[8][8], 8x8: columns (3, 4), (4, 12), rows the same: t(3) = -400,
    #     u = (4 * -400 + 128) >> 8 = -1472 >> 8 = -6;
    #  u[8][8], 4x4: column 3 and row 3 replaced by 4: u = 0
    r = [[0] * 8 for _ in range(8)]
    r[3][3] = -100
    u4, u8 = fm.upsample(r, 0), fm.upsample(r, 1)
    assert u8[7, 7] == -56 and u4[7, 7] == -100
    assert u8[6, 6] == -56
    assert u8[8, 8] == -6 and u4[8, 8] == 0


def upsample_g8634(r, bt8):
    """G.8.6.3 in the form of the standard's equations (G-339 to G-342):
    reference position xRef16 = 8 x - 4 for the dyadic case (offsets and
    cropping zero), the test on refTransBlkIdc of the two samples, and the
    nearest sample (<< 4) when they lie in different transform blocks."""
    bs = 8 if bt8 else 4

    def blk(i):
        return i // bs if 0 <= i < 8 else ("out", i)

    def val(i, j):
        return r[min(max(i, 0), 7)][min(max(j, 0), 7)]

    u = np.zeros((16, 16), dtype=np.int64)
    for y in range(16):
        yr16 = 8 * y - 4
        yref, yph = yr16 >> 4, yr16 & 15
        for x in range(16):
            xr16 = 8 * x - 4
            xref, xph = xr16 >> 4, xr16 & 15
            temp = []
            for i in (yref, yref + 1):
                if blk(xref) == blk(xref + 1):
                    temp.append((16 - xph) * val(i, xref)
                                + xph * val(i, xref + 1))
                else:
                    temp.append((val(i, xref) if xph < 8
                                 else val(i, xref + 1)) << 4)
            if blk(yref) == blk(yref + 1):
                u[y, x] = ((16 - yph) * temp[0] + yph * temp[1] + 128) >> 8
            else:
                u[y, x] = ((temp[0] if yph < 8 else temp[1]) + 8) >> 4
    return u


def test_upsample_matches_standard_form():
    rng = random.Random(11)
    for _ in range(40):
        r = [[rng.randrange(-256, 256) for _ in range(8)] for _ in range(8)]
        for bt8 in (0, 1):
            u = fm.upsample(r, bt8)
            assert (u == upsample_g8634(r, bt8)).all()
            assert u.min() >= -256 and u.max() <= 255


# ---------------------------------------------------------------------------
# Cost: SATD and rate
# ---------------------------------------------------------------------------

def test_satd_hand():
    # Impulse: every coefficient is +/-1: SATD 16.
    imp = [[1, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4]
    assert fm.satd4x4(imp) == 16
    # Row 0 = 1 2 3 4, rest 0: H B has four rows +/-(1, 2, 3, 4); each row
    # times H^T gives 10, -4, 0, -2: 16 a row, SATD 64.
    b1 = [[1, 2, 3, 4], [0] * 4, [0] * 4, [0] * 4]
    assert fm.satd4x4(b1) == 64
    # Rows 0 and 3 = 1 2 3 4 and 4 3 2 1: H B rows are r0 + r3 = (5 5 5 5)
    # twice and r0 - r3 = (-3 -1 1 3) twice; H^T gives 20 and (0, -8, 0, -4):
    # 20 + 12 + 20 + 12 = 64.
    b2 = [[1, 2, 3, 4], [0] * 4, [0] * 4, [4, 3, 2, 1]]
    assert fm.satd4x4(b2) == 64
    # Constant 10: only the DC, 16 * 10 = 160.
    assert fm.satd4x4([[10] * 4] * 4) == 160
    # A partition sums its 4x4 blocks.
    e = np.zeros((8, 8), dtype=np.int64)
    e[0:4, 0:4] = b1
    e[4:8, 4:8] = imp
    assert fm.satd(e) == 80


def test_eg_len_hand():
    # se(v) -> codeNum k (clause 9.1.1, Table 9-3), length 2 lz + 1 with
    # lz = floor(log2(k + 1)) (Table 9-2: 1, 010, 011, 00100, ...).
    table = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7,
             7: 7, -7: 7, 8: 9, -8: 9, 100: 15, -100: 15, 16383: 29}
    for d, n in table.items():
        assert fm.eg_len(d) == n, d
    assert fm.rate((3, -1)) == 8


def exp_golomb_bits(d):
    k = 2 * d - 1 if d > 0 else -2 * d
    info = bin(k + 1)[3:]
    return "0" * len(info) + "1" + info


def test_eg_len_matches_code_strings():
    for d in range(-600, 601):
        assert fm.eg_len(d) == len(exp_golomb_bits(d))


# ---------------------------------------------------------------------------
# Seeds and candidate order
# ---------------------------------------------------------------------------

def make_cmd(wc=(0, 0), vb=(0, 0), s0=(0, 0), mvp=(0, 0), tid=0, rp=0,
             bt8=0, tag=1):
    s0 = tuple(s0) if isinstance(s0[0], tuple) else (tuple(s0),) * 5
    mvp = tuple(mvp) if isinstance(mvp[0], tuple) else (tuple(mvp),) * 5
    return fm.MbCmd(tag, tid, rp, bt8, tuple(wc), tuple(vb), s0, mvp)


def test_seed_clamp_hand():
    # Range -128 .. +127.75 pels in x, -64.25 .. 63.5 in y:
    # S0: x [ceil4(-509), floor4(508)] = [-508, 508],
    #     y [ceil4(-254), floor4(251)] = [-252, 248];
    # S1: x [ceil2(-509), floor2(508)] = [-508, 508],
    #     y [ceil2(-254), floor2(251)] = [-254, 250].
    cfg = fm.Config(xmin=-512, xmax=511, ymin=-257, ymax=254)
    lo = make_cmd(wc=(-140, -70), vb=(-265, -135), s0=(-135, -66))
    s1, s0 = fm.clamp_seeds(lo, cfg)
    assert s1 == (-508, -254) and s0[0] == (-508, -252)
    hi = make_cmd(wc=(140, 70), vb=(265, 131), s0=(135, 66))
    s1, s0 = fm.clamp_seeds(hi, cfg)
    assert s1 == (508, 250) and s0[0] == (508, 248)
    # Default range: +/-2048 and +/-512 pels end at 8188 and 2044.
    s1, s0 = fm.clamp_seeds(make_cmd(wc=(-2048, -512), vb=(-4096, -1024),
                                     s0=(-2048, -512)), fm.DEFAULT_CONFIG)
    assert s1 == (-8188, -2044) and s0[0] == (-8188, -2044)
    s1, s0 = fm.clamp_seeds(make_cmd(wc=(2047, 511), vb=(4095, 1023),
                                     s0=(2047, 511)), fm.DEFAULT_CONFIG)
    assert s1 == (8188, 2044) and s0[0] == (8188, 2044)
    # Window: W = (400, -200); S0 (125, -80) pels = (500, -320) -> (480, -280)
    s1, s0 = fm.clamp_seeds(make_cmd(wc=(100, -50), vb=(260, -140),
                                     s0=(125, -80)), fm.DEFAULT_CONFIG)
    assert s0[0] == (480, -280) and s1 == (480, -280)
    # The window clamp comes last: range x [0, 100] (S0 [4, 96]), wc -40
    # pels: 0 -> range 4 -> window [-240, -80] -> -80 (an illegal command;
    # the other order would give 4).
    cfg = fm.Config(xmin=0, xmax=100)
    cmd = make_cmd(wc=(-40, 0), s0=(0, 0))
    s1, s0 = fm.clamp_seeds(cmd, cfg)
    assert s0[0] == (-80, 0)
    assert not fm.command_is_legal(fm.make_slot(cmd, cfg))


def test_candidate_order_hand():
    assert fm.group((10, 6), 2) == [(10, 6), (8, 4), (10, 4), (12, 4), (8, 6),
                                    (12, 6), (8, 8), (10, 8), (12, 8)]
    assert fm.group((0, 0), 1, with_centre=False) == [
        (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1)]


def flat_slot(cfg, **kw):
    return fm.make_slot(make_cmd(**kw), cfg)


def test_refine_flat_hand():
    # Window all 100, original all 110, lambda 0: e = 10 everywhere, each 4x4
    # block has SATD 160; P0 = 16 * 160 = 2560, P1..P4 = 640. Every candidate
    # ties, so S1's centre (2 vb = (6, -2)) is kept (bs 1, qp 0); with
    # s1en = 0 each partition keeps its own S0 centre (bs 0, qp 0).
    w = np.full((64, 64), 100)
    o = np.full((16, 16), 110)
    s0 = ((1, 1), (2, 0), (0, 2), (-1, 0), (0, -1))
    res, tr = fm.refine_mb(flat_slot(fm.DEFAULT_CONFIG, vb=(3, -1), s0=s0),
                           w, o, trace=True)
    assert res == [(6, -2, 2560, 1, 0)] + [(6, -2, 640, 1, 0)] * 4
    assert [len(t) for t in tr] == [26] * 5
    cfg = fm.Config(s1en=0)
    res, tr = fm.refine_mb(flat_slot(cfg, vb=(3, -1), s0=s0), w, o,
                           trace=True)
    assert res == [(4, 4, 2560, 0, 0), (8, 0, 640, 0, 0), (0, 8, 640, 0, 0),
                   (-4, 0, 640, 0, 0), (0, -4, 640, 0, 0)]
    assert [len(t) for t in tr] == [17] * 5
    cfg = fm.Config(s1en=0, qen=0)
    _, tr = fm.refine_mb(flat_slot(cfg, s0=s0), w, o, trace=True)
    assert [len(t) for t in tr] == [9] * 5
    # lambda 2 for tid 3, S1 centre (6, -2), mvp (0, 0): rate 7 + 5 = 12,
    # cost 2560 + 24; a later candidate with a lower rate must win.
    cfg = fm.Config(lambdas=(0, 0, 0, 2, 0, 0, 0, 0), qen=0)
    res, tr = fm.refine_mb(flat_slot(cfg, vb=(3, -1), s0=(0, 0), tid=3),
                           w, o, trace=True)
    assert tr[0][0].cost == 2584 and tr[0][0].rate == 12
    assert res[0] == (0, 0, 2560 + 2 * 2, 0, 0)


def test_seed_source_hand():
    # Flat window and original (SATD 0), lambda[1] = 1, mvp (11, 9), so the
    # rate alone decides. S1 = 2 vb = (10, 6), S0 = 4 (2, 3) = (8, 12).
    # Rates: S1 centre (-1, -3) 3 + 5 = 8; its neighbours (10, 8) (-1, -1)
    # and (12, 8) (1, -1) cost 6, the first is kept. S0 group: the best is
    # (10, 10) (-1, 1) at 6, a tie, so h* stays (10, 8) from step 1.
    # Quarter ring of (10, 8): (11, 9) (0, 0) costs 1 + 1 = 2 and wins.
    w = np.full((64, 64), 100)
    o = np.full((16, 16), 100)
    lam = (0, 1, 0, 0, 0, 0, 0, 0)

    def run(s1en, qen, vb=(5, 3)):
        cfg = fm.Config(lambdas=lam, s1en=s1en, qen=qen)
        slot = fm.make_slot(make_cmd(vb=vb, s0=(2, 3), mvp=(11, 9), tid=1),
                            cfg)
        return fm.refine_mb(slot, w, o)

    # quarter winner after an S1 best: bs keeps 1
    assert run(1, 1) == [(11, 9, 2, 1, 1)] * 5
    # no quarter step: (10, 8) from step 1
    assert run(1, 0) == [(10, 8, 6, 1, 0)] * 5
    # no S1 step: h* is (10, 10) from S0, then (11, 9)
    assert run(0, 1) == [(11, 9, 2, 0, 1)] * 5
    assert run(0, 0) == [(10, 10, 6, 0, 0)] * 5
    # S1 = (8, 12) equals S0: every S0 candidate ties its S1 twin, so
    # h* = (10, 10) is the S1 candidate
    assert run(1, 0, vb=(4, 6)) == [(10, 10, 6, 1, 0)] * 5
    assert run(1, 1, vb=(4, 6)) == [(11, 9, 2, 1, 1)] * 5


def test_refine_against_scalar_path():
    """refine_mb against a slow path built on sample() per pixel."""
    rng = random.Random(3)
    w = np.array([[rng.randrange(256) for _ in range(64)] for _ in range(64)])
    o = np.array([[rng.randrange(256) for _ in range(16)] for _ in range(16)])
    r = [[rng.randrange(-256, 256) for _ in range(8)] for _ in range(8)]
    cfg = fm.Config(lambdas=(7,) * 8)
    slot = fm.make_slot(make_cmd(wc=(3, -2), vb=(9, -1), s0=(4, -3),
                                 mvp=(13, -9), rp=1, bt8=1), cfg)
    res, tr = fm.refine_mb(slot, w, o, r, trace=True)
    u = upsample_g8634(r, 1)
    for p, (bx, by, pw, ph) in enumerate(fm.PARTS):
        for c in tr[p][::5]:
            e = np.zeros((ph, pw), dtype=np.int64)
            for y in range(ph):
                for x in range(pw):
                    X = 4 * (24 + bx + x) + c.mv[0] - 12
                    Y = 4 * (24 + by + y) + c.mv[1] + 8
                    e[y, x] = (o[by + y, bx + x] - fm.sample(w, X, Y)
                               - u[by + y, bx + x])
            s = sum(fm.satd4x4(e[i:i + 4, j:j + 4])
                    for i in range(0, ph, 4) for j in range(0, pw, 4))
            assert c.satd == s
            assert c.cost == s + 7 * (fm.eg_len(c.mv[0] - 13)
                                      + fm.eg_len(c.mv[1] + 9))
        best = min(tr[p], key=lambda c: c.cost)
        assert res[p][2] == best.cost
        first = next(c for c in tr[p] if c.cost == best.cost)
        assert res[p][:2] == first.mv


# ---------------------------------------------------------------------------
# Ports at transaction level
# ---------------------------------------------------------------------------

FLAT_W = np.full((64, 64), 90)
FLAT_O = np.full((16, 16), 90)
ZERO_R = [[0] * 8 for _ in range(8)]


def stream(mbs, cfgs=None):
    """cmd, win, org beats for MB commands (with configs before some)."""
    cmd, win, org = [], [], []
    for i, m in enumerate(mbs):
        if cfgs and i in cfgs:
            cmd += fm.encode_config(cfgs[i])
        cmd += fm.encode_mb_cmd(m)
        win += fm.encode_window(m.tag, FLAT_W)
        org += fm.encode_org(m.tag, FLAT_O, ZERO_R)
    return cmd, win, org


def test_beat_layout_hand():
    cmd = make_cmd(wc=(-1, 2), vb=(3, -4), s0=(5, 6), mvp=(-7, 8), tid=5,
                   rp=1, bt8=1, tag=0xAB)
    b = fm.encode_mb_cmd(cmd)
    assert len(b) == 7 and [l for _, l in b] == [0] * 6 + [1]
    assert b[0][0] == 0x1 | 0xAB << 8 | 5 << 16 | 1 << 20 | 1 << 21
    assert b[1][0] == 0xFFFC_0003_0002_FFFF
    assert b[2][0] == 0x0008_FFF9_0006_0005
    assert fm.decode_mb_cmd([d for d, _ in b]) == cmd
    c = fm.Config(lambdas=(1, 2, 3, 4, 5, 6, 7, 255), s1en=0, qen=1,
                  xmin=-512, xmax=511, ymin=-257, ymax=254)
    b = fm.encode_config(c)
    assert b[0] == (0x2 | 1 << 33, 0) and b[1] == (0xFF07_0605_0403_0201, 0)
    assert b[2] == (0x00FE_FEFF_01FF_FE00, 1)
    assert fm.decode_config([d for d, _ in b]) == c
    rec = fm.result_beats(0x12, [(-1, 2, 5, 1, 0)] * 4 + [(-1, 2, 5, 0, 1)])
    assert rec[0] == (0x1201, 0)
    assert rec[4] == (0xFFFF | 2 << 16 | 5 << 32 | 3 << 56 | 1 << 59, 0)
    assert rec[5] == (0xFFFF | 2 << 16 | 5 << 32 | 4 << 56 | 1 << 60, 1)
    assert fm.error_beat(5, 0x12) == (0x051202, 1)
    # tid 5 and rp 1 in the header: 0x1201 | 5 << 24 | 1 << 27
    rec = fm.result_beats(0x12, [(0, 0, 0, 0, 0)] * 5, tid=5, rp=1)
    assert rec[0] == (0x0D00_1201, 0)
    assert fm.result_beats(0xFF, [(0, 0, 0, 0, 0)] * 5, tid=7,
                           rp=0)[0] == (0x0700_FF01, 0)
    # residual sample -1 with junk in bits 15:9 still reads -1
    data = fm.org_data_beats(FLAT_O, [[-1] * 8] * 8,
                             resid_junk=[[0x55] * 8] * 8)
    assert data[32] & 0xFFFF == 0x1FF | 0x55 << 9
    assert fm.decode_org(data)[1] == [[-1] * 8] * 8


def test_command_framing():
    m1, m2 = make_cmd(tag=1), make_cmd(tag=2)
    cmd, win, org = stream([m1, m2])
    # cut MB command (tag 9, last on beat 3) and a type-6 packet between
    cut = [(d, int(i == 3)) for i, (d, _) in
           enumerate(fm.encode_mb_cmd(make_cmd(tag=9))[:4])]
    bad = [(0x0E06, 0), (0, 1)]
    long_ = [(d, 0) for d, _ in fm.encode_config(fm.Config())] + [(0, 1)]
    cmd = cmd[:7] + cut + bad + long_ + cmd[7:]
    out = fm.run_streams(cmd, win, org)
    assert sorted(out.errors) == [(1, 0), (1, 9), (2, 0x0E)]
    assert [t for t, _ in out.results] == [1, 2]


def test_config_applies_from_next_command():
    w = np.full((64, 64), 100)
    m = [make_cmd(tag=i, vb=(3, -1), tid=2) for i in range(3)]
    cmd = (fm.encode_mb_cmd(m[0])
           + fm.encode_config(fm.Config(lambdas=(0, 0, 9, 0, 0, 0, 0, 0),
                                        qen=0))
           + fm.encode_mb_cmd(m[1]) + fm.encode_mb_cmd(m[2]))
    win = sum((fm.encode_window(i, w) for i in range(3)), [])
    org = sum((fm.encode_org(i, np.full((16, 16), 100), ZERO_R)
               for i in range(3)), [])
    out = fm.run_streams(cmd, win, org)
    assert out.mbs[0].slot.lam == 0 and out.mbs[0].slot.qen == 1
    assert out.mbs[1].slot.lam == 9 and out.mbs[2].slot.qen == 0
    # lambda 0: S1 centre (6, -2) kept; lambda 9: rate decides, (0, 0)
    assert out.results[0][1][0] == (6, -2, 0, 1, 0)
    assert out.results[1][1][0] == (0, 0, 18, 0, 0)


def test_header_layer_fields():
    # Each result header takes tid and rp from its own command. A failed
    # MB and a cut command with tid 7 and rp 1 give error records with
    # bits 63:24 at 0.
    m = [make_cmd(tag=0x20 + i, tid=t, rp=r)
         for i, (t, r) in enumerate(((6, 1), (1, 0), (7, 1), (0, 1)))]
    cmd, win, org = stream(m)
    cut = [(d, int(i == 2)) for i, (d, _) in
           enumerate(fm.encode_mb_cmd(make_cmd(tag=0x2F, tid=7, rp=1))[:3])]
    cmd = cmd[:14] + cut + cmd[14:]
    short = [(d, 0) for d, _ in fm.encode_window(0x22, FLAT_W)[:9]]
    short[-1] = (short[-1][0], 1)
    win = (fm.encode_window(0x20, FLAT_W) + fm.encode_window(0x21, FLAT_W)
           + short + fm.encode_window(0x23, FLAT_W))
    out = fm.run_streams(cmd, win, org)
    heads = [d for d, _ in out.result_beats()[::6]]
    assert heads == [0x0E00_2001, 0x0100_2101, 0x0800_2301]
    assert sorted(out.error_beats()) == [(0x01_2F02, 1), (0x03_2202, 1)]


def test_load_matching_rules():
    m = [make_cmd(tag=0x10 + i) for i in range(5)]
    cmd, _, _ = stream(m)
    W = {i: fm.encode_window(0x10 + i, FLAT_W) for i in range(5)}
    O = {i: fm.encode_org(0x10 + i, FLAT_O, ZERO_R) for i in range(5)}
    stray = fm.encode_window(0x77, FLAT_W)
    wrong_type = fm.encode_window(0x11, FLAT_W, typ=4)
    short_org = [(d, 0) for d, _ in O[3][:10]]
    short_org[-1] = (short_org[-1][0], 1)
    # window: 0, stray, wrong type (tag of MB 1), 1, skip 2, 3, 4
    win = W[0] + stray + wrong_type + W[1] + W[3] + W[4]
    # original: 0, 1, 2 (MB 2 already failed: silent), short 3, 4
    org = O[0] + O[1] + O[2] + short_org + O[4]
    out = fm.run_streams(cmd, win, org)
    assert sorted(out.errors) == [(4, 0x11), (4, 0x77), (5, 0x12),
                                  (6, 0x13)]
    assert [t for t, _ in out.results] == [0x10, 0x11, 0x14]


def test_ambiguous_and_pending_detected():
    m = [make_cmd(tag=0x10 + i) for i in range(3)]
    cmd, win, org = stream(m)
    # MB 1: window skipped (code 5) and original too short (code 6)
    W = [fm.encode_window(0x10 + i, FLAT_W) for i in range(3)]
    short = [(d, 0) for d, _ in fm.encode_org(0x11, FLAT_O, ZERO_R)[:5]]
    short[-1] = (short[-1][0], 1)
    org2 = (fm.encode_org(0x10, FLAT_O, ZERO_R) + short
            + fm.encode_org(0x12, FLAT_O, ZERO_R))
    try:
        fm.run_streams(cmd, W[0] + W[2], org2)
    except fm.AmbiguousOutcome:
        pass
    else:
        raise AssertionError("both-port fault not flagged")
    # a stray load after the last command waits forever
    try:
        fm.run_streams(cmd, win + fm.encode_window(0x55, FLAT_W), org)
    except fm.PendingStream:
        pass
    else:
        raise AssertionError("unresolved load not flagged")


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")


def test_committed_cases_are_generated():
    """gen_cases.py reproduces tests/cases/ byte for byte."""
    assert os.path.isdir(CASES_DIR), f"no folder {CASES_DIR}"
    import gen_cases
    with tempfile.TemporaryDirectory() as tmp:
        built = []
        for name, make in gen_cases.CASES.items():
            c = make()
            c.write(tmp)
            built.append(c)
        gen_cases.write_readme(built, tmp)
        names = ["README.rst"] + [os.path.join(n, f) for n in gen_cases.CASES
                                  for f in ("cmd.hex", "win.hex", "org.hex",
                                            "res.hex", "err.hex",
                                            "counts.hex")]
        for n in names:
            assert filecmp.cmp(os.path.join(tmp, n),
                               os.path.join(CASES_DIR, n), shallow=False), n


def _run_all():
    tests = [(k, v) for k, v in sorted(globals().items())
             if k.startswith("test_") and callable(v)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception as e:          # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(e).__name__}: {e}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_run_all())
