Stream path
===========

The stream path carries each bin from the west pads to the east pads. Words
enter ``rx_port`` on ``rx_clk``, cross into the core domain through an
8-word FIFO, and are counted into frames and bins by ``frame_input``.
``apply_path`` reads the bin's weights and gain when its first word arrives,
forms y_L = w_L^H x and y_R = w_R^H x as the words come in, scales both by
the gain and hands the result to ``tx_port``, which sends four words per bin
beside a forwarded half-rate clock. ``weight_arbiter`` and ``gain_arbiter``
share the weight and gain memories between the apply reads and the writers.

Number formats, memory word layouts, the memory access protocol and the frame
and bin events are those of *Unit interfaces*. This section adds what the
stream units do with them.

rx_port
-------

rx_port has an rx side on ``clk_rx`` and a core side on ``clk``. The rx side
writes ``{lost, rx_frame, rx_data}`` into the FIFO on every rising edge of
``rx_clk`` that has ``rx_valid``. There is no back-pressure. The core side
shows the oldest word on ``fifo_word`` with ``fifo_valid``, and moves on when
``fifo_read`` is high in the same cycle. ``fifo_valid`` is low in the cycle
after a read and in the first cycle after a hold, so a word is shown at most
every other cycle.

The pointers are 4-bit Gray counters, and each bit crosses through its own
``sync_cell``. The FIFO memory is 8 flip-flop words in the rx domain. The core
side reads it through a multiplexer into a head register on every clock edge,
and ``fifo_word`` comes from that register, so no rx-domain path reaches
``frame_input``. The register follows the read pointer one cycle late, which
is why ``fifo_valid`` is held low in the cycle after the pointer moves.

The head register takes a new word at the same ``clk_core`` edge as the second
stage of the write pointer's synchronizer, and ``fifo_valid`` comes from that
stage. A word whose pointer reaches the first stage just in time for edge E is
therefore captured into the head register at E + T, one core period later. The
path from the FIFO storage to the head register has T plus the pointer path,
less the skew of the head register against the first stage, the skew of the
storage against the write pointer register, and the setup. The constraints
take the pointer path as zero and keep 2 ns of the 8.51 ns period for the two
skews (the core register skew at the slow corner was 0.93 ns on run
``closure_pass_4``, 1.22 ns on run ``port_mends`` and 1.24 ns on run
``antenna_diodes``, and the rx tree adds
its own). Storage to head is therefore
bounded at 6.5 ns with ``-ignore_clock_latency``, and the check itself counts
the setup. The multiplexer takes about 1.5 ns. The other paths from ``rx_clk``
into the core keep the 8.5 ns bound.

A word is dropped when the FIFO is full or when the rx side is held. The next
word written then carries ``lost = 1``. ``overflow`` pulses in the core
domain when a word with that rx-side mark is read, so a run of drops gives one
pulse, one cycle after the first word behind it is read. A drop while the rx
side itself is in reset cannot be seen and is not counted. The frame in
progress is cut either way, because the core side marks the first word after
any hold (see below).

With the core side reading every other cycle the FIFO keeps up with 50 MHz
writes. A written word is seen by the core side within three core cycles and
read within four, and the read pointer reaches the rx side within three rx
cycles, so at most five words are in flight. Eight entries leave three spare.

Reset handshake
~~~~~~~~~~~~~~~

A reset of either side empties the whole FIFO, and both sides stay held until
both have left reset. Two signals cross each way:

- ``*_request`` is set by the side's own reset (``rst_rx_n`` on the rx side,
  ``rst_n`` or ``rx_soft_reset_core`` on the core side). It is cleared once
  the side is out of reset and sees the other side held with its pointer at
  zero.
- ``*_held`` is high while the side holds its own pointer at zero. A side
  holds while its own request is set or while it sees the other side's
  request.

Each side reads the other's pointer only after the other has held it at zero
for several cycles, so a pointer that jumps back to zero is never read half
changed. No word is replayed, because both pointers restart from zero, and no
word is created, because a held side neither writes nor reads. While the core
side is held it sets a mark that it ORs into the ``lost`` bit of the next word
read, so ``frame_input`` cuts a frame that a reset of the rx side interrupted.

No reset needs a minimum length beyond one rising edge of its own clock
(``rx_soft_reset_core`` must be high at one rising edge of ``clk``), since the
requests hold the FIFO until the handshake is done. The FIFO reopens a few
cycles of each clock after the later release.

============================  =====  =====  ===============================
port                          dir    width  notes
============================  =====  =====  ===============================
clk_rx, rst_rx_n              in     1      rx domain, reset asynchronous
rx_frame, rx_valid, rx_data   in     1, 16  from the west pads
clk, rst_n                    in     1      core domain
rx_soft_reset_core            in     1      rx soft reset in the core domain
fifo_valid                    out    1      a word is at the head
fifo_word                     out    18     ``{lost, frame, data}``
fifo_read                     in     1      take the head word
overflow                      out    1      pulse, see above
============================  =====  =====  ===============================

frame_input
-----------

frame_input reads a FIFO word whenever one is shown, at most once every two
cycles, and its outputs follow the read by one cycle. Its outputs are those
of *Unit interfaces, Frame and bin events*, plus the error pulses and
``locked`` below. ``word_data``, ``x_vector`` and the other data outputs hold
their value until the next word is accepted.

A counter of cycles since the last accepted frame start (saturating at
131,071, and at that value after reset) serves every timing rule. A frame is
in progress from its accepted start until bin 255 is complete or it is cut.
The bin limit below is kept as a count of the cycles left before the current
bin is late, so the late check is the sign bit of one register.

Frame rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - case
     - outcome
     - pulse
   * - rx_frame with no frame in progress
     - a new start, judged as in the next two rows
     -
   * - new start 58,000 cycles or more after the last accepted start
     - accepted, ``frame_start`` with word 0 of bin 0
     -
   * - new start sooner
     - discarded with its words until the next rx_frame
     - ``err_early``
   * - rx_frame while a frame is in progress
     - the frame is cut, then the rx_frame is judged as a new start
     - ``err_cut``
   * - word with ``lost`` while a frame is in progress
     - the frame is cut, and the word is judged only if it has rx_frame
     - ``err_lost``, with ``err_cut`` too if the word has rx_frame
   * - bin k not complete 230 (k + 1) + 2,000 cycles after the start
     - the frame is cut in the first cycle past the limit, with no read in that cycle
     - ``err_late``
   * - word without rx_frame after bin 255
     - discarded
     - ``err_long``
   * - word without rx_frame after a cut, an early start or a reset
     - discarded
     -
   * - ``accept_enable`` low
     - a frame in progress is cut, and words are discarded until the next rx_frame with ``accept_enable`` high
     -

The limits follow from the hop of 58,750 cycles. 58,000 leaves room for the
oscillators' tolerance and the synchronizer's jitter, and still exceeds the
49,152 cycles of a solver sweep. The bin limit is met by a burst frame (bin k
complete about 19 (k + 1) cycles after the start) and by a frame spread
evenly over the hop (about 229 (k + 1)), and it keeps the solver's sweep ahead
of the next frame's apply reads and covariance updates.

A cut frame keeps its completed bins. ``frame_end`` and ``frame_cut`` pulse
together at the cut. When an rx_frame both cuts a frame and is accepted, its
``frame_start`` comes one cycle after the cut's ``frame_end``, and the next
read waits one more cycle, so words stay at least two cycles apart.

``locked`` rises when a frame completes all 256 bins. It falls at any error
pulse, while ``accept_enable`` is low, at reset, and when 117,500 cycles have
passed since the last accepted start.

=================  =====  ======  ===========================================
port               dir    width   notes
=================  =====  ======  ===========================================
clk, rst_n         in     1
accept_enable      in     1       low from MBIST acceptance until memory_init
                                  has finished
fifo_valid         in     1       from rx_port
fifo_word          in     18
fifo_read          out    1       never high in reset or in the first cycle
                                  after it
word, x, frame     out            ``word_*``, ``x_*`` and ``frame_*`` of *Unit
                                  interfaces, Frame and bin events*
err_early          out    1       pulse
err_cut            out    1       pulse
err_lost           out    1       pulse
err_late           out    1       pulse
err_long           out    1       pulse, one per discarded word
locked             out    1
=================  =====  ======  ===========================================

apply_path
----------

Arithmetic
~~~~~~~~~~

For each ear, y = w^H x, so each word adds two products. A real part word
x_re adds w_re x_re to Re y and subtracts w_im x_re from Im y. An imaginary
part word x_im adds w_im x_im to Re y and w_re x_im to Im y. Sums are exact,
and rounding happens twice, both half up as *Unit interfaces* defines it.

==================  =========  ==============================================
value               format     notes
==================  =========  ==============================================
x                   Q1.15      16 bits
w                   Q3.13      16 bits
x w                 Q4.28      32 bits, sum of four byte by byte products
accumulator         Q7.28      35 bits, starts at 2^12 (half an LSB of y)
y                   Q3.15      18 bits, accumulator bits 30:13, saturated
g                   Q1.14      15 bits unsigned, 16-bit signed operand
g y                 Q4.29      33 bits, sum of four partial products
g y truncated       Q4.16      bits 32:13, 20 bits, registered
z                   Q1.15      (bits 19:1) + bit 0, saturated to 16 bits
==================  =========  ==============================================

The datapath computes these values in a different order, with the same
result bit for bit:

- The Im term of a real word is added as the ones' complement of w_im x_re,
  which is one LSB short. The Im accumulator therefore starts at 2^12 + 4,
  which makes up for the four real words of a bin.
- Each accumulator is kept as an 18-bit low half, a 17-bit high half and the
  carry out of the low half, which is added into the high half with the ear's
  next word. The value is (high + carry) 2^18 + low.
- After the last word the carry is added to y as 2^5 inside the gain
  multiply. The saturation check of y looks at bits 34:30 of the value and
  needs the carry only when bits 29:18 of the stored sum are all ones.
- A saturated y gives z from two registers that hold the rounded and
  saturated g y for y = 2^17 - 1 and y = -2^17. They follow the gain latched
  at word 7 within three cycles.

The accumulator cannot overflow: eight products of at most 2^30 and the
starting 2^12 stay below 2^34. y saturates at plus or minus 4, which changes
z only when the gain is below 0.25 and a part of y is beyond 4 at once. Real and
imaginary parts saturate separately.

Memory reads
~~~~~~~~~~~~

Word 0 of bin k raises ``ap_req`` (a pair read of both weight memories) and
``gr_req`` (one gain read) in the cycle it arrives, held until granted. The
weight grant comes in the same cycle or one later, and word 2k (w0, w1)
returns three cycles after the grant. The gain word returns three cycles
after its grant. Its gate bit leaves on ``gate_valid``, ``gate_bin`` and
``gate_open`` one cycle later, for every bin whose word 0 was accepted, even
if the frame is cut before the bin completes.

The words therefore pass a 5-cycle delay line before the multipliers, which is
exactly the latest arrival of word 2k. Word 2k+1 (w2, w3) is not needed before
word 4, which comes eight cycles after word 0.

Pipeline
~~~~~~~~

Two multipliers serve both ears in turn, left in the first cycle of a word
and right in the second, which the two-cycle word spacing allows. Two more
multipliers apply the gain, again left then right. Each multiply takes two
stages: four partial products in the first and their sum in the second. For
an imaginary part word the weight operands of the two multipliers are
swapped, so that multiplier a always feeds Re y and multiplier b always feeds
Im y. Counted from the cycle ``t`` in which frame_input shows word 7:

=========  ===================================================================
cycle      step
=========  ===================================================================
t          word 7 enters the delay line, the bin's gain is latched
t+5        left operands are selected and registered
t+6        left weight partial products; right operands registered
t+7        left product sums, Im term inverted for a real word; right
           partial products
t+8        left accumulate; right product sums
t+9        left y range check and gain partial products; right accumulate
t+10       left gain product sums; right range check and gain partial
           products
t+11       left z round and saturate; right gain product sums
t+12       ``out_valid`` with ``out_left`` and ``out_bin``; right z round
           and saturate
t+13       ``out_right``
=========  ===================================================================

The two accumulators of each part (Re and Im) rotate, so that the adder
always takes the ear whose word is next. The one in front is loaded with the
start value one cycle before a bin's word 0 reaches the adder, and again as
the left product of that word is added, ready for the right one. This does
not depend on the previous bin having finished, since a cut bin can leave a
partial sum behind. The x operand is held twice, one copy per multiplier,
and the gain three times (latched, and one copy per multiplier), so that no
register drives more than one multiplier.

The weight registers are reloaded while the previous bin is still in the
pipeline. Word 2k+1 of the next bin can land in the edge that loads the last
right-ear operand of this bin, which still reads the old value. This holds
only for a delay of exactly five cycles.

tx_port
-------

``tx_clk`` is a register that copies a core-clock phase register on every
falling edge of ``clk``, so it runs at half the core rate and rises half a
core period before every launch edge. The launch edges are the rising edges
that follow a rise of ``tx_clk``, and ``tx_data``, ``tx_valid`` and
``tx_frame`` change only there. A word launched at edge L is stable until
L + 2T and is sampled by the rise of ``tx_clk`` at L + 1.5T (T = 8.510 ns).
With pad delays of 4.1 to 4.3 ns this leaves about 4.6 ns of setup against
the 8 ns output budget and about 4 ns of hold. The constraints must time these
outputs against the ``tx_clk`` rise 1.5 core periods after the launch, which
is a multicycle relation and needs its written reason there.

Note that the launch edge follows a rise of ``tx_clk``, not a fall. A launch
half a period after a fall would meet the next rise only half a period later,
which misses the 8 ns budget.

Each bin is sent as z_L re, z_L im, z_R re, z_R im on four ``tx_clk`` cycles
with ``tx_valid``. ``tx_frame`` is high with the first word of bin 0. Between
bins ``tx_valid`` is low and ``tx_data`` keeps its last value. When
``out_valid`` meets a launch edge, word 0 is sent directly from apply_path.
Otherwise the bin waits one cycle in a one-bin buffer. ``out_right`` comes one
cycle after ``out_valid`` and is taken into the buffer then, which is at least
three cycles before word 2 leaves. Bins come at least 16 cycles apart and
leave in at most 9, so one bin of buffering is enough. In test mode the chip
top replaces ``tx_data[3:0]`` with the scan outputs.

The ``tx_clk`` register has no reset. A reset released on the rising edge
would leave its falling-edge flop half a period for recovery. It copies the
phase register, which is cleared by the reset, so ``tx_clk`` is low from the
first falling edge of ``clk`` in reset and rises half a period before the
first launch edge after the reset, as in normal operation.

Weight and gain arbiters
------------------------

Both arbiters grant in the cycle of the request, in this order:

===============  ==========================================  =================
arbiter          requesters, highest first                   operation
===============  ==========================================  =================
weight_arbiter   ``ap_req``, ``w_req``, ``init_req``         apply: pair read of both
                                                             memories; solver: pair write
                                                             of both memories; init: one
                                                             word of each memory
gain_arbiter     ``gr_req``, ``g_req``, ``init_req``         one word each
===============  ==========================================  =================

A pair takes two cycles, word 2k then 2k+1, and nothing is granted in its
second cycle. The solver's data is taken at the grant and its upper half is
held for the second cycle. An apply read therefore waits at most one cycle and
always sees both words and both ears from the same solve. A gain read never
waits. Read data follows *Unit interfaces, Memory access protocol* (three and
four cycles after the grant). The BIST ports of the wrappers are passed
through.

Neither arbiter grants in reset or in the first cycle after it. A reset in the
middle of a solver pair leaves word 2k written and word 2k+1 old, which is
harmless because memory_init rewrites every weight and gain after a core
reset.

Resets
------

============================  ===================  ===================  ==========================
reset                         rx side of rx_port   core side of         frame_input, apply_path,
                                                   rx_port              tx_port, arbiters
============================  ===================  ===================  ==========================
rst_n                         reset                reset                reset
core soft reset               held, FIFO emptied   reset                reset
rx soft reset                 reset                held, FIFO emptied   running, next word lost
============================  ===================  ===================  ==========================

After a reset frame_input discards words until the next rx_frame, and
``tx_clk`` is low from the first falling edge of ``clk`` in the reset until
the reset ends. The memories keep their contents.

Apply latency
-------------

The bound is 200 ns from the bin's last word at the west pads to its first
word at the east pads. We count from the ``rx_clk`` edge that samples the last
word. Each cycle of ``clk`` is 8.51 ns, and every step below is its worst
case.

=============================================================  ======  =======
step                                                           cycles  ns
=============================================================  ======  =======
rx pad, rx clock tree, write pointer updated                           3.5
first core edge after the pointer change                       1       8.5
synchronizer first stage resolving late                        1       8.5
synchronizer second stage                                      1       8.5
read into frame_input                                          1       8.5
read waits behind a read one cycle earlier                     1       8.5
apply_path, word 7 to ``out_valid``                            12      102.1
wait for a launch edge                                         2       17.0
core clock tree and clock to output                                    1.5
tx pad at 10 pF                                                        4.3
total                                                          19      171.0
=============================================================  ======  =======

The margin is 29.0 ns. Counted instead from the moment the last word is first
driven on the pads, up to 18 ns more apply (2 ns after one ``rx_clk`` edge
to the next), and the worst case is 189.0 ns. Pipeline stages that placement
may need on the way east come out of this margin, at 8.5 ns each, so at most
one such stage fits in the stricter count.

The core edges in the table (19 cycles, 161.7 ns) are what the unit test
bounds. It measures 127.7 to 144.7 ns from the sampling edge to the launch
edge, and exactly 12 cycles from word 7 to ``out_valid`` for every bin.

Unit tests
----------

``tests/unit/stream/run.sh`` runs the model's own tests, then these benches,
and fails if any step fails or cannot run:

==================  ==========================================================
bench               checks
==================  ==========================================================
tb_frame_input      every output of frame_input, cycle by cycle, against
                    ``model/frames.py``, on a stimulus that meets every frame
                    rule and both sides of the early and late limits, with a
                    reset and an ``accept_enable`` gap
tb_stream           rx pins to tx pins with both arbiters, 512 bins bit for bit
                    against ``model/apply.py``, gate events, tx phase, the
                    latency bound, and solver and coherence rewrites that make
                    apply reads wait
tb_rx_port          600 resets of each kind at random points of the transfers,
                    stalls that fill the FIFO, and no replayed, created or
                    unmarked lost word
tb_arbiters         random contention and resets, shadow memory, one-cycle
                    apply wait, pair integrity, grant timing after reset
==================  ==========================================================

The benches use a model of ``sync_cell`` that takes an input changed less
than 1 ns before the edge one cycle late at random, and models of the memory
wrappers that follow the protocol timing. tb_stream runs a second time with
the real wrappers, the kit's functional SRAM models and the real
``sync_cell``.
