..
   ===========================================================================
   function.rst
   Arithmetic of the fme block, shared by model and RTL
   ===========================================================================

=======================
fme Function Definition
=======================

This section fixes every value that the result stream carries. The reference
model implements it, and the RTL matches the model bit for bit.

1. Coordinates
==============

Vectors are in quarter-pel units of the enhancement layer unless stated.
Let ``W = 4 wc`` be the window centre in quarter-pel units. A candidate
vector ``v`` of partition p, whose top-left pixel lies at (bx, by) in the
macroblock (P0 at (0, 0), P1 at (0, 0), P2 at (8, 0), P3 at (0, 8), P4 at
(8, 8); P0 is 16 x 16, the others 8 x 8), predicts pixel (x, y) of the
partition from window position

    X = 4 (24 + bx + x) + v.x - W.x,   Y = 4 (24 + by + y) + v.y - W.y

in quarter-pel units. Its integer part is (X >> 2, Y >> 2) and its fraction
is (X & 3, Y & 3).

2. Prediction
=============

Prediction follows the luma sample interpolation process of ITU-T H.264,
clause 8.4.2.2.1, on the window. With G the window pixel at the integer
part, the half-pel samples are

    b1 = E - 5 F + 20 G + 20 H - 5 I + J    (row neighbours, G at the third tap)
    h1 = A - 5 C + 20 G + 20 M - 5 R + T    (column neighbours)
    b  = Clip1((b1 + 16) >> 5),   h = Clip1((h1 + 16) >> 5)
    j1 = the same six taps applied to the b1 (or h1) values of six rows
    j  = Clip1((j1 + 512) >> 10)

and the quarter-pel samples are the rounded averages ``(p + q + 1) >> 1`` of
the two nearest integer or half-pel samples, as that clause lists them
(a, c, d, n, f, i, k, q, and the diagonal e, g, p, r). Clip1 clips to 0 to
255. No tap ever lies outside the window, because of the seed clamp in
section 5.

3. Upsampled base residual
==========================

When the command's ``rp`` is 1, the 8 x 8 base residual r[i][j] (row i,
column j) is upsampled to 16 x 16 by the dyadic luma residual resampling of
ITU-T H.264 Annex G (SVC), clause G.8.6.3, which interpolates bilinearly with
phases of one quarter and three quarters and never across a base transform
block edge. The transform blocks are 8 x 8 when ``bt8`` is 1, else 4 x 4, and
tile the 8 x 8 base area from its corner. For enhancement coordinate x (0 to
15) let k = x >> 1. The two base columns and their weights in sixteenths are

    x even:  (k - 1, 4) and (k, 12)
    x odd:   (k, 12) and (k + 1, 4)

A neighbour column (k - 1 or k + 1) that lies in a different transform block
from column k is replaced by column k. Rows take the same rule. With the
column pair (c0, w0), (c1, w1) and the row pair (r0, u0), (r1, u1) of
enhancement sample (x, y),

    t(r)     = w0 r[r][c0] + w1 r[r][c1]
    u[y][x]  = (u0 t(r0) + u1 t(r1) + 128) >> 8

where >> is an arithmetic shift. u is a 9-bit signed value. When ``rp`` is 0,
u is 0.

4. Cost
=======

For a candidate, the residual of pixel (x, y) is
``e = o - pred - u`` with o the original pixel and u the upsampled residual
at that macroblock position. Each 4 x 4 block of e is transformed with the
4 x 4 Hadamard matrix (rows 1 1 1 1, 1 1 -1 -1, 1 -1 -1 1, 1 -1 1 -1) on both
sides, and its SATD is the sum of the absolute values of the 16
coefficients, with no scaling. The SATD of a partition is the sum over its
4 x 4 blocks.

The rate is R = L(mv.x - mvp(p).x) + L(mv.y - mvp(p).y), where L(d) is the
length of the signed Exp-Golomb code of d (ITU-T H.264, clause 9.1.1):
with code number k = 2d - 1 for d > 0 and k = -2d otherwise,
L(d) = 2 floor(log2(k + 1)) + 1. The cost is

    J = SATD + lambda[tid] R

with ``lambda[tid]`` taken from the command slot.

5. Seeds and clamping
=====================

The seeds are S0(p) (integer, ``4 S0(p)`` in quarter-pel units) and
S1 = 2 vb, which lies on the half-pel grid and is common to all partitions.
Each seed is clamped twice, in this order.

1. To the vector range shrunk by 3/4 pel and rounded inward to the seed's
   own grid: for S0, to [ceil4(xmin + 3), floor4(xmax - 3)] (multiples of 4),
   for S1 to [ceil2(xmin + 3), floor2(xmax - 3)] (multiples of 2), and the
   same for y. ceilN and floorN round to a multiple of N.
2. To the window: [W.x - 80, W.x + 80] and [W.y - 80, W.y + 80].

The window clamp is last, so every filter tap stays inside the window. A
command is legal only if, for each seed and each component, the rounded
shrunk range of step 1 overlaps the window interval of step 2. For an
illegal command every tap still lies inside the window, but refined vectors
may leave the range.
The clamped seeds and all their refined neighbours stay on their grids and
inside the range.

6. Candidates and decision
==========================

Each partition is decided over up to 26 candidates, taken in this order.

1. S1 and its 8 half-pel neighbours (skipped when ``s1en`` is 0).
2. S0(p) and its 8 half-pel neighbours.
3. The 8 quarter-pel neighbours of h*(p), the best of steps 1 and 2
   (skipped when ``qen`` is 0).

Within each group the centre comes first, then the neighbours at offsets
(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1),
times 2 for half-pel and 1 for quarter-pel steps. A candidate replaces the
best so far only if its cost is strictly lower, so equal costs keep the
earlier candidate. The result of a partition is the best candidate and its
cost J.

Each partition's result also carries two seed source bits, given in the
following table.

===== ====== ==================================================================
Bit   Field  Value
===== ====== ==================================================================
59    bs     1 when h*(p), the best of steps 1 and 2, is a step 1 candidate
             (S1 or one of its half-pel neighbours)
60    qp     1 when the final best is one of the step 3 quarter-pel candidates
===== ====== ==================================================================

The tie rule decides both bits exactly as it decides the vector, since a
candidate sets them only when it replaces the best at a strictly lower
cost. ``bs`` is settled by h*(p), and a quarter-pel candidate that replaces
the best leaves it at its step 1 or 2 value, because that candidate refines
h*(p). These cases follow:

- ``bs`` is 0 whenever ``s1en`` is 0, and ``qp`` is 0 whenever ``qen`` is 0.
- When S1 and S0(p) clamp to the same vector and ``s1en`` is 1, every
  step 2 candidate repeats a step 1 candidate at equal cost. None of them
  replaces the best, so ``bs`` is 1.
- When a quarter-pel candidate wins, ``qp`` is 1 and ``bs`` keeps its step 1
  or 2 value.

Release 1.1 drives both bits as 0.

As an example, let ``s1en`` and ``qen`` be 1, let the S1 centre be h*(P1)
at J = 100, and let the quarter-pel neighbour at offset (-1, -1) cost 90,
the lowest of step 3. After step 2, ``bs`` is 1 and ``qp`` is 0. The
candidate at (-1, -1) replaces the best because 90 is lower than 100, so
``qp`` becomes 1 while ``bs`` stays 1, and the beat of P1 carries the
vector h*(P1) + (-1, -1), cost 90, ``bs`` 1 and ``qp`` 1.
