Saguenay-OSP specification
==========================

.. The sections below on number formats and arithmetic are complete. The rest
   of the specification is written around them.

Number formats
--------------

We write ``Qn`` for a two's-complement integer whose value is its integer
reading times 2^-n, and ``sW`` for a signed W-bit field.

=================== ========= ======= ===================================================
Quantity            Field     Grid    Notes
=================== ========= ======= ===================================================
sample x            u12       Q0      bits 11:0 of each 16-bit field
residual y          s24       Q7      range +-65,536
reflector u         s16       Q15     unit norm, zero below its pivot band
s = 2 u.y           s25       Q7      reaches 2 ||x|| = 92,655
reflected target t  s16       Q-1     half scale: the value is 2 t
energy operand e    s23       Q6      y rounded by one bit
sums                s44       kind    s: Q22, energy: Q12, score: Q6
score               s32       Q0      units of sample squared
energy E            u44       Q12     the energy sum, never negative
sqrt(E)             u23       Q6      truncated
norm of v           u25       Q7      truncated
reciprocal q        u48       --      floor(2^48 / n), see below
=================== ========= ======= ===================================================

Two narrowing operations are used everywhere:

* ``rnd(a, n)`` divides by 2^n and rounds to nearest, ties away from zero:
  ``sign(a) * floor((|a| + 2^(n-1)) / 2^n)``.
* ``satW(a)`` clamps to the range of a signed W-bit field.

Square root and reciprocal truncate: ``isqrt(a) = floor(sqrt(a))`` and the
reciprocal is ``floor(2^48 / a)``.

Arithmetic
----------

A pixel with samples ``x[i]`` enters pass 0 as ``y[i] = x[i] * 2^7``. Bands
``bands`` to ``4P-1`` of a pass of length P are padding: they read as zero,
are never written, and add nothing.

Update (lane, every pass after pass 0)
  ``y'[i] = sat24(rnd(y[i] * 2^15 - s * u[i], 15))``. In pass 0, s is zero and
  ``y' = y``.

Reflection sum (kind s)
  ``acc = sum over all bands of y'[i] * u[i]`` on Q22, saturated to s44 at
  every step, and ``s = sat25(rnd(acc, 14))``. The factor 2 of ``s = 2 u.y``
  is the 14 in place of 15.

Energy sum (kind energy)
  ``e[i] = sat23(rnd(y'[i], 1))``, ``acc = sum over i >= m of e[i]^2`` on Q12,
  saturated to s44, and ``E = acc``. The mask start m is given below.

Score sum (kind score)
  ``acc = sum over i >= m of y'[i] * t[i]`` on Q6, saturated to s44, and
  ``score = sat32(rnd(acc, 6))``.

The accumulator saturates to s44 after every addition, so the order of the
additions is part of the definition: band 0 first. In practice no sum at the
specified input ranges reaches the limit.

Mask start
  In training round k, m = k. In detection, m is the number of endmembers
  found by the last training (``FOUND``), not the configured K, so that bands
  that no endmember has reflected keep their signal.

Reflector generator
  Round k (0-based) takes the winner's reflected vector y (after reflectors
  1 to k) and its tail energy E on Q12, with pivot band k.

  #. If E = 0, the round has no endmember: see Training.
  #. ``r = isqrt(E)`` on Q6. ``a = 2r`` is sqrt(E) on Q7.
  #. ``v[i] = 0`` for i < k, ``v[i] = y[i]`` for i > k, and
     ``v[k] = y[k] + a`` if ``y[k] >= 0``, else ``y[k] - a``. This is
     ``y[k] - alpha`` with ``alpha = -sign(y[k]) sqrt(E)`` and sign(0) = +1.
     v is s25 on Q7.
  #. ``D = 8 E + 4 |y[k]| r``, which is ``2 (E + |y[k]| sqrt(E))`` on Q14.
  #. ``n = isqrt(D)`` on Q7, never zero when E is not.
  #. ``q = floor(2^48 / n)``.
  #. ``u[i] = sat16(rnd(v[i] * q, 33))`` for every band, zero for padding.

Reflected target
  At the start of a training, and before a new target alone is reflected,
  ``t[i] = rnd(target[i], 1)`` (target on Q0, bits 11:0). Passing t through a
  reflector u is the same arithmetic as a pixel pass: ``y[i] = t[i] * 2^8``
  (Q7), ``s`` by the reflection sum over all bands, ``y'`` by the update, and
  ``t[i] = sat16(rnd(y'[i], 8))``. Training does this with each new reflector
  as it is written. A new target alone goes through reflectors 1 to K in turn.
