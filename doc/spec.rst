Palmchat-BF specification
=========================

Palmchat-BF is the talk-through processor of an industrial hearing-protection
headset. It takes the host filterbank's 256-bin STFT frames from four
microphones, two per earcup, and returns two complex output values per bin,
one for each ear. Per bin it applies two MVDR weight vectors (left-ear and
right-ear reference) to the four inputs, then one real postfilter gain common
to both ears, so interaural cues survive. In the background it tracks the
noisy and the noise-only 4x4 covariance of every bin, solves new weights once
per hop, and maps the interaural coherence to the postfilter gain and to the
noise gate.

The chip is one flat level, ``palmchat_bf``, in IHP SG13G2: a 69-pad ring,
fourteen single-port SRAM macros and about 32,000 standard cells, clocked at
117.5 MHz (8.510 ns).

Data flow
---------

A hop is 58,750 cycles of ``clk_core`` (0.5 ms). Each hop the host sends one
frame of 256 bins on the west port, either as one burst at the port's full
rate (4,813 cycles) or spread over the hop. A bin is eight 16-bit words in the
order mic 0 re, mic 0 im, mic 1 re, and so on to mic 3 im. Mics 0 and 1 are
the left cup (front, rear), mics 2 and 3 the right cup. ``rx_frame`` marks
the first word of bin 0 and ``rx_valid`` every word. There is no
back-pressure, so the core accepts a word on every ``rx_clk`` edge for a whole
frame.

==================  ========  ==========================================================
unit                clock     job
==================  ========  ==========================================================
rx_port             rx_clk    samples the west pads into an 8-word asynchronous FIFO
frame_input         clk_core  counts words into bins and mics, builds x, flags frame errors
apply_path          clk_core  y = w^H x for both ears as each mic arrives, then z = g y
tx_port             clk_core  forwards tx_clk = clk_core / 2 and sends four words per bin
covariance_update   clk_core  R_y every bin, R_n where the bin's noise gate is open
weight_solver       clk_core  regularized LDL^H, two solves, normalization, per bin
recip_unit          clk_core  shared reciprocal and reciprocal square root
coherence_gain      clk_core  Gamma between mics 0 and 2, mapped to gain and gate
memory_init         clk_core  clears covariances, writes pass-through weights and unity gains
register_ring       ring_clk  serial register access, control, status, steering window
tap_controller      TCK       IEEE 1149.1 TAP with BYPASS, IDCODE and the MBIST registers
mbist_controller    clk_core  March C- of all fourteen macros through their BIST ports
core_control        clk_core  shadow registers, status, sticky errors, handshakes
clock_reset         all       reset synchronizers, test-mode clock muxes
==================  ========  ==========================================================

Frame h+1 is always filtered with the weights solved from R_n through frame h
and with the gains computed from R_y through frame h, whatever the host's
pacing. The solver sweeps bins 0 to 255 once per frame. A sweep starts at the
later of the frame start and the end of the previous sweep, and bin k starts
only after the update has written bin k of the frame being swept. Every bin
of frame h is processed in every unit with the configuration loaded at the
start of frame h, also where its update or sweep runs past the next frame
start. The reference model therefore predicts every output bit from the
input frames and the register settings alone.

Memories
--------

================  ======  ===============================  =================================
memory            macros  kit cell                         users
================  ======  ===============================  =================================
noise cov R_n     4       RM_IHPSG13_1P_512x64_c2_bm_bist  update (read-modify-write), solver
noisy cov R_y     4       RM_IHPSG13_1P_512x64_c2_bm_bist  update (read-modify-write), coherence
weights           2       RM_IHPSG13_1P_512x64_c2_bm_bist  apply (read), solver (write)
gain              1       RM_IHPSG13_1P_256x16_c2_bm_bist  apply and update (read), coherence
steering          3       RM_IHPSG13_1P_512x32_c2_bm_bist  solver (read), ring (write)
================  ======  ===============================  =================================

Word layouts, number formats and the access protocol are in the unit
interfaces below.

Clocks and modes
----------------

==========  ===========  ==========  ====================================================
clock       source       period      notes
==========  ===========  ==========  ====================================================
clk_core    north pad    8.510 ns    40 ns in shift and capture
rx_clk      west pad     20 ns       asynchronous, forwarded with the west data
tx_clk      tx_clk port  17.02 ns    clk_core / 2, divider on the falling clk_core edge
ring_clk    south pad    100 ns      asynchronous, also TCK
==========  ===========  ==========  ====================================================

=========  ==========================  ========================================
mode       case analysis               what is timed
=========  ==========================  ========================================
func       test_mode 0, scan_en 0      everything functional
shift      test_mode 1, scan_en 1      four scan chains, in on rx_data[3:0], out on tx_data[3:0]
capture    test_mode 1, scan_en 0      stuck-at capture at the tester rate
bist       test_mode 0, scan_en 0      macro BIST ports, comparators and TAP
=========  ==========================  ========================================

.. include:: spec/units.rst

.. include:: spec/stream.rst

.. include:: spec/covariance.rst

.. include:: spec/solver.rst

.. include:: spec/memory.rst

.. include:: spec/control.rst

.. include:: spec/floorplan.rst

.. include:: spec/verification.rst
