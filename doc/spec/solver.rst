Weight solver and reciprocal unit
=================================

``weight_solver`` turns each bin's noise covariance R_n into the two MVDR
weight vectors w_L and w_R that the apply path uses for the next frame. Per
bin it reads R_n and the steering pair, adds the diagonal load, scales the
matrix by a power of two, factors it as L D L^H, solves R u = d for both
steering vectors, normalizes w = u / (d^H u) and writes both weight vectors in
one slot. Because MVDR weights do not depend on the scale of R, the block
scaling lets an 18-bit datapath cover the whole input range.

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
upd_frame              1       in   frame tag of that bin, see Sweeps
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
steering_busy          1       out  ``busy`` and the sampled ``cfg_steer_valid``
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
``clk``. In the unit test the gated clock ran in 85% of the cycles with one
lane and 76% with two, with frames sent close together. The register banks
have gates of their own (see Register file and job list).

Sweeps
------

A sweep solves bins 0 to 255 in order, once per frame. The rules are:

- A sweep starts at the later of the frame start and the end of the previous
  sweep.
- Bin k starts only after ``upd_done`` has been seen for bin k of the frame
  being swept. Since bins complete in order, ``upd_bin + 1`` is taken as the
  count of updated bins.
- Each update pulse is counted for the frame named by its ``upd_frame``, not
  for the frame in progress when it arrives.
- A frame that starts while a sweep runs is queued. Its update pulses are
  counted apart from those of the swept frame, and its sweep starts at bin 0
  when the running one ends. A third frame start replaces the queued frame.
- A cut frame's sweep ends after its last updated bin. The other bins keep
  their weights. The sweep waits for further updates of the cut frame until
  255 cycles have passed since the cut ``frame_end``, even when the next
  frame has started.
- The settings are sampled once per sweep, in the cycle after the sweep
  starts, so a sweep uses the shadow values loaded by its own frame start.
- While the sampled ``cfg_steer_valid`` is 0 the solver reads and writes
  nothing. Each bin is then passed in one cycle, so the sweep still follows
  the updates.

The update pulses of a frame can come after the next frame's start. A frame
spread evenly over the hop ends about 29 cycles before the next one starts,
and ``upd_done`` follows ``x_valid`` by 32 cycles. The solver therefore keeps
a frame tag of its own, 0 after reset and flipped at every ``frame_start``,
as ``covariance_update`` does. It records the tag of the swept frame, and
that of the queued frame is the current tag. A pulse whose tag matches the
queued frame counts for it, a pulse that matches the swept frame counts for
that one, and any other pulse is ignored. Both units leave reset on the core
reset, so their tags stay equal. Accepted frame starts are at least 58,000
cycles apart, so a pulse never meets a frame two starts later with the same
tag.

The grace time rests on one timing fact. The last ``x_valid`` of a cut frame
comes before its ``frame_end``, so its last update pulse follows the cut by
less than 32 cycles, well inside the 255.

Settings
--------

===================  ========================================  ================
setting              meaning                                   suggested value
===================  ========================================  ================
cfg_load_abs         absolute load, LSB 2^-38 of full-scale    43
                     power (full-scale x x^H = 1)
cfg_load_rel_shift   relative load is trace(R) >> shift        10
cfg_dhrd_floor       floor on d^H A^-1 d of the scaled,        0x0800 (0.5)
                     loaded matrix, unsigned Q4.12
cfg_steer_valid      steering vectors are valid                0 after reset
===================  ========================================  ================

A value of 43 in ``cfg_load_abs`` equals the quantization noise power of one
complex Q1.15 sample (2 x 2^-30 / 12). The relative load bounds the
condition number of the loaded matrix by about 2^shift. The solver uses a
shift of at most 12 (``LOAD_REL_SHIFT_MAX``), and a register value of 13 to
15 acts as 12. The register keeps its four bits. Above 12 the scaled matrix
is no longer sure to be positive definite (see Number formats), and with 15
a positive-definite R_n lost its last pivot.

Algorithm
---------

Loading and block scaling
~~~~~~~~~~~~~~~~~~~~~~~~~

The bin's sixteen 30-bit mantissas m and exponent e are read as laid out in
Unit interfaces (Memory word layouts). All loading is done on the mantissas, before
scaling:

1. ``T = m0 + m1 + m2 + m3`` (32 bits, signed).
2. ``rel = T >> min(cfg_load_rel_shift, 12)`` if T > 0, else 0.
3. ``abs = (cfg_load_abs << 20) >> e`` (36 bits). A mantissa unit is
   2^(e-58), so this adds exactly ``cfg_load_abs * 2^-38`` whatever the block
   exponent, down to the truncation at large e.
4. Each diagonal mantissa becomes ``m_ii + abs + rel`` (38 bits, signed).
5. The sign-stripped magnitudes (``~x`` for negative x) of the four loaded
   diagonals and twelve off-diagonal mantissas are ORed. With p the position
   of the leading one (-1 for none), every element is shifted right by
   ``p - 15`` (left when negative, floor when right). Every element then fits
   17 bits signed, and the largest lies in [0.5, 1) as Q1.16. An all-zero
   matrix stays zero.

Steps 1 to 4 and the leading one take six cycles. No carry chain in them is
longer than 19 bits:

- the trace is reduced to a sum and a carry word and added in two 16-bit
  halves, one register apart
- the relative load of step 2 has a register of its own
- each loaded diagonal of step 4 is a carry-save sum of the mantissa and both
  loads, added in two 19-bit halves, one register apart
- the OR of step 5 is registered before the leading-one search. The OR of the
  twelve off-diagonal magnitudes is formed as soon as the odd word is in.

The first trace stage costs no cycle, because the even word is taken at least
one cycle before the scaling starts. The shifted elements then leave one
complex pair per cycle through a single pair of shifters, in the order the
first jobs need them (A00, A10, A20, A30, A11, A21, A31, A22, A32, A33), and
the lanes start with the first. The element of the next step is decoded a
cycle ahead, so the shifters start from registers.

The scaled matrix is called A. The layout stores the upper triangle, so the
solver keeps ``A_rc = conj(R_cr)`` for r > c. Negating the imaginary part of
-2^16 needs an 18th bit, which the multipliers have anyway.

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

A bin falls back when any of these holds:

- pivot test: ``D_c >> 4`` (the pivot as a 32-bit fraction) is 0 or negative
- floor test: either s is at or below ``cfg_dhrd_floor * 2^-12``
- range test: a lane term or a job result leaves 48 bits (see Number formats)
- weight test: a weight part lies outside Q3.13, which would saturate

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
``(re + j im) * 2^(exp - 16)``. A has exponent 0, d exponent 2 (Q2.14), 1.0
is 2^16 with exponent 0, and the reciprocals keep their own exponents.

==============  ========================  =====================================
quantity        format                    reason
==============  ========================  =====================================
mantissa        18 bits signed            results normalized to 17 bits of
                                          magnitude, 1.0 and 1/x need the 18th
exponent        10 bits signed            covers reciprocal of x = 0 (127 + 25)
product         36 bits signed            18 x 18
term            48 bits, shifted          aligned to the accumulator scale
accumulator     50 bits signed            two guard bits over the 48-bit range
==============  ========================  =====================================

A lane term is ``a * b`` (b conjugated where stated) shifted left by
``exp_a + exp_b - 32 + sigma``, clamped to +-63, with floor on right shifts.
The accumulator then holds the value times 2^sigma. Each job ends in one of
four result steps:

- normalize: with q the leading one of ``|re| OR |im|`` (sign-stripped), both
  parts shift right by ``max(0, q - 16)`` into 18 bits, and the exponent is
  ``shift - sigma + 16``
- pivot: ``D >> 4`` goes to ``recip_unit``, and ``inv`` gets exponent
  ``exp + 32``
- sum: s shifts right until it fits 32 bits (by a), goes to ``recip_unit``,
  and ``r`` gets exponent ``exp + 25 - a``
- weight: ``(acc + 2^16) >> 17`` is the Q3.13 weight rounded half up. A
  value outside 16 bits is not saturated, and the bin falls back

Only the top 17 bits of a reciprocal mantissa are kept (``rc_mant[23:7]``).
The 2^16 of the weight rounding is loaded into the accumulator with the
job's only term, so it needs no adder of its own.

The scale sigma of each job comes from bounds that hold for a positive
semidefinite R_n at the largest shift the solver uses (12). We derive them
from the smallest eigenvalue of A:

- The load is at least T 2^-12 and the largest loaded diagonal at most
  T (1 + 2^-12). The scaling puts that diagonal in [0.5, 1), so the load
  adds at least ``2^-13 / (1 + 2^-12)`` to every eigenvalue.
- The scaling truncates every element by less than 2^-16, real and imaginary
  parts alike. By Gershgorin this moves an eigenvalue by less than
  ``(1 + 3 sqrt(2)) 2^-16 = 5.24 * 2^-16``.
- Hence ``lambda_min >= (8 - 5.24) * 2^-16 = 2^-14.5``. At a shift of 13 the
  load is only 4 LSB, less than the truncation, and no bound remains.

With ``|d|^2 <= 25`` (three stored elements below 2 sqrt(2) in magnitude and
the reference 1), the values follow:

- ``|L_rc| <= lambda_min^-1/2 = 2^7.3``, and ``|v| < 1``, ``D_c < 1``
- ``s = d^H A^-1 d <= 25 / lambda_min = 2^19.2``
- ``|z_i| <= sqrt(s D_i) < 2^9.6`` and ``|p_i| = |z_i| / D_i <= sqrt(s / lambda_min) = 2^16.9``
- ``|u_i| <= |d| / lambda_min = 2^16.9``
- ``|w_i| < |u_i|``, because ``s >= 1 / A_00 > 1`` (see Fallback)

The headroom column is the largest scaled value against the 2^47 that a
term or a result may reach.

===================  =====  ==================================  ==============
job                  sigma  largest term or result              headroom
===================  =====  ==================================  ==============
pivot, v, L          36     L up to 2^7.3, others below 1       2^43.3 of 2^47
forward              25     L z up to 2^16.9                    2^41.9 of 2^47
p = z inv            25     p up to 2^16.9                      2^41.9 of 2^47
sum                  25     s up to 2^19.2                      2^44.2 of 2^47
backward             17     conj(L) u up to 2^24.1              2^41.1 of 2^47
weight               30     w below 2^16.9                      2^46.9 of 2^47
===================  =====  ==================================  ==============

The lower end sets the precision. With sigma 36 a pivot of 2^-14.5 still has
21 bits, and z, u and s keep at least 17 bits for the bounds above. We tried
a 44-bit accumulator, which loses 4 bits in every job, and the weight error of
the accuracy check below rose from 0.77 to 1.27 LSB.

An R_n that the recursive average has left slightly indefinite is outside
these bounds, and so is a matrix near singular whose pivots still pass. No
value is allowed to wrap. The align stage flags a term that does not fit 48
bits, and the accumulator has two guard bits, which hold any sum of the at
most four terms of a job, so the post stage can check the result against 48
bits. Either flag makes the bin fall back. Only the parts that a job uses
are checked, which leaves out the imaginary accumulator of the pivot and sum
jobs.

Datapath
--------

Lane pipeline
~~~~~~~~~~~~~

A lane has two 18 x 18 multipliers. Each multiplier reduces nine radix-4
Booth rows and a row of their +1 corrections to a sum and a carry word in
its own stage, and the adds follow in the next. A term is issued in one of
three modes:

- scale (b is 1.0, a pivot reciprocal or r): ``a_re b`` and ``a_im b`` in one
  cycle
- real (pivot and sum terms, of which only the real part is used): ``ac - bd``
  (``ac + bd`` for conj(b)) in one cycle
- full (all other terms): the real part, then ``ad + bc`` (``bc - ad`` for
  conj(b)) in the next cycle, while the operand register holds with its two
  factors swapped and the sequencer waits

==========  ================================================================
stage       work
==========  ================================================================
issue       operands picked from the register file, registered
partial     Booth rows of both products reduced to sum and carry words, term
            shift from the two exponents and sigma
combine     both products merged in two carry-save steps, the carry-save pair
            of each part picked by mode, low 19 bits added, high 18 bits
            added for both carries
accumulate  high half picked, single right shift to 48 bits, range flag,
            negation, one carry-save step into the accumulator
resolve     low 25 bits of the accumulator added, high 25 bits added for both
            carries
post        high half picked, leading one, pivot, sum or weight step into the
            result registers
==========  ================================================================

No stage has a carry chain longer than 25 bits. The quick unit synthesis
maps a wide add as a near-ripple chain, because its delay target is the
whole period, so a longer chain would not fit.

The sequencer keeps the fields of the term at its pointer (source picks,
mode, sigma, post step, destination) in registers. It decodes the next term
of the job and the first term of the next job ahead, and the issue decision
only selects which of them loads. The entries of the current and the next
job are held in registers too, so the job list lookup is not part of that
decode. Each operand source is a one-hot pick, and each entry for the ready
test is a one-hot as well. The operand multiplexers and the ready test are
therefore AND-OR trees of flops, and the cycle of every issue is the same as
with a decode from the pointer. The term registers load through a
``clock_gate`` enabled by the issue decision, so the ready test ends in one
gate enable rather than in a multiplexer in front of each of the 204 field
bits.

The products are summed modulo 2^37, where each product and each combined
part fits, so the Booth rows need no sign handling beyond their extension.
A subtracted product is negated in the partial stage by flipping the sign of
each of its Booth digits, so the combine stage only adds. Where a high half
is formed for both carries, the forced carry enters below bit 0, so each
half is one adder.

The accumulator is a sum word and a carry word. A term is added in one
carry-save step, so the loop from the accumulator back to itself is one
full-adder level and a multiplexer, which loads the start value (zero, or
half an output LSB for a weight job) with the first term. The inverted
negated term takes its +1 in bit 0 of the carry word, which the shift leaves
free. The resolve stage adds the two words in halves, and the post stage
picks the high half with the carry of the low one.

The align shift moves the sum 47 places up and then right by 47 minus the
shift, so one shifter serves both directions. The post stage ends in
registers, which feed the register file, the reciprocal unit and the weight
registers in the next cycle. The normalize shift and the result exponent
are formed after those registers, on the way into the register file. A
result can be used by a term issued seven cycles after the job's last term.
The operand register loads in every cycle in which it is not held, and the
stage registers behind it load in every cycle, because only the valid bits
travel with a term.

Register file and job list
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file has 56 numbered entries held in banks, each written from
one place:

=================  =========================================  =====  ======
bank               entries                                    slots  bits
=================  =========================================  =====  ======
matrix             A, written by the scaling stage            10     350
steering           stored elements of d_L and d_R             2      192
reciprocals        inv0 to inv3, r for each ear               6      162
lane results       v, L, and per ear z, p and u               23     1058
=================  =========================================  =====  ======

Every slot (and each of the two covariance words, the eight weights and the
term registers of each sequencer) is loaded through its own ``clock_gate``,
so the flops need no hold multiplexer. The gates run on ``clk`` with ``test_mode`` as their test
enable.

Each ear's u_i is written into the slot of its p_i, so the 31 lane results
fit 23 slots. The valid bits stay one per numbered entry. Every reader of
p_i (the sum and the first term of backward row i) issues before the job
that writes u_i, and the jobs of one ear stay in one lane, so no term can
read one value for the other.

The reference elements of d and the constant 1.0 are fixed entries. The
first operand of a term comes from A, v, d, z, p or u and the second from
1.0, L, inv, p or r, so each read multiplexer covers only its own sources.
Each entry has a valid bit, cleared when a bin starts. A term issues only
when both its operands are valid, so the schedule follows from data
dependencies alone and the same job list serves both lane counts.

The job list has 45 jobs and 85 terms, of which 28 are full terms, so a lane
spends 113 issue cycles on a bin. The factorization and the two forward
solves are interleaved, so that the forward terms fill the time while a
pivot reciprocal is outstanding. With two lanes, lane 0 runs the
factorization and the left ear and lane 1 the right ear, each taking its own
jobs from the list in order. The terms of a job are issued in an order that
puts the most recently produced operand last.

A reciprocal request goes from the lane's result registers straight to
``rc_req`` when the request queue is empty. Otherwise it waits in the
4-entry queue (two lanes can finish a sum in the same cycle). The
destinations wait in an 8-entry queue until ``rc_rvalid``, because results
return in order. Eight entries hold every request that can be in flight
with RECIP_LATENCY 8.

Schedule
--------

The loop from one pivot to the next is 22 cycles:

=============================================================  ======
step                                                           cycles
=============================================================  ======
last term of pivot c from issue to the result registers        7
result registers to ``rc_req`` (queue empty)                   0
``recip_unit`` (RECIP_LATENCY)                                 8
job L(c+1, c) through the lane                                 7
=============================================================  ======

Pivot 3 has one term more than the others, so the four columns take three
loops plus one reciprocal. With two multipliers the lane needs 113 issue
cycles for the 85 terms, against 85 when it had four, and the full terms
fill most of the cycles that used to wait on the pivot loop.

We measured the bin time in the unit test, with random arbitration waits of
up to three cycles on R_n and one on the weights:

=================================  ==========  ==========
figure                             1 lane      2 lanes
=================================  ==========  ==========
worst bin (``perf_bin_cycles``)    175         153
full-rate burst frame, last write  45,177      39,548
=================================  ==========  ==========

The margin is 17 cycles with one lane and 39 with two against the budget of
192, and the full-rate frame fits in 49,152 cycles with 3,900 to spare.
Against the design before the second timing round (173 cycles at one lane)
the scaling stage takes three cycles more and the earlier weight write saves
one. The pivot loop is unchanged, because the direct reciprocal request pays
for the reciprocal unit's extra stage.
In the chip testbench, with the chip's own arbitration, the worst bin is
178 cycles (as before the round) and the burst frame 44,183 (43,632 before).

The bin state machine moves to the weight write in the cycle after the
last weight result, since the weight count is compared together with the
weights that arrive in that cycle.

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
2. Choose the operand and seed. For 1/x the operand is ``M = n >> 12``
   (Q1.19, 1 <= M < 2), the seed is ``Y = RECIP[i]`` and ``k = p``.
   For 1/sqrt(x) with p odd the operand is ``M = n >> 12`` read as Q2.18
   (2 <= M < 4), the seed is ``Y = RSQRT_ODD[i]``. With p even it is
   ``M = n >> 13`` as Q2.18 (1 <= M < 2) and ``Y = RSQRT_EVEN[i]``. For both
   square-root cases ``k = p >> 1``.
3. Newton step. ``t = M * Y``. For 1/x, ``E = (2^32 + 67 * 2^8 - t) >> 12``.
   For 1/sqrt(x), ``E = (3 * 2^30 + 28 * 2^8 - (t >> 12) * Y) >> 12``.
   Then ``R = Y * E``, which is the refined estimate with its binary point
   at bit 31 in both cases.
4. Renormalize. If bit 30 of R is set, ``mant = R[30:7]`` and
   ``exp = -k - 1``. Otherwise ``mant = R[29:6]`` and ``exp = -k - 2``.

The operand is cut to 20 bits, so the first two multipliers are 20 x 12.
For every normalized operand of both functions E lies within 2^19 +- 2077
(checked over all 2^19 operand mantissas), so the RTL keeps only
``E - 2^19`` as 13 bits signed and forms ``R = Y 2^19 + Y (E - 2^19)``, which
makes the last multiplier 12 x 13. The 24-bit mantissa keeps its width at the ports, and its low bits
carry less than full precision. The solver uses bits 23 to 7 and
``coherence_gain`` bits 23 to 8.

x = 0 returns ``mant = 0xFFFFFF`` and ``exp = 127``. The solver sends it for a
sum at or below zero, and that bin falls back. The value is defined so that
the model and the RTL agree.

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
about half of that error to centre it. We checked that R never reaches 2^31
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
only for cycles in which the solver asks. RECIP_LATENCY is 8, so a request
granted in cycle g has its result in cycle g + 8:

========  ==============================================================
stage     work
========  ==============================================================
1         port select and leading-one search in the grant cycle, then the
          normalizing shift
2         seed lookup, operand cut
3         ``M`` times each 6-bit half of ``Y``
4         sum of the halves (``t``)
5         for 1/sqrt(x), ``t >> 12`` times each half of ``Y``, for 1/x
          ``t`` passed on
6         subtraction from the base, which also adds the halves
7         ``E - 2^19`` times each half of ``Y``
8         ``Y 2^19`` plus both halves (``R``)
========  ==============================================================

Each multiply is split on the seed's two 6-bit halves and its halves are
added in the stage after, because a whole 20 x 12 product with its add does
not fit one period at the slow corner. The unit has no input register, so
both requesters must drive ``*_req``, ``*_op`` and ``*_x`` from registers
(the solver through its request queue multiplexer). The renormalizing
multiplexer sits after the last register.
Both ports see the same ``*_mant`` and ``*_exp`` wires, and only ``*_rvalid``
tells them apart.

Accuracy
~~~~~~~~

The model's test runs every 24-bit operand of both functions.

=========  ==========================  =============================
function   worst relative error        good bits
=========  ==========================  =============================
1/x        9.73e-6                     16.6
1/sqrt(x)  6.90e-6                     17.1
=========  ==========================  =============================

Operand bits below the 20 that reach the Newton step are dropped, which adds
at most 2^-19 for 1/x. The stated limits for any 32-bit x are 1.0e-5 and
7.0e-6. With a 24-bit operand the figures were 7.99e-6 and 3.47e-6, and the
solver's accuracy figures below did not change when the operand was cut.

Verification
------------

The model (``model/solver.py`` and ``model/recip.py``) is the reference for
every bit. Its own tests compare it with floating-point arithmetic:

==========================================  ==================  ===========
check                                       limit               result
==========================================  ==================  ===========
1/x, every 24-bit operand                   1.0e-5 relative     9.73e-6
1/sqrt(x), every 24-bit operand             7.0e-6 relative     6.90e-6
E - 2^19, every operand mantissa            13 bits signed      -2077, 2052
w^H d on 600 well-conditioned ear cases     within 1e-3 of 1    3.0e-4
weights against float MVDR, same cases      1 LSB of Q3.13      0.77 LSB
indefinite R (R00 = R11 = M, R01 = M + jM)  falls back          passes
all-zero R without absolute load            falls back          passes
floor above d^H A^-1 d                      falls back          passes
R_n at shift 15 that lost its last pivot    as at shift 12      passes
near-singular R whose p_3 leaves 48 bits    falls back          passes
interferer 10% off d, exact w_3 = -6.31     falls back          passes
==========================================  ==================  ===========

A well-conditioned case is a random full-rank covariance between -100 and
+3 dBFS whose loaded matrix has a condition number below 1000, with
steering elements up to 1.5 in magnitude. Ears whose exact weights reach
the Q3.13 limit are left out of the comparison. No accuracy is given for a
loaded matrix of larger condition number, where the error grows with it.
Rank-one noise at LOAD_REL_SHIFT 10 to 14, for example, leaves the weights
tens of LSB from the exact MVDR weights.

The last three checks fail on the model without the shift limit and the range
and weight tests. At shift 15 its w^H d was 16 away from 1, and the other two
bins did not fall back.

The unit test (``tests/unit/solver/run.sh``) simulates ``weight_solver``
with ``recip_unit`` for one and two lanes, in Verilator and in Icarus, and
compares every weight write with the model. Its vectors come from
``tests/unit/solver/make_vectors.py`` and are written under the build
folder. Ten frames cover:

- two full-rate burst frames with different settings
- a frame with ``cfg_steer_valid`` low, which must write nothing
- a frame cut after 100 bins, whose sweep must end by itself
- a frame spread at 224 cycles per bin, followed by a frame that starts
  while that sweep is still running
- a frame cut after 60 bins, whose sweep must end when the next frame
  (spread at 200 cycles per bin) starts
- a frame spread at 229 cycles per bin whose last update comes 3 cycles
  after the next frame start
- a frame spread at 200 cycles per bin and cut after 120 bins, whose last
  update comes 20 cycles after the next frame start
- random, rank-one, indefinite, all-zero, full-scale, dead-microphone and
  random-mantissa bins, from frame 7 on an interferer near the left look
  direction in every sixteenth bin, and three near-singular bins in the last
  frame, 103 of the 1816 written bins falling back (29 on the weight test
  alone and 3 on the range test alone)

The memory responders grant after random waits, and a coherence requester
sends 4096 reciprocals from the model through the shared unit. The test
fails on a wrong or missing weight write, a misplaced ``fallback`` pulse, a
reciprocal result off its latency or value, any cycle in which the solver
waits for the reciprocal unit, a tick of the gated clock after a cycle with
no bin in progress, or a bin over 192 cycles. All four runs pass. With a
deliberate change to the model's weight rounding all four report
mismatches, and with the clock gate's enable tied high the gating check
fails. The RTL from before the frame tags fails the test in both late-update
frames. With the spread frame its sweep stops at bin 255 and the solver stays
busy. With the spread frame made on time, the cut frame's last bin is never
written and every later write is one bin off.

Size
----

We measure each module alone with Yosys and the kit's slow Liberty
(``synth -flatten``, ``abc -D 8510``, one tie cell per constant). The
multipliers are mapped without Booth recoding there, as in the earlier
figures. ``recip_unit`` is given alone and with both ``op`` inputs tied to 0,
as in ``palmchat_core``, where flattening removes the square-root path.

=====================================  ==========  =========
module                                 4 mult.     2 mult.
                                       24 bits     18 bits
=====================================  ==========  =========
``weight_solver``, one lane            43,675      19,894
``recip_unit`` alone                   6,092       5,227
``recip_unit``, ``op`` tied to 0       4,082       3,501
sum as instantiated                    47,757      23,395
=====================================  ==========  =========

In the one-lane solver the lane takes about 8,500 cells (4,200 of them in the
two multipliers), the register file and control about 7,200 (2,940 flops)
and the scaling stage about 4,400. The sum is above the 15,000 cells planned
for the solver and the reciprocal unit together.

Known limits
------------

- Timing at the unit level (quick placement of the unit alone, slow corner,
  8.51 ns, no scan and no chip wires) must reach +1.0 ns to leave room for
  the chip. The second timing round moved every wide add to carry chains of
  at most 25 bits, registered the decode of the operand picks and of the
  scaling steps, gated the sequencer's term registers and split the
  multiplies of ``recip_unit``:

  ==================  ===============  ===============  ===========
  unit                worst slack      worst slack      cells
                      before           after            (after)
  ==================  ===============  ===============  ===========
  ``weight_solver``   -3.25 ns         0.00 ns          21,346
  ``recip_unit``      -1.26 ns         +1.06 ns         5,055
  ==================  ===============  ===============  ===========

  Before the round the cell counts were 19,740 and 4,748. Every
  register-to-register path of ``weight_solver`` now has at least +1.05 ns.
  Its worst figure of 0.00 ns is the time borrowed at the latches of the
  clock-gate stand-ins that the quick run uses, and the gating checks
  themselves have at least +3.52 ns. The quick placement moves single paths
  by up to 0.5 ns from run to run. The paths nearest the limit are:

  =================================================  ===========
  path                                               slack (ns)
  =================================================  ===========
  register file pick to the lane operand registers   +1.05
  ``recip_unit`` multiply halves (stage 3)           +1.06
  lane combine stage, low half                       +1.08
  scaling, low half of a loaded diagonal             +1.13
  lane Booth partial stage                           +1.14
  =================================================  ===========

  No lane stage was added in the round. A trial with a separate select stage
  in front of the operand registers cost nine cycles of the bin at one lane.

- The solver and reciprocal unit take about 23,400 cells as instantiated,
  against a plan of 15,000. The remaining steps we see are Booth-coded
  multipliers in the RTL, a scaling stage that hands A to the lane through
  its shifter instead of a matrix bank, and a serial load of the diagonal.

- The end of a cut frame's sweep relies on ``covariance_update`` giving its
  last pulses within 255 cycles of the cut (it needs fewer than 32).
- The frame tags of the solver, of ``coherence_gain`` and of
  ``covariance_update`` are copies that must leave reset together. All three
  are on the core reset.
- The result range check (the guard bits) is not reached alone by any unit
  test vector, because every overflow found so far shows first in a term.
- A bin of a positive-definite R_n at a register shift of 13 to 15 is solved
  with more load than the host asked for.
- The floor test cannot act below 1 on a positive definite matrix, so with
  the suggested floor it only guards against numerical breakdown.
- Not yet simulated: a third frame start while a frame is queued, a frame
  start in the same cycle as the end of a sweep, ``test_mode`` high, and a
  reset in the middle of a bin.
- The size figures above predate the range flags, the guard bits and the
  frame tag. A quick synthesis of the lane alone went from 8,500 to 8,535
  cells. In the unit timing run (one lane, Kogge-Stone adder mapping) the
  one-lane ``weight_solver`` has 19,758 cells with the Booth lane, against
  21,396 with the array multipliers before it. The table above has not been
  measured again.
