# =============================================================================
# fme_model.py
# Bit-exact reference model of the fme block
# =============================================================================
"""Bit-exact reference model of the fme block.

The model has two layers.

Function (doc/function.rst), callable on its own for unit vectors:

    half_planes(window)            six-tap half-pel planes b1/h1/j1 and b/h/j
    qpel_planes(window)            all 16 quarter-pel phase planes
    sample(window, X, Y)           one prediction sample, scalar, per clause
                                   8.4.2.2.1 (slow; independent of the planes)
    predict(planes, X0, Y0, w, h)  a w x h prediction block at quarter-pel
                                   window position (X0, Y0)
    upsample(resid8x8, bt8)        16 x 16 upsampled base residual
    satd4x4(block), satd(e)        4x4 Hadamard SATD, and its sum over blocks
    eg_len(d), rate(mvd)           signed Exp-Golomb lengths
    clamp_seeds(cmd, cfg)          clamped S1 and S0(0..4), quarter-pel
    candidates(...)                evaluation order of one partition
    refine_mb(slot, window, org, resid, trace=False)
                                   5 x (mvx, mvy, cost, bs, qp), P0 to P4

Ports (doc/interface.rst), at transaction level:

    encode_mb_cmd, encode_config, encode_window, encode_org   beats out
    decode_commands(cmd_beats)     MB commands (slots) and command errors
    run_streams(cmd, win, org)     results (command order) and errors
    result_beats(...), error_beat(...)

A beat is a pair (data, last) of Python ints. Vectors are (x, y) pairs.

Command line:

    python3 model/fme_model.py check DIR        recompute DIR/res.hex and
                                                DIR/err.hex from the inputs
    python3 model/fme_model.py trace DIR TAG    every candidate of one MB
"""

from __future__ import annotations

import dataclasses
import sys
from typing import List, Optional, Sequence, Tuple

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

WIN = 64                    # window is 64 x 64 integer pixels
WIN_ORIGIN = 24             # MB top-left pixel is window pixel (24, 24)
WIN_CLAMP = 80              # seeds clamped to W +/- 80 quarter-pels

# Partitions: (bx, by, width, height), P0 to P4
PARTS = ((0, 0, 16, 16), (0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8))

# Neighbour order of every candidate group (function.rst section 6)
NEIGH = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

HAD = np.array([[1, 1, 1, 1],
                [1, 1, -1, -1],
                [1, -1, -1, 1],
                [1, -1, 1, -1]], dtype=np.int64)

# Packet, load and record types, error codes (interface.rst)
PKT_MB, PKT_CONFIG, LOAD_WINDOW, LOAD_ORIGINAL = 1, 2, 3, 4
REC_RESULT, REC_ERROR = 1, 2
MB_CMD_BEATS, CONFIG_BEATS = 7, 3
WIN_DATA_BEATS, ORG_DATA_BEATS = 256, 48
ERR_CMD_LENGTH, ERR_CMD_TYPE = 1, 2
ERR_WIN_LENGTH, ERR_WIN_STRAY, ERR_WIN_SKIP = 3, 4, 5
ERR_ORG_LENGTH, ERR_ORG_STRAY, ERR_ORG_SKIP = 6, 7, 8

COST_BITS = 24
BS_BIT = 59                 # best of steps 1 and 2 is a step 1 candidate
QP_BIT = 60                 # final best is a step 3 candidate
TID_SHIFT = 24              # result header: temporal layer, bits 26:24
RP_BIT = 27                 # result header: residual prediction flag

M16 = 0xFFFF
M64 = (1 << 64) - 1


class ModelError(Exception):
    """The input is outside what the documents define an outcome for."""


class WindowTapError(ModelError):
    """A filter tap would lie outside the window (illegal command)."""


class AmbiguousOutcome(ModelError):
    """The outcome would depend on arrival timing (both ports fault one MB)."""


class PendingStream(ModelError):
    """Some load or command is never resolved (the block would wait)."""


def sx(v: int, bits: int) -> int:
    """Sign-extend the low `bits` bits of v."""
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# ---------------------------------------------------------------------------
# Configuration, commands and slots
# ---------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Config:
    """Settings of a configuration packet (interface.rst 2.3)."""
    lambdas: Tuple[int, ...] = (0,) * 8
    s1en: int = 1
    qen: int = 1
    xmin: int = -8192
    xmax: int = 8191
    ymin: int = -2048
    ymax: int = 2047


DEFAULT_CONFIG = Config()


@dataclasses.dataclass(frozen=True)
class MbCmd:
    """Fields of a macroblock command (interface.rst 2.2)."""
    tag: int
    tid: int
    rp: int
    bt8: int
    wc: Tuple[int, int]
    vb: Tuple[int, int]
    s0: Tuple[Tuple[int, int], ...]     # five integer-pel vectors
    mvp: Tuple[Tuple[int, int], ...]    # five quarter-pel predictors


@dataclasses.dataclass(frozen=True)
class Slot:
    """A command slot: the command plus the settings copied at decode."""
    cmd: MbCmd
    lam: int
    s1en: int
    qen: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int

    # convenience pass-through
    def __getattr__(self, name):
        if name.startswith("__") or name == "cmd":
            raise AttributeError(name)
        return getattr(self.cmd, name)


def make_slot(cmd: MbCmd, cfg: Config = DEFAULT_CONFIG) -> Slot:
    """Copy the configuration into a slot, as the decoder does at decode."""
    return Slot(cmd, cfg.lambdas[cmd.tid], cfg.s1en, cfg.qen,
                cfg.xmin, cfg.xmax, cfg.ymin, cfg.ymax)


# ---------------------------------------------------------------------------
# Prediction (function.rst section 2, H.264 clause 8.4.2.2.1)
# ---------------------------------------------------------------------------

def clip1(a):
    return np.clip(a, 0, 255)


def _six(a, va, axis):
    """Six-tap (1, -5, 20, 20, -5, 1) at position i over i-2 .. i+3.

    Returns the unrounded sum and its validity (all six taps valid)."""
    a = np.moveaxis(a, axis, 0)
    va = np.moveaxis(va, axis, 0)
    n = a.shape[0]
    out = np.zeros_like(a)
    vout = np.zeros_like(va)
    s = slice(2, n - 3)
    out[s] = (a[0:n - 5] - 5 * a[1:n - 4] + 20 * a[2:n - 3]
              + 20 * a[3:n - 2] - 5 * a[4:n - 1] + a[5:n])
    vout[s] = (va[0:n - 5] & va[1:n - 4] & va[2:n - 3]
               & va[3:n - 2] & va[4:n - 1] & va[5:n])
    return np.moveaxis(out, 0, axis), np.moveaxis(vout, 0, axis)


def _shift(a, va, dx, dy):
    """a'[y, x] = a[y + dy, x + dx] for dx, dy in {0, 1}."""
    out = np.zeros_like(a)
    vout = np.zeros_like(va)
    h, w = a.shape
    out[0:h - dy, 0:w - dx] = a[dy:h, dx:w]
    vout[0:h - dy, 0:w - dx] = va[dy:h, dx:w]
    return out, vout


def half_planes(window):
    """Integer and half-pel planes of a 64 x 64 window.

    Entry [y, x] of each plane belongs to integer position (x, y):
    G (the pixel), b1/b at (x + 1/2, y), h1/h at (x, y + 1/2) and
    j1/j at (x + 1/2, y + 1/2). b1, h1 and j1 are the unrounded filter sums,
    b, h and j the rounded and clipped samples. valid[name] tells where all
    taps lie inside the window; elsewhere the plane holds 0."""
    G = np.asarray(window, dtype=np.int64)
    if G.shape != (WIN, WIN):
        raise ValueError("window must be 64 x 64")
    vG = np.ones(G.shape, dtype=bool)
    b1, vb = _six(G, vG, 1)
    h1, vh = _six(G, vG, 0)
    j1, vj = _six(b1, vb, 0)          # vertical taps over b1 (cc .. ff)
    b = np.where(vb, clip1((b1 + 16) >> 5), 0)
    h = np.where(vh, clip1((h1 + 16) >> 5), 0)
    j = np.where(vj, clip1((j1 + 512) >> 10), 0)
    return {"G": G, "b1": b1, "h1": h1, "j1": j1, "b": b, "h": h, "j": j,
            "valid": {"G": vG, "b": vb, "h": vh, "j": vj}}


def qpel_planes(window):
    """All 16 phase planes: P[fy][fx][y, x] is the prediction sample at
    quarter-pel window position (4 x + fx, 4 y + fy). Returns (P, V) with
    V the validity masks."""
    hp = half_planes(window)
    v = hp["valid"]
    G, vG = hp["G"], v["G"]
    b, vb = hp["b"], v["b"]
    h, vh = hp["h"], v["h"]
    j, vj = hp["j"], v["j"]
    H, vH = _shift(G, vG, 1, 0)       # integer sample right of G
    M, vM = _shift(G, vG, 0, 1)       # integer sample below G
    m, vm = _shift(h, vh, 1, 0)       # vertical half-pel right of h
    s, vs = _shift(b, vb, 0, 1)       # horizontal half-pel below b

    def avg(p, q):
        return ((p[0] + q[0] + 1) >> 1, p[1] & q[1])

    Gv, bv, hv, jv = (G, vG), (b, vb), (h, vh), (j, vj)
    Hv, Mv, mv, sv = (H, vH), (M, vM), (m, vm), (s, vs)
    table = {
        (0, 0): Gv,            (1, 0): avg(Gv, bv),  # a
        (2, 0): bv,            (3, 0): avg(Hv, bv),  # c
        (0, 1): avg(Gv, hv),   (1, 1): avg(bv, hv),  # d, e
        (2, 1): avg(bv, jv),   (3, 1): avg(bv, mv),  # f, g
        (0, 2): hv,            (1, 2): avg(hv, jv),  # h, i
        (2, 2): jv,            (3, 2): avg(jv, mv),  # j, k
        (0, 3): avg(Mv, hv),   (1, 3): avg(hv, sv),  # n, p
        (2, 3): avg(jv, sv),   (3, 3): avg(mv, sv),  # q, r
    }
    P = [[None] * 4 for _ in range(4)]
    V = [[None] * 4 for _ in range(4)]
    for (fx, fy), (pl, vl) in table.items():
        P[fy][fx] = np.where(vl, pl, 0)
        V[fy][fx] = vl
    return P, V


def sample(window, X: int, Y: int) -> int:
    """One luma prediction sample at quarter-pel window position (X, Y),
    computed straight from the letters of clause 8.4.2.2.1, in plain Python.
    Raises WindowTapError if a tap lies outside the window. Slow; used to
    cross-check the planes."""
    def px(x, y):
        if not (0 <= x < WIN and 0 <= y < WIN):
            raise WindowTapError(f"tap ({x}, {y}) outside the window")
        return int(window[y][x])

    def c1(v):
        return 0 if v < 0 else 255 if v > 255 else v

    def tap(v):  # six values -> sum
        return v[0] - 5 * v[1] + 20 * v[2] + 20 * v[3] - 5 * v[4] + v[5]

    def b1_at(x, y):   # horizontal half-pel between (x, y) and (x + 1, y)
        return tap([px(x + k, y) for k in range(-2, 4)])

    def h1_at(x, y):   # vertical half-pel between (x, y) and (x, y + 1)
        return tap([px(x, y + k) for k in range(-2, 4)])

    def b_at(x, y):
        return c1((b1_at(x, y) + 16) >> 5)

    def h_at(x, y):
        return c1((h1_at(x, y) + 16) >> 5)

    def j_at(x, y):
        return c1((tap([b1_at(x, y + k) for k in range(-2, 4)]) + 512) >> 10)

    xi, yi, fx, fy = X >> 2, Y >> 2, X & 3, Y & 3
    G = px(xi, yi)
    if (fx, fy) == (0, 0):
        return G
    b, h = (lambda: b_at(xi, yi)), (lambda: h_at(xi, yi))
    j = lambda: j_at(xi, yi)
    m = lambda: h_at(xi + 1, yi)
    s = lambda: b_at(xi, yi + 1)
    avg = lambda p, q: (p + q + 1) >> 1
    letter = {
        (1, 0): lambda: avg(G, b()),                # a
        (2, 0): b,                                  # b
        (3, 0): lambda: avg(px(xi + 1, yi), b()),   # c
        (0, 1): lambda: avg(G, h()),                # d
        (0, 2): h,                                  # h
        (0, 3): lambda: avg(px(xi, yi + 1), h()),   # n
        (1, 1): lambda: avg(b(), h()),              # e
        (3, 1): lambda: avg(b(), m()),              # g
        (1, 3): lambda: avg(h(), s()),              # p
        (3, 3): lambda: avg(m(), s()),              # r
        (2, 1): lambda: avg(b(), j()),              # f
        (1, 2): lambda: avg(h(), j()),              # i
        (3, 2): lambda: avg(j(), m()),              # k
        (2, 3): lambda: avg(j(), s()),              # q
        (2, 2): j,                                  # j
    }
    return letter[(fx, fy)]()


def predict(planes, X0: int, Y0: int, w: int, h: int):
    """w x h prediction block whose top-left sample is at quarter-pel
    window position (X0, Y0). planes is the (P, V) of qpel_planes."""
    P, V = planes
    xi, yi, fx, fy = X0 >> 2, Y0 >> 2, X0 & 3, Y0 & 3
    if xi < 0 or yi < 0 or xi + w > WIN or yi + h > WIN:
        raise WindowTapError(f"block at ({X0}, {Y0}) outside the window")
    if not V[fy][fx][yi:yi + h, xi:xi + w].all():
        raise WindowTapError(f"block at ({X0}, {Y0}) has taps outside")
    return P[fy][fx][yi:yi + h, xi:xi + w]


# ---------------------------------------------------------------------------
# Upsampled base residual (function.rst section 3, H.264 G.8.6.3)
# ---------------------------------------------------------------------------

def upsample_pairs(x: int, bt8: int):
    """The two base indices and weights (sixteenths) of enhancement index x,
    after replacing a neighbour in another transform block by index k."""
    bs = 8 if bt8 else 4
    k = x >> 1
    if x & 1:
        pairs = [(k, 12), (k + 1, 4)]
    else:
        pairs = [(k - 1, 4), (k, 12)]
    return [(c if c // bs == k // bs else k, w) for c, w in pairs]


def upsample(resid, bt8: int):
    """16 x 16 upsampled base residual u[y][x] from the 8 x 8 r[i][j]."""
    r = [[int(v) for v in row] for row in resid]
    if len(r) != 8 or any(len(row) != 8 for row in r):
        raise ValueError("residual must be 8 x 8")
    cols = [upsample_pairs(x, bt8) for x in range(16)]
    u = np.zeros((16, 16), dtype=np.int64)
    for y in range(16):
        rows = upsample_pairs(y, bt8)
        for x in range(16):
            acc = 0
            for ri, ui in rows:
                t = sum(wj * r[ri][cj] for cj, wj in cols[x])
                acc += ui * t
            u[y, x] = (acc + 128) >> 8
    return u


# ---------------------------------------------------------------------------
# Cost (function.rst section 4)
# ---------------------------------------------------------------------------

def hadamard4x4(block):
    """H B H^T of a 4 x 4 block."""
    B = np.asarray(block, dtype=np.int64).reshape(4, 4)
    return HAD @ B @ HAD.T


def satd4x4(block) -> int:
    return int(np.abs(hadamard4x4(block)).sum())


def satd(e) -> int:
    """Sum of the 4 x 4 SATDs of an array whose sides are multiples of 4."""
    e = np.asarray(e, dtype=np.int64)
    h, w = e.shape
    blocks = e.reshape(h // 4, 4, w // 4, 4).transpose(0, 2, 1, 3)
    blocks = blocks.reshape(-1, 4, 4)
    coef = HAD @ blocks @ HAD.T
    return int(np.abs(coef).sum())


def eg_len(d: int) -> int:
    """Length of the signed Exp-Golomb code se(v) of d (clause 9.1.1)."""
    k = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((k + 1).bit_length() - 1) + 1


def rate(mvd) -> int:
    return eg_len(int(mvd[0])) + eg_len(int(mvd[1]))


# ---------------------------------------------------------------------------
# Seeds (function.rst section 5)
# ---------------------------------------------------------------------------

def ceil_n(v: int, n: int) -> int:
    return -((-v) // n) * n


def floor_n(v: int, n: int) -> int:
    return (v // n) * n


def _clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def seed_ranges(slot: Slot):
    """Rounded shrunk range of S0 and S1 and the window clamp interval:
    {'s0': ((xlo, xhi), (ylo, yhi)), 's1': ..., 'win': ...}."""
    W = (4 * slot.wc[0], 4 * slot.wc[1])
    rng = {}
    for name, n in (("s0", 4), ("s1", 2)):
        rng[name] = ((ceil_n(slot.xmin + 3, n), floor_n(slot.xmax - 3, n)),
                     (ceil_n(slot.ymin + 3, n), floor_n(slot.ymax - 3, n)))
    rng["win"] = ((W[0] - WIN_CLAMP, W[0] + WIN_CLAMP),
                  (W[1] - WIN_CLAMP, W[1] + WIN_CLAMP))
    return rng


def clamp_seed(v, grid_rng, win_rng):
    """Range first (already rounded inward), then the window."""
    return tuple(_clamp(_clamp(v[a], *grid_rng[a]), *win_rng[a])
                 for a in (0, 1))


def clamp_seeds(cmd, cfg: Optional[Config] = None):
    """Clamped seeds in quarter-pel: (S1, [S0(0), ..., S0(4)]).

    Call with a Slot, or with an MbCmd and the Config in force."""
    slot = cmd if cfg is None else make_slot(cmd, cfg)
    r = seed_ranges(slot)
    s1 = clamp_seed((2 * slot.vb[0], 2 * slot.vb[1]), r["s1"], r["win"])
    s0 = [clamp_seed((4 * v[0], 4 * v[1]), r["s0"], r["win"])
          for v in slot.s0]
    return s1, s0


def command_is_legal(slot: Slot) -> bool:
    """True when every clamped seed and refined neighbour stays inside the
    vector range, i.e. the window clamp never pushes a seed out of the
    rounded shrunk range (see the report on function.rst section 5)."""
    r = seed_ranges(slot)
    for name in ("s0", "s1"):
        for a in (0, 1):
            lo, hi = r[name][a]
            wlo, whi = r["win"][a]
            if lo > hi or whi < lo or wlo > hi:
                return False
    return True


# ---------------------------------------------------------------------------
# Candidates and decision (function.rst section 6)
# ---------------------------------------------------------------------------

def group(centre, step, with_centre=True):
    """A candidate group: the centre (optional) then the 8 neighbours."""
    out = [tuple(centre)] if with_centre else []
    out += [(centre[0] + dx * step, centre[1] + dy * step) for dx, dy in NEIGH]
    return out


@dataclasses.dataclass
class Candidate:
    group: str          # "S1", "S0" or "Q"
    mv: Tuple[int, int]
    satd: int
    rate: int
    cost: int
    took: bool          # replaced the best so far


def refine_mb(slot: Slot, window, org, resid=None, trace: bool = False,
              planes=None):
    """Refine one macroblock.

    slot: a Slot (make_slot(cmd, cfg)); window: 64 x 64 pixels [y][x];
    org: 16 x 16 original [y][x]; resid: 8 x 8 base residual [i][j]
    (ignored when slot.rp is 0). Returns a list of five
    (mvx, mvy, cost, bs, qp), P0 to P4; with trace=True returns
    (results, traces) where traces[p] is the list of Candidate in evaluation
    order.

    bs is 1 when h*(p), the best of steps 1 and 2, is an S1 candidate, and
    qp is 1 when the final best is a quarter-pel candidate. Both follow the
    strict tie rule, and a quarter-pel winner keeps the bs of h*(p)."""
    if planes is None:
        planes = qpel_planes(window)
    o = np.asarray(org, dtype=np.int64).reshape(16, 16)
    if slot.rp:
        u = upsample(resid, slot.bt8)
    else:
        u = np.zeros((16, 16), dtype=np.int64)
    s1, s0 = clamp_seeds(slot)
    W = (4 * slot.wc[0], 4 * slot.wc[1])
    results, traces = [], []
    for p, (bx, by, w, h) in enumerate(PARTS):
        target = o[by:by + h, bx:bx + w] - u[by:by + h, bx:bx + w]
        mvp = slot.mvp[p]
        X0 = 4 * (WIN_ORIGIN + bx) - W[0]
        Y0 = 4 * (WIN_ORIGIN + by) - W[1]
        best = None
        tr = []

        def evaluate(gname, v):
            nonlocal best
            pred = predict(planes, X0 + v[0], Y0 + v[1], w, h)
            s = satd(target - pred)
            r = rate((v[0] - mvp[0], v[1] - mvp[1]))
            j = s + slot.lam * r
            took = best is None or j < best[2]
            if took:
                if gname == "Q":
                    best = (v[0], v[1], j, best[3], 1)
                else:
                    best = (v[0], v[1], j, int(gname == "S1"), 0)
            if trace:
                tr.append(Candidate(gname, tuple(v), s, r, j, took))

        if slot.s1en:
            for v in group(s1, 2):
                evaluate("S1", v)
        for v in group(s0[p], 2):
            evaluate("S0", v)
        if slot.qen:
            for v in group(best[:2], 1, with_centre=False):
                evaluate("Q", v)
        if best[2] >= 1 << COST_BITS:
            raise ModelError("cost overflows the 24-bit field")
        results.append(best)
        traces.append(tr)
    return (results, traces) if trace else results


# ---------------------------------------------------------------------------
# Beat encoding (interface.rst sections 2 to 4 and 6)
# ---------------------------------------------------------------------------

def _v16(x, y):
    return (x & M16) | (y & M16) << 16


def encode_mb_cmd(cmd: MbCmd, last: bool = True, junk: int = 0):
    """Seven beats of a macroblock command. junk is ORed into the reserved
    bits of the header (mask 0xffff_ffff_ffc8_00f0 applied)."""
    hdr = (PKT_MB | (cmd.tag & 0xFF) << 8 | (cmd.tid & 7) << 16
           | (cmd.rp & 1) << 20 | (cmd.bt8 & 1) << 21)
    hdr |= junk & 0xFFFF_FFFF_FFC8_00F0
    beats = [hdr, _v16(*cmd.wc) | _v16(*cmd.vb) << 32]
    for p in range(5):
        beats.append(_v16(*cmd.s0[p]) | _v16(*cmd.mvp[p]) << 32)
    return [(b, int(last and i == 6)) for i, b in enumerate(beats)]


def encode_config(cfg: Config, last: bool = True, junk: int = 0):
    """Three beats of a configuration packet."""
    hdr = PKT_CONFIG | (cfg.s1en & 1) << 32 | (cfg.qen & 1) << 33
    hdr |= junk & 0xFFFF_FFFC_FFFF_FFF0
    lam = 0
    for t, v in enumerate(cfg.lambdas):
        lam |= (v & 0xFF) << (8 * t)
    rng = _v16(cfg.xmin, cfg.xmax) | _v16(cfg.ymin, cfg.ymax) << 32
    return [(hdr, 0), (lam, 0), (rng, int(last))]


def window_data_beats(window) -> List[int]:
    w = np.asarray(window, dtype=np.int64)
    out = []
    for k in range(WIN_DATA_BEATS):
        wy, g = k // 4, 16 * (k % 4)
        v = 0
        for i in range(16):
            v |= int(w[wy, g + i]) << (8 * i)
        out.append(v)
    return out


def encode_window(tag: int, window, typ: int = LOAD_WINDOW, junk: int = 0):
    """Header plus 256 data beats, win_last on data beat 255."""
    hdr = (typ & 0xF) | (tag & 0xFF) << 8 | (junk & ~0xFF0F & ((1 << 128) - 1))
    data = window_data_beats(window)
    return [(hdr, 0)] + [(d, int(i == 255)) for i, d in enumerate(data)]


def org_data_beats(org, resid, resid_junk=None) -> List[int]:
    """48 data beats. resid_junk, if given, is an 8 x 8 array of values
    0..127 placed in the ignored bits 16i+15 .. 16i+9 of each sample."""
    o = np.asarray(org, dtype=np.int64)
    out = []
    for k in range(32):
        r, h = k // 2, 8 * (k % 2)
        v = 0
        for i in range(8):
            v |= int(o[r, h + i]) << (8 * i)
        out.append(v)
    for m in range(16):
        i0, j0 = m // 2, 4 * (m % 2)
        v = 0
        for i in range(4):
            s = int(resid[i0][j0 + i]) & 0x1FF
            if resid_junk is not None:
                s |= (int(resid_junk[i0][j0 + i]) & 0x7F) << 9
            v |= s << (16 * i)
        out.append(v)
    return out


def encode_org(tag: int, org, resid, typ: int = LOAD_ORIGINAL, junk: int = 0,
               resid_junk=None):
    hdr = (typ & 0xF) | (tag & 0xFF) << 8 | (junk & M64 & ~0xFF0F)
    data = org_data_beats(org, resid, resid_junk)
    return [(hdr, 0)] + [(d, int(i == 47)) for i, d in enumerate(data)]


def decode_window(data: Sequence[int]):
    w = np.zeros((WIN, WIN), dtype=np.int64)
    for k, v in enumerate(data):
        wy, g = k // 4, 16 * (k % 4)
        for i in range(16):
            w[wy, g + i] = (v >> (8 * i)) & 0xFF
    return w


def decode_org(data: Sequence[int]):
    o = np.zeros((16, 16), dtype=np.int64)
    r = [[0] * 8 for _ in range(8)]
    for k in range(32):
        for i in range(8):
            o[k // 2, 8 * (k % 2) + i] = (data[k] >> (8 * i)) & 0xFF
    for m in range(16):
        for i in range(4):
            r[m // 2][4 * (m % 2) + i] = sx(data[32 + m] >> (16 * i), 9)
    return o, r


def decode_mb_cmd(beats: Sequence[int]) -> MbCmd:
    h = beats[0]

    def pair(v, sh):
        return (sx(v >> sh, 16), sx(v >> (sh + 16), 16))

    return MbCmd(tag=(h >> 8) & 0xFF, tid=(h >> 16) & 7, rp=(h >> 20) & 1,
                 bt8=(h >> 21) & 1, wc=pair(beats[1], 0),
                 vb=pair(beats[1], 32),
                 s0=tuple(pair(beats[2 + p], 0) for p in range(5)),
                 mvp=tuple(pair(beats[2 + p], 32) for p in range(5)))


def decode_config(beats: Sequence[int]) -> Config:
    h, lam, rng = beats
    return Config(lambdas=tuple((lam >> (8 * t)) & 0xFF for t in range(8)),
                  s1en=(h >> 32) & 1, qen=(h >> 33) & 1,
                  xmin=sx(rng, 16), xmax=sx(rng >> 16, 16),
                  ymin=sx(rng >> 32, 16), ymax=sx(rng >> 48, 16))


def result_beats(tag: int, parts, tid: int = 0,
                 rp: int = 0) -> List[Tuple[int, int]]:
    """Six beats of a result record; parts are (mvx, mvy, cost, bs, qp).
    The header carries the command's tid and rp."""
    out = [(REC_RESULT | (tag & 0xFF) << 8 | (tid & 7) << TID_SHIFT
            | (rp & 1) << RP_BIT, 0)]
    for p, (mx, my, cost, bs, qp) in enumerate(parts):
        if not 0 <= cost < 1 << COST_BITS:
            raise ModelError("cost out of field")
        out.append(((mx & M16) | (my & M16) << 16 | cost << 32 | p << 56
                    | (bs & 1) << BS_BIT | (qp & 1) << QP_BIT, int(p == 4)))
    return out


def error_beat(code: int, tag: int) -> Tuple[int, int]:
    return (REC_ERROR | (tag & 0xFF) << 8 | (code & 0xFF) << 16, 1)


# ---------------------------------------------------------------------------
# Streams (interface.rst sections 2.4, 5 and 6)
# ---------------------------------------------------------------------------

def split_packets(beats):
    """Runs of beats up to and including each beat with last set.
    Returns (packets, tail) with tail the beats after the final last."""
    packets, cur = [], []
    for d, l in beats:
        cur.append(d)
        if l:
            packets.append(cur)
            cur = []
    return packets, cur


@dataclasses.dataclass
class DecodedMb:
    index: int          # position among decoded MB commands
    slot: Slot
    packet: int         # position of its packet in the command stream


def decode_commands(cmd_beats):
    """Walk the command stream. Returns (mbs, errors, tail) where mbs are
    the decoded MB commands in order (each with its slot contents), errors
    the command error records as (code, tag), tail the beats of a packet
    that never ends."""
    cfg = DEFAULT_CONFIG
    mbs, errors = [], []
    packets, tail = split_packets(cmd_beats)
    for n, pk in enumerate(packets):
        typ, tag = pk[0] & 0xF, (pk[0] >> 8) & 0xFF
        if typ == PKT_MB:
            if len(pk) == MB_CMD_BEATS:
                mbs.append(DecodedMb(len(mbs), make_slot(decode_mb_cmd(pk),
                                                         cfg), n))
            else:
                errors.append((ERR_CMD_LENGTH, tag))
        elif typ == PKT_CONFIG:
            if len(pk) == CONFIG_BEATS:
                cfg = decode_config(pk)
            else:
                errors.append((ERR_CMD_LENGTH, tag))
        else:
            errors.append((ERR_CMD_TYPE, tag))
    return mbs, errors, tail


@dataclasses.dataclass(frozen=True)
class PortDef:
    name: str
    typ: int
    data_beats: int
    err_length: int
    err_stray: int
    err_skip: int


WIN_PORT = PortDef("win", LOAD_WINDOW, WIN_DATA_BEATS,
                   ERR_WIN_LENGTH, ERR_WIN_STRAY, ERR_WIN_SKIP)
ORG_PORT = PortDef("org", LOAD_ORIGINAL, ORG_DATA_BEATS,
                   ERR_ORG_LENGTH, ERR_ORG_STRAY, ERR_ORG_SKIP)


@dataclasses.dataclass
class PortWalk:
    data: list          # per MB: the data beats of a good load, or None
    fault: list         # per MB: fault code raised by this port, or None
    errors: list        # (code, tag) records of loads matching no slot
    passed: int         # number of MBs the port has passed
    pending: Optional[str]
    events: list        # (load index, description) for the trace


def walk_port(port: PortDef, beats, tags: Sequence[int]) -> PortWalk:
    """Match one load port's loads against the ordered MB tags with the
    due/next rule of interface.rst section 5. The walk does not depend on
    the other port: a load taken for an MB that the other port failed is
    discarded, which gives the same record either way."""
    n = len(tags)
    loads, tail = split_packets(beats)
    data, fault = [None] * n, [None] * n
    errors, events = [], []
    d = 0
    pending = None
    for li, ld in enumerate(loads):
        hdr, body = ld[0], ld[1:]
        typ, tag = hdr & 0xF, (hdr >> 8) & 0xFF
        if typ != port.typ:
            errors.append((port.err_stray, tag))
            events.append((li, f"type {typ} tag {tag:#04x}: error "
                               f"{port.err_stray}, discarded"))
            continue
        if d >= n:
            pending = (f"{port.name} load {li} (tag {tag:#04x}) waits for a "
                       f"due slot that never comes")
            break
        if tag == tags[d]:
            t = d
        elif d + 1 >= n:
            pending = (f"{port.name} load {li} (tag {tag:#04x}) does not match "
                       f"the due MB {d} and no next MB comes")
            break
        elif tag == tags[d + 1]:
            fault[d] = port.err_skip
            events.append((li, f"tag {tag:#04x} skips MB {d}: error "
                               f"{port.err_skip}"))
            t = d + 1
        else:
            errors.append((port.err_stray, tag))
            events.append((li, f"tag {tag:#04x} matches neither MB {d} nor "
                               f"{d + 1}: error {port.err_stray}"))
            continue
        if len(body) != port.data_beats:
            fault[t] = port.err_length
            events.append((li, f"MB {t} load of {len(body)} data beats: "
                               f"error {port.err_length}"))
        else:
            data[t] = body
            events.append((li, f"MB {t} loaded"))
        d = t + 1
    if pending is None and tail:
        pending = f"{port.name} stream ends inside a load ({len(tail)} beats)"
    return PortWalk(data, fault, errors, d, pending, events)


@dataclasses.dataclass
class MbOutcome:
    index: int
    slot: Slot
    status: str                 # "result", "failed", "pending"
    code: Optional[int] = None
    parts: Optional[list] = None
    trace: Optional[list] = None
    window: object = None
    org: object = None
    resid: object = None


@dataclasses.dataclass
class StreamOutcome:
    mbs: List[MbOutcome]
    results: List[Tuple[int, list]]      # (tag, 5 x (mx, my, cost, bs, qp))
    errors: List[Tuple[int, int]]        # (code, tag), order free
    pending: List[str]
    walks: dict

    def result_beats(self):
        done = [m.slot for m in self.mbs if m.status == "result"]
        out = []
        for slot, (tag, parts) in zip(done, self.results):
            out += result_beats(tag, parts, slot.tid, slot.rp)
        return out

    def error_beats(self):
        return [error_beat(c, t) for c, t in self.errors]


def run_streams(cmd_beats, win_beats, org_beats, strict: bool = True,
                trace: bool = False) -> StreamOutcome:
    """The outcome of three input beat sequences.

    strict: raise PendingStream if some MB or load is never resolved, and
    AmbiguousOutcome if both ports fault one MB (its error code would then
    depend on which fault the block sees first)."""
    mbs, errors, ctail = decode_commands(cmd_beats)
    tags = [m.slot.tag for m in mbs]
    ww = walk_port(WIN_PORT, win_beats, tags)
    wo = walk_port(ORG_PORT, org_beats, tags)
    pending = [p for p in (ww.pending, wo.pending) if p]
    if ctail:
        pending.append(f"command stream ends inside a packet "
                       f"({len(ctail)} beats)")
    errors = list(errors) + ww.errors + wo.errors
    outs, results = [], []
    for m in mbs:
        i = m.index
        fw, fo = ww.fault[i], wo.fault[i]
        oc = MbOutcome(i, m.slot, "pending")
        if fw is not None and fo is not None:
            msg = (f"MB {i} (tag {m.slot.tag:#04x}) is faulted by both ports "
                   f"(codes {fw} and {fo}); its code depends on timing")
            if strict:
                raise AmbiguousOutcome(msg)
            pending.append(msg)
            oc.status, oc.code = "failed", min(fw, fo)
            errors.append((oc.code, m.slot.tag))
        elif fw is not None or fo is not None:
            oc.status = "failed"
            oc.code = fw if fw is not None else fo
            errors.append((oc.code, m.slot.tag))
        elif ww.data[i] is not None and wo.data[i] is not None:
            win = decode_window(ww.data[i])
            org, resid = decode_org(wo.data[i])
            r = refine_mb(m.slot, win, org, resid, trace=trace)
            if trace:
                oc.parts, oc.trace = r
            else:
                oc.parts = r
            oc.status = "result"
            oc.window, oc.org, oc.resid = win, org, resid
            results.append((m.slot.tag, [tuple(int(v) for v in p)
                                         for p in oc.parts]))
        else:
            pending.append(f"MB {i} (tag {m.slot.tag:#04x}) never gets both "
                           f"loads")
        outs.append(oc)
    if strict and pending:
        raise PendingStream("; ".join(pending))
    return StreamOutcome(outs, results, errors, pending,
                         {"win": ww, "org": wo})


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def _read_hex(path, width):
    beats = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line:
                v = int(line, 16)
                beats.append((v & ((1 << width) - 1), v >> width))
    return beats


def read_case(d):
    """Input beats of a case folder: (cmd, win, org)."""
    import os
    with open(os.path.join(d, "counts.hex")) as f:
        counts = [int(x, 16) for x in f.read().split()]
    cmd = _read_hex(os.path.join(d, "cmd.hex"), 64)[:counts[0]]
    win = _read_hex(os.path.join(d, "win.hex"), 128)[:counts[1]]
    org = _read_hex(os.path.join(d, "org.hex"), 64)[:counts[2]]
    return cmd, win, org


def _main(argv):
    import os
    if len(argv) >= 2 and argv[0] == "check":
        d = argv[1]
        cmd, win, org = read_case(d)
        out = run_streams(cmd, win, org)
        with open(os.path.join(d, "counts.hex")) as f:
            counts = [int(x, 16) for x in f.read().split()]
        res = _read_hex(os.path.join(d, "res.hex"), 64)[:counts[3]]
        err = _read_hex(os.path.join(d, "err.hex"), 64)[:counts[4]]
        ok = (res == out.result_beats()
              and sorted(err) == sorted(out.error_beats()))
        print(f"{d}: {'match' if ok else 'MISMATCH'} "
              f"({len(out.results)} results, {len(out.errors)} errors)")
        return 0 if ok else 1
    if len(argv) >= 3 and argv[0] == "trace":
        d, tag = argv[1], int(argv[2], 0)
        cmd, win, org = read_case(d)
        out = run_streams(cmd, win, org, trace=True)
        for m in out.mbs:
            if m.slot.tag != tag:
                continue
            print(f"MB {m.index} tag {tag:#04x} status {m.status} "
                  f"code {m.code}")
            print(f"  slot {m.slot}")
            if m.trace:
                s1, s0 = clamp_seeds(m.slot)
                print(f"  S1 {s1} S0 {s0}")
                for p, tr in enumerate(m.trace):
                    print(f"  P{p} -> {m.parts[p]}")
                    for c in tr:
                        print(f"    {c.group:2s} mv {c.mv!s:16s} satd "
                              f"{c.satd:7d} rate {c.rate:3d} cost {c.cost:8d}"
                              f"{'  *' if c.took else ''}")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(_main(sys.argv[1:]))
