.. ------------------------------------------------------------------
.. datapath.rst  Arithmetic of the pna datapath, bit for bit
.. ------------------------------------------------------------------

=====================
pna Datapath
=====================

This document defines every result of the datapath exactly, so that the
reference model (``model/pna_model.py``) and the RTL agree bit for bit. The
notation is that of integers. ``x >>> n`` is an arithmetic right shift (a
floor division by 2^n), ``wrapN(x)`` is x reduced to N-bit two's complement,
``satN(x)`` clamps x to the N-bit signed range, and ``T`` is the parameter
TAPS (even, 24 to 48, and 24 in the block). Phases are in turns: a 16-bit phase has
65536 to the turn, and a 32-bit phase 2^32.

1 Sample Pipeline
=================

Every sample passes the stages of Table 1. The pipeline advances in every
cycle and carries a valid flag, so a stage holds a sample or a bubble.

.. table:: Table 1. Stages from a beat to its residual

   =====  ===========================================  ======
   Stage  Function                                     Cycles
   =====  ===========================================  ======
   1      ingress register                             1
   2      CORDIC pre-rotation and iteration 0          1
   3-8    CORDIC iterations 1 to 12, two a stage       6
   9      CORDIC iterations 13 and 14                  1
   10     CORDIC iteration 15 and rounding             1
   11-18  phase delay                                  8
   19-20  unwrap                                       2
   21     tracker error and update                     1
   22     residual register                            1
   =====  ===========================================  ======

2 Correlator
============

The correlator works on the sequence of samples x(n) = I(n) + jQ(n), counted
over samples only. Each component is quantized to 4 bits by ``iq = I >>> 12``
and ``qq = Q >>> 12`` (range -8 to 7). The sign of tap k is
``c[k] = +1`` when COEF bit k is 0 and ``-1`` when it is 1. For the window
ending at sample n:

.. code-block:: text

   C1(n) = sum_{k=0}^{T/2-1}  c[k] * xq(n-T+1+k)
   C2(n) = sum_{k=T/2}^{T-1}  c[k] * xq(n-T+1+k)
   C(n)  = C1(n) + C2(n)
   E(n)  = sum_{k=0}^{T-1}    iq(n-T+1+k)^2 + qq(n-T+1+k)^2
   P(n)  = Re(C(n))^2 + Im(C(n))^2
   D(n)  = P(n) * 256 > THRESH * T * E(n)

A preamble ends at sample n when D(n) holds, P(n) >= P(n-1) and
P(n) > P(n+1), with P(n-1) taken as 0 if sample n-1 did not exist. It is
reported with sample n+1, which is the burst's first sample.

D(n) uses THRESH, COEF and DETECT as they are when sample n arrives. A report
is made only when DETECT is set, no burst is active, and at least T
samples have passed since the last sample of the previous burst, counted from
the sample after it, so that the window holds none of its samples. Samples
before the first T after reset are treated as 0 in the window. The burst
is the BURST_LEN samples n+1 to n+BURST_LEN, with BURST_LEN as it is when
sample n+1 arrives. Detection resumes by the rule above after its last sample.

The quantized window and the sums start from zero at reset.

Every register of the correlator is as wide as the largest value it can
hold at the block's TAPS, and never wider than in release 1.0.1. A signed tap
term is at most 8 in size and a sample's energy at most 128, which gives the
widths of Table 2 at TAPS 24. Sums of four taps and sums of sixteen are formed
in stage 3 and only delayed in stage 4. The reported C1 and C2 are held at the
width of a half sum and sign-extended to 12 bits at the burst estimator's
ports. The correlator's unit cases run at TAPS 24, 32 and 48.

.. table:: Table 2. Correlator registers at TAPS 24

   ==========================  ===========  ====  ======
   Register                    Bound        Bits  Signed
   ==========================  ===========  ====  ======
   sum of up to sixteen taps   96           8     yes
   half sum C1, C2             96           8     yes
   correlation C               192          9     yes
   square of a part of C       36,864       16    no
   power P                     73,728       17    no
   energy E                    3,072        12    no
   T x E                       73,728       17    no
   partial THRESH products     1,105,920    21    no
   THRESH x T x E              18,800,640   25    no
   ==========================  ===========  ====  ======

3 Phase Extraction
==================

3.1 CORDIC
----------

The vectoring CORDIC gives the 16-bit phase ``phi`` of a vector (x, y) of
signed integers. Both are sign-extended to 18 bits and multiplied by 16, so
that x and y carry four guard bits in 22 bits. The pre-rotation then sets
``(x, y, z) = (-x, -y, 2^19)`` when x < 0, else ``(x, y, 0)``. Iterations
i = 0 to 15 run:

.. code-block:: text

   if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + A[i]
   else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - A[i]

with x and y held in 22 bits (wrap22) and z in 20 bits (wrap20), four of
them below the 16-bit phase, and

.. code-block:: text

   A = 131072 77376 40884 20753 10417 5213 2607 1304
       652 326 163 81 41 20 10 5

that is, ``A[i] = round(2^20 * atan(2^-i) / (2 pi))``. The phase of the
sample is the final z rounded to 16 bits, ``phi = wrap16((z + 8) >>> 4)``.
The vector (0, 0) gives phase 0.

The pipeline runs two iterations a stage, with the pre-rotation in the stage
of iteration 0, and iterations 13 to 15 keep only z and the signs of y, so
the phase is ready after 9 cycles. It then passes a delay line of 8 registers
(16 bits and the valid flag), which is the narrowest point of the phase path,
so that the residual keeps its 22 cycles.

The stage registers hold only the bits that some input sets. x is never
negative and stays below 2^21, so its sign bit is not stored. Table 3 gives
the signed width of y after each pair of iterations, with its largest
magnitude in units of the guard LSB. Low bits that no shift has yet reached
are not stored either (four of x and y after iteration 0, one after
iteration 2), nor the trailing zeros common to the arcs added so far (17 of z
after iteration 0, two after iteration 2). ``make cordic-bounds`` runs the
arithmetic above on all 2^32 input vectors and fails if a register is too
narrow for any of them, and ``make cordic-bounds-negative`` must see one bit
less fail.

.. table:: Table 3. Width of y in the CORDIC registers

   ===============  ========  =============
   After iteration  Bits      Largest value
   ===============  ========  =============
   0                20        524,288
   2                19        262,144
   4                18        69,838
   6                16        19,062
   8                14        4,766
   10               12        1,192
   12               10        300
   ===============  ========  =============

For vectors of magnitude 16384 and above the phase must lie within 2 LSB of
an exact atan2. Table 4 bounds the four sources of error at magnitude 16384.
The truncated shifts add an error of less than 21.3 units of the guard LSB to
the final vector, whose length is 1.6468 times the input, and the bound of
that term halves with every guard bit. Four guard bits are the fewest that
keep the sum within 2 LSB, since three would raise it to 2.08 LSB. Four
fraction bits in z halve the arc table's share against three.

.. table:: Table 4. Error bounds at magnitude 16384

   ==========================================  =========
   Source                                      Bound LSB
   ==========================================  =========
   angle left after iteration 15, atan(2^-15)  0.32
   rounding of the 16 arcs                     0.24
   truncated shifts of x and y                 0.51
   rounding of z to 16 bits                    0.50
   sum                                         1.57
   ==========================================  =========

The unit target ``cordic_atan2`` (``tests/unit/phase.mk``) compares every
output of ``pna_cordic`` with atan2 and fails above 2 LSB. Of its 124,555
vectors of magnitude 16384 and above, the largest error is 1.04 LSB
(0.0057 degrees). The model check ``make model-test`` finds 1.04 LSB for
magnitudes of 8192 to 16384 as well. Below that the truncation term grows in
inverse proportion to the magnitude.

3.2 Unwrap
----------

Stage 19 forms ``d = wrap16(phi - phi_prev)``, where ``phi_prev`` is the phase
of the previous sample (0 after reset). Stage 20 accumulates ``U = wrap32(U +
d)``, the unwrapped phase in units of 2^-16 turn, starting from 0 at reset.
Both change on samples only.

4 Tracker
=========

4.1 State
---------

The tracker holds the phase prediction ``p`` (32 bits, modular) for the next
sample, the frequency ``f`` (28-bit signed, range -2^27 to 2^27 - 1, units of
2^-32 turn a sample) and the gap count ``G`` (24 bits, saturating at
2^24 - 1). All are 0 after reset. ``sat28`` below clamps to the range of f.

4.2 Each Cycle
--------------

For the sample in stage 21, the error is
``e = wrap16(phi - (p >>> 16))``, a signed 16-bit fraction of a turn. It is
the sample's residual, loaded into the residual register in stage 22, and is
computed for every sample, whatever the loop state.

A sample is *in record* when it is in a burst and the loop is closed
(Section 5). For an in-record sample:

.. code-block:: text

   p' = wrap32(p + f + ((e * 65536) >>> KP))
   f' = sat28(f + ((e * 65536) >>> KF))
   G' = 0

For any other sample, ``p' = wrap32(p + f)`` and ``G' = min(G + 1,
2^24 - 1)``. A bubble changes nothing, except for the correction and catch-up
terms of Section 5, which are added in every cycle that they apply.

KP and KF are those in force when the burst's first sample enters the block,
which the correlator holds for the burst, and the tracker takes them at each
event (Section 5.1). They are held as their 4- and 5-bit codes, which are
decoded into one-hot shift selectors beside the error subtract. Before the first event both selectors are empty, which no sample
sees, because no sample is in record before it. The square of each in-record
residual is formed in one stage from the residual register and added into the
sum of Section 10.

5 Burst Corrections
===================

5.1 Event
---------

The *event cycle* is the cycle in which a burst's first sample (n+1 in
Section 2) is in stage 21. That sample and every later one is processed with
the loop open until the correction below has been applied and its catch-up
has ended. In the event cycle, before that sample's update, the tracker
saves:

.. code-block:: text

   p_c = wrap32(p - ((f * (T + 1)) >>> 1))      prediction at the preamble centre
   G_e = G

The preamble centre lies (T+1)/2 samples before sample n+1.

5.2 Burst Estimator
-------------------

From the C1(n) and C2(n) of the report, the burst estimator computes the CORDIC
phases ``theta1`` of ``128 * C1`` and ``theta2`` of ``128 * C2`` (Section 3.1),
and

.. code-block:: text

   delta  = wrap16(theta2 - theta1)
   phi_c  = wrap16(theta1 + (delta >>> 1))         preamble phase at its centre
   f_pre  = sat28(delta * round(2^17 / T))        carrier offset

For T = 24 the factor is 5461, and delta times the factor is held in 29
bits before the clamp. The estimator drives ``phi_c`` and the clamped
``f_pre`` to the tracker without output registers of their own. They hold
their values while the estimate is valid (``est_valid``), because theta1 and
theta2 cannot change again until 16 cycles after the next report, and the
tracker reads them only then. A report cuts an estimate whose second run has
not ended, but not one whose runs are over, which then becomes valid up to four
cycles after that report. Outside ``est_valid`` the two outputs are undefined.

5.3 Correction
--------------

The correction is applied in the *apply cycle* A. Let ``k`` be the number of
samples processed in the cycles from the event cycle up to A - 1, and ``v`` be
1 if a sample is in stage 21 in cycle A, else 0.

A *load* is made when the preamble is the first since reset, or when G_e is
2^24 - 1. Its apply cycle is the event cycle plus 32.

.. code-block:: text

   f' = f_pre
   p' = wrap32(phi_c * 65536 + ((f_pre * (T + 1)) >>> 1) + v * f_pre)
   delta_cu = f_pre

Otherwise a *division* is made, with apply cycle the event cycle plus 64.

.. code-block:: text

   eps  = wrap16(phi_c - (p_c >>> 16))
   D    = G_e - T/2
   q    = sign(eps) * floor(|eps| * 65536 / D), clamped to the range of f
   f'   = sat28(f + q)
   p'   = wrap32(p + eps * 65536 + ((q * (T + 1)) >>> 1) + v * f')
   delta_cu = q

G_e is at least T at any preamble (Section 2), so D is at least T/2. The
division is that of the restoring divider, which produces one quotient bit a
cycle on magnitudes and applies the sign afterwards. The divider on its own
returns the clamped maximum magnitude, with the sign of eps, for a divisor
of 0. That case cannot arise in the block.

5.4 Catch-up
------------

In each of the k cycles A+1 to A+k, ``delta_cu`` is added to p, on top of the
usual ``v * f``. The samples processed in cycles up to A+k are outside the
record. The loop is closed from cycle A+k+1, and the samples of the burst from
then on are in record.

5.5 Abandoned Correction
------------------------

An event in or before the apply cycle of the previous correction abandons
that correction. p, f and G keep the values that the usual rules give them,
and the new event saves p_c and G_e afresh. A catch-up that is running when an
event comes goes on to its end. The apply cycle of a correction ends any
catch-up still running from an earlier one.

6 Decimator
===========

The CIC decimator has three integrators and three combs in 40-bit two's
complement arithmetic. On each in-record sample, with ``x`` its residual
sign-extended:

.. code-block:: text

   I1' = I1 + x
   I2' = I2 + I1
   I3' = I3 + I2
   count' = count + 1

Every term on the right is the value before the sample. When ``count'``
reaches R, the decimator emits the value ``I3'`` to the combs and sets
``count`` to 0:

.. code-block:: text

   c1 = s  - s_1      where s is the emitted value and s_1 the one before
   c2 = c1 - c1_1
   c3 = c2 - c2_1

each held to 40 bits, with the previous values starting at 0. The decimated
sample is then

.. code-block:: text

   t = sat24(c3 >>> SHIFT)
   d = sat16((t * GAIN) >>> 15)

Clearing sets I1, I2, I3, count and the comb delays to 0.

Emissions are at least R = 16 cycles apart, so one 40-bit stage word carries
each sample through the three combs, the shift and sat24 in five successive
cycles, after which the gain multiplier and sat16 take three more. The
assertion ``stage_word_single`` in ``pna_decimator`` fails when a sample is
emitted while the previous one is still in the pipeline. The integrators, the
set values, the sample's tags, the stage word, each comb delay and the output
word load on gates of their own (``doc/pna.rst``, Table 2).

7 Window and Collection
=======================

The j-th decimated sample of a frame (j = 0 to 511) is windowed by
``w = window[j]`` for j < 256 and ``window[511 - j]`` otherwise, giving
``xr = (d * w) >>> 16``. The word ``{Im = 0, Re = xr}`` (Im in bits [31:16],
Re in [15:0]) is written to address j of the collecting buffer.

A buffer of 512 words spans two banks. Word j lies in bank
``b = j[0] ^ j[1] ^ ... ^ j[8]`` of the buffer, at address ``j[8:1]``. Buffer
A is ``bank0`` and ``bank1``, buffer B ``bank2`` and ``bank3``. The first frame
after RUN is set goes to A, and buffers alternate frame by frame.

8 FFT
=====

The transform is a radix-2 decimation-in-frequency FFT in place over the 512
words, in nine stages s = 0 to 8. In stage s, with ``h = 256 >> s``, every
index a whose bit (8 - s) is 0 is paired with ``b = a + h``, with twiddle
index ``m = (a mod h) << s``. With ``W = wr + j wi = twiddle[m]`` and
complex words X[a] and X[b]:

.. code-block:: text

   X'[a].re = (X[a].re + X[b].re) >>> 1
   X'[a].im = (X[a].im + X[b].im) >>> 1
   dr = X[a].re - X[b].re
   di = X[a].im - X[b].im
   X'[b].re = sat16((dr * wr - di * wi) >>> 16)
   X'[b].im = sat16((dr * wi + di * wr) >>> 16)

The order of butterflies within a stage does not change the result. After the
ninth stage, bin k (0 to 255) is the word at index ``bitrev9(k)``.

Butterfly k of a stage starts in cycle 2k of the stage and takes the slots of
Table 5. Two multipliers form the four products over two cycles from the
held difference, with the twiddle halves swapped between their operand
registers after the first cycle. Each multiplier registers the partial
products of the low and high halves of its twiddle operand, and their sum goes
straight into the adder that forms the rotated half. A stage takes 518
cycles, the last write falling in cycle 517.

.. table:: Table 5. Butterfly slots

   =======  =================================================================
   Cycle    Step
   =======  =================================================================
   2k       both words and the twiddle read
   2k+3     words selected, sum halved and difference registered, (wr, wi)
            loaded
   2k+4     partial products of dr x wr and di x wi, operands swapped to
            (wi, wr)
   2k+5     X'[b].re registered, partial products of dr x wi and di x wr
   2k+6     X'[b].im registered
   2k+7     X'[a] and X'[b] written
   =======  =================================================================

9 Power
=======

For bin k the power is ``P = re^2 + im^2`` (unsigned). The first spectrum of a
set writes ``acc[k] = P``, and each later one ``acc[k] = acc[k] + P`` in 48
bits. The power buffers are ``power0`` and ``power1``. The first set after RUN
is set fills ``power0``, and they alternate set by set, except that a dropped
set leaves the filling buffer in place.

One squarer serves both parts of a bin, because the power pass delivers a bin
every two cycles at most (assertion ``bin_spacing`` in ``pna_power``). It
squares re in the cycle after the bin and im in the next, and P is complete
in the cycle in which the two squarers of release 1.0.1 completed it.

10 Burst Record Fields
======================

For a burst, the record gives the gap ``G_e`` of its event, the frequency
``f`` after its correction (before the first in-record update), ``eps`` and
``phi_c`` of the correction (eps is 0 for a load), the residuals of its first
and last in-record samples, the count of in-record samples, the sum of ``e^2``
over them, and ``U_last - U_first`` (wrap32), taken over all samples of the
burst, from the first to the last. An abandoned correction gives f, eps and
phi_c as 0, and its record keeps its G_e.

The record queue stores only the bits that a record can set: f as its 28
bits, the in-record count as 16 bits (at most BURST_LEN, 65535) and the sum of
squares as 46 bits (below 65535 x 2^30). The readout rebuilds the sign copies
and zeros of the packet words, and an assertion in ``pna_readout`` fails a
pushed record outside that format.
