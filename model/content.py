# =============================================================================
# content.py
# Synthetic picture content for the test cases
# =============================================================================
"""Synthetic picture content for the generated test cases.

Everything here is integer arithmetic on Python's random.Random, so the
generated files are the same on every machine and Python 3 version.

A Texture is a periodic reference picture held at quarter-pel resolution:
the reference frame is its integer-pel subsampling, and an original that
moved by a quarter-pel vector is its subsampling at that offset, so that
refinement has a true fractional vector to find.
"""

from __future__ import annotations

import random

import numpy as np

import fme_model as fm


class Texture:
    """Periodic textured picture, `period` pels square, stored 4x finer."""

    def __init__(self, seed: int, period: int = 256, rects: int = 48,
                 blur: int = 9, passes: int = 3, flat: int = None):
        self.period = period
        n = self.n = 4 * period
        if flat is not None:
            self.t = np.full((n, n), flat, dtype=np.int64)
            return
        rng = random.Random(seed)
        base = np.array([rng.randrange(256) for _ in range(period * period)],
                        dtype=np.int64).reshape(period, period)
        for _ in range(rects):
            x0, y0 = rng.randrange(period), rng.randrange(period)
            w, h = rng.randrange(4, 40), rng.randrange(4, 40)
            a = rng.randrange(-200, 201)
            ys = np.arange(y0, y0 + h) % period
            xs = np.arange(x0, x0 + w) % period
            base[np.ix_(ys, xs)] += a
        t = np.repeat(np.repeat(base, 4, axis=0), 4, axis=1)
        half = blur // 2
        for _ in range(passes):
            for axis in (0, 1):
                acc = np.zeros_like(t)
                for k in range(-half, half + 1):
                    acc += np.roll(t, k, axis=axis)
                t = acc
        flat_sorted = np.sort(t.ravel())
        lo = int(flat_sorted[len(flat_sorted) // 100])
        hi = int(flat_sorted[len(flat_sorted) * 99 // 100])
        self.t = np.clip((t - lo) * 230 // (hi - lo) + 12, 0, 255)

    def window(self, px: int, py: int, wc):
        """64 x 64 window of the MB at picture position (px, py) (pels) for
        window centre wc (pels)."""
        ys = (4 * (py + wc[1] - 24 + np.arange(64))) % self.n
        xs = (4 * (px + wc[0] - 24 + np.arange(64))) % self.n
        return self.t[np.ix_(ys, xs)].copy()

    def moved(self, px: int, py: int, mvq):
        """16 x 16 block at (px, py) seen through quarter-pel vectors, one per
        8 x 8 quadrant (raster order): o(x, y) = ref(x + mv.x / 4, ...)."""
        o = np.zeros((16, 16), dtype=np.int64)
        for q, (x0, y0) in enumerate(((0, 0), (8, 0), (0, 8), (8, 8))):
            mv = mvq[q]
            ys = (4 * (py + y0 + np.arange(8)) + mv[1]) % self.n
            xs = (4 * (px + x0 + np.arange(8)) + mv[0]) % self.n
            o[y0:y0 + 8, x0:x0 + 8] = self.t[np.ix_(ys, xs)]
        return o


def round_div(v: int, d: int) -> int:
    """v / d rounded to nearest, halves away from zero."""
    q = (abs(v) * 2 + d) // (2 * d)
    return q if v >= 0 else -q


def make_resid(rng: random.Random, amp: int, spikes: int = 0):
    """8 x 8 base residual: a plane, per 4x4 block offsets and noise,
    within the 9-bit range."""
    a = rng.randrange(-amp, amp + 1)
    gx = rng.randrange(-amp, amp + 1) // 4
    gy = rng.randrange(-amp, amp + 1) // 4
    boff = [[rng.randrange(-amp, amp + 1) // 2 for _ in range(2)]
            for _ in range(2)]
    r = []
    for i in range(8):
        row = []
        for j in range(8):
            v = (a + gx * (j - 4) + gy * (i - 4) + boff[i // 4][j // 4]
                 + rng.randrange(-amp // 4 - 1, amp // 4 + 2))
            row.append(v)
        r.append(row)
    for _ in range(spikes):
        r[rng.randrange(8)][rng.randrange(8)] = rng.choice((-256, 255,
                                                           -200, 200))
    return [[max(-256, min(255, v)) for v in row] for row in r]


def noise_block(rng: random.Random, amp: int):
    return np.array([[rng.randrange(-amp, amp + 1) for _ in range(16)]
                     for _ in range(16)], dtype=np.int64)


def make_org(tex: Texture, rng: random.Random, px, py, mvq, resid, rp, bt8,
             noise: int = 2):
    """Original: the moved reference plus, with rp, the upsampled base
    residual, plus noise, clipped to 8 bits."""
    o = tex.moved(px, py, mvq)
    if rp:
        o = o + fm.upsample(resid, bt8)
    if noise:
        o = o + noise_block(rng, noise)
    return np.clip(o, 0, 255)


def realistic_mb(tex: Texture, rng: random.Random, px: int, py: int, tag: int,
                 tid: int, rp: int, bt8: int, mv_true, quad_spread: int = 0,
                 wc_jitter: int = 3, s0_miss: float = 0.3,
                 vb_miss: float = 0.3, mvp_spread: int = 6, noise: int = 2,
                 resid_amp: int = 40, spikes: int = 0):
    """An MB command with its window, original and base residual for content
    that moved by mv_true (quarter-pel), optionally different by up to
    quad_spread per quadrant. Seeds are what an integer search and the base
    layer would give: S0 the nearest whole pel (sometimes one off), S1 the
    nearest half pel (sometimes one half pel off)."""
    mvq = []
    for _ in range(4):
        mvq.append((mv_true[0] + rng.randrange(-quad_spread, quad_spread + 1),
                    mv_true[1] + rng.randrange(-quad_spread, quad_spread + 1)))
    mvp_true = [mv_true] + mvq

    def miss(p):
        return rng.choice((-1, 1)) if rng.random() < p else 0

    wc = (round_div(mv_true[0], 4) + rng.randrange(-wc_jitter, wc_jitter + 1),
          round_div(mv_true[1], 4) + rng.randrange(-wc_jitter, wc_jitter + 1))
    s0 = tuple((round_div(v[0], 4) + miss(s0_miss),
                round_div(v[1], 4) + miss(s0_miss)) for v in mvp_true)
    vb = (round_div(mv_true[0], 2) + miss(vb_miss),
          round_div(mv_true[1], 2) + miss(vb_miss))
    mvp = tuple((v[0] + rng.randrange(-mvp_spread, mvp_spread + 1),
                 v[1] + rng.randrange(-mvp_spread, mvp_spread + 1))
                for v in mvp_true)
    cmd = fm.MbCmd(tag=tag, tid=tid, rp=rp, bt8=bt8, wc=wc, vb=vb, s0=s0,
                   mvp=mvp)
    resid = make_resid(rng, resid_amp, spikes)
    window = tex.window(px, py, wc)
    org = make_org(tex, rng, px, py, mvq, resid, rp, bt8, noise)
    return cmd, window, org, resid
