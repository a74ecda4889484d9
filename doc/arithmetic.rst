Arithmetic
==========

Every figure here is exact. The model in ``model/`` implements these steps and
the RTL is bit-exact to it. The word lengths are those of the requirements. The
truncation-noise argument behind them is that of *Word-length selection for
power minimization via non-linear optimization* (Clarke, Constantinides and
Cheung), Section 2.1.1: each rounding point adds an independent error of one
third of a squared LSB, so the noise at the output follows from the fractional
word length at each point.

Notation
--------

``rne(v, n)`` divides the integer ``v`` by ``2**n`` and rounds to the nearest
integer, ties to even. ``rne(v, 0)`` is ``v``. ``sat(v, w)`` clamps ``v`` to the
signed ``w``-bit range. ``usat(v, w)`` clamps to ``[0, 2**w - 1]``. A complex
value has a real part (I) and an imaginary part (Q), and every operation below
is applied to both parts in the same way unless the formula says otherwise.

Samples and basis terms
-----------------------

Samples are 16-bit signed I/Q integers (``Y`` observation, ``X`` predistorter
output). The envelope powers of each observation sample are unsigned 18-bit
values with 16 fractional bits.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - ``P1``
     - ``rne(YI*YI + YQ*YQ, 14)`` (at most ``2**17``, never saturates)
   * - ``P2``
     - ``usat(rne(P1*P1, 16), 18)``
   * - ``P3``
     - ``usat(rne(P2*P1, 16), 18)``

Term ``k`` (``k`` = 0 to 22) uses the fields ``a_k``, ``b_k`` (0 to 15) and
``q_k`` (0 to 3) of its term-selection register. With ``Y(m)`` the observation
sample ``m`` places back in the block and ``P0`` meaning no envelope factor:

* ``q_k = 0``: ``phi_k = Y(a_k)`` sign-extended to 18 bits (exact).
* ``q_k > 0``: ``phi_k = sat(rne(Y(a_k) * Pq(b_k), 16), 18)``, with ``Pq`` the
  power ``P1``, ``P2`` or ``P3`` of sample ``b_k`` places back.

A sample before the start of the block is zero, and so are its powers. Value 23
of each sample is the target, ``phi_23 = X(0)`` sign-extended to 18 bits.
All 24 values are 18-bit signed with 15 fractional bits.

Fold
----

Entry ``(i, j)`` of the augmented matrix exists for ``0 <= i <= j <= 22`` and
for ``j = 23, 0 <= i <= 22``. For each sample, each entry receives

.. code-block:: text

   pr = phi_i.I*phi_j.I + phi_i.Q*phi_j.Q        (conj(phi_i) * phi_j, 37 bits)
   pq = phi_i.I*phi_j.Q - phi_i.Q*phi_j.I
   R(i,j).I = sat(R(i,j).I + rne(pr, acc_shift), 32)
   R(i,j).Q = sat(R(i,j).Q + rne(pq, acc_shift), 32)

``acc_shift`` is 0 to 31. The first sample of a fold started with ``NEW_ACC``
adds to zero in place of the stored value. A clamp in either part sets the
sticky saturation status. With more than four multipliers a tile adds the
products of two samples in one visit, each rounded on its own and the sum
saturated after each addition, which is the same as two visits.

Prepare
-------

The working matrix ``A`` (23 rows, 24 columns, 24-bit complex) is formed from
the accumulated matrix ``R``:

.. code-block:: text

   A(i,j) = sat(rne(R(i,j), block_shift), 24)      for every stored entry (i <= j)
   A(j,i) = conj(A(i,j))                            for i < j <= 22

``block_shift`` is 0 to 31. The conjugate of a 24-bit value negates the Q part
and saturates, so ``-(-2**23)`` becomes ``2**23 - 1``.

Rotation
--------

The triangle ``T`` (rows 0 to 22, columns ``k+1`` to 23 of row ``k``) and the
real diagonal ``r(k)`` start at zero at each solve. Rows ``i`` = 0 to 22 are
taken in order. The row's elements are ``x(j) = A(i,j)`` for ``j`` = 0 to 23.
For stages ``k`` = 0 to ``i`` the boundary unit forms a rotation from ``r(k)``
and the pivot ``x(k)``.

Rotation from ``r`` (24-bit, non-negative) and ``x``:

.. code-block:: text

   N = r*r + x.I*x.I + x.Q*x.Q                     (unsigned, < 2**48)
   if N == 0:  C = 65536, S = 0, r and its inverse stay as they are
   L = bit length of N                              (1 to 48)
   e = (48 - L) >> 1
   M = N << (2*e)                                   (2**46 <= M < 2**48)
   y0 = TABLE[M >> 40]                              (index 64 to 255)
   m16 = M >> 30                                    (2**16 <= m16 < 2**18)
   t  = rne(y0*y0, 17)
   u  = rne(m16*t, 16)
   y  = min(rne(y0*(3*2**17 - u), 18), 2**17)      (Q.17, about 2**17 / sqrt(M / 2**46))
   C    = sat(rne(r*y,   24 - e), 18)
   S.I  = sat(rne(x.I*y, 24 - e), 18)
   S.Q  = sat(rne(x.Q*y, 24 - e), 18)
   r'   = usat(rne(r*C + x.I*S.I + x.Q*S.Q, 16), 23)

``TABLE[n] = floor(2**17 / sqrt((n + 0.5) / 64) + 0.5)`` for ``n`` = 64 to
255, which is the reciprocal square root at the middle of each interval. The
model writes the table, and ``rtl/top/brookite_rsqrt_table.v`` is generated from
it. ``C``, ``S.I`` and ``S.Q`` have 16 fractional bits, so 1.0 is 65536. The
boundary unit keeps ``y`` and ``e`` of the last update of each ``r(k)`` as its
inverse, ``1/r(k) = y * 2**(e - 40)``. A zero norm leaves ``r``, ``y`` and ``e``
unchanged (all zero at the start of the solve).

Of the roundings in the Newton step only ``u`` meets exact ties, since
``y0*y0`` and ``y0*(3*2**17 - u)`` are never half-way at their rounding
points. For three values of ``m16`` (104448, 233472 and 256000) the product
``m16*t`` lies half-way between two values of ``u`` with the lower one even,
and rounding it up would give another ``y``.

Apply, for every column ``j > k`` of the row, with ``T = T(k,j)``:

.. code-block:: text

   T'.I = sat(rne(C*T.I + S.I*x.I + S.Q*x.Q, 16), 24)
   T'.Q = sat(rne(C*T.Q + S.I*x.Q - S.Q*x.I, 16), 24)
   x'.I = sat(rne(C*x.I - S.I*T.I + S.Q*T.Q, 16), 24)
   x'.Q = sat(rne(C*x.Q - S.I*T.Q - S.Q*T.I, 16), 24)

At the last stage of a row (``k = i``) the triangle row ``i`` is new, so ``T``
is taken as zero rather than read, and ``T'`` is written even when the rotation
is ``C = 65536, S = 0``. The new ``x(k+1)`` is the pivot of the next stage.

Back-substitution
-----------------

The coefficients ``w(k)`` are complex, 32-bit per part with 16 fractional bits.
For ``k`` = 22 down to 0:

.. code-block:: text

   A.I = T(k,23).I * 2**16 - sum over j = k+1..22 of (T(k,j).I*w(j).I - T(k,j).Q*w(j).Q)
   A.Q = T(k,23).Q * 2**16 - sum over j = k+1..22 of (T(k,j).I*w(j).Q + T(k,j).Q*w(j).I)
   w(k).I = sat(rne(A.I * y(k), 40 - e(k)), 32)
   w(k).Q = sat(rne(A.Q * y(k), 40 - e(k)), 32)

The sums are exact. A diagonal that is still zero at the end of the solve has
``y = 0``, so its coefficient is zero, and the singular status is set.

The coefficient written on the ``coef_`` port is
``sat(rne(w(k), coef_shift), 18)`` in each part (``coef_shift`` 0 to 31), and a
clamp there sets the saturation status.
