Memories
========

The chip has fourteen single-port SRAM macros from the IHP SG13G2 kit. Every
macro sits in a wrapper that owns its launch and capture registers, so the
datapath units see a plain synchronous memory with a fixed three-cycle read.
Around the wrappers we have three small units:

- ``memory_init`` writes the reset contents of the covariance, weight and gain
  memories through the arbiters.
- ``mbist_controller`` runs March C- on all fourteen macros through their own
  BIST pins.
- ``steering_arbiter`` holds the three steering macros and shares them between
  the solver and the register ring.

The word layouts and the requester handshake are those of Unit interfaces,
sections "Memory word layouts" and "Memory access protocol".

======  ==================  ========================================  =============
index   memory              kit cell                                  wrapper
======  ==================  ========================================  =============
0-3     R_n macros 0 to 3   RM_IHPSG13_1P_512x64_c2_bm_bist           sram_512x64
4-7     R_y macros 0 to 3   RM_IHPSG13_1P_512x64_c2_bm_bist           sram_512x64
8       weights_left        RM_IHPSG13_1P_512x64_c2_bm_bist           sram_512x64
9       weights_right       RM_IHPSG13_1P_512x64_c2_bm_bist           sram_512x64
10      gain                RM_IHPSG13_1P_256x16_c2_bm_bist           sram_256x16
11-13   steering 0 to 2     RM_IHPSG13_1P_512x32_c2_bm_bist           sram_512x32
======  ==================  ========================================  =============

The index is the bit of ``fail_map`` and the order in which MBIST groups the
macros.

SRAM wrappers
-------------

The three wrappers differ only in their widths. ``sram_512x64`` has these
ports (``sram_512x32`` has 32-bit data, ``sram_256x16`` an 8-bit address and
16-bit data):

==============  ===  =====  ====================================================
port            dir  width  function
==============  ===  =====  ====================================================
clk             in   1      clk_core
en              in   1      access request
we              in   1      write when ``en`` is high, read otherwise
addr            in   9      word address
wdata           in   64     write data, all bits written
rdata           out  64     data of the last completed read
bist_en         in   1      selects the macro's BIST pins (A_BIST_EN)
bist_men        in   1      A_BIST_MEN
bist_wen        in   1      A_BIST_WEN
bist_ren        in   1      A_BIST_REN
bist_addr       in   9      A_BIST_ADDR
bist_din        in   64     A_BIST_DIN
bist_bm         in   64     A_BIST_BM, a 1 writes the bit
bist_rdata      out  64     same register as ``rdata``
==============  ===  =====  ====================================================

The wrapper has no reset. Every macro input, A_BIST_EN included, comes from a
launch register in the wrapper. A_DLY is tied to 1, A_BM to all ones and
A_BIST_CLK to ``clk``. A_DOUT goes straight into one capture register with no
logic in between. The register loads in the cycle after the macro has been
clocked for a read, from either port, and holds its value until the next read.
Writes do not disturb it.

Timing
~~~~~~

A request seen by the wrapper in cycle ``c`` follows this schedule, on both
the functional and the BIST pins:

=======  ==========================================================
cycle    event
=======  ==========================================================
c        request at the wrapper inputs
c+1      launch registers drive the macro pins
c+2      macro clocked at the start of the cycle, A_DOUT settles
c+3      read data on ``rdata`` and ``bist_rdata``
=======  ==========================================================

Accesses take effect in the order they are requested, so a read in cycle
``c+1`` returns data written in cycle ``c``. One request can be made in every
cycle.

Clock-early plan
~~~~~~~~~~~~~~~~

At the slow corner the macro's clock to A_DOUT is 6.4 to 6.6 ns and the hold
requirement on A_DIN, A_BM and A_ADDR is about 1 ns (0.4 ns at the fast
corner). A launch register on the same clock leaf as the macro misses that
hold by about 0.7 ns on some 3,300 pins. We therefore clock the macro pins
early against their own launch and capture registers, by at least 0.8 ns at
the slow corner and 0.35 ns at the fast corner. This is done in the clock tree
and needs nothing in the RTL beyond keeping the registers in the wrapper.

The read path then has this budget at the slow corner:

==========================================  ========
item                                        ns
==========================================  ========
period                                      8.51
macro clock early                           +0.80
clock to A_DOUT                             -6.60
setup uncertainty                           -0.25
left for wire and capture register setup    2.46
==========================================  ========

The early clock takes the same 0.8 ns from the launch side, which leaves
about 7.4 ns for a launch register, a short wire and the macro's setup. The capture registers must be
placed within about 100 um of the macro pins. Timing of the wrappers has not
been run yet, so these figures are estimates from the kit's Liberty.

Reset contents
--------------

``memory_init`` writes these values. Steering is not touched, since the host
loads it over the ring.

==============  ======  ====================================================
memory          words   contents
==============  ======  ====================================================
R_y, R_n        512     all zero (every mantissa and the exponent)
weights_left    512     even words 0x0000_0000_0000_2000, odd words zero
weights_right   512     even words zero, odd words 0x0000_0000_0000_2000
gain            256     0xC000 (gate open, gain 0x4000)
==============  ======  ====================================================

The weights are the pass-through vectors w_L = e0 and w_R = e2, with 1.0 as
0x2000 in the real part. Element 0 is bits 31:0 of an even word and element 2
bits 31:0 of an odd word.

memory_init
-----------

=========================  ===  =====  ========================================
port                       dir  width  function
=========================  ===  =====  ========================================
clk, rst_n                 in   1
start                      in   1      pulse, starts a pass when idle
busy                       out  1      a pass is running or about to start
done                       out  1      the last pass has finished
ry_init_req                out  1      request to the R_y arbiter
ry_init_addr               out  9      word address
ry_init_wdata              out  256    row
ry_init_gnt                in   1      grant
rn_init_*                                     the same four ports for R_n
weight_init_req            out  1      request to the weight arbiter
weight_init_addr           out  9      word address
weight_init_wdata_left     out  64     word for weights_left
weight_init_wdata_right    out  64     word for weights_right
weight_init_gnt            in   1      grant
gain_init_req              out  1      request to the gain arbiter
gain_init_addr             out  8      word address
gain_init_wdata            out  16     word
gain_init_gnt              in   1      grant
=========================  ===  =====  ========================================

Each of the four ports walks its memory from word 0 up, one word per grant,
with the handshake of Unit interfaces, "Memory access protocol". The ports
run independently, and the pass ends when the slowest has written its last
word. ``done`` is the inverse of ``busy``.

A pass starts by itself in the first cycle after reset, with the requests
low during reset and in that cycle. ``busy`` is high from reset until the pass
ends. Later passes start on ``start`` (after MBIST). A ``start`` while
``busy`` is ignored, because a request may not change before its grant.

With a grant in every cycle a pass takes 513 cycles (4.4 us) from the end of
reset or from the ``start`` cycle to ``done``. That is one cycle to start and
512 writes. A weight arbiter that grants once per two-cycle slot makes it
1,025 cycles.

The init ports may be used only while the datapath is idle. ``core_control``
must hold the solver, the update and the coherence unit idle while ``busy`` is
high.

MBIST
-----

The controller runs on clk_core at full rate and drives the BIST pins of every
wrapper. It needs no arbitration, since the macro selects its BIST pins while
A_BIST_EN is high.

Status ports:

==========  ===  =====  ======================================================
port        dir  width  function
==========  ===  =====  ======================================================
clk, rst_n  in   1
start       in   1      pulse, accepted by ``core_control``, ignored while busy
busy        out  1      a run is in progress
done        out  1      the last run has finished, until the next ``start``
pass        out  1      with ``done``, no macro failed
fail        out  1      with ``done``, at least one macro failed
fail_map    out  14     bit ``i`` set when macro ``i`` read a wrong value
==========  ===  =====  ======================================================

``pass`` and ``fail`` are low from reset and during a run. ``fail_map`` is
cleared by ``start`` and collects failures as they are found.

BIST bundles. There is one bundle per memory, with macro ``m`` of the memory
at the same position as in its row (bits ``64m+63:64m`` for R_n):

==============  =======  =========  ======  =======================================
bundle          macros   per macro  addr    notes
==============  =======  =========  ======  =======================================
rn_bist_*       4        64 bits    9       R_n macro ``m`` at position ``m``
ry_bist_*       4        64 bits    9       R_y macro ``m`` at position ``m``
weight_bist_*   2        64 bits    9       left at position 0, right at 1
gain_bist_*     1        16 bits    8
steer_bist_*    3        32 bits    9       to ``steering_arbiter``
==============  =======  =========  ======  =======================================

Each bundle has the outputs ``en``, ``men``, ``wen`` and ``ren`` (one bit per
macro), ``addr`` (one address per macro), ``din`` and ``bm`` (one word per
macro) and the input ``rdata``, for example ``rn_bist_men[3:0]`` and
``rn_bist_rdata[255:0]``. Every output comes from a register in the controller.

March C-
~~~~~~~~

Every macro gets the six elements of March C- with solid data (all zeros or
all ones over the word):

=======  ==========  ==========  ===========
element  order       operations  per address
=======  ==========  ==========  ===========
M0       ascending   w0          1
M1       ascending   r0, w1      2
M2       ascending   r1, w0      2
M3       descending  r0, w1      2
M4       descending  r1, w0      2
M5       ascending   r0          1
=======  ==========  ==========  ===========

That is 10 operations per word. The test finds stuck-at, transition and
address faults and coupling faults between words. Coupling between bits of one
word and the bit mask logic are not covered, because the background is solid
and A_BIST_BM is all ones.

A read returns on ``*_bist_rdata`` three cycles after the controller drives
it. The controller delays each read's macro mask and expected value by the
same three cycles and compares every read macro over its own width. A
mismatch sets that macro's bit in ``fail_map``.

Groups and duration
~~~~~~~~~~~~~~~~~~~

Marching all fourteen macros at once would draw about 106 mW of SRAM power,
six times the functional peak. We therefore march at most three macros at a
time, in five groups of consecutive indices:

=====  ===============================================  ===============
group  macros                                           512x64 macros
=====  ===============================================  ===============
0      R_n 0, 1, 2                                      3
1      R_n 3, R_y 0, 1                                  3
2      R_y 2, 3, weights_left                           3
3      weights_right, gain, steering 0                  1
4      steering 1, 2                                    0
=====  ===============================================  ===============

A group steps through 512 addresses. The gain macro has 256 words, so it is
enabled only for addresses 0 to 255 of each element and idles for the upper
half.

Each group takes 5,120 cycles. A run takes 25,607 cycles from the ``start``
cycle to ``done`` (217.9 us), which is five groups plus one cycle on each side
of the A_BIST_EN edges and five cycles for the last reads to return.

A_BIST_EN rule
~~~~~~~~~~~~~~

The datasheet requires A_MEN and A_BIST_MEN low in the cycle before and the
cycle after every A_BIST_EN edge. A_BIST_EN is raised on all fourteen macros
together at the start of a run and dropped at its end. At the wrapper inputs
the sequence is:

- the ``start`` cycle and the one after with ``bist_en`` and ``bist_men`` low,
- one cycle with ``bist_en`` high and ``bist_men`` low,
- the five groups,
- one cycle with ``bist_en`` high and ``bist_men`` low,
- ``bist_en`` low.

The controller only owns the BIST pins. The functional ``en`` of every wrapper
must be low from the cycle after ``start`` until ``done``. ``core_control``
gives ``start`` only while the solver, the update, ``memory_init`` and the
steering window report idle, and holds them idle during the run. The register
ring must not raise a steering write (``sw_req``) while MBIST is busy.

A reset during a run clears the enables at once. ``bist_en`` has no reset and
falls one clock later, so the quiet cycle is kept as long as clk_core runs
during reset.

Steering arbiter
----------------

``steering_arbiter`` contains the three ``sram_512x32`` wrappers. Macro ``m``
holds bits ``32m+31:32m`` of a 96-bit row.

============  ===  =====  =====================================================
port          dir  width  function
============  ===  =====  =====================================================
clk, rst_n    in   1
st_req        in   1      solver pair read request
st_bin        in   8      bin ``k``
st_gnt        out  1      pulse, pair taken
st_rvalid     out  1      pulses in cycles ``g+3`` (d_L) and ``g+4`` (d_R)
st_rdata      out  96     word ``2k``, then word ``2k+1``
sw_req        in   1      ring write request
sw_addr       in   9      word address
sw_macro      in   2      macro 0 to 2
sw_data       in   32     element ``{im, re}``
sw_gnt        out  1      pulse, write taken
busy          out  1      a ring write is waiting or not yet in the macro
bist_*        in   3      BIST bundle from ``mbist_controller``, passed through
bist_rdata    out  96     to ``mbist_controller``
============  ===  =====  =====================================================

Arbitration works cycle by cycle:

- A solver request is granted at once unless the second word of the previous
  pair is due in that cycle. Word ``2k`` goes to all three macros in the grant
  cycle and word ``2k+1`` in the next, so a pair is never split.
- A ring write is granted in a cycle with no solver request and no second
  word. It writes one macro, selected by ``sw_macro``. A ``sw_macro`` of 3 is
  granted and writes nothing.
- Nothing is granted during reset or in the first cycle after it.

The solver reads one pair per bin, at most once every 192 cycles, so a ring
write waits at most two cycles.

When a new vector takes effect. Words are read in the order they were
granted. A sweep that reads bin ``k`` uses every word of bin ``k`` whose write
was granted before the solver's grant, and the solver writes the bin's weights
from them in the same sweep. A vector written while no sweep reads that bin is
therefore used from the next sweep that reaches the bin, and the weights it
gives filter the frame after that sweep. The ring writes a vector as six
separate words. If a sweep reads the bin between two of them, that bin gets
one hop of weights from a mix of old and new elements. To avoid this the host
loads steering with the steering-valid mark clear, since the solver writes no
weights then.

Memory contents after each event
--------------------------------

The macros have no reset of their own.

==================  ==========================  ===============  =================
event               R_y, R_n, weights, gain     steering         steering-valid
==================  ==========================  ===============  =================
power-up            unknown until memory_init   unknown          clear
rst_n               memory_init contents        kept             clear
core soft reset     memory_init contents        kept             kept
rx soft reset       kept                        kept             kept
MBIST pass          memory_init contents        all zero         clear
MBIST fail          memory_init contents        undefined        clear
reset during MBIST  memory_init contents        undefined        clear
==================  ==========================  ===============  =================

This assumes that ``memory_init`` is reset by the core datapath reset (so it
runs after rst_n and after a core soft reset) and is started by
``core_control`` after every MBIST run. A run that passes leaves every macro
at zero, since March C- ends by reading zeros, and ``memory_init`` then
rewrites all but the steering macros. After a failed or interrupted run the
contents of a faulty macro are not defined.

Verification
------------

The unit tests are run by the memory unit test script with the kit's
behavioural SRAM models (``FUNCTIONAL``), on Icarus Verilog and again on
Verilator for the good design. The script also builds broken copies of the
RTL and of the SRAM model and requires every bench to fail on them, so each
check is seen to catch a fault.

==================  ==========================================================
bench               checks
==================  ==========================================================
wrapper timing      all three wrappers against a reference array: macro pins
                    one cycle after the request, read data exactly from cycle
                    ``c+3`` and held, A_DLY and A_BM tied, BIST path with
                    random bit masks, functional requests ignored in BIST
memory_init         contents and one write per word through stub arbiters,
                    always and random grants, held requests, no request in
                    reset, automatic start, ``start`` while busy, reset
                    mid-pass, duration
MBIST               good macros pass and end at zero, a stuck bit in macros 0,
                    7, 9, 10 and 13 sets exactly its ``fail_map`` bit, at most
                    three macros enabled, the A_BIST_EN rule on every macro's
                    pins as an assertion, reset mid-run, duration
steering arbiter    random solver pairs and ring writes against a reference:
                    data, ``st_rvalid`` timing, priority, no wasted free
                    cycle, ``busy``, no grant in reset, access in the first
                    cycle after reset
==================  ==========================================================

Results of the last run:

====================================  ========  ==============================
run                                   result    figure
====================================  ========  ==============================
wrapper timing                        pass      about 1,500 reads per wrapper
memory_init                           pass      513 cycles, one grant a cycle
MBIST, good macros                    pass      25,607 cycles, 3 macros at most
MBIST, five stuck-bit runs            pass      one ``fail_map`` bit each
steering arbiter                      pass      11,587 pairs, 4,533 writes
the same benches on Verilator (5)     pass
broken copies (21)                    all fail
====================================  ========  ==============================

Not covered yet:

- Gate-level simulation, and timing of the wrappers and of the clock-early
  tree.
- Coupling inside a word and the macros' bit mask logic (see March C-).
- The interlocks of ``core_control`` and the register ring around MBIST,
  which are outside these units.
- At power-up the wrappers' launch registers hold random values until the
  first clock edge in reset, so the A_BIST_EN rule is not guaranteed in that
  cycle and a random word can be written. The contents are undefined at
  power-up anyway.
