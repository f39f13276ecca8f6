Design review
=============

The plan was broken on purpose before any design work, by working concrete
cases through it. Every fault below was shown with a failing case, and the
plan was fixed before the RTL. A second reading of the plan against the
requirements added the cases R1 to R5. The last column names the test or run
that covers each fix. Test names are runs of the top-level testbench
(``+test=NAME``) unless they name a unit test or a flow run.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The sweep started at the frame start, so bin 0 of a burst frame was
       solved from the previous hop's R_n and the rest from the current one.
       With the frame spread, the split moved with the asynchronous rx_clk
       and no bit-exact model could predict the weights.
     - medium
     - The solver starts bin k only after the update has written bin k of
       the current frame, and a sweep starts at the later of the frame start
       and the end of the previous sweep.
     - ``workload`` (burst) and ``pacing`` (spread), compared word for word
       with the model
   * - O2
     - With apply reads taking priority, the solver wrote word 2k+1 of a bin
       after apply had read the new word 2k and the old word 2k+1, so the bin
       was filtered for a hop with half-new weights.
     - medium
     - Two-cycle slots on the weight memories that always finish once
       started, and w_L and w_R written in the same slot.
     - ``slots`` lets solver writes drift across the apply reads and checks
       every output word, and the stream unit test checks pair integrity at
       every offset of a slot (the offsets are not visible at the pads)
   * - O3
     - A fixed-point covariance word had no fraction bits, so with
       a_n = 2^-8 a noise bin below about -63 dBFS lost its increments and
       kept a covariance wrong by up to 100%.
     - medium
     - Block floating point per bin: sixteen 30-bit mantissas and a 5-bit
       exponent.
     - model test at -70 dBFS and the ``levels`` run
   * - O4
     - Frames streamed back to back start every 4,813 cycles against a
       49,152-cycle sweep, so the peak workload contradicted the once-per-hop
       sweep.
     - medium
     - The peak workload is one burst frame per hop, and a frame that starts
       less than a hop after the last is a frame error.
     - ``workload``, and two frames a burst apart in ``errors``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A one-sided rx soft reset set the write pointer to 0 with both
       pointers at 5. The core saw the FIFO not empty and read eleven old
       words into R_y and R_n, with no error.
     - high
     - The rx soft reset clears both pointers and holds both sides until both
       have left reset. rx_port drops and flags words while either side is in
       reset, and frame_input discards words until the next rx_frame.
     - ``resets``: the rx soft reset at five phases in bin 100, then a clean
       frame against the model, and the stream unit test's 600 random resets
       a seed across FIFO transfers
   * - L2
     - After an MBIST run both toggles were 1. Test-Logic-Reset cleared the
       TAP's request, the core saw a toggle and ran an unrequested MBIST. A
       core soft reset under a ring access repeated the access the same way.
     - high
     - Only rst_n clears a toggle pair. A side reset alone holds its toggle,
       and the ring refuses accesses during a core soft reset.
     - ``mbist`` and ``resets``: Test-Logic-Reset after an MBIST run starts
       none. The control unit test sweeps a core soft reset over 16 offsets
       around a transfer and Test-Logic-Reset over six points after an MBIST
       start, each with exactly one transfer
   * - L3
     - MBIST waited for a frame start to see the core disabled, and
       memory_init or a waiting steering write could reach a macro next to
       an A_BIST_EN edge.
     - medium
     - MBIST checks live idle status of the solver, update, memory_init and
       steering window. A disable takes effect at once with no frame in
       progress, and A_MEN and A_BIST_MEN are low for one cycle around every
       A_BIST_EN edge.
     - ``mbist``: refused during memory_init, during a run and while
       enabled, accepted with the stream stopped, and the memory unit test's
       assertion on the macro pins. MBIST with a steering write waiting is
       not reachable from the ring and is not tested
   * - L4
     - After loud noise stopped, rounding left the squared magnitude of R01 above R00 R11. Block
       scaling raised the residue to full range, a pivot came out negative
       and the normalization drove both ears to full scale.
     - high
     - An absolute diagonal load before scaling, pass-through weights and an
       event count on a non-positive pivot or a small d^H R^-1 d, and Gamma
       clamped to 1.
     - solver model tests (indefinite R, all-zero R) and the ``levels`` run
       (falling level, dead microphone, all-zero input)
   * - L5
     - After MBIST or power-up the steering macros held test patterns, and
       the solver overwrote the pass-through weights with weights for
       d = [1, 0, 0, 0] while the host reloaded them.
     - medium
     - A steering-valid mark set by the host and cleared by rst_n and MBIST.
       Until it is set the solver writes nothing.
     - ``control``: frames before and during a steering load give
       pass-through output

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - tx_clk launched with its data on one clk_core edge missed hold by
       0.72 ns at the slow corner, and one cycle later missed setup by
       0.2 ns.
     - high
     - The divider toggles on the falling edge of clk_core, so tx_clk rises
       half a period before the data changes.
     - routed timing of the tx ports in func and bist at both corners
   * - B2
     - IR drop measured at the hop's average power understated the burst by
       a factor of about two.
     - high
     - Power for IR and current density is taken over the burst, between
       ``peak_start_ns`` and ``peak_end_ns``.
     - sign-off's power and ir checks with that window, and the current
       density script on the same load
   * - B3
     - SRAM input hold is about 1 ns at the slow corner, which would have
       taken about 3,300 delay cells in the macro channels.
     - medium
     - The macros' clock pins are clocked at least 0.8 ns early at the slow
       corner (0.35 ns fast) against their registers.
     - placed and routed hold at both corners, with the count of hold
       buffers at macro pins
   * - B4
     - All fourteen macros marched at once draw about six times the
       functional peak of SRAM power.
     - medium
     - MBIST marches at most three 512x64 macros at a time.
     - a power estimate of the MBIST run on the routed netlist, below the
       functional peak

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The early-frame limit equalled the nominal hop. A host 100 ppm fast
       starts frames about 58,744 cycles apart, and synchronizer jitter alone
       gives 58,749, so normal frames were flagged.
     - high
     - The limit is 58,000 cycles, below the hop by the oscillators'
       tolerance and the jitter. The sweep needs 49,152.
     - ``errors``: frames at the nominal rate with the host clock 100 ppm
       fast and slow, and two frames a burst apart
   * - R2
     - A frame cut after bin 99 left the solver waiting for bin 100 of that
       frame, or resuming in the next frame, and the model could choose
       differently.
     - medium
     - A cut frame's sweep ends after its last updated bin, the other bins
       keep their weights, and the next sweep starts at bin 0.
     - ``truncation``: frames cut at several bins, then a whole frame
       against the model
   * - R3
     - An MBIST request between frames met the idle rule, and the next frame
       was filtered with March patterns. Frames were also accepted while
       memory_init was writing.
     - high
     - MBIST is accepted only while the core is disabled. From MBIST
       acceptance or any core reset until memory_init finishes, frame_input
       discards words and resumes at the next rx_frame.
     - ``mbist``: a request while enabled is refused, and a frame sent
       during memory_init is discarded
   * - R4
     - A frame sent half at once and half late kept the solver behind the
       next frame, so high bins were filtered with weights from two hops
       before and the update overwrote R_n before the solver read it.
     - medium
     - Bin k must be complete within 230 (k+1) + 2,000 cycles of the frame
       start. A later bin is a frame error and cuts the frame.
     - ``errors``: a late bin, and the burst and spread pacings, which
       comply
   * - R5
     - A toggle reloaded from the other side during a one-sided reset sent a
       1 and then a 0 through the synchronizer, which the far side took as
       two transfers, and the pulse circulated until release.
     - high
     - Only rst_n resets a toggle. During a one-sided reset the requester's
       toggle and data are held, the pending handshake finishes, and a new
       request waits until request equals acknowledge.
     - control unit test of a request toggled one cycle before the soft
       reset, and ``resets``

Later changes
-------------

Two changes after the first trial synthesis departed from the plan, to bring
the solver and the covariance update near their share of the cell budget.
Each was reviewed the same way, and the faults found are listed under it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Change: the covariance update keeps the memory group only around its
       own accesses. Its two writes of a bin are consecutive, readers read a
       bin only after its ``upd_done``, and a hold keeps reader data out of
       the update's read register. The plan held the group from the first
       read to the last write, which needed four lanes.
     - change
     - No read was found to mix a bin's old and new words, across pacings,
       cut frames and a core soft reset between the two writes (memory_init
       rewrites every bin before frames are accepted again).
     - covariance unit test ``sweep`` run, a reader pair read at every
       offset against the update
   * - C1-1
     - A frame spread evenly over the hop ends about 29 cycles before the
       next frame starts, but bin 255's ``upd_done`` comes 32 cycles after
       its ``x_valid``. The solver counted it for the next frame, its sweep
       never ended and MBIST was refused until a reset.
     - high
     - Each update carries its frame's tag (``upd_frame``) and the solver
       counts it for that frame. A cut frame's sweep waits out its grace time
       of 255 cycles even when the next frame has started.
     - solver unit test with the failing case, and the ``pacing`` run
       with frames that fill the hop
   * - C1-2
     - A frame cut at the early limit sent a late ``upd_done`` after the next
       frame start, and the new sweep solved two bins from the old frame's
       R_n.
     - medium
     - As C1-1.
     - solver unit test, and the ``truncation`` run with a cut at the early
       limit
   * - C1-3
     - The reader's worst wait is 13 cycles, not 12, with bins 17 cycles
       apart. The budgets still hold (165 of 192 cycles a bin).
     - low
     - Figures corrected in the covariance section.
     - covariance unit test ``sweep`` run
   * - C2
     - Change: the solver uses 18-bit mantissas with an exponent per value
       and 48-bit accumulators, where the plan named a fixed-point datapath
       of about 24 bits.
     - change
     - Accuracy restated in the solver section (w^H d within 3e-4 of 1 on
       well-conditioned bins, weights within 0.77 LSB of a floating-point
       MVDR).
     - solver model tests and unit test
   * - C2-1
     - With the relative load shift at 15, a positive-definite R_n lost its
       last pivot's precision and an accumulator wrapped. The weights were
       garbage with no fallback.
     - high
     - The solver uses a shift of at most 12, the headroom table is
       corrected, and an accumulator overflow makes the bin fall back.
     - solver model test with the failing matrix
   * - C2-2
     - An interferer 10% off the look direction gave an exact weight of
       -6.31, which saturated at -4, so w^H d was 3.31 with no fallback.
     - medium
     - Saturation in the weight step makes the bin fall back and count.
     - solver model test with the failing matrix, and the ``levels`` run
