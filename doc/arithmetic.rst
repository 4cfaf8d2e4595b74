.. ===========================================================================
.. arithmetic.rst    Bit-exact arithmetic of the combiner datapath
.. ===========================================================================

=====================
Datapath arithmetic
=====================

The combiner works on integers throughout. Every operation below is defined
to the bit, and the RTL, the reference model and the vectors in tests/cases
follow it exactly. Values are two's complement unless called unsigned, and a
complex word holds I in bits 31:16 and Q in bits 15:0.

1. Operators
============

The following operators are used in every formula of this section.

=================  ============================================================
Operator           Definition
=================  ============================================================
``a >>> r``        arithmetic shift right (floor of a / 2^r)
``rnd(a, r)``      (a + 2^(r-1)) >>> r for r > 0, a for r = 0, a * 2^(-r) for r < 0
``sat_n(a)``       a clamped to [-2^(n-1), 2^(n-1) - 1]
``conj(z)``        (I, -Q)
``|a|``            absolute value, with \|-32768\| = 32768
=================  ============================================================

``rnd`` rounds half up. Intermediate results are exact at the widths given in
section 9, so no operation wraps.

2. Signal scales
================

Every signal of the datapath is an integer word times a power of two. The
table gives each word, its exponent and what the product means. "Input units"
are LSBs of the 12-bit samples.

=========  ========  ======================  ===================================
Signal     Word      True value              Meaning
=========  ========  ======================  ===================================
x          16 bit    x                       sample, input units
X_A, X_B   16 bit    X * 2^eA, X * 2^eB      DFT of the window, input units
W_A, W_B   15 bit    W * 2^-12               gain of the branch (4096 is 1.0)
Y          16 bit    Y * 2^ey                sum of W_A X_A and W_B X_B
y          16 bit    y * 2^(ei + ey)         unscaled inverse DFT of Y
c          (none)    y * 2^(ei + ey - 8)     common scale, input units
u, d       16 bit    u / 256                 soft symbol and decision, levels
e          14 bit    e / 16                  error, common scale
E          16 bit    E * 2^(eE - 4)          error spectrum, units of Y
=========  ========  ======================  ===================================

The common scale c is the combined time signal in input units. The slicer
expects the constellation at an RMS of 512 in this scale (average power 2^18).
A branch with a flat unit channel and a weight of 1.0 therefore needs an input
RMS of 512 (complex), which is 12 dB below a full-scale sine of the 12-bit
input. Other input levels are absorbed by the weights within their range of
plus or minus 4.

3. Transform engine
===================

3.1 Stages and passes
---------------------

The engine computes a 256-point radix-2 decimation-in-frequency transform on
the natural-order window and stores the result in bit-reversed order. The top
reads it by natural index, because the engine reverses out_addr.

Stage j (0 to 7) pairs the addresses (a, a + H) with H = 128 >> j, for every
a whose bit 7-j is clear. Its twiddle index is k = (a mod H) * 2^j. Pass p
(0 to 3) runs stages 2p and 2p+1 in cascade on groups of four addresses
{b, b + H/2, b + H, b + 3H/2}, with H = 128 >> 2p. Unit 0 runs stage 2p on
(b, b + H) and (b + H/2, b + 3H/2), and unit 1 runs stage 2p+1 on
(b, b + H/2) and (b + H, b + 3H/2). Results return to the same addresses.

3.2 Pass input rescale
----------------------

Each word entering pass p is rescaled by r_p bits::

    v' = rnd(v, r_p)                 per component

    r_p = 0  if P < 4096
          1  if P < 8192
          2  if P < 16384
          3  otherwise

P is the largest \|I\| or \|Q\| over the 256 words of the pass input. For
pass 0 of an overlap-save window it is the peak of both halves as written,
and for a full-block window the peak of all 256 writes. Each half's peak
covers the words written since that half last became the new half at
ctl_start, and is zero after rst_n. For passes 1 to 3 it is measured on the
previous pass's outputs as they are written. The block exponent is
out_exp = r_0 + r_1 + r_2 + r_3 (0 to 12).

An engine with one butterfly unit (BUTTERFLIES = 1) runs each pass as two
single-stage passes and rescales only at the input of the first, so its
out_exp and every output word equal those of BUTTERFLIES = 2.

A zero-padded window takes r_0 = 0 without a peak measurement. The error
transform must start while the error words are still being written, to
meet the loop budget, so pass 0 cannot wait for the peak of all 128 words.
Every component written in zero-padded mode must lie in [-8191, 8191],
which the slicer's clamp guarantees (section 8.2). Passes 1 to 3 rescale
from the measured peak as in the other modes.

3.3 Butterfly
-------------

A stage takes the words a and b and the twiddle W (section 3.4)::

    a' = sat16(a + b)                          per component
    d  = a - b                                 per component, 17 bits
    pI = dI * WI - dQ * WQ                     exact
    pQ = dI * WQ + dQ * WI                     exact
    b' = (sat16(rnd(pI, 15)), sat16(rnd(pQ, 15)))

Any clamp sets out_overflow. A pass input below 2^12 grows by at most
4 * sqrt(2) in two stages, to a magnitude below 23,168, so no legal input
saturates. In pass 0 of a zero-padded window, stage 0 pairs a zero with
every written word and keeps its magnitude of at most sqrt(2) * 8191. Only
stage 1 grows it, to at most 2 * sqrt(2) * 8191, which stays below 23,170
with rounding.

3.4 Twiddles
------------

The twiddle table is one octant of 33 entries, built as constants::

    c[m] = min(32767, round(32768 * cos(2 pi m / 256)))      m = 0..32
    s[m] = min(32767, round(32768 * sin(2 pi m / 256)))

Here round is to nearest with ties away from zero. For k in 0 to 127 the pair
(C, S) is selected as follows.

=================  ===================
Twiddle index      (C, S)
=================  ===================
k <= 32            (c[k], s[k])
32 < k <= 64       (s[64-k], c[64-k])
64 < k <= 96       (-s[k-64], c[k-64])
96 < k < 128       (-c[128-k], s[128-k])
=================  ===================

The forward transform uses W = C - jS, the inverse W = C + jS, so W
approximates exp(-j 2 pi k / 256) in the forward direction. Every \|W\| lies
below 1.0000146 and differs from the exact twiddle by at most 2^-15.

3.5 Meaning and error bound
---------------------------

OUT[k] * 2^out_exp approximates the DFT of the window in input units. The
inverse is unscaled, so OUT[n] * 2^out_exp approximates
sum_k X[k] exp(+j 2 pi k n / 256). The exponent carries all scaling.

The sum path of a butterfly is exact. Errors enter in three places: the pass
rescale, the product rounding and the twiddle quantization. Each error reaches
the output through the remaining ideal stages, and a stage at most doubles
the largest error magnitude. With E_p = r_0 + ... + r_p and M_j the largest
magnitude at the input of stage j in input units, the error magnitude of
every output bin is bounded by::

    B =   sum over p with r_p > 0 of   2^(E_p - 1) * sqrt(2) * 2^(8 - 2p)
        + sum over j = 0..7       of  (2^(E_p(j) - 1) * sqrt(2) + 2^-14 * M_j) * 2^(7 - j)

where p(j) = j >> 1. The bound is a worst case. The RMS error over all bins
is estimated by treating every rounding error as uniform and independent::

    sigma^2 =   sum over p with r_p > 0 of  2^(8 - 2p) * 2^(2 E_p) / 6
              + sum over j = 0..7       of  2^(6 - j)  * 2^(2 E_p(j)) / 6

In zero-padded mode r_0 is zero, so the first sum has no term for p = 0 and
the stage terms of pass 0 use E_0 = 0 with the stage peaks M_0 and M_1 of the
unscaled words. The model checks every transform against a double-precision
DFT with the bound B, computed from the transform's own exponents and stage
peaks.

4. Sample input
===============

The 12-bit samples smp_a_i, smp_a_q, smp_b_i and smp_b_q are sign-extended
into the 16-bit components of the window word, with no shift. The window peak
stays below 2048, so r_0 = 0 in u_eng_xa and u_eng_xb and pass 0 of the
branch transforms is exact.

Block n of a burst fills the new half of each branch window. The window of
block n is [samples of block n-1, samples of block n]. The first block of a
burst is transformed by the branch engines, because the overlap-save half
pointer advances only on ctl_start. Its spectra are released unread, so it
has no sweep, no output and no update.

5. Branch spectra and exponents
===============================

u_eng_xa and u_eng_xb deliver X_A(n) and X_B(n) with the exponents eA and eB,
which the sequencer passes to the sweep as sw_exp_a and sw_exp_b. The spectrum
delay banks keep X_A and X_B unchanged for three blocks, together with their
exponents (sw_exp_a3, sw_exp_b3). A block without branch B (section 8.2)
stores X_B as zero, so a later update from it changes nothing.

6. Weight word
==============

The weight bank holds one 64-bit word per bin k. Its fields are listed below.

=========  ======  ===========================================================
Bits       Name    Format
=========  ======  ===========================================================
63:60      s       step exponent, unsigned, 0 to 15
59:45      WA_I    15-bit two's complement, 12 fraction bits
44:30      WA_Q    15-bit two's complement, 12 fraction bits
29:15      WB_I    15-bit two's complement, 12 fraction bits
14:0       WB_Q    15-bit two's complement, 12 fraction bits
=========  ======  ===========================================================

A weight W stands for the complex gain W * 2^-12, which covers
[-4, 4 - 2^-12] in each component. With the scales of section 2, a weight of
4096 + j0 passes its branch to the common scale with gain 1. A flat channel
of unit gain settles near 4096 on one branch, or near 2048 on each of two
equal branches.

The step exponent s approximates the bin's power in steps of 3 dB, so that
the power of X at bin k is close to 2^(s + 19) in input units squared (section
7.2). It is loaded with the weights and moves by at most one step per update
sweep. A value of 7 suits the nominal input level of section 2.

7. Weight sweep
===============

The sweep of block n visits every bin once. It reads the weight word, applies
the update from E(n-3) and X(n-3), then the fade or restart of W_B, writes the
word back and forms Y(n) from the new weights. The flags of block n are
defined in section 8. In a normal dual-branch block with an update, the
steps are those of sections 7.1 to 7.4.

7.1 Update
----------

For each branch X in {A, B}, with the word's own s (as read) and the
exponents of E(n-3) and X(n-3)::

    pI = EI * XI + EQ * XQ                     E(n-3) conj(X(n-3)), exact
    pQ = EQ * XI - EI * XQ
    R  = max(0, s + MU + 11 - eE3 - eX3)
    dI = rnd(pI, R)
    dQ = rnd(pQ, R)
    W' = (sat15(WI + dI), sat15(WQ + dQ))

MU is CTRL.MU of block n. The constant 11 makes MU = 0 a normalized step of
about 1. With the scales of section 2 the update is::

    W += 2^-MU * E conj(X) / 2^(s + 19)        real units

R is below zero only while s lies far below the bin's power. The update then
saturates the weight, and the clamp of R to zero keeps the shifter one-sided.
Shifts of 34 and more give zero.

7.2 Step exponent
-----------------

The target of s is taken from X(n-3) of the branches that the sweep updates,
which is branch A in every update sweep and branch B only in a dual block
with X_B present (section 10.3). For a branch word with
m = max(\|XI\|, \|XQ\|) and m > 0::

    b    = floor(log2(m))                      leading one, 0 to 15
    h    = bit b-1 of m                        0 when b = 0
    l_X  = 2b + h + 2 * eX3

A branch with m = 0, without X(n-3) or not updated gives no l_X. With l the
larger l_X of the two branches (or 0 if none)::

    target = min(15, max(0, l - 18))
    s'     = s + 1   if target > s
             s - 1   if target < s
             s       otherwise

s changes only in a sweep that applies an update. The tracker follows the
median of the bin's power and rejects single outliers.

Taking the target from the updated branches alone matters in a fade. Where
branch A is weak and branch B strong, a step normalized by the power of B
lets W_A follow the fading W_B far too slowly, and the gain of the combined
signal drifts out of the 4096-QAM decision grid. Normalized by branch A
alone, W_A keeps the gain within 1% at the settings of section 10.4.

7.3 Combine
-----------

Y(n) is formed from the written weights W' and the spectra of block n. With
emax the larger exponent of the branches present in block n (eA alone
without branch B), and for each present branch X::

    qI = WI' * XI - WQ' * XQ                   exact
    qQ = WI' * XQ + WQ' * XI
    g  = emax - eX                             0 to 12
    YX = (rnd(qI, 15 + g), rnd(qQ, 15 + g))

    Y  = (sat16(YAI + YBI), sat16(YAQ + YBQ))
    ey = emax + 3

ey is the output sw_exp_y, in the range 3 to 15, which the slicer adds to
u_eng_ifft's out_exp. Each branch term is below 16,384 in magnitude for every
weight and every legal spectrum, so the sum never clamps. The price is three
bits of headroom in Y, which the typical weights of section 6 do not use.

7.4 Write-back
--------------

The word written back holds s', W_A' and W_B'. A sweep without update and
without fade or restart writes nothing and only reads (s' = s, W' = W).

8. Slicer and error
===================

8.1 Soft symbol
---------------

u_eng_ifft returns y with the exponent ei. For output sample n (0 to 127),
taken from y[128 + n], with t = ei + ey (3 to 27) and the level gain G of the
block's tag::

    u = sat16(rnd(yI * G, 18 - t)),  sat16(rnd(yQ * G, 18 - t))

A negative shift 18 - t is a left shift, saturated. u is the soft symbol on
sym_i and sym_q, in level units with 8 fraction bits.

8.2 Decision and error
----------------------

The decision takes the odd level nearest to u, clipped to the constellation,
per component::

    L = min(Lmax, max(-Lmax, 2 * (u >>> 9) + 1))
    d = 256 * L
    r = d - u                                   17 bits
    e = min(8191, max(-8191, rnd(r * H, 10)))

The clamp is symmetric and 14 bits wide, so that the error transform can run
pass 0 without a rescale (section 3.2). Inside the constellation \|r\| is at
most 256, so the clamp acts only on soft symbols beyond the outer levels.
e is written to u_eng_err as in_data {eI, eQ} at in_addr n, sign-extended to
16 bits.

The gains and limits per tag are given below. G is round(512 * sqrt(P)) and H is
round(32768 / sqrt(P)), where P = 2(M - 1)/3 is the mean power of the
M-point constellation in level units.

=====  ============  ======  ======  ======
Tag    Modulation    Lmax    G       H
=====  ============  ======  ======  ======
0      QPSK          1       724     23170
1      16-QAM        3       1619    10362
2      64-QAM        7       3318    5056
3      256-QAM       15      6676    2513
4      1024-QAM      31      13371   1255
5      4096-QAM      63      26752   627
=====  ============  ======  ======  ======

Tags 6 and 7 are reserved. They are sliced as tag 5 and passed through on
sym_tag unchanged. Because every tag maps the same common scale to its own
level grid, the error e is in common units for every tag, and a change of tag
between blocks needs no change of the weights.

8.3 Error spectrum
------------------

u_eng_err transforms the window [128 zeros, e(0..127)] with r_0 = 0 and
delivers E(n) with the exponent eE. E(n) and X(n) meet in the sweep of
block n+3.

9. Widths
=========

Every multiplier of the datapath is at most 16 by 17 bits. The table lists
the operands and the widest exact intermediate of each operation.

=====================  =====================  ===========  =========================
Operation              Operands               Product      Widest intermediate
=====================  =====================  ===========  =========================
butterfly product      d 17 x W 16            32           p 33, b' 16 after sat
combine                W 15 x X 16            31           q 32, YX 17, Y 16 after sat
update                 E 16 x X 16            32           p 33, dW 17 after clip
soft symbol            y 16 x G 16            31           40 before sat, u 16
error                  r 17 x H 16            32           32, e 14 after clamp
fade                   none                   none         16
=====================  =====================  ===========  =========================

The update increment dW may be clipped to 17 bits before the addition,
because any larger value saturates the weight in the same way. The left shift
of the soft symbol may likewise saturate at 17 bits before the final sat16.

10. Block flags and special cases
=================================

10.1 Block mode
---------------

The branch mode of each block is sampled at its start and travels with it.
It is one of dual, fade and single, from CTRL.SINGLE and the fade state.

==================  ====================  ======================================
CTRL.SINGLE         Fade complete         Mode of the block
==================  ====================  ======================================
0                   any                   dual (clears fade complete)
1                   no                    fade
1                   yes                   single
==================  ====================  ======================================

Fade complete is set when the sweep of a fade block ends with every W_B
component at zero (sw_fade_zero). It is cleared by reset, by LOAD and at the
start of every dual block. A report whose sweep ends after a dual block has
started is ignored, because the sweep of that dual block may update W_B
again.

The mode is taken at the start of a block, so the first single block is the
first block that starts after the reporting sweep has ended. At the nominal
rate the sweep of block n ends after blocks n+1 and n+2 have started. These
remain fade blocks, and block n+3 is the first single block. If the burst
ends first, the first single block is the first block that starts after
the reporting sweep has ended, so a burst that follows closely begins with
fade blocks. The reference model applies the
report at the end of the burst, which assumes that the next burst starts
later than that.

Because LOAD clears the flag, a burst after LOAD with CTRL.SINGLE set starts
with fade blocks even when the loaded W_B is zero. In that case the sweep of
the first output block reports zero, the first three output blocks are fade
blocks and the fourth is the first single block.

10.2 Branch B present
---------------------

X_B(n) exists when block n and block n-1 both have a mode other than single.
The first block after a single-branch block only fills the history of branch
B. As at the start of a burst, u_eng_xb transforms it and its spectrum is
released unread. A block without X_B is swept as single-branch (sw_single),
so W_B is neither used nor changed and the delay bank stores X_B(n) as zero.

10.3 Update
-----------

Block n applies an update when CTRL.ADAPT is set for block n and block n-3 of
the same burst produced an output. The first three output blocks of a burst
therefore combine with the weights as they stand. W_A is updated in every
mode. W_B is updated only in dual blocks with X_B present.

10.4 Fade
---------

In a fade block with X_B present, W_B is not updated. Instead each component
v of W_B is moved toward zero by FADE_SHIFT = f::

    v' = v - ((v + 2^f - 1) >>> f)     v > 0
    v' = v - (v >>> f)                 v <= 0

The step is the quotient rounded away from zero, so every nonzero component
moves by at least one and reaches zero exactly, never past it. W_A adapts
meanwhile and takes over the gain that W_B gave up.

FADE_SHIFT sets the gain lag of W_A and must suit the modulation in use. At
MU 4 the reference model keeps 4096-QAM decisions through the fade with
FADE_SHIFT 11, 256-QAM with 9 and 64-QAM with 7. Smaller values are meant for
tests.

The number of fade blocks until a full-scale component reaches zero is
listed below for both ends of the 15-bit range. The two differ only for
f = 1, where 16383 halves to 8191 and then through 2^k - 1 to zero in 14
blocks, while -16384 reaches -1 after 14 blocks and zero in the 15th. Fade
complete needs every component at zero, so the larger count applies.

=========  ================  ===============  ================
f          Halving (blocks)  Zero from 16383  Zero from -16384
=========  ================  ===============  ================
0          1                 1                1
1          1                 14               15
2          3                 32               32
3          6                 62               62
4          11                117              117
5          22                215              215
6          44                390              390
7          88                693              693
8          176               1213             1213
=========  ================  ===============  ================

10.5 Restart of W_B
-------------------

The first block with X_B present after a single-branch block takes W_B as
zero (sw_zero_b). The word is written with W_B = 0 plus the update of W_B if
that block updates it. X_B of the three previous blocks is zero or stems
from the fade, so W_B grows from zero through the normal update. LOAD clears
a pending restart, so the first dual block after LOAD uses W_B as loaded.

10.6 Single branch
------------------

A single-branch block uses X_A alone with ey = eA + 3. W_B keeps its stored
value, and u_eng_xb is neither read nor started.
