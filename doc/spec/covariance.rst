Covariance update and coherence gain
====================================

Every bin of a frame updates two 4x4 Hermitian covariances, the noisy
covariance R_y and the noise covariance R_n. They are stored in block
floating point, one exponent per bin and matrix. When both are written, the
coherence unit reads R_y of the bin again, computes the squared coherence of
mics 0 and 2 and writes the bin's postfilter gain and noise gate.

=========================  =========================================================
module                     function
=========================  =========================================================
``covariance_update``      x x^H of the bin, update of R_y every bin and of R_n where
                           the bin's noise gate is open
``covariance_lane``        two copies, each updates one element per cycle
``covariance_exponent``    common exponent of one update, one copy per memory
``covariance_arbiter``     one memory of four ``sram_512x64`` and its arbiter, used
                           twice (R_y and R_n)
``coherence_gain``         Gamma^2, gain and gate, through the reciprocal unit
``coherence_reduce``       the shift that keeps the top bits of a value
=========================  =========================================================

Block floating point
--------------------

The stored format is given in "Unit interfaces", sections "Number formats"
and "Memory word layouts": sixteen 30-bit signed mantissas ``m_i`` and a
5-bit exponent ``e``, with the value ``m * 2^(e - 58)``. Below, values are
counted in units of 2^-30, the LSB of a product of two Q1.15 samples. An
element is then ``m * 2^(e - 28)``.

A full-scale bin (every sample -1 - 1j) has diagonal elements of 2^31 units,
which is ``m = 2^28`` at ``e = 31``. A bin at -70 dBFS has diagonal elements
of about 100 units and settles at ``e`` of 6 to 8, with about 28 significant
bits. A plain 32-bit fixed-point covariance would have had no fraction bits
there.

What a reader of the memory can rely on:

- every mantissa lies in -2^29 to 2^29 - 1, and the diagonal is never
  negative
- the block is not always normalized. The largest diagonal mantissa is at
  least ``min(2^26, 2^(28 - s))`` unless ``e = 0``, where ``s`` is the shift
  of the last update. After a steep rise of the input level it is near the
  lower end until the next update of the bin.

The solver must therefore find the leading one of the block itself.

Update
------

The recursion is ``R <- R + a (x x^H - R)`` with ``a = 2^-s``. R_y uses
``s = cfg_alpha_y_shift`` in every bin. R_n uses ``s = cfg_alpha_n_shift`` and
is updated only when the gate bit that the apply path read for this bin is
open. ``s = 0`` replaces R by x x^H.

Algorithm
~~~~~~~~~

The steps are exact integer operations. ``>>`` is a floor shift, and
``L(v)`` is the bit length of v (``L(0) = 0``).

1. Products. ``p_i`` are the sixteen elements of x x^H in layout order:
   ``p_ii = re_i^2 + im_i^2``, ``Re p_ij = re_i re_j + im_i im_j`` and
   ``Im p_ij = im_i re_j - re_i im_j``. They are exact 33-bit values.
2. Product exponent. ``e_p = max(L(max(p_00, p_11, p_22, p_33)) - 1, 0)``.
   It is the least exponent at which every ``p_i * 2^(28 - e_p)`` is below
   2^29 in magnitude, because no element of a rank-one matrix exceeds its
   largest diagonal element.
3. Stored scale. ``D`` is the OR of the four stored diagonal mantissas,
   which are never negative. With ``h = 28 - L(D)`` the scaled
   exponent is ``e_n = min(max(e - h, 0), 31)``. It puts the largest diagonal
   mantissa just below 2^28, so that the off-diagonal elements keep one bit
   of room.
4. Common exponent. ``E = max(e_n, e_p)``, or ``E = e_p`` when ``s = 0``.
5. Alignment. ``r_i = m_i * 2^(e - E)`` and ``q_i = p_i * 2^(28 - E)``. A
   negative power is a floor shift. ``r_i = 0`` when ``s = 0``.
6. Step. ``d_i = q_i - r_i`` and ``t_i = d_i * 2^-s`` rounded away from zero,
   that is ``d_i >> s``, plus one when ``d_i`` is positive and a nonzero bit
   was shifted out.
7. Result. The new mantissas are ``r_i + t_i`` and the new exponent is
   ``E``.

The result fits without saturation. ``|q_i|`` is below 2^29 by step 2. The
diagonal ``r_ii`` is below 2^28 by step 3 (at ``e = 31`` it can reach 2^28,
the full-scale value). An off-diagonal element exceeds its diagonal only by
the rounding error of the recursion, which is far below 2^28, so every
``r_i`` fits. The step never overshoots, so ``r_i + t_i`` lies between
``r_i`` and ``q_i``. The model checks both ranges on every call.

The exponent follows a rising level in the same update (``E >= e_p``) and a
falling level one update later, when step 3 scales the stored block up
before the step. Because the step is rounded away from zero it never stalls:
a constant input is reached exactly and a silent bin decays to exactly zero
at ``e = 0``.

Accuracy
~~~~~~~~

Each update adds less than 3 LSBs of error at the exponent E: one from the
step and one from each alignment. The error decays by ``1 - a`` per update,
so in a steady state it stays below ``3 * 2^s`` LSBs, and the largest
diagonal mantissa is at least 2^26. The specified bound is therefore an
error below ``2^(s - 24)`` of the largest diagonal element, against the same
recursion in exact arithmetic on the same samples.

The model tests run this comparison (correlated noise through a fixed 4x4
mixing matrix, each element's error divided by the largest diagonal element):

==============================  =====  ===================  ==========
case                            s      worst error          bound
==============================  =====  ===================  ==========
-70 dBFS, 192 updates           4      2.5e-8               9.5e-7
-70 dBFS, 3,072 updates         8      3.4e-7               1.5e-5
-70 dBFS, 20,000 updates        12     4.1e-6               2.4e-4
0 dBFS, then -90 dBFS           4      3.9e-8 (e 30 to 1)   9.5e-7
==============================  =====  ===================  ==========

Schedule
~~~~~~~~

The update is a fixed schedule counted from ``x_valid`` (cycle 0). Bins are
at least 16 cycles apart ("Unit interfaces", "Frame and bin events"), so up
to three bins are in flight, and each shared resource below is used by one
bin at a time.

=======  ==========================================================================
cycle    action
=======  ==========================================================================
0        x_vector, bin, both shifts and the gate are taken
1-16     element i of x x^H has its operands and Booth digits registered at 1+i,
         in layout order
2-17     element i in carry-save form at 2+i
4-19     element i enters the product line at 4+i
7        product exponent from the four diagonal elements
8, 13    R_y even and odd word read
11       R_y even word in the read register, leading one of its diagonal
12       common exponent of R_y
12-19    lanes take R_y pair k (elements 2k and 2k+1) at 12+k
22, 23   R_y even and odd word written
16, 21   R_n even and odd word read (gate open only)
19       R_n even word in the read register, leading one of its diagonal
20       common exponent of R_n
20-27    lanes take R_n pair k at 20+k
30, 31   R_n even and odd word written (gate open only)
32       ``upd_done`` with ``upd_bin``
=======  ==========================================================================

One multiplier tree forms an element per cycle (a diagonal element is
``re^2 + im^2``, an off-diagonal element two products and their sum or
difference). Both products of the element go into one carry-save tree of
seventeen rows: eight radix-4 Booth rows each and one row that holds the +1
of the two top rows. The second product of an imaginary part is
subtracted by flipping the sign of each of its digits. The tree has six
levels of carry-save adders, and the element leaves it as a sum and a
carry word of 33 bits. The carry-propagating add is the next stage, so the
element enters the product line in the same cycle as before the split.

Each product is used twice, by R_y and eight cycles later by R_n, so the
elements pass through a line of 17 registers of 33 bits that
shifts every cycle. In cycle c, element i of the bin is in stage
``20 + i - c``, and the lanes take element 2k from stage ``8 + k`` for R_y
and from stage ``k`` for R_n. Stage 0 exists only because element 0 of the
next bin enters the line in cycle 19 at the highest bin rate, one cycle
before R_n needs element 0 of this bin.

A lane has four stages: operands, alignment, step and sum. The operand
stage registers the old mantissa and the product selected for the pair, so
the wide selects and the shifters fall in different cycles. Both lanes take
their old mantissas straight from the memory's read register, which holds
the even word in cycles 11 to 15 and the odd word from cycle 16 (R_y). No
copy of the stored block is kept. The common exponent is needed only by the
alignment stage in cycle 13, so the exponent logic registers the leading one
of the stored diagonal in cycle 11 and forms the exponent in cycle 12.

The step stage does not subtract before it shifts. With ``n`` and ``o`` the
aligned new and old values, ``(n - o) >> s`` is ``(n >> s) - (o >> s)``,
less one when the low ``s`` bits of ``n`` are below those of ``o``. The
stage registers both shifted values, that borrow and the rounding bit. The
sum stage adds the old value, the two shifted values and the two single
bits through two carry-save levels and one add.

The results enter a line of seven 60-bit registers (one pair each, stages 1
to 7) that also shifts every cycle. Pair k of R_y enters stage 7 at the end
of cycle 15+k. In cycle 22 the line holds pairs 0 to 3 of R_y in stages 1 to
4, and in cycle 23 pairs 4 to 7 in stages 4 to 7, so both words are written
from it in consecutive cycles. R_n follows eight cycles later.

The memory accesses cannot move later. The next bin's R_y read can come in
cycle 24 (bins 16 cycles apart), so the writes must be done by cycle 23,
and the last product (element 15) enters the line only in cycle 19. That
leaves four lane stages for pair 7, which is why the lane has no more.

The gate is taken from the last ``gate_valid``. When its ``gate_bin`` is not
the ``x_bin`` of the update, the gate counts as closed and R_n is left
alone.

Sharing a memory with the readers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's rule was that the update's read-modify-write of a bin is never
split, so the group was held from the first read to the last write. With
two lanes the read-modify-write of one memory spans 16 cycles (8 to 23), as
long as the bin period, and a reader would never be served at the highest
bin rate. We therefore depart from that rule. A reader may now be granted
between the update's reads and writes of a bin, under these rules:

- The update writes the two words of a bin in consecutive cycles, and a
  reader's pair read uses two consecutive cycles (already the arbiter's rule).
- A reader reads a bin only after that bin's ``upd_done``. The solver and the
  coherence unit already wait for it.
- No reader data lands in the read register while the lanes take words from
  it (cycles 11 to 19 for R_y, 19 to 27 for R_n), and no reader access meets
  an update access on the macros.

The update enforces the last rule through ``hold``, which is high in every
cycle in which the arbiter must not start a reader or init access. A reader
granted in cycle g uses the macros in g and g+1 and its data lands in g+3
and g+4. ``hold`` therefore covers the cycle before and the cycle of each
update access, and every grant whose data would land in the lanes' window.

======  ==============================  =======================
memory  update accesses                 ``hold`` high in cycles
======  ==============================  =======================
R_y     8, 13 (read), 22, 23 (write)    7 to 16, 21 to 23
R_n     16, 21 (read), 30, 31 (write)   15 to 24, 29 to 31
======  ==============================  =======================

No reader sees a bin's old and new words mixed:

- The port serves one access per cycle. A reader pair takes two consecutive
  cycles and the update's writes of a bin take two consecutive cycles, so the
  pair lies wholly before or wholly after the writes and sees one version.
- A reader that reads bin k does so after ``upd_done`` of bin k, which comes
  after both writes of bin k. While the update works on bin k+1 (or k+2) it
  reads and writes only words ``2k+2`` and up, so a reader pair of bin k that
  falls between those accesses returns the new words of bin k.
- The update's own two reads of a bin are five cycles apart, and reader
  accesses can fall between them. Outside initialization only the update
  writes a covariance bin, so both reads return the same version. ``hold``
  keeps reader data out of the read register until the lanes are done.
- The coherence unit reads a single word, which cannot be torn.

At the highest bin rate the windows of consecutive bins leave reader grants
possible in cycles 1 to 4 (R_y) and 9 to 12 (R_n) of every 16, counted from
``x_valid``, so a reader waits up to 12 cycles there. The longest wait comes
with bins 17 cycles apart. The hold around one bin's writes then runs
straight into the hold around the next bin's reads (R_n: cycles 29 to 31 of
bin k, then 15 to 24 of bin k+1, which are 32 to 41 of bin k), leaving 13
held cycles in a row. At 18 cycles and above the longest run is 10 cycles.
A reader therefore waits at most 13 cycles for a grant, and the solver's
pair read completes at most 17 cycles after its request (13 of wait, then
data in g+3 and g+4). The solver's 192-cycle bin budget covers this wait.

At that rate the coherence unit gets exactly one read slot per bin. A read
that misses its slot costs 16 cycles, which the unit cannot recover until
bins arrive more slowly than one per 16 cycles. The rx port's own rate (one
bin per 18.8 cycles on average) gives that margin.

Ports
~~~~~

``covariance_update`` has the inputs named in "Unit interfaces" and these
ports to the two memories (``ry_*`` for R_y, ``rn_*`` for R_n, identical):

==========  =====  =========  =================================================
port        width  direction  meaning
==========  =====  =========  =================================================
hold        1      out        no reader or init access may start in this
                              cycle (see the table above)
en          1      out        access in this cycle, never outside hold
we          1      out        the access is a write
addr        9      out        word address (2k or 2k+1)
wdata       256    out        write data, layout of "Memory word layouts"
rdata       256    in         the macros' read register (``upd_rdata``)
==========  =====  =========  =================================================

``busy`` is high from the cycle after ``x_valid`` to ``upd_done``.
``test_mode`` is not used.

Frame tag
~~~~~~~~~

The update keeps a frame tag, 0 after reset, that flips in the cycle after
each ``frame_start``. The tag is taken with the bin at ``x_valid`` and leaves
with it as ``upd_frame`` beside ``upd_done``. ``upd_done`` comes 32 cycles
after ``x_valid``, and a frame spread over the hop can end less than 32 cycles
before the next frame starts, so the last updates of a frame can follow the
next ``frame_start``. The tag tells the solver and ``coherence_gain`` which
frame they belong to. Accepted frame starts are at least 58,000 cycles apart,
so one bit is enough.

Memory arbiter
--------------

``covariance_arbiter`` holds the four macros of one memory. Macro ``m``
carries bits ``64m+63:64m`` of every row.

============  ======================================================================
requester     rule
============  ======================================================================
update        ``upd_en`` goes to the macros without a grant. While ``upd_hold`` is
              high no other request is granted. The arbiter is unchanged by the
              shorter schedule, which only moves ``upd_hold``.
reader        ``rd_req``, ``rd_bin``, ``rd_pair`` with the timing of "Unit
              interfaces", "Memory access protocol". Granted when the group is
              not held and no odd word of an earlier pair is due.
init          ``init_req``, ``init_addr``, ``init_wdata``, write only. Granted when
              the group is not held and no reader requests.
============  ======================================================================

A reader pair granted in the last cycle before the hold sends its odd word
in the first cycle of the hold, which is why the update waits one cycle.
``rd_rdata`` and ``upd_rdata`` are the same bus. No request is granted while
``rst_n`` is low or in the first cycle after it rises. The BIST bundle
(``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren`` 4 bits,
``bist_addr`` 36 bits, ``bist_din``, ``bist_bm``, ``bist_rdata`` 256 bits)
goes to the macros' wrappers unchanged, macro ``m`` at bit ``m``, bits
``9m+8:9m`` and bits ``64m+63:64m``.

Coherence gain
--------------

The squared coherence of mics 0 and 2 is
``Gamma^2 = |R02|^2 / (R00 R22)``, from R_y after its update. It is clamped
to 1 and is zero when R00 or R22 is not positive. It is kept in Q1.15
(0x8000 is 1).

Algorithm
~~~~~~~~~

1. Read word 2k of R_y and take mantissas 0 (R00), 2 (R22), 6 and 7 (Re and
   Im R02). The exponent cancels.
2. If R00 or R22 is not positive, Gamma^2 is 0.
3. Keep 16 bits. ``a = R00 >> p``, ``b = R22 >> q``, ``c = |Re R02| >> t``
   and ``d = |Im R02| >> t``, each shift the least that leaves a value below
   2^16 (t is common to c and d).
4. ``n = c^2 + d^2`` and ``den = a b``, which is nonzero. ``n' = n >> w``,
   again the least shift that leaves 16 bits.
5. ``(mant, exp) = recip(den, 0)`` on the reciprocal unit.
6. ``G = n' (mant >> 8) 2^(w + 2t + exp - p - q)``, a floor shift when the
   power is negative, and at most 0x8000.

The gain and the gate follow from G:

- gain (Q1.14) = ``max(cfg_gain_min, G >> 1)``
- ``gate_open = 1`` when ``G < cfg_gate_threshold``

The gain word ``{gate_open, gain}`` is written to word k of the gain memory.

The mapping is the coherence itself with a floor. It gives unity gain to a
coherent source and ``cfg_gain_min`` to diffuse noise, and needs no
multiplier beyond the one that forms G. We chose it over
``g_min + (1 - g_min) Gamma^2``, which costs a second multiply and two more
cycles per bin in a unit that must finish a bin in 16 cycles on average.

Against the exact ratio, G is within ``2 + G * 2^-12`` LSBs (model test over
2,000 random blocks). The reciprocal's own error is about 2^-17.

Sequence
~~~~~~~~

Completed bins wait in a queue of 4. The read of the next bin goes out as
soon as the current one has left the read buffer, so up to 6 bins can be in
the unit. The shift amounts that cut the buffer to 16 bits are registered
one cycle after the buffer is loaded, and the bin can be taken from the
cycle after that.

The 16x16 multiplier is a carry-save tree of sixteen rows (six levels) with
its add in the next stage, so a product comes two cycles after its
operands. The add stage also takes the numerator register through one more
carry-save level. That register is cleared when a bin is taken and after the
ratio is loaded, so it adds ``d^2`` to ``c^2`` and nothing to the other
products. One operand pair is loaded per cycle: ``a b`` at take, then
``c c`` and ``d d``, and the ratio once the reciprocal is back.

==========  ==============================================================
cycle       action
==========  ==============================================================
0           bin taken from the read buffer, ``a b`` to the multiplier
1, 2        ``c c``, ``d d`` to the multiplier
2           ``a b`` in the denominator register
3           ``coh_req`` until ``coh_gnt`` (cycle g), numerator ``c^2``
4           numerator ``c^2 + d^2``
5, 6        shift of the numerator to 16 bits, then the cut value
g+L         ``coh_rvalid``, mantissa and exponent held
g+L+1       ratio to the multiplier, unless the last gain word still waits
g+L+2       next bin can be taken
g+L+3       ratio
g+L+4       shift and clamp to Q1.15, gain word ready
g+L+5       ``g_req`` until ``g_gnt``
==========  ==============================================================

A bin whose R00 or R22 is not positive skips the reciprocal. It goes from
cycle 3 straight to the ratio step and writes Gamma^2 = 0.

The gain word has its own register, and ``g_gnt`` only clears the request,
so the next bin goes ahead while the word waits. The ratio of the next bin
is held back until the word has been written, which leaves the gain grant
about seven cycles at L = 8 before it costs time.

L is ``RECIP_LATENCY`` and must be at least 3, so that the cut numerator is
ready for the ratio. A bin takes 5 + L cycles plus the wait for
``coh_gnt``, 13 cycles at L = 8, so the unit keeps the 16-cycle bin rate
while that wait stays below 3 cycles per bin on average. Every cycle added
to the reciprocal latency takes one cycle from that margin. The queue
absorbs short runs of longer waits. A bin that finds the queue full loses
its gain update, and the unit bench fails on that event.

Configuration
-------------

==========================  =====  ==============================================
value                       bits   meaning
==========================  =====  ==============================================
``cfg_alpha_y_shift``       4      s of R_y, a = 2^-s (0 replaces R_y by x x^H)
``cfg_alpha_n_shift``       4      s of R_n
``cfg_gain_min``            15     gain floor, Q1.14 (0x4000 turns the
                                   postfilter off)
``cfg_gate_threshold``      16     Gamma^2 in Q1.15 below which the gate opens.
                                   0 closes every gate, above 0x8000 every gate
                                   is open
==========================  =====  ==============================================

The update takes both shifts with the bin at ``x_valid``. ``coherence_gain``
keeps a frame tag of its own, flipped at every ``frame_start`` as in the
update, and in the cycle after each ``frame_start`` it stores
``cfg_gain_min`` and ``cfg_gate_threshold`` under the new tag. Each bin
carries its ``upd_frame`` through the unit and is mapped with the pair
stored under that tag, so the last bins of a frame keep their own settings
after the next frame start.

Size and timing
---------------

Cell counts and slack come from a timing run of each module alone: Yosys
``synth -flatten`` with the flow's Kogge-Stone adder map, ``dfflibmap`` and
``abc -D 8510`` on the kit's slow Liberty, a placement of the module alone,
``repair_design``, and setup at 8.51 ns with 0.25 ns of uncertainty and 5%
derates. The run counts neither the chip's long wires nor scan, so each
module is held to a worst slack of +1.0 ns there. The flow's own runs
replace these figures.

======================  ============  ======  ==========  ==========  ===========
module                  version       cells   flip-flops  area um2    worst slack
======================  ============  ======  ==========  ==========  ===========
``covariance_update``   one stage     9,929   1,702       174,000     -2.15 ns
                        per multiply
``covariance_update``   carry-save    9,723   1,860       179,000     +1.36 ns
                        tree
``coherence_gain``      one stage     4,406   341         59,100      -0.95 ns
                        per multiply
``coherence_gain``      carry-save    5,064   517         72,500      +1.14 ns
                        tree
======================  ============  ======  ==========  ==========  ===========

The paths that failed, and what cut them:

- The 16x16 multiplies (-2.15 ns in the update, -0.95 ns in the coherence
  unit). Yosys maps ``*`` to an array of adders, which ABC turns into carry
  chains about 30 gates deep. The update now forms both products of an
  element as Booth rows in one carry-save tree, with the digits encoded in
  the operand stage. The coherence unit uses a plain carry-save tree. In
  both, the carry-propagating add is the next stage.
- Wide adds. ABC maps every stage for area up to its 8.51 ns target, and a
  33-bit add came out as a ripple chain of about 7.5 ns once placed, however
  it was written. The adds into the product line, of the lane sum and of the
  coherence product are therefore split at bit 16 or 17, with the upper
  half formed for both carries. No carry chain in these stages is longer
  than 17 bits.
- The 16-to-1 select on the product line ahead of the lane shifter (+0.54 ns
  before). It has its own stage now, with the select of the old mantissa.
- The common exponent from the read register (-0.53 ns). The leading one of
  the stored diagonal is registered first.
- The lane's subtract ahead of its step shift (+0.04 ns), which the split
  form of the step removes.
- In the coherence unit, the leading-one detection and shift from the read
  buffer to the operands (+0.69 ns). The amounts are registered one cycle
  after the buffer is loaded, and the numerator's cut is registered in two
  steps.

The gain grant and the reciprocal result no longer steer wide selects. In
the first placement of the chip the coherence unit's worst path ran from the
apply path's gain request through ``g_gnt`` to the operand select (-3.24 ns).
``g_gnt`` now clears one flip-flop, and ``coh_rvalid`` only loads the held
mantissa and exponent.

The update keeps its memory schedule, ``upd_done`` 32 cycles after
``x_valid`` and its hold windows, so neither the arbiter nor a reader sees
a change. The coherence unit keeps 13 cycles per bin at L = 8. The larger
flip-flop count of the coherence unit is mostly the carry-save registers,
the denominator, which no longer shares the product register, and the held
reciprocal result.

Verification
------------

The model tests cover a bin at -70 dBFS for three shifts, a constant input,
a level falling from full scale to -90 dBFS, silence after a loud input, a
dead microphone, extreme samples with every shift, random level jumps with
every shift, packing, and Gamma^2 against the exact ratio.

The unit bench drives ``covariance_update``, two ``covariance_arbiter``
instances with the kit's SRAM models, ``coherence_gain`` and ``recip_unit``
with four frames from the model. Frame 0 comes at the highest bin rate and
the others with random gaps of 16 to 20 cycles. Frame 2 is cut after 200
bins. The shifts per frame are (4, 6), (0, 15), (2, 1) and (15, 3) for R_y
and R_n. Bins 0 to 63 carry the cases above and the rest are random levels
from -95 to 0 dBFS. The gate of each bin comes from the gain memory that the
unit wrote in the frame before, and four bins get a ``gate_valid`` that
names the next bin instead. The solver port of the reciprocal unit asks in
one cycle of eight, and the gain grant comes in every other cycle.

The bench compares every R_y, R_n and gain write with the model, bit for
bit. It reads R_n pairs through the reader port and checks them against the
last data written at the grant, which catches a torn pair. Before the first
frame it writes and reads one word of every macro through the BIST bundle.
It fails on an update access outside its hold or beside a reader or init
access, on reader data that lands in the read register 3 to 11 cycles after
an update's even read (the lanes' window), on a full coherence queue, and on
any activity while ``rst_n`` is low. Each frame after the first starts 3
cycles after the last ``x_valid`` of the frame before, so the last updates of
every frame follow the next ``frame_start``. The bench checks ``upd_frame``
of every update against the tag at its bin's ``x_valid`` and fails when fewer
updates than frames came after a new start.

==========  ========================================================================
run         content
==========  ========================================================================
plain       four frames, solver pair reads at random moments
reset       100 bins, ``rst_n`` low for 4 cycles inside the R_y hold of bin 99
            with init requests waiting across it, none granted in the first cycle
            after, then both memories cleared and frames 0 and 1 checked
recip_busy  four frames, the solver asks for a reciprocal in every other cycle
sweep       four frames, the solver's pair request rises ``k mod 16`` cycles after
            the x_valid of every second bin, so it meets every offset against
            the update's accesses; from frame 1 the coherence read of every
            sixteenth bin is held back to a point that moves by 7 cycles
==========  ========================================================================

=================================  ==============  ==============  ==============  ==============
figure                             plain           reset           recip_busy      sweep
=================================  ==============  ==============  ==============  ==============
writes checked (R_y, R_n, gain)    1936, 676, 968  1024, 552, 512  1936, 676, 968  1936, 676, 968
solver pair reads checked          121             76              121             480
solver request offsets (of 16)     16              16              16              16
worst reader wait for a grant      12 cycles       12 cycles       12 cycles       12 cycles
updates after a new frame start    8               4               8               8
worst upd_done to gain write       33 cycles       33 cycles       35 cycles       47 cycles
largest queue occupancy            1               1               1               2
=================================  ==============  ==============  ==============  ==============

The sweep run fails when fewer than 16 request offsets were met. The bench
failed as it should on an update that sends the tag of the frame in
progress at ``upd_done`` instead of the bin's own. It also failed on an R_n
hold that covers only the update's own access cycles (reader data in the
lanes' window, then R_n writes that differ from the model), and on a sweep
that covers only 8 offsets. Earlier it failed as
it should on a model with a changed gain rounding, on RTL with the step
rounding removed, on an arbiter that grants during reset, on swapped BIST
data slices, on an update that ignores ``gate_bin``, and with a gain grant
starved to one cycle in 16. On the carry-save datapath it failed as it
should with the sign flip of the imaginary digits removed (R_y and R_n
writes differ), with the borrow of the lane step held at zero (R_n writes
differ) and with the numerator left uncleared after the ratio load (gain
writes differ). The starved gain grant has not been run again since the
gain word got its own register.

Not covered yet: the gain arbiter is a random grant, and ``test_mode`` has
no function here. The coherence reads of R_y met 13 of the 16 request
offsets in the sweep, because the unit cannot be held back at the highest
bin rate (see "Sharing a memory with the readers"). The R_y and R_n hold
patterns come from the same schedule eight cycles apart, and the R_n
pattern is swept in full.
