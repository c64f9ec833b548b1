Arithmetic
==========

Every result of the block is defined here to the bit. The reference model
(``model/txd_model.py``) implements these rules and nothing else, and the RTL
and the testbench are held to it. Inverse transforms, dequantization and the
clamps between them follow the AV1 Bitstream and Decoding Process
Specification. Forward transforms, quantizer rounding and the rate estimate
are the block's own and are defined below.

Notation
--------

Samples are 8 bits. A block has 16 positions (r, c), with r the row and c the
column, both 0 to 3, and position index i = 4r + c. Position 0 is the DC
position.

======================  =====================================================
``>>``                  arithmetic shift right (rounds towards minus infinity)
``round12(x)``          ``(x + 2048) >> 12``
``round4(x)``           ``(x + 8) >> 4``
``clip16(x)``           ``min(max(x, -32768), 32767)``
``clip8u(x)``           ``min(max(x, 0), 255)``
``sgn(x)``              -1 for x < 0, else +1
======================  =====================================================

The transform constants are the AV1 12-bit cosines: C16 = 3784, C32 = 2896,
C48 = 1567, and the 12-bit square root of two, S2 = 5793.

Residual
--------

``e[r][c] = src[r][c] - pred[r][c]``, in -255 to 255 (9 bits signed).

Forward DCT_DCT
---------------

The 1-D forward DCT of four values (a0, a1, a2, a3) is::

    s0 = a0 + a3        d0 = a0 - a3
    s1 = a1 + a2        d1 = a1 - a2
    y0 = round12(C32 * (s0 + s1))
    y2 = round12(C32 * (s0 - s1))
    y1 = round12(C48 * d1 + C16 * d0)
    y3 = round12(C48 * d0 - C16 * d1)

The 2-D transform first scales the residual by four, ``x = e << 2``, then
transforms each column, ``t[0..3][c] = fdct4(x[0..3][c])``, then each row,
``coef[r][0..3] = fdct4(t[r][0..3])``. The intermediate t lies within
+/-2885 and the coefficients within +/-8160. The coefficients are at eight
times the orthonormal scale, which is the scale that AV1 dequantization
returns to.

Forward IDTX
------------

Each position is handled alone: ``x = e << 2``, ``t = round12(x * S2)``,
``coef = round12(t * S2)``. The coefficients lie within +/-2041.

Quantization
------------

For DCT_DCT and IDTX, with ``fq`` the descriptor's dc forward factor at
position 0 and its ac factor elsewhere, and ``rnd`` the forward rounding
offset::

    mag   = (abs(coef) * fq + (rnd << 8)) >> 16
    level = sgn(coef) * mag

``rnd / 256`` is the rounding offset in units of one level, so 128 rounds to
nearest. The factor is normally ``65536 / q`` for the quantizer step q. Because
fq is below 65536, a level is never larger in magnitude than its coefficient,
and levels fit 16 bits signed.

Lossless Walsh-Hadamard transform
---------------------------------

The 1-D forward transform of (a, b, c, d), in that order, is::

    a = a + b
    d = d - c
    h = (a - d) >> 1
    b = h - b
    c = h - c
    a = a - c
    d = d + b
    outputs (a, c, d, b)

It is applied to each column of the residual e (no scaling), then to each
row of the result. The outputs are the lossless levels. A decoder that
dequantizes them with the lossless step 4 and applies the inverse WHT of the
AV1 specification (section 7.13.2.10, Inverse WHT process, with shift 2 in the
row pass) returns e exactly, so the reconstruction of a lossless block is its
source. The model checks this round trip on every block that it writes.

Rate estimate
-------------

Each lane has a rate table of two halves, luma and chroma, of 16 unsigned
8-bit entries T[0] to T[15]. A block uses the luma half when the plane of its
context tag is 0 and the chroma half otherwise, where plane = tag mod 3. The
cost of one level l is::

    m = abs(l)
    cost(l) = T[min(m, 15)]                              for m < 15
    cost(l) = T[15] + 8 + 16 * floor(log2(m - 14))       for m >= 15

The second term is the length of the exponential-Golomb code of m - 15, at
eight units a bit, which is how the entropy coder codes a level above 14.
The rate R of a candidate is the sum of the costs of its 16 levels. R is
below 8192, so it fits 13 bits unsigned.

Dequantization
--------------

As the AV1 specification, section 7.12.3 (Dequantization functions), for a
4x4 transform with no quantizer matrix and an 8-bit sample depth. With q the
descriptor's dc step at position 0 and its ac step elsewhere::

    dq   = (abs(level) * q) & 0xFFFFFF
    deq  = clip16(sgn(level) * dq)

Inverse DCT_DCT
---------------

As the AV1 specification, sections 7.13.2.3 (Inverse DCT process, n = 2) and
7.13.3 (2D inverse transform process), for TX_4X4 at an 8-bit depth, where the
row shift is 0, the column shift is 4 and both clamp ranges are 16 bits. The
1-D inverse DCT of (T0, T1, T2, T3) is::

    b0 = round12(C32 * T0 + C32 * T2)
    b1 = round12(C32 * T0 - C32 * T2)
    b2 = round12(C48 * T1 - C16 * T3)
    b3 = round12(C16 * T1 + C48 * T3)
    out0 = clip16(b0 + b3)
    out1 = clip16(b1 + b2)
    out2 = clip16(b1 - b2)
    out3 = clip16(b0 - b3)

The row pass takes ``clip16(deq[r][0..3])`` and gives ``u[r][0..3]``, which
is clamped again, ``v = clip16(u)``. The column pass transforms each column
of v and gives ``res[r][c] = round4(w[r][c])``.

The AV1 specification requires the values at the two clip16 points inside
the 1-D transform to fit 16 bits in a conforming stream. The block clamps them
there, so its result equals that of any conforming decoder whenever the
levels come from a conforming stream, and is still defined when they do not.

Inverse IDTX
------------

As the AV1 specification, section 7.13.2.15 (Inverse identity transform
process, n = 2) within 7.13.3, at the same depth and shifts::

    u   = round12(clip16(deq) * S2)
    v   = clip16(u)
    w   = round12(v * S2)
    res = round4(w)

Reconstruction and distortion
-----------------------------

For DCT_DCT and IDTX, ``rec[r][c] = clip8u(pred[r][c] + res[r][c])`` and the
distortion is the sum of squared errors ``D = sum((src - rec)^2)`` over the 16
positions, below 2^20. The lossless candidate has ``rec = src`` and D = 0.

Decision
--------

A candidate is eligible when the descriptor allows it (bits 90:88 for WHT,
IDTX and DCT_DCT) and its enable bit in CTRL is set. WHT also needs the
lossless-segment bit (91). Its cost is ``J = D + lambda * R``, computed
exactly in 38 bits. The candidates are taken in the order DCT_DCT, IDTX, WHT,
and a later one is chosen only when its J is strictly below that of the one
chosen so far, so ties go to the earlier type. When no candidate is eligible,
DCT_DCT is chosen and the no-candidate counter counts the block.
