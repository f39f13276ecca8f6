Run eco_release_candidate
=========================

What ran
--------

``make signoff SIGNOFF_ARGS="--record -j 10"`` in a clone of commit d5f66db,
whose build folder held the routed base chip of run ``rebuilt_tree_routed``
(``runs/rebuilt_tree_routed.rst``). ``flow/run.tcl`` found every stage up
to that base chip current for the commit, so the run made the post-route
ECO with its first clock session, the seal ring and fill, and sign-off.
NUM_CORES 8. It is a development run: the ECO has changed since (commit
5f69a15), and its sign-off run was stopped by the machine's memory limit.

Post-route ECO
--------------

=======================  ===============================================  ========
session                  result                                           time
=======================  ===============================================  ========
extraction               base chip, sign-off's rules                      1 min
clock session            11 clock nets over 160 ps at the slow corner:    1 min
                         8 second drivers, 2 buffers half way
                         (``clock_detour_156``, ``clock_detour_159``), 1
                         left at the fanout limit (``clknet_3_7_0``)
round 1 repair           7 sessions; 18 SRAM outputs buffered, 5 gate     7 min
                         inputs over the antenna limit buffered, the
                         ``A_DIN[9]`` net of ``weights_left`` buffered at
                         its driver
round 1 routing          103 cells, 206 nets; 0 violations; 9 antenna     35 min
                         nets, 0 after one diode round
round 2 repair           on round 1's extraction: 5 SRAM outputs, 2 gate  6 min
                         inputs buffered; no clock net changed
round 2 routing          13 cells, 25 nets; 0 violations; 1 antenna net,  36 min
                         0 after one diode round
reports, final views     extraction, six timing reports, ORFS report      17 min
                         and GDS
=======================  ===============================================  ========

Timing on the extraction of the ECO's chip (``6_0_report_*``):

=======  =======  =========  =========
corner   mode     setup      hold
=======  =======  =========  =========
slow     func     +0.184 ns  +0.250 ns
slow     shift    +0.647 ns  +0.250 ns
slow     capture  +0.647 ns  +0.250 ns
fast     func     +3.293 ns  +0.100 ns
fast     shift    +5.813 ns  +0.100 ns
fast     capture  +5.497 ns  +0.100 ns
=======  =======  =========  =========

Every slew and capacitance miss left is one of the 23 output pads whose
load sign-off holds to their tables at the board load; ``A_DIN[9]`` and
``A_DIN[10]`` of ``weights_left`` meet their limits. The long-route pass
had never reached an SRAM input before: it escaped the brackets of a bus
bit that the timer's report writes plain, found no pin, and so the nets
into the SRAMs' ``A_DIN`` pins were left to ``repair_design``'s Steiner
estimate.

Own clock report on the ECO's chip
----------------------------------

=================================  ==================  ==================  ==================
figure                             slow                typical             fast
=================================  ==================  ==================  ==================
clk_core insertion min/mean/max    3.051/3.410/3.967   1.977/2.227/2.600   1.371/1.552/1.825
register skew, func                0.916 ns            0.623 ns            0.454 ns
clock network pins over 150 ps     35                  2                   0
worst network pin                  185.6 ps            151.3 ps            136.3 ps
                                   ``clkbuf_4_14_0``   ``clock_gate_       ``clock_gate_
                                                       driver_4/A``        driver_4/A``
register or macro pins over 150    0 (worst 131.0 ps)  0 (worst 98.9 ps)   0 (worst 86.1 ps)
macro lead (least)                 1.203 ns            0.775 ns            0.476 ns
verdict                            PASS                FAIL (2 pins)       PASS
=================================  ==================  ==================  ==================

Against the routed base chip the typical corner went from 11 pins over
150 ps (worst 182.1 ps) to 2, and the slow corner from 65 to 35. The two
left are gate drivers 4 and 5 on the second driver that took the five gate
drivers of ``clknet_4_15_0``: that net still carries six ``sg13g2_buf_16``
inputs over about 450 um. The gate drivers each drive 22 to 47 fF at 26 to
30 ps of slew, so a ``sg13g2_buf_16`` there is far larger than it needs to
be. The clock session now sizes such loads down to ``sg13g2_buf_8`` before
it splits a net, and runs again in round 2 on the routed first round
(commit 5f69a15). Tried on this run's first round, that second clock
session took the net from 174.5 to 140.0 ps at the slow corner by sizing
alone.

Sign-off
--------

The first sign-off run was killed by the kernel's out-of-memory handler
after its grid check (the sign-off process held 17 GB) while the kit's
extra DRC rules ran beside it on the same GDS with four threads; both were
stopped, and the extra rules were not run to the end on any GDS of this
release. Sign-off then ran again alone on the same chip (``signoff run
signoff/palmchat_bf.toml --record -j 6``, beside the next run's ECO):
every check passed except three. electrical and clocks failed only on their
pending rows, which had nothing left to hold (the SRAM input and the
register clock pin of release 1.0 now meet their limits), so those rows are
removed. routing stays open on its tool row, tried again: the same 51
signal pads' bond connections on TopMetal2 (``clk_core`` at (1480, 3067)
um and 50 more), no routed signal wire above TopMetal1.
