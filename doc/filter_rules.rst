Filter arithmetic
=================

This part of the specification restates the deblocking filter of ITU-T H.266,
clause 8.8.3, and sample adaptive offset, clause 8.8.4, for 10-bit 4:2:0
video, in the terms of the coding stream in the interface document. The
reference model and the RTL follow it. The restatement has not been checked
against conformance bitstreams, because none are available to this project.
It leaves out the luma-level QP offsets of ``sps_ladf_enabled_flag``, intra
BDPCM and negative QP values, which the interface document lists as limits.

Notation: ``Clip3(a, b, x)`` limits ``x`` to ``[a, b]``, ``Clip1(x)`` is
``Clip3(0, 1023, x)``, ``>>`` is an arithmetic shift, and ``pi`` and ``qi``
are the samples at distance ``i`` from the edge on the P side (left or
above) and the Q side (right or below). A segment is four samples of an edge.

Deblocking order
----------------

For each plane, every vertical edge of the picture is filtered first, from
the input samples, and every horizontal edge is then filtered from the result.
Within one pass, no sample that one edge segment modifies is read by another
segment, so the edges of a pass can be filtered in any order. The reference
model checks this on every picture it filters.

Luma edges
----------

A luma segment is filtered when all of the following hold:

- it lies on a multiple of 4 inside the picture (``x`` > 0 for vertical,
  ``y`` > 0 for horizontal edges);
- the record of its Q block has ``tb_edge`` or ``sb_edge`` set for that side,
  and ``no_filter`` clear;
- the CTU that holds the Q block has ``deblock_disable`` clear;
- its boundary strength ``bS`` is greater than 0.

``P`` and ``Q`` below are the records of the 4x4 blocks on the two sides. The
first rule that applies gives ``bS``:

1. ``P`` or ``Q`` is intra (``pred_mode`` 1 or 3): 2.
2. The segment is a transform edge and ``P`` or ``Q`` has ``ciip``: 2.
3. The segment is a transform edge and ``P`` or ``Q`` has ``cbf_y``: 1.
4. ``P`` and ``Q`` differ in ``pred_mode`` (one IBC, one inter): 1.
5. Both are IBC: 1 if their list 0 vectors differ by 8 or more in either
   component, else 0.
6. Both are inter, with ``nP`` and ``nQ`` the number of lists each uses:

   - ``nP`` differs from ``nQ``: 1;
   - one list each: 1 if the reference identifiers differ or the vectors
     differ by 8 or more in either component, else 0;
   - two lists each: 1 if the pair of identifiers of ``P`` differs from that
     of ``Q`` as an unordered pair. Otherwise, if the two identifiers of ``P``
     differ, the vectors are paired by reference, and ``bS`` is 1 if either
     pair differs by 8 or more. Otherwise (one picture twice), ``bS`` is 1 only
     if the pairing list 0 with list 0 and the pairing list 0 with list 1 both
     give a pair that differs by 8 or more.

A transform edge is one whose Q record has ``tb_edge`` set. Vectors are in
1/16 sample, so 8 is half a luma sample.

The maximum filter lengths follow the sizes across the edge, that is the
widths for a vertical edge and the heights for a horizontal one:

1. On a transform edge, both lengths are 1 if the transform block of ``P`` or
   ``Q`` is 4 samples. Otherwise each side's length is 7 if its transform
   block is 32 or more, else 3. A side whose record has ``sb_cu`` is then
   limited to 5. A segment that is both a transform edge and an inner
   subblock edge keeps these lengths.
2. On an inner subblock edge (``sb_edge``) that is not a transform edge,
   both lengths are 1 if ``sb_tb4`` is set (a transform edge lies four
   samples away), else 2 if ``sb_near`` is set, and 3 otherwise.
3. On a horizontal edge at a CTU boundary (``y`` a multiple of 128), the P
   length is limited to 3.

The segment QP is ``qp = (P.qp_y + Q.qp_y + 1) >> 1``. The CTU that holds
the Q block gives the offsets:

.. code-block:: text

   beta = BETA_TABLE[Clip3(0, 63, qp + 2 * beta_offset_div2)] * 4
   tc   = TC_TABLE[Clip3(0, 65, qp + 2 * (bS - 1) + 2 * tc_offset_div2)]

   BETA_TABLE[0..63] = 0 (x16), 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18,
                       20, 22, 24, ... (step 2) ..., 86, 88
   TC_TABLE[0..65]   = 0 (x18), 3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10, 10,
                       11, 13, 14, 15, 17, 19, 21, 24, 25, 29, 33, 36, 41, 45,
                       51, 57, 64, 71, 80, 89, 100, 112, 125, 141, 157, 177,
                       198, 222, 250, 280, 314, 352, 395

Luma decisions
--------------

The decisions of a segment use its lines 0 and 3, with ``lenP`` and ``lenQ``
its maximum lengths. A side is large when its length is more than 3.

.. code-block:: text

   dp0 = |p2,0 - 2*p1,0 + p0,0|     dp3, dq0, dq3 alike
   dp0L = P large ? (dp0 + |p5,0 - 2*p4,0 + p3,0| + 1) >> 1 : dp0
   dp3L, dq0L, dq3L alike
   dL = dp0L + dq0L + dp3L + dq3L

   dSam(k, dpq, large) =
       sp = |p3,k - p0,k|,  sq = |q0,k - q3,k|
       if large and lenP = 7: sp = sp + |p4,k - p5,k - p6,k + p7,k|
       if large and lenQ = 7: sq = sq + |q4,k - q5,k - q6,k + q7,k|
       if large and P large:  sp = (sp + |p3,k - p(lenP),k| + 1) >> 1
       if large and Q large:  sq = (sq + |q3,k - q(lenQ),k| + 1) >> 1
       dpq < (large ? beta >> 4 : beta >> 2)
         and sp + sq < (large ? (3 * beta) >> 5 : beta >> 3)
         and |p0,k - q0,k| < (5 * tc + 1) >> 1

If a side is large, ``dL < beta``, ``dSam(0, 2*(dp0L+dq0L), 1)`` and
``dSam(3, 2*(dp3L+dq3L), 1)`` all hold, the long filter is used with
``lenP`` and ``lenQ`` (a side that is not large takes length 3). Otherwise the short filters are chosen with the plain
sums and both lengths limited to 3:

.. code-block:: text

   d = dp0 + dq0 + dp3 + dq3
   no filtering if d >= beta
   strong if lenP = lenQ = 3, dSam(0, 2*(dp0+dq0), 0) and dSam(3, 2*(dp3+dq3), 0)
   otherwise weak, with
     dEp = lenP > 1 and lenQ > 1 and dp0 + dp3 < (beta + (beta >> 1)) >> 3
     dEq = lenP > 1 and lenQ > 1 and dq0 + dq3 < (beta + (beta >> 1)) >> 3

The decision holds for all four lines of the segment.

Luma filters
------------

Strong filter, on each line:

.. code-block:: text

   p0' = Clip3(p0 - 3*tc, p0 + 3*tc, (p2 + 2*p1 + 2*p0 + 2*q0 + q1 + 4) >> 3)
   p1' = Clip3(p1 - 2*tc, p1 + 2*tc, (p2 + p1 + p0 + q0 + 2) >> 2)
   p2' = Clip3(p2 - tc, p2 + tc, (2*p3 + 3*p2 + p1 + p0 + q0 + 4) >> 3)
   q0' = Clip3(q0 - 3*tc, q0 + 3*tc, (p1 + 2*p0 + 2*q0 + 2*q1 + q2 + 4) >> 3)
   q1' = Clip3(q1 - 2*tc, q1 + 2*tc, (p0 + q0 + q1 + q2 + 2) >> 2)
   q2' = Clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 3*q2 + 2*q3 + 4) >> 3)

Weak filter, on each line; the line is left as it is when ``|delta| >= 10*tc``:

.. code-block:: text

   delta = (9*(q0 - p0) - 3*(q1 - p1) + 8) >> 4
   delta = Clip3(-tc, tc, delta)
   p0' = Clip1(p0 + delta)
   q0' = Clip1(q0 - delta)
   if dEp: p1' = Clip1(p1 + Clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
   if dEq: q1' = Clip1(q1 + Clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))

Long filter, on each line:

.. code-block:: text

   refMiddle, by (lenP, lenQ):
     (5,5)        (p4 + p3 + 2*(p2 + p1 + p0 + q0 + q1 + q2) + q3 + q4 + 8) >> 4
     (3,5), (5,3) (p3 + p2 + p1 + p0 + q0 + q1 + q2 + q3 + 4) >> 3
     (3,7)        (2*(p2 + p1 + p0 + q0) + p0 + p1 + q1 + q2 + q3 + q4 + q5 + q6 + 8) >> 4
     (7,3)        (p6 + p5 + p4 + p3 + p2 + p1 + 2*(q2 + q1 + q0 + p0) + q0 + q1 + 8) >> 4
     (7,5), (5,7) (p5 + p4 + p3 + p2 + 2*(p1 + p0 + q0 + q1) + q2 + q3 + q4 + q5 + 8) >> 4
     (7,7)        (p6 + p5 + p4 + p3 + p2 + p1 + 2*(p0 + q0) + q1 + q2 + q3 + q4 + q5 + q6 + 8) >> 4
   refP = (p(lenP) + p(lenP-1) + 1) >> 1
   refQ = (q(lenQ) + q(lenQ-1) + 1) >> 1
   for i < lenP:
     pi' = Clip3(pi - ((tc * T[i]) >> 1), pi + ((tc * T[i]) >> 1),
                 (refMiddle * F[i] + refP * (64 - F[i]) + 32) >> 6)
   and the same on the Q side with refQ, where F and T are taken by length:
     7: F = 59, 50, 41, 32, 23, 14, 5    T = 6, 5, 4, 3, 2, 1, 1
     5: F = 58, 45, 32, 19, 6            T = 6, 5, 4, 3, 2
     3: F = 53, 32, 11                   T = 6, 4, 2

Chroma edges
------------

Chroma edges lie on the 8x8 chroma grid: luma ``x`` or ``y`` a multiple of
16. A chroma segment is four chroma samples. In 4:2:0 each half of it, two
chroma lines, lies beside one luma 4x4 block and takes its records there and
at the block across the edge: the upper half of a vertical segment at the
luma block of rows ``y`` to ``y + 3`` and the lower half at rows ``y + 4`` to
``y + 7``, the left half of a horizontal segment at columns ``x`` to
``x + 3`` and the right half at ``x + 4`` to ``x + 7``. Everything below is
found for each half on its own. A half is filtered when its Q record has
``ctb_edge`` set for that side and ``no_filter`` clear, the Q block's CTU has
``deblock_disable`` clear, the half lies inside the picture, and its ``bS``
for the plane is greater than 0:

1. ``P`` or ``Q`` is intra: 2.
2. ``P`` or ``Q`` has ``ciip``: 2.
3. ``P`` or ``Q`` has the plane's cbf (``cbf_cb`` or ``cbf_cr``): 1.
4. Otherwise 0.

Both lengths are 3 when the chroma transform blocks of ``P`` and ``Q`` are 8
or more chroma samples across the edge. Otherwise both are 1, and the half
is filtered only if ``bS`` is 2. On a horizontal CTU boundary the P length
is 1.

Each side's chroma QP is its coding unit's ``qp_c`` mapped through the
plane's chroma QP table, with the plane's offset added after the table, as
in H.266 clause 8.7.1. The half takes the average of the two sides. With
``qpc_offset`` the plane's ``CHROMA_QP_OFFSET`` field and ``TABLE`` the
plane's chroma QP table:

.. code-block:: text

   QpC(X) = Clip3(-12, 63, TABLE[X.qp_c] + qpc_offset)     for X = P, Q
   QpC    = (QpC(P) + QpC(Q) + 1) >> 1
   beta   = BETA_TABLE[Clip3(0, 63, QpC + 2 * beta_offset_div2)] * 4
   tc     = TC_TABLE[Clip3(0, 65, QpC + 2 * (bS - 1) + 2 * tc_offset_div2)]

Chroma decisions and filters
----------------------------

Each half of a chroma segment, lines 0 and 1 or lines 2 and 3, is decided
with its own ``beta``, ``tc`` and lengths. When ``lenQ`` is 3, a half takes the large filter if, with its two
lines ``a`` and ``b``, ``d = dpqa + dpqb < beta``, ``dSam(a, 2*dpqa, 0)`` and
``dSam(b, 2*dpqb, 0)`` hold, where ``dpqk = |p2,k - 2*p1,k + p0,k| +
|q2,k - 2*q1,k + q0,k|``. On a CTU boundary (``lenP`` = 1), ``p1`` stands in
for ``p2`` and ``p3`` in these terms. Otherwise, and always when ``lenQ`` is
1, the half takes the normal filter.

.. code-block:: text

   large, lenP = 3:
     p0' = Clip3(p0 - tc, p0 + tc, (p3 + p2 + p1 + 2*p0 + q0 + q1 + q2 + 4) >> 3)
     p1' = Clip3(p1 - tc, p1 + tc, (2*p3 + p2 + 2*p1 + p0 + q0 + q1 + 4) >> 3)
     p2' = Clip3(p2 - tc, p2 + tc, (3*p3 + 2*p2 + p1 + p0 + q0 + 4) >> 3)
     q0' = Clip3(q0 - tc, q0 + tc, (p2 + p1 + p0 + 2*q0 + q1 + q2 + q3 + 4) >> 3)
     q1' = Clip3(q1 - tc, q1 + tc, (p1 + p0 + q0 + 2*q1 + q2 + 2*q3 + 4) >> 3)
     q2' = Clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 2*q2 + 3*q3 + 4) >> 3)

   large, lenP = 1 (CTU boundary):
     p0' = Clip3(p0 - tc, p0 + tc, (3*p1 + 2*p0 + q0 + q1 + q2 + 4) >> 3)
     q0' = Clip3(q0 - tc, q0 + tc, (2*p1 + p0 + 2*q0 + q1 + q2 + q3 + 4) >> 3)
     q1' = Clip3(q1 - tc, q1 + tc, (p1 + p0 + q0 + 2*q1 + q2 + 2*q3 + 4) >> 3)
     q2' = Clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 2*q2 + 3*q3 + 4) >> 3)

   normal:
     delta = Clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
     p0' = Clip1(p0 + delta)
     q0' = Clip1(q0 - delta)

Sample adaptive offset
----------------------

SAO reads the deblocked picture and writes the output picture. Each sample
takes the parameters of the CTU that holds it, for its plane (chroma CTUs are
64x64). A sample whose parameter ``type`` is 0 or 3 leaves unchanged.

Band offset: with ``k = ((s >> 5) - position) mod 32``, the sample becomes
``Clip1(s + offset_k)`` if ``k < 4``.

Edge offset: the class gives two neighbours ``a`` and ``b``:

======  ==========================  ==========================
Class   ``a``                       ``b``
======  ==========================  ==========================
0       ``(x-1, y)``                ``(x+1, y)``
1       ``(x, y-1)``                ``(x, y+1)``
2       ``(x-1, y-1)``              ``(x+1, y+1)``
3       ``(x+1, y-1)``              ``(x-1, y+1)``
======  ==========================  ==========================

The sample leaves unchanged if either neighbour is unavailable:

- it lies outside the picture;
- a virtual boundary lies between it and the sample: a vertical boundary at
  luma ``v`` (chroma ``v/2``) separates ``x`` and ``nx`` when ``x < v`` and
  ``nx < v`` differ, and horizontal boundaries alike;
- it lies in another CTU, and the flag that governs the pair is 0. With the
  neighbour's CTU at offset ``(dx, dy)`` CTUs from the sample's CTU ``S``,
  and ``N`` that neighbour's CTU, the flag is ``S.sao_across_left`` for
  (-1, 0), ``N.sao_across_left`` for (1, 0), ``S.sao_across_above`` for
  (0, -1), ``N.sao_across_above`` for (0, 1), ``S.sao_across_above_left``
  for (-1, -1), ``N.sao_across_above_left`` for (1, 1),
  ``S.sao_across_above_right`` for (1, -1) and ``N.sao_across_above_right``
  for (-1, 1).

Otherwise, with ``e = 2 + sign(s - a) + sign(s - b)``, the category is 1, 2,
none, 3 and 4 for ``e`` = 0, 1, 2, 3 and 4, and the sample becomes
``Clip1(s + offset(category - 1))``.
