Arithmetic
==========

The partition computes every value with integer operations that are defined
exactly here. The Python model (``model/``) implements the same operations,
so each group result and each slot list from the RTL equals the model's bit
for bit. How a unit is pipelined, and in which order it takes the rows, does
not change any value.

Notation
--------

All quantities are integers. Complex values have an I (real) and a Q
(imaginary) part, each an integer of the stated width.

=====================  ======================================================
``rshr(x, s)``         ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and
                       ``x`` for ``s = 0``. It rounds half up and applies to
                       signed values (an arithmetic shift after adding half).
``satB(x)``            ``x`` clamped to ``[-2^(B-1), 2^(B-1) - 1]``.
``clz32(x)``           the number of leading zero bits of a 32-bit value.
``isqrt(x)``           ``floor(sqrt(x))`` of an unsigned integer.
``conj(a)``            ``(aI, -aQ)``.
``a * b``              the exact complex product
                       ``(aI bI - aQ bQ, aI bQ + aQ bI)``.
=====================  ======================================================

Stored elements
---------------

An element in a lane SRAM is a signed 14-bit I and a signed 14-bit Q in one
28-bit word, I in bits 13:0 and Q in bits 27:14.

The loader takes each 16-bit input component ``e`` and the group's input
shift ``s`` (2 to 5) and stores ``sat14(rshr(e, s))``. Each component that
the clamp changes counts one saturation.

The group matrix ``A`` has 24 rows and ``K`` columns. Rows 0 to 15 are the
channel. Rows 16 to 23 are the regularization rows: element ``(16 + j, j)``
is ``(sigma_s, 0)`` and every other element of rows 16 to 23 is zero.
Rows ``16 + K`` to 23 are zero in every column and stay zero, so the
sequencer need not process them.

Regularization value
--------------------

The noise variance ``X`` is an unsigned 32-bit field in units of the input
LSB squared. The stored regularization value is::

    sigma_s = min(8191, max(1, (isqrt(X) + 2^(s-1)) >> s))

which equals ``max(1, round(sqrt(X) * 2^-s))`` up to the clamp at 8191.
The floor applies when ``X < 4^s``, that is, when the noise lies below one
stored LSB. Each group in which it applies counts one floor event. The clamp
at 8191 counts one saturation.

Reflector for step k
--------------------

Step ``k`` (0 to ``K - 1``) works on column ``k`` as it stands after steps
0 to ``k - 1``. Let ``x_i = a(i, k)`` for rows ``i = k .. 23``.

Squared norm::

    N = sum over i = k .. 23 of (xI_i^2 + xQ_i^2)      (exact, below 2^32)
    p = xI_k^2 + xQ_k^2                                (exact, below 2^28)

``N`` is the squared diagonal ``r_kk^2`` and goes to the rate unit.

Reciprocal square root ``RSQ(V)`` for ``1 <= V < 2^32``::

    t  = floor(clz32(V) / 2)
    M  = V << 2t                       (32 bits, M >= 2^30)
    i  = M >> 24                       (64 .. 255)
    m  = M >> 14                       (18 bits)
    Y0 = TY[i]
    C  = TC[i]
    Y1 = rshr(3 * Y0 * 2^17 - m * C, 18)
    RSQ(V) = (Y1, t)                   meaning 1/sqrt(V) ~ Y1 * 2^(t - 32)

The table has 192 entries, for ``i = 64 .. 255``, with
``TY[i] = round(2^16 / sqrt((i + 0.5) / 256))`` and
``TC[i] = round((TY[i] / 2^16)^3 * 2^15)``, where ``round`` takes the
nearest integer and halves upward. ``TY`` fits 17 bits and ``TC`` 18 bits.
``model/tables.py`` computes both in double precision, and
``model/write_rtl_tables.py`` writes the RTL's table modules from them. The step ``Y1`` is one Newton iteration
``y1 = (3 y0 - m y0^3) / 2``, so it takes one multiply.

If ``N = 0`` the reflection is the identity: every broadcast element
``u_i`` is zero. Otherwise the chain is as follows.

1. ``(Yn, tn) = RSQ(N)``.
2. If ``p > 0``: ``(Yp, tp) = RSQ(p)``, ``Mp = p << 2 tp``,
   ``sp = rshr((Mp >> 14) * Yp, 18)`` (the square root of ``p``'s mantissa,
   17 bits, since rounding can reach 65536), ``eI = rshr(xI_k * Yp, 16 - tp)`` and
   ``eQ = rshr(xQ_k * Yp, 16 - tp)`` (the unit phasor ``x_k / |x_k|``, 18
   bits signed), and ``rho = min(2^18, rshr(sp * Yn, 14 + tp - tn))``.
   If ``p = 0``: ``e = (65536, 0)`` and ``rho = 0``.
3. ``S = 2^18 + rho`` (``1 + |x_k| / sqrt(N)`` in 1.18 format) and
   ``(Ys, ts) = RSQ(S << 12)``. Here ``ts`` is always 0.
4. ``q = rshr(S * Ys, 17)`` (``sqrt(1 + rho)``, 1.18 format) and
   ``G = rshr(Ys * Yn, 17)`` (the scale ``g = G * 2^(tn - 32)``).
5. ``u_k = (sat16(rshr(eI * q, 20)), sat16(rshr(eQ * q, 20)))``.
6. For ``i = k + 1 .. 23``:
   ``u_i = (sat16(rshr(xI_i * G, 18 - tn)), sat16(rshr(xQ_i * G, 18 - tn)))``.

The broadcast elements ``u_i`` are signed 16-bit I and Q in 2.14 format
(``u = value * 2^14``). In exact arithmetic
``u = v / sqrt(N + sqrt(N) |x_k|)`` with ``v`` the Householder vector
(``v_k = x_k + e sqrt(N)``, ``v_i = x_i``), so ``|u_k|`` lies between 1 and
``sqrt(2)``, every other ``|u_i|`` is at most 1, and ``|u|^2 = 2``. The
reflection ``a - u (u^H a)`` therefore needs no ``tau``. Because ``u_k``
never exceeds ``sqrt(2)`` in magnitude, it fits its 16 bits at every input
shift, even where ``|x_k| + sqrt(N)`` is far above the 14-bit element range.

Lane dot and update
-------------------

For each remaining column ``j > k`` the lane forms::

    W = sum over i = k .. 23 of conj(u_i) * a(i, j)      (exact, 35 bits signed)
    w = (sat20(rshr(WI, 12)), sat20(rshr(WQ, 12)))        (2 fraction bits)

and then, for rows ``i = k + 1 .. 23``::

    P = w * u_i                                           (exact, 37 bits signed)
    a(i, j) <- (sat14(aI - rshr(PI, 16)), sat14(aQ - rshr(PQ, 16)))

Row ``k`` of column ``j`` becomes ``r_kj``, which no later step and no result
uses, so it is not written back. Each component that ``sat14`` clamps counts
one saturation. ``sat20`` on ``w`` cannot clamp in exact arithmetic
(``|w| <= sqrt(2) |a_j|``) and is there to define the width.

Every ``w`` of a lane is formed at the end of the dot pass and held through
the update pass, so the next step's reflector can never change a ``w`` in use.

Rate
----

``LOG2(V)`` of an unsigned 32-bit ``V > 0`` is a 22-bit value with 16
fraction bits (it reaches exactly ``32 * 2^16`` for ``V`` near ``2^32``)::

    e  = 31 - clz32(V)
    F  = (V << (31 - e)) and (2^31 - 1)      (the 31 bits below the leading one)
    i  = F >> 24                             (7 bits)
    d  = (F >> 14) and 1023                  (10 bits)
    LOG2(V) = e * 2^16 + TL[i] + rshr((TL[i + 1] - TL[i]) * d, 10)

with ``TL[i] = round(log2(1 + i / 128) * 2^16)`` for ``i = 0 .. 128``
(``TL[128] = 65536``).

The rate unit refers every layer to the scaled noise variance
``max(X * 4^-s, 1)``, in stored units, and not to the rounded
``sigma_s^2``, so the rate follows the given variance continuously::

    L      = LOG2(max(X, 4^s)) - 2 s * 2^16
    term_k = max(0, LOG2(N_k) - L)            (0 when N_k = 0)
    rate   = rshr(sum over k of term_k, 5)    (20 bits, 9.11 format, bits)

The floor at zero holds because ``1 + SINR`` is at least one. The rate is
an unsigned 20-bit value in units of 1/2048 bit, at most 256 bits for eight
layers.

Accuracy
--------

``model/reference.py`` computes the rate of the same 16-bit inputs in double
precision, as the sum of ``log2(r_kk^2 / sigma_r^2)`` from a QR factorisation
of the channel stacked on ``sigma_r I``, where ``sigma_r^2 = max(X, 4^s)`` is
the same noise reference that the rate unit uses. The fixed-point rate
differs from it by two effects: the element quantization at the chosen shift,
and the rounding of the regularization rows to whole stored units
(``sigma_s`` against ``sigma_r 2^-s``). The second only moves layers whose
squared diagonal is near the noise, by at most
``|log2(sigma_s^2 / max(X 4^-s, 1))|`` bits each.

The bound was measured on independent random columns as
``model/accuracy.py`` draws them: K from 1 to 8, shift 2 to 5, every I and Q
component Gaussian with an rms over the channel's 16 x K elements of 32 to
1,024 stored units, and an SNR of -10 to 40 dB. For the groups among them
without saturation whose noise is at least four stored units
(``sqrt(X) 2^-s >= 4``), the error per layer (the group's rate error divided
by K) is at most 0.02 bit, and its mean at most 0.002 bit.
``model/accuracy.py`` checks both over 4,000 random groups. A run of 50,000
groups (seed 29) measured 0.0145 bit for the largest error and 0.00086 bit
for the mean. Groups outside those conditions are not bounded; the same run
saw up to 0.64 bit per layer for saturated groups at shift 2. Strongly
correlated columns are not bounded either and can be rated 0.75 bit per
layer high or more, or 0.28 low (copies of one column turned by different
phases): two identical columns with I = 30000 + 37 r and
Q = -15000 + 11 r for rows r = 0 to 15, at shift 2 and X = 256, give 57473
(28.063 bit) against 27.085, 0.489 bit per layer.

The review case of a first element far above the element range (shift 2,
column 0 = (16000, 12000, 0, ...), column 1 = (16000, 0, ...), negligible
noise) gives ``r_11^2`` = 5,760,002 against 5,760,001.4 in floating point.
