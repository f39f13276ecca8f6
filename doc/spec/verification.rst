Verification
============

The chip is verified at its pads by one self-checking testbench,
``palmchat_bf_tb``, written from this specification and the host interface
document. It drives the west port, the register ring and the TAP as a host
would, and compares every word at the east pads with a bit-exact chip model
built from the unit models. The bench never looks inside the design, so the
same runs serve the RTL and every netlist.

Testbench
---------

The bench runs on Verilator (``--binary --timing``). Each run is chosen by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
stops every run with ``BENCH FAIL`` after a fixed simulated time, so a run
that hangs on a design fault still ends.

==================  ===========================================================
module              function
==================  ===========================================================
palmchat_bf_tb      clocks, the chip as ``dut``, run sequences, figures
rx_host             plays a stimulus file onto the west pads
tx_sink             takes the east pads on each ``tx_clk`` rise and compares
                    them with the expected words, measures apply latency and
                    output level
ring_host           27-slot read and write transactions on ``ring_clk``
tap_host            TAP state moves, IR and DR scans on TCK
palmchat_tb_pkg     register map, shared pad times, fault switches
==================  ===========================================================

Clocks. ``clk_core`` takes its period from ``+period_ns`` (8.510 ns by
default), ``rx_clk`` runs at 20 ns and ``ring_clk`` at 100 ns. The three
start at unrelated phases. ``+rx_ppm=N`` makes the host clock N ppm fast, and
the errors run changes it while it runs.

Pad timing. The host drives the west pads 5 ns after a rising ``rx_clk``
edge, inside the 2 to 9 ns input window, and keeps each hop at 25,000
``rx_clk`` cycles of its own clock. Ring data is driven on the falling edge
of ``ring_clk`` and ``ring_do`` is read on the falling edge inside its slot.
TMS and TDI change on the falling edge of TCK and TDO is taken on the rising
edge. The east pads are taken on each rising edge of ``tx_clk``.

Launch phase. In every run ``tx_sink`` checks that ``tx_frame``,
``tx_valid`` and ``tx_data`` change only at a rising edge of ``clk_core`` at
which ``tx_clk`` is high, having risen at the falling edge just before, and
that ``tx_clk`` changes only at falling edges of ``clk_core``. This check is
the evidence for the two-cycle setup path from ``clk_core`` to ``tx_clk`` in
the functional constraints, which holds only for words launched on that
phase. A violation fails the run, each run prints how many changes it
checked, and a change made by the asynchronous assertion of rst_n or of the
core soft reset is counted apart when it leaves ``tx_valid`` and
``tx_frame`` low.

Reference model
---------------

``model/palmchat_bf.py`` holds the state that outlives a frame (both
covariances, both weight memories, the gain memory and the steering vectors)
and runs the unit models on it frame by frame. It applies these rules:

- Frame h is filtered with the weights and gains in memory at its start, so
  frame h+1 sees the sweep over frame h's R_n and the gains computed from R_y
  through frame h.
- R_n of frame h is updated only in bins whose gate bit, read with the gain,
  is open. That bit was written after frame h-1.
- A cut frame updates, computes gains for and solves only its completed bins.
  The next frame starts at bin 0.
- The solver writes nothing while the steering-valid mark in use is clear.
- rst_n, a core soft reset and MBIST leave the memory_init contents: zero
  covariances, w_L = e0, w_R = e2 and gain words 0xC000. The configuration is
  the one written for the frame.

The model gives the tx words in order, each with its ``tx_frame`` bit, and
its state after every frame.

Vectors
-------

``model/cases.py`` writes the vectors of every run into
``tests/cases/bench/RUN/``. All files are hex text for ``$readmemh`` and start
with a comment that names the generator.

========================  =====================================================
file                      contents
========================  =====================================================
stimulus.hex              one entry per west-port word: idle ``rx_clk`` cycles
                          before the word (bits 31:18), start without waiting
                          for the hop (bit 17), ``rx_frame`` (bit 16) and
                          ``rx_data``
expected.hex              one entry per east-port word: ``tx_frame`` (bit 16)
                          and ``tx_data``
expected_alternative.hex  the second allowed outcome, where a run has one, in
                          the layout of expected.hex
segments.hex              per frame: first stimulus entry, entry count, first
                          expected word, word count (16 bits each); an entry of
                          all ones ends the list
config.hex                per frame: enable, steer_valid and the seven
                          configuration registers in register order
fallbacks.hex             per frame: the model's fallback count after its sweep
steering.hex              the 512 rows of 96 bits of the steering memory, where
                          the run loads it over the ring (the workload run
                          writes every word, the control and levels runs only
                          the words that differ from zero)
steering_replacement.hex  the vectors that the steering run loads while the
                          mark is clear, in the layout of steering.hex
========================  =====================================================

A segment may point at entries that an earlier segment played, which keeps
the files small.

The input is diffuse babble: four talkers with speech-like spectra between
100 Hz and 4 kHz, each given the diffuse-field coherence
sinc(2 f d / c) between the four mics. The mics of a cup are 12 mm apart and
the cups 160 mm. Bin k is taken at k times 31.25 Hz. Full scale means that
one sample part in a thousand clips. The steering vectors are those of a far
source in free field, straight ahead for the workload and at 30 degrees for
the control run. Runs that need the solver but not a particular source take
the steering memory as a passing MBIST run leaves it (all zero, so
d_L = e0 and d_R = e2) and skip the 3,075 ring transactions of a load. The
control run loads its vectors into bins 0 to 39 only (483 transactions,
1.35 ms), which still spans the two frames sent during the load.

Where the solver runs, the bench writes the solver's suggested settings
(LOAD_ABS 43, LOAD_REL_SHIFT 10, DHRD_FLOOR 0x0800). Where every gate must be
open, GATE_THRESHOLD is 0xFFFF.

Runs
----

=============  ================================================================
run            sequence and checks
=============  ================================================================
workload       rst_n, the frontal steering load over the ring, the mark set,
               then four burst frames of full-scale babble, one per hop, with
               every gate open. Every word is checked, ERRORS stays 0 and
               FRAME_COUNT is 4. Prints the figures below.
pacing         steering cleared by MBIST, then burst frames and frames spread
               over the hop (12 ``rx_clk`` cycles a word) in turn, two of
               each, then two frames that fill the hop and a burst frame,
               every word checked
levels         full scale, -40 dBFS, -90 dBFS, silence, a dead mic 1, and two
               frames at -70 dBFS, solver on, with bin 200 saturating (see
               below). Every word is checked, no ear's energy in a frame
               exceeds twice that of its reference mic plus 512, and
               FALLBACK_COUNT equals the model's.
errors         a frame a burst after another (ERRORS.frame_early), a short
               frame of 100 bins (frame_late), a long frame with two extra
               bins (frame_long), ``rx_frame`` in the middle of bin 50
               (frame_cut and frame_early), bin 120 late (frame_late), a frame
               saturating in apply, then frames at the nominal hop with the
               host clock 100 ppm fast and slow (no error). Every word is
               checked.
truncation     frames cut by their deadline after 1, 100 and 255 bins between
               whole frames, a frame cut after bin 254 by a frame start at
               the early limit, and a frame cut after two bins while it waits
               for the sweep before it, solver on. Every word and
               FALLBACK_COUNT are checked, and ERRORS after each cut.
resets         each reset alone in bin 100 of a frame (rst_n at its minimum of
               200 ns, the core soft reset, the rx soft reset at five phases),
               both soft resets together, Test-Logic-Reset in a frame, and
               rst_n at four random points of ring, TAP and rx traffic. Each
               is followed by a clean frame checked against the model and by
               a first access on the ring or TAP. The core soft reset must
               refuse a core access, keep CONTROL and flag the words it drops
               (ERRORS.rx_overflow).
control        reset value of every register, read back of every RW register
               at its width, unlisted addresses, a transaction cut at slot 20,
               IDCODE, BYPASS and an unused instruction, then, after an MBIST
               run, frames before and during a steering load (pass-through)
               and after the mark is set (solved weights), and the ready pin
mbist          a request during memory_init after rst_n (refused), a passing
               run (busy and not refused) with a second request during it
               (refused), a frame started during the memory_init after it
               (dropped), the first frame after it, a request while enabled
               and one while the solver sweeps (both refused), a run with a
               stuck bit in the gain macro (fail map bit 10 only), a run with
               a stuck bit in each 512x64 macro (fail map bits 0 to 9 only),
               Test-Logic-Reset after it (no new run), and the first frame
               after the failed runs
slots          steering cleared by MBIST, a burst frame, then frames at 5, 6
               and 12 ``rx_clk`` cycles a word, every word checked. At 5 and 6
               cycles a word the bins come every 94 and 113 ``clk_core``
               cycles, faster than the solver's bin, so the solver falls
               behind and its weight writes drift across the apply reads by
               the difference in every bin.
settings       steering cleared by MBIST, then four frames of diffuse noise at
               -12 dBFS with a flat spectrum, solver on, twice from rst_n.
               GAIN_MIN (0x0100 to 0x7FFF) and GATE_THRESHOLD (0xFFFF to
               0x0000) are written a third of a hop into frame 1, so frame 2
               starts with them. Frame 1 is a burst in the first pass and
               fills the hop in the second, ending 12 ``rx_clk`` cycles before
               frame 2. Every word is checked, and the two passes must give the
               same 4,096 words.
ring_reset     ring transactions framed around the release of rst_n (released
               30 ns after a ``ring_clk`` rise): a write to an unlisted
               address, a read of ID and a write of ALPHA_N_SHIFT with slot 0
               at the second rise are ignored whole with ``ring_do`` low, a
               read of ID with slot 0 at the fifth rise returns 0xBF01, and a
               read and a write with slot 0 at the fourth rise are taken,
               then a clean frame
steering       a steering replacement under frames that fill the hop: the mark
               is cleared in frame 1, STATUS is read back to back until
               steer_valid and solver_busy are both 0 (within a hop of the
               clearing write), new vectors are loaded into bins 0 to 15 and
               the mark is set in frame 3. Every word is checked, so the new
               vectors are used bit for bit from the sweep of frame 4.
=============  ================================================================

Host timing at the limits
~~~~~~~~~~~~~~~~~~~~~~~~~

Three cases place frames against the sweep of the frame before. Their
timing is set in ``rx_clk`` cycles, of which a hop has 25,000.

- Filling the hop (pacing). The 2,048 words are spread evenly over 24,988
  cycles (12 or 13 cycles a word), so the next frame starts 12 cycles
  (28 ``clk_core`` cycles) after the last word, before the update of bin 255
  has been written (32 cycles after ``x_valid``). That update must count
  for its own frame, and the next frame is queued behind the sweep.
- Cut at the early limit (truncation). Bins 0 to 254 are spread over 24,678
  cycles and the next ``rx_frame`` comes 12 cycles later, 24,690 cycles
  (58,026 ``clk_core`` cycles) after the start. It cuts the frame after bin
  254 (ERRORS.frame_cut) and is accepted. The late update of bin 254 must be
  solved in the cut frame's sweep, and the new frame's sweep must wait for
  its own updates. Bin 254 of the cut frame carries a loud fixed vector, so
  the weights that this update gives differ from the old ones by far more
  than rounding (bins above 4 kHz hold almost no babble).
- Cut while queued (truncation). A frame ends 24 cycles before the hop, so
  its sweep is still solving bin 255 when the next frame starts. That frame
  sends two bins at the full rate and is then cut by an early ``rx_frame``
  (ERRORS.frame_cut and frame_early), all before the sweep ahead of it ends.
  Its two bins must be solved, and its sweep must end, which the bench
  checks by polling STATUS.solver_busy at the end of the run.

Saturating weights
~~~~~~~~~~~~~~~~~~

Bin 200 of every levels frame carries 0.1 b s + n with b = [1, 1, 1, 1.1],
a random phase s and n of power 1e-6 per mic, and the steering memory holds
d = [1, 1, 1, 1] for both ears in that bin (six words written over the ring
after MBIST). R_n there is a multiple of 1e-2 b b^H plus a noise part that
tends to 1e-6 I over the frames. The relative load at the suggested shift
(trace / 1024, about 4e-5 at this scale) outweighs the noise part, so from
the first sweep on the exact weights are near [2.44, 2.44, 2.44, -6.31],
outside the +-4 of Q3.13. The bin must therefore fall back to pass-through
and count a fallback in every sweep. The generator checks both facts after
every frame, from the model's R_n and the model's weights, and stops when
either fails. The bench then compares every word and FALLBACK_COUNT with the
model. The bin lies above the 4 kHz band edge of the babble, so it replaces
a bin that carries almost no babble. The silent frame and the dead mic frame
are then not silent or dead in that one bin.

Resets
~~~~~~

Frames disturbed by a reset are checked up to bin 97, two bins before the
reset lands, because the bins still in the pipeline may or may not leave.
A ring write reaches slot 26 between 2.65 and 2.75 us after the bench starts
it. For rst_n, the core soft reset and both soft resets the bench starts it at
word 666, so the reset lands inside bin 100 and the model restarts from the
memory_init state.

The rx soft reset leaves the core running, so the next frame shows exactly
which bins the cut frame updated. The bench times the write so that slot 26
falls in the 100 ns before word 806 is sampled, and starts the frame 0 to 4
``rx_clk`` cycles late, which moves the reset over every ``rx_clk`` cycle of
one ``ring_clk`` period and over changing ``clk_core`` phases. Depending on
the synchronizers the frame keeps 99 or 100 bins. The clean frame after it
must match one of the two model outcomes (``expected_alternative.hex`` holds
the second), and every word must come from one of them. Each phase starts
from a core soft reset with no traffic, so the outcomes do not multiply.

Figures
-------

The workload run prints these lines:

==============================  ===============================================
line                            meaning
==============================  ===============================================
FIGURE solver_bin_cycles N      SOLVER_BIN_MAX read over the ring, at most 192
FIGURE solver_frame_cycles N    SOLVER_SWEEP_MAX, at most 49,152 (burst frames
                                only, since a spread frame's sweep follows its
                                updates over the hop)
FIGURE apply_latency_ns X       worst bin of the run, at most 200
FIGURE peak_start_ns X          first word of the last burst frame at the west
                                pads
FIGURE peak_end_ns X            ``rx_clk`` edge that takes its last word
==============================  ===============================================

Apply latency is counted from the ``rx_clk`` edge that takes a bin's last
word to the time the bin's first word appears at the east pads (the launch,
not the ``tx_clk`` edge that samples it). The bench fails the run when a
figure is over its limit. Power for the IR and current-density checks is
taken between ``peak_start_ns`` and ``peak_end_ns``.

Injected MBIST faults
---------------------

``tb/models/sram_fault_256x16.v`` and ``tb/models/sram_fault_512x64.v`` are
behavioural models of RM_IHPSG13_1P_256x16_c2_bm_bist and
RM_IHPSG13_1P_512x64_c2_bm_bist with the kit's pins. They follow the kit's
functional model (BIST pins selected by A_BIST_EN, bit mask, read during
write returns the new word, output held between reads) and add one stuck-at-1
cell, switched in ``palmchat_tb_pkg``:

================  ===================  ====================  ================
model             cell                 switch                fail_map
================  ===================  ====================  ================
256x16 (gain)     bit 9 of word 77     ``gain_macro_fault``  bit 10
512x64 (all ten)  bit 41 of word 300   ``fault_512x64``      bits 0 to 9
================  ===================  ====================  ================

Each switch is on only during its failing MBIST run. In the 512x64 model the
fault shows on plain reads only, and a read during a write returns the word
as written, as in the kit's model. A macro whose BIST reads had turned into
writes would therefore pass, and the run catches that. The memory_init pass
after the run writes the macros while the switch is still on, which the
fault does not disturb. The sign-off configuration names both files as the
models of their macros.

Review findings
---------------

=====  ==============================================================  =============
id     what the bench shows                                            run
=====  ==============================================================  =============
O1     burst and spread frames give the model's words bit for bit      workload,
                                                                       pacing
O2     no output word differs from one-solve weights while solver      slots
       writes drift across the apply reads
O3     -70 dBFS frames match the model, whose block floating point     levels
       keeps the small increments
O4     one burst frame per hop is accepted, and a frame a burst after  workload,
       the last is refused as early                                    errors
L1     the rx soft reset at five phases in bin 100 cuts the frame      resets
       and no old word reaches the next frame
L2     Test-Logic-Reset after an MBIST run starts no run, and the      mbist, resets
       first core access after a core soft reset is not refused
L3     MBIST refused during memory_init, during a run, while enabled   mbist
       and while the solver sweeps, accepted with the stream stopped
L4     falling level, silence and a dead mic stay at or below the      levels
       pass-through level, and the fallback count matches the model
L5     frames before and during a steering load are pass-through       control
R1     frames at the nominal hop with the host 100 ppm fast and slow   errors
       are accepted
R2     frames cut after 1, 100 and 255 bins, then whole frames         truncation
R3     MBIST refused while enabled, a frame started during             mbist
       memory_init is dropped
R4     a late bin cuts the frame, spread frames comply                 errors,
                                                                       pacing
R5     a core soft reset in mid-traffic refuses a core access, then    resets
       the first access after it goes through
C1-1   two frames that fill the hop, each followed 28 cycles after     pacing
       its last word by the next start, and the frame after them give
       the model's words
C1-2   a frame cut after bin 254 at the early limit, whose last        truncation
       update follows the next start, and the two frames after it
       give the model's words
C2-2   a bin whose exact weights leave Q3.13 gives pass-through        levels
       output and counts a fallback in every sweep
=====  ==============================================================  =============

B1 to B4 are timing, power and layout findings, which the bench does not
show. The bench gives B2 its power window. C1, C1-3, C2 and C2-1 are shown
by the unit and model tests that the design review names.

Results
-------

The last run of all twelve runs on the RTL passed, 59.3 s in all. Times are
seconds of wall clock on one thread from ``tests/bench.sh``, without the
build of about 90 s, on a machine that was also running the layout flow,
which moves them by up to a half. Sign-off's own bench check passed the same
runs with 46.0 s of simulation, over the 40 s that its note asks for, which
makes its gate-level and mutant checks slower.

=============  ======  =====  ==============================================
run            result  time   notes
=============  ======  =====  ==============================================
workload       pass    14.1   includes the 8.6 ms steering load, 5 fallbacks
pacing         pass    4.7    1 fallback
levels         pass    5.6    32 fallbacks, 8 of them in bin 200
errors         pass    5.6
truncation     pass    7.3    4 fallbacks
resets         pass    4.1    all five rx phases gave the 100-bin outcome
control        pass    2.1    includes MBIST and the 483-transaction load
mbist          pass    2.8
slots          pass    3.6    1 fallback
settings       pass    5.3    6 fallbacks
ring_reset     pass    0.3
steering       pass    3.8    the wait ended 4.5 us after the frame start
                              that followed the clearing write, 1 fallback
=============  ======  =====  ==============================================

===================  ============  ======
figure               value         limit
===================  ============  ======
solver_bin_cycles    178           192
solver_frame_cycles  44,183        49,152
apply_latency_ns     144.7         200
peak_start_ns        10,141,362.9
peak_end_ns          10,182,317.9
===================  ============  ======

The latency is taken at the pads of the RTL, so pad and clock tree delays of
the layout come on top.

Before the frame tag was added to the updates, we ran the same bench on the
earlier RTL with vectors from the earlier solver model. The pacing run
failed in the burst frame after the two frames that fill the hop (966 of
7,168 words, since the sweep had stopped), the truncation run failed in
bin 1 of the second frame after the cut at the early limit (4 words, whose
weights had been solved from the old frame's R_n), and the levels run
failed its level rule in four frames, where bin 200 carried saturated
weights. The generator itself stops on the
earlier solver model, because bin 200 does not fall back there.

Mutants
~~~~~~~

``signoff run signoff/palmchat_bf.toml --only mutants`` draws 30 mutants
over all modules and 20 in control logic. The figures below are from the
RTL with the frame tag.

===============  =================  ========  ======
draw             caught             bar       result
===============  =================  ========  ======
all modules      27 of 30 (90%)     85%       pass
control logic    14 of 20 (70%)     70%       pass
===============  =================  ========  ======

None of the nine survivors changes what the pads show for any input that
the specification allows:

- ``weight_solver.v``, ``result_slot``, ``index[0]`` stuck at 1. In the
  netlist that sign-off mutates, the function's local variable ``slot`` is
  one net with a driver for each of the 23 result slots. The mutant changes
  one of these drivers and another one sets the net, so the simulated design
  is unchanged. A slot computed without a local variable would make this
  mutant reachable.
- ``clock_gate.v``, clock inverted at the gate of result slot 14. The slot
  then loads on the falling edge, half a cycle early, from an entry that is
  stable since the rising edge. Its readers issue only after the entry's
  valid bit, which is set at the normal edge, and every reader of p_2 issues
  before the job that writes u_2 over it, so no read sees the difference.
- ``memory_init.v``, ``ry_addr[7]`` inverted. The walk then visits the 512
  R_y words in another order, each once, and ends after 512 grants as
  before. The contents and the end of the pass are the same.
- ``apply_path.v``, ``gain_pending`` stuck at 0. The gain arbiter grants an
  apply read in every cycle but the first after reset, and no word reaches
  the apply path until memory_init has finished, so a gain read is never
  left pending.
- ``coherence_gain.v``, ``g_gnt`` stuck at 0 in the take of the write
  state. That path takes the next bin in the write cycle, which needs the
  unit a whole bin behind. It finishes a bin 13 cycles after its R_y read,
  and bins reach the update at least 18 cycles apart at the rx port's rate.
  In an instrumented copy of the RTL the read buffer never waited more than
  one cycle in the workload, pacing, slots and errors runs.
- ``coherence_gain.v``, ``state == WRITE`` stuck at 1 in the same term.
  ``g_gnt`` answers ``g_req``, which is high only in the write state, so the
  term is redundant.
- ``solver_lane.v``, ``operand_first`` not reset. It is loaded in every
  cycle of the datapath clock outside a hold, and the accumulator uses it
  only beside ``operand_valid``, which is reset.
- ``solver_sweep.v``, ``next_grace`` cleared in every cycle of a sweep, and
  ``next_grace`` starting at 1. Both move only the end of the grace time of
  a frame cut while queued, by its wait in the queue (under 200 cycles) or by
  one cycle. Its last update comes within 32 cycles of the cut and is
  counted either way, and the next frame starts at least 58,000 cycles
  later, so only STATUS.solver_busy changes for that time, which a ring read
  can't place.

The control draw meets its bar with no margin, because every control
survivor is one of the cases above. The draw on the RTL before the frame
tag left three more survivors that tests could reach: a BIST write enable
inverted at one R_n macro, MBIST's refused bit set outside a request, and
the cut flag of a queued frame inverted. The 512x64 fault run, the check
that an accepted run is not refused, and the frame cut while queued now
catch them. We confirmed this with the same changes made by hand in copies
of the RTL, and the first of them is drawn again above and caught.

Running
-------

``tests/bench.sh`` builds the bench with the RTL, the kit's pad and SRAM
models (``FUNCTIONAL``) and the two fault models, and runs every run or those
named on its command line. Sign-off runs the same bench with these plusargs:

.. code-block:: text

   +test=workload  +test=pacing  +test=levels  +test=errors  +test=truncation
   +test=resets  +test=control  +test=mbist  +test=slots  +test=settings
   +test=ring_reset  +test=steering

``+seed=N`` moves the random rst_n points of the resets run. The vectors are
rewritten with ``python3 model/cases.py`` whenever a unit model changes.
``python3 model/cases.py --check`` writes nothing and fails when the committed
vectors differ from what the model now gives. ``tests/bench.sh`` runs that
check before it builds. The generator also runs the frame rules of the stream
model over the host timing of each run without resets, and fails when they
would accept or cut a frame differently from the chip model.

Not covered
-----------

- The weight-slot offsets are not seen at the pads. The slots run makes the
  solver's writes drift across the apply reads but can't show which offsets
  occurred. The stream unit test checks pair integrity at every offset.
- A core soft reset during a ring write, and the MBIST status transfer
  around a core soft reset, can't be placed from the pads with the needed
  precision. The control unit test covers them.
- In the resets run the first ring access after rst_n comes once the clean
  frame has been played, well after the ring leaves reset, and the first
  status poll after power-on, at the third ``ring_clk`` rise, is ignored by
  the ring. The ring_reset run places accesses at the earliest rises.
- MBIST with a steering write waiting is not reachable from the ring, since
  the ring waits for each steering write's acknowledge.
- The rx soft reset is stepped by whole ``rx_clk`` cycles. Its phase
  against ``clk_core`` is not chosen but drifts, since the two clocks are
  unrelated.
- The level rule (at most twice the reference mic's energy per frame and
  ear, plus 512) is our reading of "no output above the pass-through level".
  The model meets it on every level case.
- Every fallback of every run comes from the range and weight tests: in the
  levels run bin 200 in each sweep and eight more bins from the dead mic
  frame on, elsewhere a few babble bins. No case reaches the pivot test or
  the floor test, which the solver's own tests cover. The pads can't tell
  the tests apart anyway, since each gives pass-through weights and one
  count.
- The end of a cut frame's grace time shows only in STATUS.solver_busy,
  which a ring read can't place to the cycle (see Mutants).
- Scan shift and capture are not run by this bench.

Own sign-off scripts
--------------------

These scripts cover the targets that the sign-off command does not measure.
``scripts/own_checks.sh`` runs each of them. Every script prints its figure
and PASS or FAIL, and exits non-zero on a miss or on an input that it cannot
read.

Current density. ``scripts/current_density.py`` reads the current of every
segment, via and pin of each supply net that sign-off's ir check writes
(``ir/NET.current.csv``, in amperes, at the burst power). It scales each
current by 1.25 and compares it with 70% of the technology LEF's
``DCCURRENTDENSITY`` (mA per um of width for a metal, mA per cut for a via).
The widths and cut counts come from the routed database
(``scripts/supply_shapes.tcl``), because the file gives only the two end
nodes of a segment. The classes are each metal layer, each via layer and the
pad connections, and the worst item of each is printed. A segment that lies
on no supply shape of the grid runs inside a cell, which the target does not
cover, so it is printed as not judged. ``--self-test`` runs the small grids
in ``tests/cases/supply_grid/`` and must see the overloaded strap and via
fail.

IR and EM figures. ``scripts/ir_em.py`` reads sign-off's report, its power
and ir outputs and the current density above. It prints the burst window and
its power, the static drop of each supply net at 1x and at 1.25x (the drop is
linear in the current) with the place of the worst drop, and the current
density table, and draws the IR map that ``runs/`` keeps. It fails on a
drop over 2% at 1.25x, on a class over 70% and on a missing input.
``--self-test`` must see the ``over_limits`` case fail and ``within`` pass.

Clock tree. ``scripts/clock_report.sh`` extracts the final database as
sign-off does and runs ``scripts/clock_report.tcl`` in one OpenROAD session
per corner and mode (func and shift). It reads the slew at every pin of the
clock network (buffers, clock gates, muxes, register and macro clock pins),
the insertion delay and skew of each clock at its register clock pins, and
the lead of every macro's clock pin over its own wrapper registers. It fails
where a pin is over 150 ps at the typical corner, which is sign-off's limit
for register clock pins, applied here to the whole tree, or where a macro
leads by less than 0.8 ns at the slow corner or 0.35 ns at the fast one. The
case ``tests/cases/clock_report/long_clock_wire`` shows it fail.

Top layer. ``scripts/top_layer.py`` reads the routed nets of the final DEF
and fails if any signal is routed on TopMetal2. It stands in for sign-off's
routing check, which also counts the signal pads' own bond connections on
TopMetal2. ``--layer TopMetal1`` shows it fail on a layer that carries
signals.

Antennas on the GDS. ``scripts/antenna_gds.sh`` runs the kit's antenna
deck on the finished GDS, with the metal and gates inside the macros, in a
copy made at run time with three changes: a diode or a driver counts only
from the metal layer that joins it to the net, and every gate is judged
against the ratio without a protection diode (200). check_antennas reads a
macro's pins from its LEF only, and the kit's deck as it is counts a diode
or driver that only a higher metal joins, so neither shows such a net.
The deck marks a gate once for each metal at and above the first whose sum
passes 200, and its sum grows up the stack until a diode or driver joins.
``scripts/antenna_gds.py`` judges and lists every gate at the highest sum
among its markers, with the lowest metal that carries it. A ratio up to 220
stands and is listed, since the changed deck counts more strictly than the
rule; one above 220 fails, and so does a marker of any other antenna rule or
a report that lacks the deck's categories. The run on the chip takes over
half an hour. ``--self-test`` first writes three small layouts
(``tests/cases/antenna_cases.py``): an inverter whose input carries 300 um
of Metal2, which must fail; the same with a diode joined on Metal2, which
must pass; and an inverter whose input carries 125 um of Metal2 (207, which
would stand) and then 150 um of Metal3 (455), which must fail.

TopMetal2 spacing. ``scripts/topmetal2_space.sh`` counts the kit's
recommended rule TM2.bR on the finished GDS: 5 um of space beside a
TopMetal2 line wider than 5 um where the two run side by side for more than
50 um. The kit's deck writes the rule as a separation between TopMetal2 and
its own wide part, which finds nothing where the two lines do not overlap,
so ``scripts/topmetal2_space.drc`` counts it as a space check on TopMetal2
whose markers touch a wide part. It fails on any marker, and on a report
that lacks the rule or read no TopMetal2 shape. ``--self-test`` first runs
three layouts that ``tests/cases/topmetal2_spacing.py`` writes: 20 um lines
3 um apart over 100 um must fail, 5 um apart and 3 um apart over 40 um must
pass.

Apply latency. The bench's figure (144.7 ns for the RTL) counts from the
``rx_clk`` edge at the pads that takes a bin's last word to the launch of the
bin's first word at the east pads, with ideal clocks and no pad delays.
``scripts/apply_latency.tcl`` adds what the routed chip puts in front of and
behind those cycles. On the west side the word is taken when the later of its
data (input pad and wire) and the ``rx_clk`` edge (pad and clock tree) reaches
the capture register. On the east side the ``clk_core`` tree latency of the tx
register, its clock-to-output delay and the output pad into 10 pF come after
the launch edge. Both are read from OpenSTA in func mode at the slow corner
with the extracted SPEF, the pad library included, and summed with the bench
figure against the 200 ns bound. The crossing into ``clk_core`` is already
counted at its worst phase by the bench, so the west delay only moves which
``clk_core`` edge takes the word. Setting ``APPLY_LATENCY_BENCH`` to a log
that reads ``FIGURE apply_latency_ns 190`` shows the script fail.

Utilization. ``scripts/utilization.tcl`` adds the standard cells and the
macros of the floorplan database (``2_floorplan.odb``) and divides by the core
area, as the floorplan section does. The 53% target is defined there, on the
frozen netlist, and the script holds it within 3 points either way. It prints
the final database's figure beside it without judging it, and a table of the
cells and area that each stage adds by kind (logic, clock tree, repair and
hold buffers, antenna diodes, decap, fill). Fill and decap cells are not
counted in the utilization. ``UTILIZATION_FLOORPLAN`` names another database,
and ``tests/cases/utilization/overfull_floorplan.def`` shows the script fail.

MBIST power. ``signoff/palmchat_bf_mbist.toml`` is the main sign-off
configuration with the bench's mbist run as the power workload. With the
plusarg ``power_window`` that run prints the window figures for 20 us of the
first march group, where three 512x64 macros run together.
``scripts/mbist_power.sh`` runs sign-off's power check on that configuration
(final netlist, extracted parasitics, typical corner) and holds its
``power_mw`` below the ``power_mw`` of the main run over the burst. Both
figures are therefore measured the same way. ``--self-test`` first compares
a made-up pair with the march at 106 mW against 60 mW and must see it fail.

Scan shift. ``scripts/scan_shift.sh`` simulates the final netlist in Icarus
with the kit's cell, pad and SRAM models. It holds ``test_mode``, ``scan_en``
and ``rst_n`` high and shifts 160 bits per chain into ``rx_data[3:0]`` on a
25 MHz ``clk_core``, a walking one followed by a 16-bit LFSR sequence that
differs per chain. Every bit must come back unchanged on ``tx_data`` of the
same chain after exactly the chain's shift length, and an unknown bit counts
as a mismatch. The chains are traced in the final database
(``tests/scan/chains.tcl``) from each ``rx_data`` pad through the SCD and Q
pins, buffers included, to the scan-out mux. There must be exactly four, on
bits 0 to 3, and together they must hold every flop whose SCE is not tied. A
flop on the falling edge of ``clk_core`` takes its bit half a cycle after the
rising-edge flop before it, so the shift length is one cycle less than the
flop count for each such step (at present the ``tx_clk`` flop in chain 1). The kit's
specify blocks are stripped for Icarus and each flop output gets a 0.1 ns
delay, because with zero delay a flop behind a deeper clock tree would take
its neighbour's new bit. ``--self-test`` swaps the scan inputs of flop 100 of
chains 0 and 2 in a copy of the netlist and must see both chains fail.
