Weight solver and reciprocal unit
=================================

``weight_solver`` turns each bin's noise covariance R_n into the two MVDR
weight vectors w_L and w_R that the apply path uses for the next frame. Per
bin it reads R_n and the steering pair, adds the diagonal load, scales the
matrix by a power of two, factors it as L D L^H, solves R u = d for both
steering vectors, normalizes w = u / (d^H u) and writes both weight vectors in
one slot. Because MVDR weights do not depend on the scale of R, the block
scaling lets a 24-bit datapath cover the whole input range.

The solver has ``SOLVER_LANES`` complex multiply-accumulate lanes (1 or 2).
Both settings give the same bits, only the timing differs. The reciprocals
of the pivots and of d^H R^-1 d come from ``recip_unit``, which it shares
with ``coherence_gain``.

Ports
-----

All ports are on ``clk`` (``clk_core``). The memory handshakes follow the
memory access protocol in Unit interfaces.

=====================  ======  ===  ==============================================
port                   width   dir  meaning
=====================  ======  ===  ==============================================
test_mode              1       in   keeps the datapath clock running for scan
cfg_steer_valid        1       in   steering vectors loaded, 0 blocks writes
cfg_load_rel_shift     4       in   relative diagonal load, see Settings
cfg_load_abs           16      in   absolute diagonal load, see Settings
cfg_dhrd_floor         16      in   floor on d^H R^-1 d, see Settings
frame_start            1       in   pulse from frame_input
frame_end, frame_cut   1, 1    in   pulses from frame_input
upd_done, upd_bin      1, 8    in   bin written by covariance_update, in order
rn_req, rn_bin         1, 8    out  pair read of R_n, held until rn_gnt
rn_gnt, rn_rvalid      1, 1    in   grant, then data in g+3 and g+4
rn_rdata               256     in   word 2k, then word 2k+1
st_req, st_bin         1, 8    out  pair read of the steering row
st_gnt, st_rvalid      1, 1    in   grant, then data in g+3 and g+4
st_rdata               96      in   d_L elements 1 to 3, then d_R elements 0, 1, 3
w_req, w_bin           1, 8    out  weight write, held until w_gnt
w_left, w_right        128     out  bits 63:0 are word 2k, bits 127:64 word 2k+1
w_gnt                  1       in   pulse, the data is taken in this cycle
rc_req, rc_op, rc_x    1,1,32  out  request to the solver port of recip_unit
rc_gnt, rc_rvalid      1, 1    in   grant, result RECIP_LATENCY cycles later
rc_mant, rc_exp        24, 8   in   reciprocal result
busy                   1       out  a sweep is running or a frame is waiting
fallback               1       out  pulse, the bin just written fell back
perf_bin_cycles        16      out  worst bin since reset
perf_sweep_cycles      16      out  longest sweep since reset
=====================  ======  ===  ==============================================

``rc_op`` is always 0, because the solver needs only 1/x. ``fallback`` is
high in the cycle after the ``w_gnt`` of a bin that fell back.
``perf_bin_cycles`` counts from the first cycle of ``rn_req`` to the cycle of
``w_gnt``. ``perf_sweep_cycles`` counts from the sweep's start (the cycle
after its frame start, or the cycle after the previous sweep ends) to the
last ``w_gnt`` of the sweep. Both saturate at 0xFFFF and clear only on reset.

The lanes, the scaling stage and all data registers run on a clock gated by
a ``clock_gate`` instance, enabled while a bin is in progress. The state
machine, the valid bits, the queue pointers and the counters stay on
``clk``. In the unit test the gated clock ran in 78% of the cycles, with
frames sent close together.

Sweeps
------

A sweep solves bins 0 to 255 in order, once per frame. The rules are:

- A sweep starts at the later of the frame start and the end of the previous
  sweep.
- Bin k starts only after ``upd_done`` has been seen for bin k of the frame
  being swept. Since bins complete in order, ``upd_bin + 1`` is taken as the
  count of updated bins.
- A frame that starts while a sweep runs is queued. Its update pulses are
  counted apart from those of the swept frame, and its sweep starts at bin 0
  when the running one ends. A third frame start replaces the queued frame.
- A cut frame's sweep ends after its last updated bin. The other bins keep
  their weights. The sweep waits for further updates until the next frame
  starts or until 255 cycles have passed since the cut ``frame_end``.
- The settings are sampled once per sweep, in the cycle after the sweep
  starts, so a sweep uses the shadow values loaded by its own frame start.
- While the sampled ``cfg_steer_valid`` is 0 the solver reads and writes
  nothing. Each bin is then passed in one cycle, so the sweep still follows
  the updates.

Two timing facts are taken from the rest of the core. The update pulses of a
frame all come before the next frame's start, which the minimum frame spacing
of one hop guarantees. After a cut, ``covariance_update`` gives its remaining
pulses within 255 cycles. A later pulse of a cut frame is ignored and that
bin keeps its old weights.

Settings
--------

===================  ========================================  ================
setting              meaning                                   suggested value
===================  ========================================  ================
cfg_load_abs         absolute load, LSB 2^-38 of full-scale    43
                     power (full-scale x x^H = 1)
cfg_load_rel_shift   relative load is trace(R) >> shift     1  0
cfg_dhrd_floor       floor on d^H A^-1 d of the scaled,        0x0800 (0.5)
                     loaded matrix, unsigned Q4.12
cfg_steer_valid      steering vectors are valid                0 after reset
===================  ========================================  ================

A value of 43 in ``cfg_load_abs`` equals the quantization noise power of one
complex Q1.15 sample (2 x 2^-30 / 12). The relative load bounds the
condition number of the loaded matrix by about 2^shift, and the formats
below are sized for the largest shift (15).

Algorithm
---------

Loading and block scaling
~~~~~~~~~~~~~~~~~~~~~~~~~

The bin's sixteen 30-bit mantissas m and exponent e are read as laid out in
Unit interfaces (Memory word layouts). All loading is done on the mantissas, before
scaling:

1. ``T = m0 + m1 + m2 + m3`` (32 bits, signed).
2. ``rel = T >> cfg_load_rel_shift`` if T > 0, else 0.
3. ``abs = (cfg_load_abs << 20) >> e`` (36 bits). A mantissa unit is
   2^(e-58), so this adds exactly ``cfg_load_abs * 2^-38`` whatever the block
   exponent, down to the truncation at large e.
4. Each diagonal mantissa becomes ``m_ii + abs + rel`` (38 bits, signed).
5. The sign-stripped magnitudes (``~x`` for negative x) of the four loaded
   diagonals and twelve off-diagonal mantissas are ORed. With p the position
   of the leading one (-1 for none), every element is shifted right by
   ``p - 22`` (left when negative, floor when right). Every element then fits
   24 bits signed, and the largest lies in [0.5, 1) as Q1.23. An all-zero
   matrix stays zero.

Steps 1 to 4 and the leading one take three cycles. The shifted elements
then leave one complex pair per cycle through a single pair of shifters, in
the order the first jobs need them (A00, A10, A20, A30, A11, A21, A31, A22,
A32, A33), and the lanes start with the first.

The scaled matrix is called A. The layout stores the upper triangle, so the
solver keeps ``A_rc = conj(R_cr)`` for r > c. Negating the imaginary part of
-2^23 needs a 25th bit, so the matrix entries keep 25 bits.

Factorization
~~~~~~~~~~~~~

We factor A = L D L^H and keep ``v_rc = L_rc D_c`` beside L, so every
product in the factorization is bounded by 1:

- ``D_c = A_cc - sum over k < c of v_ck conj(L_ck)`` (real part)
- ``v_rc = A_rc - sum over k < c of v_rk conj(L_ck)`` for r > c, with
  ``v_r0 = A_r0``
- ``inv_c = 1 / D_c`` from ``recip_unit``
- ``L_rc = v_rc inv_c``

For a positive definite A, ``|v_rc| <= sqrt(A_rr D_c) < 1`` and each product
``v_rk conj(L_ck)`` is at most 1 in magnitude, whatever the pivots.

Solves and normalization
~~~~~~~~~~~~~~~~~~~~~~~~

For each steering vector d (reference element 1 = 0x4000 in Q2.14):

- forward: ``z_0 = d_0``, ``z_i = d_i - sum over k < i of L_ik z_k``
- ``p_i = z_i inv_i``
- ``s = sum of Re(z_i conj(p_i))``, which is d^H A^-1 d
- backward: ``u_3 = p_3``, ``u_i = p_i - sum over k > i of conj(L_ki) u_k``
- ``r = 1 / s`` from ``recip_unit``, and ``w_i = u_i r``

``u`` solves A u = d, and ``d^H u = z^H D^-1 z = s``, so w^H d = 1 up to
rounding even when the reciprocals are slightly off. We form s from z and p
rather than from d^H u because it is ready before the backward solve ends,
which lets ``1/s`` run in parallel with it.

Fallback
~~~~~~~~

A bin falls back when any pivot fails or either s is at or below the floor:

- pivot test: ``D_c >> 14`` (the pivot as a 32-bit fraction) is 0 or negative
- floor test: ``s <= cfg_dhrd_floor * 2^-12``

A fallen-back bin writes w_L = e0 and w_R = e2 (0x2000 in the real part of
element 0 or 2, zero elsewhere) and pulses ``fallback``. An all-zero matrix
with ``cfg_load_abs`` = 0 fails the pivot test. With an absolute load it is
solved as a scaled identity, giving ``w = d / |d|^2``.

For a positive definite A the floor test can only act above 1. By the
Cauchy-Schwarz inequality with the reference element, ``s >= 1 / A_00`` for
the left ear and ``s >= 1 / A_22`` for the right ear, and both diagonals are
below 1. A floor below 1 (such as 0.5) therefore catches only numerical
breakdown, and a floor above 1 also sends bins whose noise dominates the look
direction to pass-through.

Number formats
~~~~~~~~~~~~~~

A value in the register file is a complex mantissa pair with one exponent,
``(re + j im) * 2^(exp - 23)``. A has exponent 0, d exponent 9 (Q2.14), and
the reciprocals keep their own exponents.

==============  ========================  =====================================
quantity        format                    reason
==============  ========================  =====================================
mantissa        24 bits signed, stored    25 bits at the multiplier for 1.0,
                                          1/x and the conjugated matrix
exponent        10 bits signed            covers reciprocal of x = 0 (127 + 40)
product         50 bits signed            25 x 25
term            64 bits, shifted          aligned to the accumulator scale
accumulator     64 bits signed, wraps     holds every bounded sum below
==============  ========================  =====================================

A lane term is ``a * b`` (b conjugated where stated) shifted left by
``exp_a + exp_b - 46 + sigma``, clamped to +-63, with floor on right shifts.
The accumulator then holds the value times 2^sigma. Each job ends in one of
four result steps:

- normalize: with q the leading one of ``|re| OR |im|`` (sign-stripped), both
  parts shift right by ``max(0, q - 22)`` into 24 bits, and the exponent is
  ``shift - sigma + 23``
- pivot: ``D >> 14`` goes to ``recip_unit``, and ``inv`` gets exponent
  ``exp + 32``
- sum: s shifts right until it fits 32 bits (by a), goes to ``recip_unit``,
  and ``r`` gets exponent ``exp + 40 - a``
- weight: ``(acc + 2^32) >> 33``, saturated to 16 bits, is the Q3.13 weight
  rounded half up

The scale sigma of each job comes from the bounds for a positive definite A
with the relative load at its largest shift. Then ``lambda_min >= 2^-18``,
``|L| <= 2^9``, ``|d| <= 5`` and ``s <= 25 * 2^18``.

===================  =====  ==================================  ==============
job                  sigma  largest term or sum                 headroom
===================  =====  ==================================  ==============
pivot, v, L          46     L up to 2^9, others below 2         2^55 of 2^63
forward, p, sum      40     L z up to 2^20.4, s up to 2^20.6    2^61 of 2^63
backward             32     conj(L) u up to 2^29.3              2^61.3 of 2^63
weight               46     w up to 2^9 before saturation       2^55 of 2^63
===================  =====  ==================================  ==============

The accumulators wrap instead of saturating. Only a matrix that passes every
pivot test while far outside these bounds can wrap, and the model wraps in
the same way, so such a bin is still bit-exact, though not meaningful.

Datapath
--------

Lane pipeline
~~~~~~~~~~~~~

A lane takes one term per cycle. Each multiply has its own stage and the adds
follow in the next.

=====  =====================================================================
stage  work
=====  =====================================================================
issue  operands read from the register file, shift amount formed, registered
mult   four 25 x 25 products
align  re = ac - bd and im = ad + bc, then the barrel shift to 64 bits
acc    add or subtract into the accumulator, or load on a job's first term
post   normalize, pivot, sum or weight step, written at the end of the cycle
=====  =====================================================================

A result can be used by a term issued five cycles after the job's last term.

Register file and job list
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file has 56 numbered entries in four banks, each written from
one place:

=================  =========================================  =====  ======
bank               entries                                    count  bits
=================  =========================================  =====  ======
matrix             A, written by the scaling stage            10     396
steering           stored elements of d_L and d_R             6      192
reciprocals        inv0 to inv3, r for each ear               6      204
lane results       v, L, and per ear z, p and u               31     1798
=================  =========================================  =====  ======

The reference elements of d and the constant 1.0 are fixed entries. The
first operand of a term comes from A, v, d, z, p or u and the second from
1.0, L, inv, p or r, so each read multiplexer covers only its own sources.
Each entry has a valid bit, cleared when a bin starts. A term issues only
when both its operands are valid, so the schedule follows from data
dependencies alone and the same job list serves both lane counts.

The job list has 45 jobs and 85 terms. The factorization and the two
forward solves are interleaved, so that the forward terms fill the time while
a pivot reciprocal is outstanding. With two lanes, lane 0 runs the
factorization and the left ear and lane 1 the right ear, each taking its own
jobs from the list in order. The terms of a job are issued in an order that
puts the most recently produced operand last.

Reciprocal requests from the post stage wait in a 4-entry queue (two lanes
can finish a sum in the same cycle). Their destinations wait in an 8-entry
queue until ``rc_rvalid``, because results return in order.

Schedule
--------

The loop from one pivot to the next is 18 cycles:

===================================================  ======
step                                                 cycles
===================================================  ======
last term of pivot c through mult, align, acc, post  5
request queue to ``rc_req``                          1
``recip_unit`` (RECIP_LATENCY)                       7
job L(c+1, c) through the lane                       5
===================================================  ======

Pivot 3 has one term more than the others, so the four columns take three
loops plus one reciprocal. The cycle of each step of one bin, measured in the
unit test with every grant one cycle after its request:

===========================================  ==========  ==========
step                                         1 lane      2 lanes
===========================================  ==========  ==========
``rn_req`` and ``st_req`` raised             0           0
grants                                       1           1
read data                                    4, 5        4, 5
loading and block exponent                   6 to 8      6 to 8
scaled elements written, one per cycle       10 to 19    10 to 19
first term                                   11          11
reciprocals of pivots 0 to 3 granted         16, 34,     16, 34,
                                             52, 72      52, 70
reciprocals of s (left, right) granted       90, 94      88, 89
last term                                    123         113
``w_req`` raised                             129         119
``w_gnt``                                    130         120
===========================================  ==========  ==========

A bin thus takes 130 cycles with one lane and 120 with two, a margin of 62
and 72 cycles against the budget of 192. With two lanes the factorization
chain is unchanged and only the right ear's solve moves to the second lane,
so the gain is 10 cycles. The lane issues 85 terms in the 113 cycles from
the first term to the last. In the unit test, with random arbitration waits
of up to three cycles on R_n and one on the weights, the worst bin took 134
and 124 cycles.

A full-rate burst frame is swept in about 34,700 cycles with one lane and
32,000 with two, against 49,152.

Reciprocal unit
---------------

``recip_unit`` returns 1/x (``op`` = 0) or 1/sqrt(x) (``op`` = 1) for a
32-bit unsigned x as a normalized mantissa and exponent, with the result
equal to ``mant * 2^(exp - 23)``. It is a seed table followed by one Newton
step, all in integers, and it accepts one request per cycle.

Method
~~~~~~

The steps below are exact. ``>>`` is a floor shift and every product is
taken at full width.

1. Normalize. Let p be the position of the leading one of x (0 to 31) and
   ``n = x << (31 - p)``, so bit 31 of n is set. The seed index is
   ``i = n[30:24]``.
2. Choose the operand and seed. For 1/x the operand is ``M = n >> 8``
   (Q1.23, 1 <= M < 2), the seed is ``Y = RECIP[i]`` and ``k = p``.
   For 1/sqrt(x) with p odd the operand is ``M = n >> 8`` read as Q2.22
   (2 <= M < 4), the seed is ``Y = RSQRT_ODD[i]``. With p even it is
   ``M = n >> 9`` as Q2.22 (1 <= M < 2) and ``Y = RSQRT_EVEN[i]``. For both
   square-root cases ``k = p >> 1``.
3. Newton step. ``t = M * Y``. For 1/x, ``E = (2^36 + 67 * 2^12 - t) >> 12``.
   For 1/sqrt(x), ``E = (3 * 2^34 + 28 * 2^12 - (t >> 12) * Y) >> 12``.
   Then ``R = Y * E``, which is the refined estimate with its binary point
   at bit 35 in both cases.
4. Renormalize. If bit 34 of R is set, ``mant = R[34:11]`` and
   ``exp = -k - 1``. Otherwise ``mant = R[33:10]`` and ``exp = -k - 2``.

x = 0 returns ``mant = 0xFFFFFF`` and ``exp = 127``. No requester sends it,
and the value is defined only so that the model and the RTL agree.

The three seed tables have 128 entries of 12 bits, each between 2048 and
4095 (Q0.12). With ``D = 257 + 2i``:

==============  ====================================  ==========================
table           entry                                 segment of the operand
==============  ====================================  ==========================
RECIP[i]        ``(2^21 // D + 1) >> 1``              1 + i/128 to 1 + (i+1)/128
RSQRT_EVEN[i]   ``(isqrt(2^34 // D) + 1) >> 1``       1 + i/128 to 1 + (i+1)/128
RSQRT_ODD[i]    ``(isqrt(2^33 // D) + 1) >> 1``       2 + i/64 to 2 + (i+1)/64
==============  ====================================  ==========================

Each entry is 2/(a + b) (reciprocal) or sqrt(2/(a + b)) (reciprocal square
root) for a segment from a to b, rounded. That seed balances the relative
error at the two ends of the segment, which is at most 2^-8 for the
reciprocal and 2^-9 for the square root. The RTL evaluates the same formulas
in constant functions, so no table is typed in.

The Newton step squares the seed error, and left alone it always lands below
the true value. The constants 67 and 28 in step 3 shift the result up by
about half of that error to centre it. We checked that R never reaches 2^35
for any operand, so step 4 needs no third case.

Ports and timing
~~~~~~~~~~~~~~~~

==========================  =====  ===  =====================================
port (sol_* and coh_*)      width  dir  meaning
==========================  =====  ===  =====================================
``*_req``                   1      in   request, held until ``*_gnt``
``*_op``                    1      in   0 for 1/x, 1 for 1/sqrt(x)
``*_x``                     32     in   operand
``*_gnt``                   1      out  taken in this cycle
``*_rvalid``                1      out  result valid, RECIP_LATENCY after gnt
``*_mant``, ``*_exp``       24, 8  out  result, valid with ``*_rvalid``
==========================  =====  ===  =====================================

``sol_gnt`` equals ``sol_req``, and ``coh_gnt`` is ``coh_req`` while
``sol_req`` is low, so the solver never waits and the coherence unit waits
only for cycles in which the solver asks. RECIP_LATENCY is 7, so a request
granted in cycle g has its result in cycle g + 7, after one stage each for
the input register, normalization, seed lookup, the three multiplies and the
subtraction. The renormalizing multiplexer sits after the last register.
Both ports see the same ``*_mant`` and ``*_exp`` wires, and only ``*_rvalid``
tells them apart.

Accuracy
~~~~~~~~

The model's test runs every 24-bit operand of both functions.

=========  ==========================  =============================
function   worst relative error        good bits
=========  ==========================  =============================
1/x        7.99e-6                     16.9
1/sqrt(x)  3.47e-6                     18.1
=========  ==========================  =============================

Operand bits below the 24 that reach the Newton step are dropped, which adds
at most 2^-23 for 1/x and 2^-23 for 1/sqrt(x) with p even. The stated limits
for any 32-bit x are 8.2e-6 and 3.7e-6.

Verification
------------

The model (``model/solver.py`` and ``model/recip.py``) is the reference for
every bit. Its own tests compare it with floating-point arithmetic:

==========================================  ==================  ===========
check                                       limit               result
==========================================  ==================  ===========
1/x, every 24-bit operand                   8.2e-6 relative     7.99e-6
1/sqrt(x), every 24-bit operand             3.7e-6 relative     3.47e-6
w^H d on 600 well-conditioned ear cases     within 1e-3 of 1    3.3e-4
weights against float MVDR, same cases      1 LSB of Q3.13      0.72 LSB
indefinite R (R00 = R11 = M, R01 = M + jM)  falls back          passes
all-zero R without absolute load            falls back          passes
floor above d^H A^-1 d                      falls back          passes
==========================================  ==================  ===========

A well-conditioned case is a random full-rank covariance between -100 and
+3 dBFS whose loaded matrix has a condition number below 1000, with
steering elements up to 1.5 in magnitude. Ears whose exact weights reach
the Q3.13 limit are left out of the comparison.

The unit test (``tests/unit/solver/run.sh``) simulates ``weight_solver``
with ``recip_unit`` for one and two lanes, in Verilator and in Icarus, and
compares every weight write with the model. Its vectors come from
``tests/unit/solver/make_vectors.py`` and are written under the build
folder. Seven frames cover:

- two full-rate burst frames with different settings
- a frame with ``cfg_steer_valid`` low, which must write nothing
- a frame cut after 100 bins, whose sweep must end by itself
- a frame spread at 224 cycles per bin, followed by a frame that starts
  while that sweep is still running
- a frame cut after 60 bins, whose sweep must end when the next frame
  (spread at 200 cycles per bin) starts
- random, rank-one, indefinite, all-zero, full-scale, dead-microphone and
  random-mantissa bins, 45 of the 1184 written bins falling back

The memory responders grant after random waits, and a coherence requester
sends 4096 reciprocals from the model through the shared unit. The test
fails on a wrong or missing weight write, a misplaced ``fallback`` pulse, a
reciprocal result off its latency or value, any cycle in which the solver
waits for the reciprocal unit, a tick of the gated clock after a cycle with
no bin in progress, or a bin over 192 cycles. All four runs pass. With a
deliberate change to the model's weight rounding all four report
mismatches, and with the clock gate's enable tied high the gating check
fails.

Known limits
------------

- The accumulators wrap. Only a matrix that passes every pivot test while
  far outside the bounds above can reach that, and the result is then
  bit-exact but meaningless.
- The end of a cut frame's sweep relies on ``covariance_update`` giving its
  last pulses within 255 cycles of the cut.
- The floor test cannot act below 1 on a positive definite matrix, so with
  the suggested floor it only guards against numerical breakdown.
- Not yet simulated: a third frame start while a frame is queued, a frame
  start in the same cycle as the end of a sweep, ``test_mode`` high, and a
  reset in the middle of a bin.
