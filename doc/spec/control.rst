Clocks, resets and control
==========================

Palmchat-BF has four clock domains. The core runs on ``clk_core``, the rx
port on ``rx_clk``, the register ring on ``ring_clk`` and the TAP on TCK,
which is the same pad as ``ring_clk``. ``clock_reset`` selects the clocks and
releases the resets, ``register_ring`` and ``tap_controller`` face the host,
and ``core_control`` holds everything the host sees on the core side. The
host's view (pins, ring protocol, register map and TAP) is given in the
"Host interface" document.

Clocks
------

=========  ==============  ===========  ===============================================
clock      source          period       notes
=========  ==============  ===========  ===============================================
clk_core   clk_core pad    8.510 ns     every core unit, the core side of each crossing
clk_rx     rx_clk pad      20 ns        asynchronous, write side of the rx FIFO
clk_ring   ring_clk pad    100 ns       asynchronous, register_ring
clk_tck    ring_clk pad    100 ns       tap_controller, TDO on the falling edge
=========  ==============  ===========  ===============================================

In test_mode, ``clk_rx`` and ``clk_ring`` are taken from ``clk_core`` by two
``clock_mux`` instances (``rx_clock_mux`` and ``ring_clock_mux``), so every
scanned flip-flop is on one clock. ``clk_tck`` always comes straight from the
pad. The TAP is not scanned.

``clk_ring`` and ``clk_tck`` are the same clock in functional mode, but
``register_ring`` and ``tap_controller`` share no signal, so this needs no
constraint between them.

Resets
------

rst_n is asserted asynchronously in every domain and released through a
two-stage ``sync_cell`` in each domain. In test_mode the release synchronizers
are bypassed and every reset except ``rst_tck_n`` follows the pad directly.
The soft reset bits from the ring are masked in test_mode, because they are
scanned flip-flops and would pulse the synchronizers while the chains shift.

=================  =========  =====================================  ===========================================
reset              domain     asserted by                            used by
=================  =========  =====================================  ===========================================
rst_core_n         clk_core   rst_n, core soft reset                 core datapath units, memory_init, MBIST,
                                                                     core_control counters and frame state
rst_core_por_n     clk_core   rst_n                                  core_control handshakes, staging, shadows,
                                                                     sticky errors, MBIST run flag and results
rst_rx_n           clk_rx     rst_n, rx soft reset                   rx_port write side
rst_rx_core_n      clk_core   rst_n, rx soft reset                   rx FIFO read side
rst_ring_n         clk_ring   rst_n                                  register_ring
rst_tck_n          clk_tck    rst_n                                  tap_controller, with Test-Logic-Reset
=================  =========  =====================================  ===========================================

What each reset clears and leaves:

- rst_n clears every register, including the handshake toggles, the
  configuration, the sticky errors and the steering-valid mark. memory_init
  starts by itself after the release, clears the covariances and writes
  pass-through weights and unity gains. The steering macros are not
  written, so they hold whatever they held before (random data after
  power-up) until the host loads them.
- The core soft reset clears the datapath, the counters and an MBIST run in
  progress, and memory_init runs after its release as after rst_n. The
  configuration, the steering-valid mark, the sticky errors, the MBIST
  results and the steering macros are kept.
- The rx soft reset holds both sides of the rx FIFO. It starts no
  initialization and leaves every memory alone.
- Test-Logic-Reset resets the TAP state machine and selects IDCODE. It
  leaves the MBIST request toggle and the status copy alone.

The core soft reset asserts asynchronously and reaches the units through
different branches of its tree. A register kept through it (on
``rst_core_por_n``) therefore takes a value from a datapath register only
through a flop on ``rst_core_n`` whose reset value blocks the transfer.

Minimum lengths
~~~~~~~~~~~~~~~

Every register that a reset must clear has an asynchronous clear, so the
assertion alone clears the control logic, its synchronizers and its
handshakes. The minimum length is set for registers without an asynchronous
clear, such as pipeline data behind a valid bit. A unit may clear these
synchronously while its reset is low, and every reset is held for at least
two edges of the slowest clock that it reaches:

=================  ==================================  ============================================
reset              minimum length                      derivation
=================  ==================================  ============================================
rst_n              200 ns                              two periods of ring_clk, the slowest clock
core soft reset    2 clk_core cycles (17 ns)           two edges of clk_core
rx soft reset      2 rx_clk periods (40 ns)            two edges of rx_clk, and of clk_core for
                                                       the FIFO read side
=================  ==================================  ============================================

rst_n needs every clock running. The soft resets are set and cleared by two
ring writes, which are at least 28 ring_clk periods (2.8 us) apart, so the
ring can't make them shorter than their minimum. After the clearing write
the core leaves reset within 3 clk_core cycles, and the ring sees it two
ring_clk edges later, before slot 7 of the next transaction.

A core soft reset can't cut a steering write, because both are ring
accesses and the steering write has been acknowledged before the next
transaction begins.

Handshakes
----------

Each crossing between the ring or TAP and the core is a request and
acknowledge toggle pair. The requester holds its data from the request until
the acknowledge, and the receiving side qualifies the data with the
synchronized toggle. Both toggles pass through two-stage ``sync_cell``
instances.

=================  =========================  ==========================  ====================================
transfer           requester                  responder                   held data
=================  =========================  ==========================  ====================================
ring access        register_ring (ring)       core_control (core)         write, address, write data; the
                                                                          responder holds the read data
ring refusal       register_ring (ring)       core_control (core)         none, sets ERRORS.access_refused
MBIST start        tap_controller (TCK)       core_control (core)         none
MBIST status       core_control (core)        tap_controller (TCK)        19-bit status
=================  =========================  ==========================  ====================================

The rules that keep one request to exactly one transfer:

- Only rst_n clears a toggle pair. Every toggle, every synchronizer on a
  toggle, and the held data are on ``rst_ring_n``, ``rst_tck_n`` or
  ``rst_core_por_n``.
- A one-sided reset (the core soft reset or Test-Logic-Reset) holds the
  requester's toggle and data as they are. It does not reload them. A
  transfer in flight finishes during the reset.
- A requester raises a new request only when its request equals the
  synchronized acknowledge. The TAP ignores a second MBIST start while the
  first is crossing. The ring refuses a core access while the previous one
  is unacknowledged. The core sends no MBIST status during its soft reset
  and sends the latest value after it.
- The ring refuses core accesses while the core is in soft reset (see
  "Host interface", "Refused accesses").

The core answers a ring access within 5 clk_core cycles: two synchronizer
stages, one cycle to capture the held fields and one to execute. A write to
STEER_DATA_HI holds the acknowledge until the steering arbiter grants.

Crossings
~~~~~~~~~

Every crossing below is bounded by the specification's 8.5 ns maximum delay
with no hold check. The ring's fixed read timing depends on that bound.

=====================================================  ==================================  ==============
signals                                                captured by                         scheme
=====================================================  ==================================  ==============
ring_req, refuse_req, mbist_req, status_ack            sync_cell in core_control           synchronizer
ring_ack, refuse_ack                                   sync_cell in register_ring          synchronizer
mbist_ack, status_req                                  sync_cell in tap_controller         synchronizer
rst_core_n                                             ``core_reset_sync`` in              synchronizer
                                                       register_ring
ring_write, ring_address, ring_wdata                   ``access_*`` in core_control        qualified by
                                                                                           ring_req
ring_rdata                                             ``core_wdata`` and ``ring_do`` in   qualified by
                                                       register_ring                       ring_ack
mbist_status                                           ``status_copy`` in tap_controller   qualified by
                                                                                           status_req
rst_n pad, rx_soft_reset, core_soft_reset              clear of the reset synchronizers    reset
                                                       in clock_reset
=====================================================  ==================================  ==============

Configuration
-------------

``core_control`` keeps a staging copy of each configuration value, written
by the ring, and a shadow copy that drives the ``cfg_*`` outputs. The reset
values are localparams at the top of ``core_control``.

==================  =====  ============  =========================================
output              width  reset value   loaded
==================  =====  ============  =========================================
cfg_enable          1      0             at frame_start, and cleared at once when
                                         staging is 0 and no frame is in progress
cfg_steer_valid     1      0             at frame_start, and cleared at once when
                                         MBIST is accepted
cfg_alpha_y_shift   4      4             at frame_start
cfg_alpha_n_shift   4      6             at frame_start
cfg_load_rel_shift  4      6             at frame_start
cfg_load_abs        16     0x0100        at frame_start
cfg_dhrd_floor      16     0x0010        at frame_start
cfg_gain_min        15     0x1000        at frame_start
cfg_gate_threshold  16     0x8000        at frame_start
==================  =====  ============  =========================================

The shadows change on the clock edge that ends the ``frame_start`` cycle.
A bin can still be in a unit after the next frame start, so each unit keeps
the values of the bin's own frame:

- ``covariance_update`` takes the two shifts with the bin's ``x_vector``.
- ``coherence_gain`` keeps the ``cfg_gain_min`` and ``cfg_gate_threshold``
  loaded at each frame start under that frame's tag, and maps each bin with
  the values kept under its ``upd_frame``.
- ``weight_solver`` samples its settings and ``cfg_steer_valid`` at the
  start of each sweep.

"No frame in progress" means that ``frame_end`` has followed the last
``frame_start``.

``accept_enable`` lets ``frame_input`` accept a frame. It is the staging
enable, and not the shadow, because the shadow loads only at a frame start.
It is also low until memory initialization has finished and while an MBIST
run is active.

MBIST interlock
---------------

A start request from the TAP is accepted when all of these hold in the cycle
that the core sees it:

- no run is active, and a flop on the core datapath reset shows that the
  core was out of reset and idle in the previous cycle,
- the staging enable and ``cfg_enable`` are both 0,
- ``solver_busy``, ``update_busy``, ``coherence_busy`` and ``init_busy`` are
  low and no ``init_start`` is pending,
- no steering write is waiting or being decoded.

An accepted request pulses ``mbist_start``, clears the steering-valid mark
in both copies, clears the init-done flag and holds ``accept_enable`` low.
The run ends when the controller's ``done`` flag rises. The result (done,
pass or fail, the fail map and ERRORS.mbist_fail) is recorded one cycle
later, and only if no core soft reset came between. ``init_start`` pulses in
the cycle after the result is recorded.

A refused request sets the refused bit of the MBIST status and changes
nothing else. A core soft reset during a run aborts it with no result
recorded, and memory_init runs after the reset as usual.

Status
------

The init-done flag (STATUS bit 2) is cleared by the datapath reset, by an
accepted MBIST run and by ``init_start``. It is set when ``init_busy`` is low
outside an MBIST run, from the second cycle after the datapath reset. This
relies on memory_init holding ``init_busy`` high from its reset and from the
cycle after ``init_start``.

``status_ready`` (``status[0]``) is the registered AND of init done,
``cfg_steer_valid``, ``cfg_enable`` and ``locked``. ``status_error``
(``status[1]``) is the registered OR of the sticky errors. Both are
asynchronous to the board.

Unit connections of core_control
--------------------------------

Every signal is on ``clk_core``. Pulses are one cycle long.

=================  =====  ===  ======================================================
signal             width  dir  meaning
=================  =====  ===  ======================================================
solver_busy        1      in   the solver is in a sweep or a frame is waiting
solver_steering    1      in   the solver is busy and its sweep sampled
                               ``cfg_steer_valid`` 1, STATUS bit 8
solver_fallback    1      in   pulse, the solver wrote pass-through weights for a bin
perf_bin_cycles    16     in   the solver's longest bin, held
perf_sweep_cycles  16     in   the solver's longest sweep, held
update_busy        1      in   covariance_update is working on a bin
coherence_busy     1      in   coherence_gain is working on a bin
init_busy          1      in   memory_init is running, high from its reset
frame_start        1      in   pulse, from frame_input
frame_end          1      in   pulse, from frame_input
locked             1      in   frame_input is locked to the host's frames
err_early          1      in   pulse, frame error (ERRORS bit 1)
err_cut            1      in   pulse, frame error (ERRORS bit 2)
err_long           1      in   pulse, frame error (ERRORS bit 3)
err_late           1      in   pulse, frame error (ERRORS bit 4)
err_lost           1      in   pulse, frame error (ERRORS bit 5)
rx_overflow        1      in   pulse, a word was lost at the rx FIFO (core domain)
mbist_done         1      in   the controller's done flag
mbist_fail_map     14     in   failing macros, final when mbist_done rises
mbist_start        1      out  pulse, a run was accepted
init_start         1      out  pulse, the cycle after an MBIST result is recorded
accept_enable      1      out  frame_input may accept a frame
sw_req             1      out  steering write request, held until sw_gnt
sw_addr            9      out  steering word
sw_macro           2      out  steering macro, 0 to 2
sw_data            32     out  steering data
sw_gnt             1      in   pulse, the steering arbiter took the write
=================  =====  ===  ======================================================

Verification
------------

``tests/unit/control/run.sh`` lints every control module with Verilator and
runs one Icarus testbench of ``clock_reset``, ``register_ring``,
``tap_controller`` and ``core_control``, with models of the units, for three
seeds. It checks:

- that no control output or reset is unknown from 1 ns after power-up,
- the ring protocol, every register's reset value, read back and the shadow
  load at a frame start, the counters and unmapped addresses,
- enable and disable against frame start and frame end, and the ready pin,
- every sticky error, their clear and the error pin,
- each soft reset alone, the refusal during a core soft reset, and a core
  access in the first transaction after it ends,
- the steering window, with the grant delayed, address increment and wrap,
- IDCODE after Test-Logic-Reset, the IR capture value, BYPASS and an
  unused code,
- MBIST refused while the solver is busy and while enabled, accepted when
  idle, busy, pass, fail map, the steering write dropped during a run, and
  initialization after it,
- Test-Logic-Reset after a run and at six points after a start request,
  each with exactly one start and one acknowledge,
- the core soft reset at 16 core-cycle offsets around an MBIST status
  transfer, including requests raised from 72 ns to 3 ns before the ring_clk
  edge on which the reset starts and requests held through the reset, and at 12 TCK-edge offsets around an MBIST start,
  each with one transfer per request and the TAP's copy equal to the core's,
- rst_n of the minimum length at random points in ring and TAP traffic,
  alone and together with each soft reset, then the first ring access, the
  IDCODE and an MBIST start handshake,
- the test_mode clock and reset bypass.

``tests/unit/mbist_abort/run.sh`` runs ``core_control``, ``mbist_controller``
and ``tap_controller`` with the kit's SRAM models under two stuck-at faults in
Icarus. The core soft reset reaches the controller and the units' busy flags
0.6 ns before ``core_control``, at 171 phases against ``clk_core`` in 50 ps
steps. It checks that an abort in mid-run reads MBIST_STATUS 0 and no ERRORS
bit, that an abort in the four cycles around the done edge gives either the
abort or the whole result and never a mix, and that a request held off by a
busy flag that the early branch clears is refused with the results kept. To
keep each case short the end cases set the controller's sequence counters to
the last group. One full run without that step is checked as well, and three
broken copies of ``core_control`` are seen to fail.

Not covered here: two requests meeting in one core cycle (an error event
against ``error_clear``, a ring write against ``frame_start``), which rest on
the register code, and scan, which is tested with the chip.
