Host interface
==============

The host configures Palmchat-BF through a serial register ring and runs the
memory built-in self-test through an IEEE 1149.1 test access port (TAP). Both
run on the 10 MHz ``ring_clk`` pad, which is also TCK. The ring reaches two
kinds of register:

- Ring registers (addresses ``0x00`` to ``0x0F``) live in the ring clock
  domain and answer at once. They hold the identification, the two soft
  resets and the ring status.
- Core registers (addresses ``0x10`` to ``0x7F``) live in ``core_control`` on
  ``clk_core``. Every access crosses into the core by a request and
  acknowledge handshake, so counters and status are read as one coherent
  16-bit value.

Configuration written to a core register is held in a staging copy and
reaches the datapath through a shadow copy, which is loaded at the next frame
start. The exceptions are listed with the registers.

Data ports
----------

The west port takes the host filterbank's frames and the east port returns
the two ears' output. Both are source-synchronous.

==============  =========  ============================================================
pin             direction  function
==============  =========  ============================================================
rx_clk          in         west port clock, 50 MHz, asynchronous to clk_core
rx_valid        in         a word is on rx_data, sampled on the rising edge of rx_clk
rx_frame        in         with rx_valid, the word is word 0 of bin 0 of a frame
rx_data[15:0]   in         mic 0 re, mic 0 im, mic 1 re, ... mic 3 im of each bin, Q1.15
tx_clk          out        east port clock, clk_core / 2 (58.75 MHz)
tx_valid        out        a word is on tx_data, valid at the rising edge of tx_clk
tx_frame        out        with tx_valid, the word is the first word of bin 0
tx_data[15:0]   out        z_L re, z_L im, z_R re, z_R im of each bin, Q1.15
==============  =========  ============================================================

The west inputs are valid from 2 ns to 9 ns after the rising edge of
``rx_clk`` at the pin. The east outputs change half a ``clk_core`` period
after the rising edge of ``tx_clk``, so the board sees them stable for
about 4 ns on each side of that edge with up to 8 ns of output delay at
10 pF. There is no back-pressure in either direction.

A frame is 2,048 words (256 bins of eight words). The host sends one frame
per hop of 0.5 ms, as a burst or spread over the hop. Frames and bins are
accepted by the rules of *Stream path* (frame rules), which a host must meet:

- A frame must start at least 58,000 ``clk_core`` cycles after the previous
  accepted frame start, or it is discarded as early.
- Bin k must be complete within 230 (k+1) + 2,000 cycles of its frame's
  start, or the frame is cut there.
- ``rx_frame`` anywhere but word 0 of bin 0 cuts the frame in progress.
- Words after bin 255, or with no frame in progress, are discarded.

A word that breaks one of these rules sets its bit in ERRORS. Words with no
frame in progress after a cut, an early start or a reset are discarded without
an error. Each accepted bin gives four east-port words, the first one at most
200 ns after the bin's last word at the west pins. The outputs of bin k of
frame h use the weights solved from R_n through frame h-1 and the gain
computed from R_y through frame h-1.

No port takes a transfer while the logic behind it is in reset. The west
port drops and flags words while either side of the FIFO is in reset, and
frames are discarded from any core reset, and from an accepted MBIST start,
until memory initialization has finished, then accepted again from the next
``rx_frame``. The east port sends nothing while the core is in reset.

Control pins
------------

============  =========  ==========================================================
pin           direction  function
============  =========  ==========================================================
ring_clk      in         ring clock and TCK, at most 10 MHz, asynchronous to clk_core
ring_sel      in         high for the whole of a ring transaction
ring_di       in         ring serial data in, sampled on the rising edge of ring_clk
ring_do       out        ring serial data out, launched on the rising edge of ring_clk
tap_tms       in         TMS, sampled on the rising edge of TCK
tap_tdi       in         TDI, sampled on the rising edge of TCK
tap_tdo       out        TDO, changes on the falling edge of TCK, high impedance
                         outside Shift-IR and Shift-DR
rst_n         in         chip reset, active low, asynchronous assertion
test_mode     in         low in functional use
status[0]     out        ready
status[1]     out        sticky error
============  =========  ==========================================================

``status[0]`` is high when memory initialization has finished, the steering
vectors are marked valid, processing is enabled and the frame input is locked
to the host's frames (STATUS bits 2 to 5 all high). ``status[1]`` is
high while any bit of ERRORS is set. Both pins are driven from
``clk_core`` registers and are asynchronous to the board.

Register ring protocol
----------------------

A transaction is framed by ``ring_sel``. It begins at the first rising edge of
``ring_clk`` at which ``ring_sel`` is sampled high after an edge at which the
ring, out of reset, sampled it low. Every later rising edge with ``ring_sel``
high is one bit slot. Slot ``n`` is the ring_clk period that ends with that
edge: the host drives ``ring_di`` for slot ``n`` before the edge, and the chip
launches ``ring_do`` for slot ``n`` on the edge before it, so both are sampled
on the edge that ends the slot. Fields are sent most significant bit first.

=========  ====================  ============================================
slot       ring_di               ring_do
=========  ====================  ============================================
0          W (1 write, 0 read)   0
1 to 7     address A[6:0]        0
8 to 10    ignored               0 (the read crosses into the core)
11 to 26   data D[15:0]          read data D[15:0] on a read, 0 on a write
=========  ====================  ============================================

A transaction is 27 slots long. Edges after slot 26 are ignored while
``ring_sel`` stays high. ``ring_sel`` must be sampled low on at least one
rising edge between transactions, so back-to-back transactions take 28
periods (2.8 us). A transaction that is cut short by ``ring_sel`` falling
before slot 26 writes nothing. A read that was cut after slot 7 still
completes its handshake inside the core, which has no side effect.

After rst_n rises the ring samples ``ring_sel`` from the third rising edge
of ``ring_clk``, or from the fourth where the release meets the first edge.
A transaction whose slot 0 is at the fifth edge or later is therefore always
taken. One whose slot 0 comes before the ring has sampled ``ring_sel`` low
is ignored whole, so no register changes and ``ring_do`` stays low.

Timing of a core register access, counted in ring_clk edges from slot 0:

======================  ================  =====================================
event                   edge              note
======================  ================  =====================================
read request raised     slot 7            after the refusal check below
core answers            slot 7 + 43 ns    at most 5 clk_core cycles
answer seen by ring     slot 9            two-stage synchronizer
read data launched      slot 10           D15 is driven during slot 11
write request raised    slot 26           with W, A and D held until slot 0 of
                                          the next transaction
write applied in core   slot 26 + 43 ns   steering data may wait longer, see
                                          below
======================  ================  =====================================

The 43 ns bound is two synchronizer stages, one capture cycle and one
execute cycle at 8.51 ns, plus the 8.5 ns bound on each crossing path. It
leaves 49 ns before the synchronizer samples the answer at slot 8, so the
read data position is fixed for any ``ring_clk`` of 10 MHz or less.

Refused accesses
~~~~~~~~~~~~~~~~

The ring refuses an access to a core register when, at slot 7:

- RESET.core_soft_reset is set, or RING_STATUS.core_in_reset shows that the
  core has not yet left reset, or
- the previous core access has not been acknowledged.

A read is also refused when its answer has not arrived by slot 10. A refused
read returns 0 and a refused write is dropped. Each refusal sets
RING_STATUS.refused and the sticky ERRORS.access_refused bit. RING_STATUS.refused
clears at the next core access that is not refused. Ring registers are never
refused.

Register map
------------

Unlisted addresses read as 0 and ignore writes. Unlisted bits of a listed
register read as 0. RW registers other than STEER_ADDR read back the last
value written (the staging copy), not the value in use.

=======  ================  ====  ======  =============================================
address  name              side  access  reset value
=======  ================  ====  ======  =============================================
0x00     ID                ring  RO      0xBF01
0x01     RESET             ring  RW      0x0000
0x02     RING_STATUS       ring  RO      0x0001 while the core leaves reset, then 0x0000
0x10     CONTROL           core  RW      0x0000
0x11     STATUS            core  RO      0x0000 until memory initialization ends
0x12     ERRORS            core  RO      0x0000
0x13     FALLBACK_COUNT    core  RO      0x0000
0x14     SOLVER_BIN_MAX    core  RO      0x0000
0x15     SOLVER_SWEEP_MAX  core  RO      0x0000
0x16     FRAME_COUNT       core  RO      0x0000
0x20     ALPHA_Y_SHIFT     core  RW      0x0004
0x21     ALPHA_N_SHIFT     core  RW      0x0006
0x22     LOAD_REL_SHIFT    core  RW      0x0006
0x23     LOAD_ABS          core  RW      0x0100
0x24     DHRD_FLOOR        core  RW      0x0010
0x25     GAIN_MIN          core  RW      0x1000
0x26     GATE_THRESHOLD    core  RW      0x8000
0x30     STEER_ADDR        core  RW      0x0000
0x31     STEER_DATA_LO     core  RW      0x0000
0x32     STEER_DATA_HI     core  RW      0x0000
=======  ================  ====  ======  =============================================

ID holds the part number, the same 16 bits as in the TAP's IDCODE.

RESET:

===  ===============  ==========================================================
bit  name             function
===  ===============  ==========================================================
0    rx_soft_reset    1 holds the rx domain and both sides of the rx FIFO in reset
1    core_soft_reset  1 holds the core datapath in reset
===  ===============  ==========================================================

RING_STATUS:

===  =============  ================================================================
bit  name           meaning
===  =============  ================================================================
0    core_in_reset  the core datapath reset, as synchronized into the ring domain
1    refused        the last core access was refused
===  =============  ================================================================

CONTROL:

===  ===========  ==================================================================
bit  name         function
===  ===========  ==================================================================
0    enable       1 lets frames be accepted; drives cfg_enable
1    steer_valid  1 marks the steering vectors loaded; drives cfg_steer_valid
2    error_clear  writing 1 clears ERRORS; reads 0
===  ===========  ==================================================================

enable and steer_valid take effect at a frame start like the other
configuration. A 0 written to enable takes effect at once when no frame is in
progress, and otherwise at the end of the current frame. An accepted MBIST
run clears steer_valid in both copies at once, and steer_valid can't be set
again until the run has ended.

STATUS:

===  =============  =================================================================
bit  name           meaning
===  =============  =================================================================
0    ready          same as the status[0] pin
1    error          same as the status[1] pin
2    init_done      memory initialization has finished since the last reset or MBIST
3    locked         the frame input is locked to the host's frames
4    enabled        cfg_enable, the value in use
5    steer_valid    cfg_steer_valid, the value in use
6    frame_active   a frame has started and not yet ended
7    mbist_active   an MBIST run has been accepted and has not ended
8    solver_busy    the weight solver is in a sweep that sampled steer_valid 1,
                    so it reads the steering macros
===  =============  =================================================================

ERRORS holds sticky bits. Each is set by its event and cleared only by rst_n
and by CONTROL.error_clear. An event in the same cycle as the clear is kept.
The core soft reset leaves ERRORS alone.

===  ===============  ===============================================================
bit  name             set by
===  ===============  ===============================================================
0    rx_overflow      a word lost at the rx FIFO
1    frame_early      a frame that started less than a hop after the previous one
2    frame_cut        a frame start inside a frame, which cuts that frame
3    frame_long       a word without rx_frame after bin 255 of a frame
4    frame_late       a frame that was not complete within a hop
5    frame_lost       a word of a frame lost on its way into the core
6    mbist_fail       an MBIST run that found a failing macro
7    access_refused   a refused ring access, or a steering write during MBIST
===  ===============  ===============================================================

Bits 1 to 5 are the frame input's error events. Their exact conditions are
defined with that unit.

FALLBACK_COUNT counts the bins for which the solver wrote pass-through
weights, saturating at 0xFFFF. SOLVER_BIN_MAX and SOLVER_SWEEP_MAX are the
solver's largest bin time and sweep time in clk_core cycles. FRAME_COUNT
counts accepted frames (frame starts) modulo 2^16. These four are cleared by
rst_n and by the core soft reset.

The configuration registers drive the ``cfg_*`` values of the same names
(ALPHA_Y_SHIFT drives ``cfg_alpha_y_shift``, and so on). Their fields start
at bit 0 and have the widths of those values: 4 bits for the three shifts,
15 bits for GAIN_MIN and 16 bits for the rest. Their meaning is defined with
the unit that uses them. LOAD_REL_SHIFT reads back as written, but the solver
uses at most 12, because a lighter load leaves its datapath too little
headroom, so 13 to 15 act as 12.

Steering window
~~~~~~~~~~~~~~~

The steering window writes one 32-bit word of one steering macro at a time.

STEER_ADDR bits 8:0 hold the word address and bits 10:9 the macro (0 to 2).
STEER_DATA_LO holds the low half of the word. A write to STEER_DATA_HI starts
the write of ``{STEER_DATA_HI, STEER_DATA_LO}`` to the selected word and then
increments the word address, wrapping from 511 to 0 within the same macro.
STEER_ADDR reads back the address as incremented. A macro is therefore loaded
by one STEER_ADDR write followed by STEER_DATA_LO and STEER_DATA_HI pairs. The
word layout is given in the specification, section "Unit interfaces", "Memory
word layouts".

The write waits in the core until the steering arbiter has a cycle free of
solver reads, and the ring's acknowledge waits with it. The acknowledge must
be back before slot 7 of the next transaction, at least 9 ring_clk periods
after slot 26, or that access is refused. This leaves the arbiter about 90
clk_core cycles, against solver bursts of two consecutive reads.

To replace the steering vectors while frames are processed, the host
clears CONTROL.steer_valid, waits until STATUS shows steer_valid and
solver_busy both 0, loads the macros and sets steer_valid. STATUS.steer_valid
reads 0 from the next frame start, and solver_busy reads 0 once the sweep
that sampled steer_valid 1 has ended, at the latest a few hundred clk_core
cycles after that frame start under any pacing. The new vectors are used from the sweep of the first frame that
starts after steer_valid is set, which is the first sweep to sample it as 1.
A sweep that sampled steer_valid 0 passes its bins without reading the
macros and does not show in solver_busy. A steering write during an MBIST
run is dropped, leaves STEER_ADDR unchanged and sets ERRORS.access_refused.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, its instruction register
and the BYPASS and IDCODE registers. The pad ring has no boundary-scan
cells, so the boundary-scan instructions are not implemented and the part is
not compliant with the standard's boundary-scan requirements. TCK is
``ring_clk``, and there is no TRST pin. The TAP is reset by rst_n and by the
Test-Logic-Reset state (five TCK periods with TMS high). After rst_n rises
it follows TMS from the third rising edge of TCK, or from the fourth where
the release meets the first edge.

The instruction register is 4 bits long. Capture-IR loads ``0001``. Test-Logic-Reset
selects IDCODE.

============  ======  =========  ==========================================================
instruction   code    DR length  capture value
============  ======  =========  ==========================================================
IDCODE        0001    32         0x1BF010FF
MBIST_CTRL    1000    1          1 while an earlier start is still crossing into the core
MBIST_STATUS  1001    19         the MBIST status below
BYPASS        1111    1          0
============  ======  =========  ==========================================================

Every other code selects the bypass register.

The IDCODE fields are version 0x1 (bits 31:28), part number 0xBF01 (bits
27:12) and manufacturer code 0x07F (bits 11:1). IEEE 1149.1 reserves
manufacturer code 0x07F and never assigns it, so the code names no company.
A host that ends its chain scan on that code must count devices instead.

Data registers shift from TDI towards TDO, least significant bit first.

MBIST
~~~~~

Update-DR of MBIST_CTRL with a 1 requests a run. The request crosses into
the core by a toggle handshake, and a second request while the first is
crossing is ignored. The core accepts the run only when it is disabled and
idle:

- CONTROL.enable and STATUS.enabled are both 0,
- the weight solver, the covariance update, the coherence unit and memory
  initialization are idle (for the solver this includes a sweep that
  STATUS.solver_busy does not show),
- no steering write is waiting, no run is active and the core is out of
  reset.

Otherwise the run is refused and MBIST_STATUS.refused is set. An accepted run
clears the steering-valid mark, destroys the contents of every memory, and
starts memory initialization when it ends. STATUS.ready then stays low
until the host has reloaded the steering vectors and set CONTROL.steer_valid.
Test-Logic-Reset neither starts nor repeats a run.

MBIST_STATUS:

=======  =========  ==============================================================
bits     name       meaning
=======  =========  ==============================================================
0        busy       a run was accepted and has not ended
1        done       the last accepted run ended
2        pass       done, and no macro failed
3        fail       done, and at least one macro failed
4        refused    the last request was refused
18:5     fail_map   one bit a failing macro, in the memory specification's order
=======  =========  ==============================================================

An accepted run clears done, pass, fail, refused and fail_map. The status is
sent from the core to the TAP whenever it changes, and Capture-DR sees it a
few TCK periods after the event. Nothing is sent during a core soft reset,
and a change made during the reset is seen after it. A core soft reset
during a run aborts the run with no result recorded. MBIST_STATUS then still
shows busy while the reset is held, and busy and done read 0 a few TCK
periods after the reset is cleared.

Requests that meet
------------------

==================================================  =============================================
requests                                            outcome
==================================================  =============================================
ring write to a configuration register in the       the shadow takes the value before the write,
cycle of a frame start                              and the new value at the next frame start
error event in the cycle of CONTROL.error_clear     the error bit stays set
steering write and solver read in the same cycle    the solver reads first, the write waits
MBIST start and a ring write of CONTROL.enable      applied in their order of arrival in the
                                                    core, either order is valid
MBIST start while a steering write waits            refused
steering write while an MBIST run is active         dropped, ERRORS.access_refused set
second MBIST start while the first is crossing      ignored
core access while the core is in soft reset         refused
apply read and solver write of the weights          apply first; a write slot, once started,
in the same cycle                                   finishes, so the read waits at most one cycle
                                                    and never sees half a new weight vector
apply read and coherence write of the gain          apply first, the write waits
update and solver or coherence read of a            the update first; a reader reads a bin only
covariance memory                                   after its update and never sees old and new
                                                    words mixed
solver and coherence requests to the reciprocal     the solver first, coherence waits
unit in the same cycle
frames arriving during MBIST or memory_init         discarded until the next rx_frame after
                                                    memory_init has finished
ring write to GAIN_MIN or GATE_THRESHOLD during a   every bin of that frame uses the value loaded
frame                                               at its own frame start, also a bin whose gain
                                                    is written after the next frame start
core soft reset at the end of an MBIST run          either the abort (busy and done 0, no error)
                                                    or the whole result of the run, never a mix
MBIST start in the cycle a core soft reset begins   refused, or accepted and aborted at once
==================================================  =============================================
