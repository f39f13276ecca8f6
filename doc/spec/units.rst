Unit interfaces
===============

Every unit below runs on ``clk`` (the core clock, ``clk_core``) unless its
table says otherwise, and resets on ``rst_n`` (active low, asynchronous
assertion, synchronous release). A pulse is high for exactly one cycle.
Buses are little-endian (bit 0 is the least significant). Signed values are
two's complement.

Number formats
--------------

=============================  ================  ==================================
quantity                       format            notes
=============================  ================  ==================================
input sample x (re, im)        Q1.15, signed     one rx word each
weight w (re, im)              Q3.13, signed     pass-through weight 1.0 = 0x2000
steering element d (re, im)    Q2.14, signed     reference element 1 is not stored
postfilter gain g              Q1.14, unsigned   15 bits, unity = 0x4000
output sample z (re, im)       Q1.15, signed     rounded half up, saturated
covariance mantissa            30 bits, signed   value = m * 2^(e - 58)
covariance block exponent e    5 bits            0 to 31, one per bin and matrix
=============================  ================  ==================================

Rounding "half up" means add half an output LSB, then shift right
arithmetically (floor). Saturation clamps to the most positive or most
negative code of the output width.

Memory word layouts
-------------------

Bin ``k`` (0 to 255) of a 512-word memory uses words ``2k`` and ``2k+1``.

Covariance (R_y and R_n alike). The sixteen real mantissas of a bin are
numbered

=====  ========  =====  ========  =====  ========  =====  ========
index  element   index  element   index  element   index  element
=====  ========  =====  ========  =====  ========  =====  ========
0      R00       4      Re R01    8      Re R03    12     Re R13
1      R11       5      Im R01    9      Im R03    13     Im R13
2      R22       6      Re R02    10     Re R12    14     Re R23
3      R33       7      Im R02    11     Im R12    15     Im R23
=====  ========  =====  ========  =====  ========  =====  ========

R is Hermitian, so the lower triangle is not stored. A 256-bit row is the
four macros of the memory side by side, macro ``m`` holding bits
``64m+63:64m``. Word ``2k`` holds mantissas 0 to 7 (mantissa ``i`` at bits
``30i+29:30i``) and the exponent at bits ``244:240``; word ``2k+1`` holds
mantissas 8 to 15 (mantissa ``8+i`` at bits ``30i+29:30i``). Unused bits are
written as zero.

Weights. Macro ``weights_left`` holds w_L and ``weights_right`` holds w_R.
Word ``2k`` is ``{w1, w0}`` and word ``2k+1`` is ``{w3, w2}``, each weight
``{im[15:0], re[15:0]}``, so w0 is bits ``31:0``.

Gain. Word ``k`` of the 256x16 macro: bit 15 is the noise gate (1 = open,
R_n is updated), bits ``14:0`` the gain.

Steering. Three 512x32 macros side by side form a 96-bit row, macro ``m``
holding bits ``32m+31:32m``, each element ``{im[15:0], re[15:0]}``. Word
``2k`` holds d_L elements 1, 2, 3 (element 0 is 1). Word ``2k+1`` holds
d_R elements 0, 1, 3 (element 2 is 1).

Memory access protocol
----------------------

Every macro sits in a wrapper (``sram_512x64``, ``sram_512x32``,
``sram_256x16``) that registers the request next to the macro's pins and
captures ``A_DOUT`` straight into a register. A request that the wrapper
sees in cycle ``c`` is registered at the end of ``c``, applied to the macro at
the end of ``c+1``, and its read data is on the wrapper's ``rdata`` in cycle
``c+3``, where it holds until the next read completes.

Units reach the memories through arbiters, with this handshake on each
requester port:

- ``*_req`` is raised with the address (a bin) and held until ``*_gnt``.
- ``*_gnt`` is a pulse in the cycle the arbiter takes the request. The
  requester may change or drop ``*_req`` in the next cycle. Write data is
  taken in the grant cycle.
- A pair read (two words of one bin) returns ``*_rvalid`` pulses in cycles
  ``g+3`` and ``g+4`` after the grant cycle ``g``, word ``2k`` first, with the
  data on ``*_rdata`` in those cycles. A single read returns in ``g+3``.
- A pair is never split. Once granted, both words go to the macros in
  consecutive cycles.

=================  ==============================  ================================
memory             requesters, highest first       rule
=================  ==============================  ================================
R_y, R_n           covariance_update, then         the update writes both words of a
                   coherence_gain (R_y) or         bin in consecutive cycles; readers
                   weight_solver (R_n)             read a bin only after its
                                                   ``upd_done`` and wait while the
                                                   update holds the group
weights            apply_path read, then           two-cycle slots; a started pair
                   weight_solver write             finishes, so apply waits at most
                                                   one cycle; the solver writes w_L
                                                   and w_R in one slot
gain               apply_path read, then           one read per bin, shared by apply
                   coherence_gain write            and update
steering           weight_solver read, then        a ring write waits for a free
                   ring write                      cycle
=================  ==============================  ================================

``memory_init`` reaches every arbiter through its own port, which is used
only while the datapath is held idle (after a core reset and after MBIST).
MBIST drives the macros' own BIST pins through the wrappers and needs no
arbitration.

Frame and bin events
--------------------

``frame_input`` turns the FIFO's words into these signals:

==================  =====  ==================================================
signal              width  meaning
==================  =====  ==================================================
word_valid          1      pulse, one input word accepted into a frame
word_data           16     the word
word_index          3      0 to 7, position in the bin (mic 0 re first)
word_bin            8      bin of the word
x_valid             1      pulse, bin ``x_bin`` complete, ``x_vector`` valid
x_bin               8      the completed bin
x_vector            128    the bin's eight words, word ``i`` at ``16i+15:16i``
frame_start         1      pulse with word 0 of bin 0 of an accepted frame
frame_end           1      pulse, the frame has ended: bin 255 complete, or cut
frame_cut           1      with frame_end, the frame ended early
==================  =====  ==================================================

Words arrive at most once every two cycles (the rx port runs at 50 MHz), so
a bin is complete at the earliest 16 cycles after the previous one.

``covariance_update`` gives ``upd_done`` (pulse), ``upd_bin`` (8 bits) and
``upd_frame`` (1 bit) once both covariances of a bin have been written (R_n
left unchanged when its gate is closed). Bins complete in order, 32 cycles
after their ``x_valid``. ``upd_frame`` is the frame tag of the bin's frame.
The tag is 0 after reset and flips with every ``frame_start``, and a unit
that needs it keeps its own copy in step. The last updates of a frame can
come after the next ``frame_start``, and only the tag tells them apart from
the new frame's updates.

Reciprocal unit
---------------

``recip_unit`` serves two requesters, the solver first. Each port has
``*_req``, ``*_op`` (0 = 1/x, 1 = 1/sqrt(x)), ``*_x`` (32-bit unsigned,
nonzero) and ``*_gnt`` (pulse, taken). The result comes back with a pulse
``*_rvalid`` a fixed ``RECIP_LATENCY`` cycles after the grant, as
``*_mant`` (24-bit, normalized, 1.0 <= value < 2.0, Q1.23) and ``*_exp``
(8-bit signed), so the result is ``mant * 2^(exp - 23)`` with ``mant`` read
as an integer. ``RECIP_LATENCY`` is 8.

The unit has no input register. It searches the leading one of the granted
operand in the grant cycle, so ``*_req``, ``*_op`` and ``*_x`` must come
from registers with little logic in between.
