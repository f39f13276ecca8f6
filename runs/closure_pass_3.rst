Third closure run: rst_n scheme, test-mode hold and tx_clk, post-route ECO, window fill, release 1.0
=====================================================================================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` built the chip of commit
14d65f4 and ran the whole sign-off and the own scripts; how the build folder
was made is below. The ECO stage, the seal ring and fill and sign-off took
2 h 19 min (8:57 to 11:16, the own scripts after it) of wall time at the end of it. ``make pinout``, ``make views``,
``make netlist-tap`` and ``make netlist-mbist`` ran on the same database
beside the sign-off run. The verdict was SIGNOFF FAIL (24 passed; failed: drc, slack, clocks; open: routing, electrical), where drc and slack failed only on pending rows that had nothing left to hold. Timing passes in
every mode at every corner, and drc, lvs, antenna and ir pass. What fails is
one SRAM input's slew (10 ps over), one register clock pin's slew (6.5 ps
over), the tool row for routing and the own clock report. The chip is not
signed off. Release 1.0 is named on this build.

How the build was made
----------------------

The flow ran from an empty ``build/`` in a clone of main that followed the
commits of the day, and ``flow/run.tcl`` reruns a stage only when the
contents of its inputs change. Synthesis to placement ran at commits
1e4a93c and 0ad9719; the tree stage onwards ran again at 7b2878a, after the
``tx_clk`` divider change (the first start was stopped in global routing).
The first ECO stage, at commit 3c1f491, was stopped in its third antenna
round: one ``sg13g2_and2_1`` input that the base flow's five diode rounds
had left at a Metal2 ratio of 460 against 200 failed every round again, and
the stage fails on any antenna net, as sign-off's antenna check does. The
ECO now buffers such inputs (commit 14d65f4). The build folder was copied
to a fresh clone of 14d65f4, where ``flow/run.tcl`` found every stage up to
the routed base chip current, and ``make signoff SIGNOFF_ARGS="--record -j
12"`` ran the ECO stage, the seal ring and fill, sign-off and the own
scripts. No stage input changed after 14d65f4.

What changed before the run
---------------------------

Against ``closure_pass_2`` (commit 57f661e, ``runs/closure_pass_2.rst``):

- ``rst_n`` is asynchronous in capture as in func: an 8.5 ns bound from the
  pin to every reset pin, no hold or removal check. The capture constraints
  had given it the tester's 10 ns input delay, after which the 8.5 ns
  crossing bound into the TAP's synchronizer could not be met by any layout
  (-3.58 ns). The tester's reset protocol is in the integration notes. The
  removal chains of ``test_hold`` went with the old scheme.
- ``tap_tdo`` is loaded with 9.5 pF, the board rule of the locked limits,
  with a ``[[timing.macro_pin]]`` entry of its own.
- ``test_hold`` has six sessions: func, shift and capture at the slow and at
  the fast corner. In shift and capture the 168 registers behind the rx
  clock mux keep 0.3 ns of hold, given to their clock pins as hold
  uncertainty, and the slow sessions also repair setup, where ``tx_clk`` is
  a plain output on the tester clock.
- The ``tx_clk`` divider's clock inverter is moved after the tree to the
  register tree buffer nearby whose falling arrival is nearest the
  registers' mean (4.690 to 4.054 ns at the slow corner at the tree stage).
  Falling edges run about 0.8 ns slower than rising ones through the pad and
  the tree, and the tester times ``tx_clk`` from the falling edge.
- The post-route ECO stage (``flow/eco.sh``, ``runs/eco_development.rst``)
  is part of the flow, and its results are the final ones. It now also puts
  a ``sg13g2_buf_8`` in front of each gate input that ``check_antennas``
  still reports on the routed base.
- ``flow/gds_finish.py`` fills Metal1 to Metal5 along the routing direction
  in passes of smaller boxes until every 800 um window holds 28%
  (``runs/window_density.rst``).

Flow
----

======================  ================================================  ============
stage                   result                                            time
======================  ================================================  ============
synthesis to placement  same netlist as closure_pass_2 (``1_2_yosys.v``   about 13 min
                        of the same size)
clock tree              macros early by 1.657 ns slow, 0.612 ns fast;     5.2 min
                        ``tx_clk`` divider from 4.690 to 4.054 ns; 1,991
                        hold buffers in the two-corner repair
test_hold               slow func -1.397 to +0.035 ns; slow shift -3.884  about 4 min
                        ns on 217 endpoints to +0.100 (208 hold
                        buffers), ``tx_clk`` output -0.639 to +0.394 ns
                        setup; slow capture +0.100; fast func +0.098;
                        fast shift -0.311 ns on 242 endpoints to +0.100
                        (225 hold buffers); fast capture +0.100
global route            no overflow; Metal2 34.3%, Metal3 30.1%, Metal4   35.7 min
                        18.6%, Metal5 9.6%, TopMetal1 1.7%; 436 hold      (shared
                        buffers, 129 diodes                               cores)
detailed route          0 violations; five antenna rounds, one net left   130.4 min
                        (``_114779_``, Metal2 ratio 460)
final report            6_final.odb, .v, .spef                            about 9 min
post-route ECO          184 cells added or resized, 354 nets changed,     74 min
                        routed with 0 violations and 0 antenna nets
                        after one round
seal ring and fill      every window 28% or more on Metal1 to Metal5      15.5 min
                        (lowest Metal2 28.8%, Metal3 30.3%, Metal4
                        29.4%, Metal5 28.1%)
======================  ================================================  ============

Global route took 35.7 minutes against 14.5 on ``closure_pass_2``, with
other jobs on the machine. Its hold repair spent most of that on two removal
checks at ``rx_reset_sync`` from ``rx_soft_reset`` (-1.54 ns), which are
paths from ``ring_clk_test`` into ``rx_clk_test``. The flow's exception for
the two-corner latency mixing covers paths from the primary clocks into the
mux clocks but not from one mux clock into another, so the flow pads them
for delay that sign-off does not see. That is left for the next round,
since any constraint change reruns the flow from synthesis.

Post-route ECO
--------------

On sign-off's extraction of the routed base chip, before repair, the ECO's
sessions read: slow func setup +0.163 ns and hold +0.118 ns, with 37 slew,
25 capacitance and 8 fanout limits broken; slow shift hold -0.062 ns on 8
endpoints; every other mode and corner met. It buffered one net that the
router had taken round a macro, 21 SRAM outputs over 51 fF (the worst
``u_noise_covariance.macros[2]`` ``A_DOUT[0]``, 72.9 fF) and 10 gate inputs
that ``check_antennas`` reported, and added 50 hold buffers in shift and
func. After routing and a second extraction:

=======  =======  =============  =============  ===========================
corner   mode     setup, ns      hold, ns       slew and capacitance
=======  =======  =============  =============  ===========================
slow     func     +0.046         +0.181         23 output pads, and
                                                ``weights_left`` ``A_DIN[10]``
                                                at 0.606 ns against 0.595
slow     shift    +0.679         +0.181         23 output pads
slow     capture  +0.679         +0.181         23 output pads
fast     func     +3.015         +0.081         23 output pads
fast     shift    +5.831         +0.081         23 output pads
fast     capture  +5.521         +0.081         23 output pads
=======  =======  =============  =============  ===========================

The output pads are held to their delay tables by ``[[timing.macro_pin]]``.
The SRAM input over its slew limit is on a net that the ECO rerouted, after
its slew repair had judged the net on a placement estimate. Setup fell from
+0.163 to +0.046 ns at the slow corner in func.

Sign-off
--------

=============  ================================================================
check          result
=============  ================================================================
lock, design,  pass
size, bench,
structure,
placement,
antenna,
equiv,
coverage,
crossings,
mutants,
parasitics,
corners,
grid,
gatesim,
macros,
constrained,
exceptions,
sdc, power,
ir, rtl, lvs
drc            no marker (the kit's Pad.fR markers inside its pads noted);
               failed only because its pending row had nothing left to hold
               (row removed)
slack          every item passes: func and bist setup +0.046 ns at the slow
               corner (``b_pick[2]`` to ``operand_factor_two[1]``), hold
               +0.081 ns at the fast corner; shift and capture setup
               +0.679 ns (the ``tx_clk`` output), hold +0.181 ns slow and
               +0.081 ns fast; capture recovery and removal met. The check
               failed only because its pending row had nothing left to hold
               (row removed)
electrical     one pin: ``A_DIN[10]`` of ``u_weights.weights_left.macro`` at
               0.6056 ns against 0.5952 ns, at the slow corner in every mode;
               the 23 pad pins that face the board are held to their tables
clocks         one register clock pin at the typical corner,
               ``u_noisy_covariance.macros[1].memory.din_q[16]``, 156.47 ps
               against 150 ps, in every mode
routing        the signal pads' bond connections on TopMetal2 (tool row);
               ``scripts/top_layer.py`` finds no routed signal on TopMetal2
=============  ================================================================

Against ``closure_pass_2``:

===============================  =======================  =======================
item                             closure_pass_2           closure_pass_3
===============================  =======================  =======================
setup, func and bist, slow       +0.022 ns                +0.046 ns
hold, func and bist, fast        +0.059 ns                +0.081 ns
hold, shift and capture          -0.233 ns (slow), 25     +0.181 ns (slow),
                                 to 36 endpoints          +0.081 ns (fast)
``tx_clk`` output, shift, slow   -0.114 ns                +0.679 ns
capture ``rst_n``                recovery -3.58 ns,       met (asynchronous, 8.5
                                 removal -0.038 ns        ns bound)
slew, slow                       8 pins (3.054 ns worst)  1 pin (0.6056 against
                                                          0.5952 ns)
capacitance                      SRAM output 70.25 fF,    met
                                 tap_tdo 10.25 pF
clock pin slew, typical          met                      1 pin, 156.47 ps
drc                              31 density windows       no marker
===============================  =======================  =======================

The two remaining pins are both left by routing. The SRAM input's net was
rerouted by the ECO after its slew repair had judged it on a placement
estimate, and the ECO has no repair pass after routing. The register clock
pin is on a leaf of the register tree beside ``noisy_covariance`` macro 1,
on the tree of ``closure_pass_2`` with the divider moved; the ECO's routing
session rerouted 3,457 nets with extended path ends, clock leaves among
them, which may have lengthened it; this was not measured on the base chip.
A slew pass after the ECO's routing, on its second extraction, is the next
fix for both.

Correlation
-----------

Worst setup of the ``clk_core`` group at the slow corner in func mode
(``scripts/stage_slack.tcl`` with both corners loaded for the flow's views):

=========================================  ==========  ==================================
view                                       clk_core    worst endpoint
=========================================  ==========  ==================================
after the tree, placement parasitics       -0.172 ns   ``operand_factor_two[0]``
after test_hold, placement parasitics      -0.308 ns   ``u_frame_input.mode[2]``
after global route, placement parasitics   +0.290 ns   ``two_sum[29]``
after global route, parasitics of a fresh  -0.534 ns   ``operand_factor_two[8]``
global route
routed base chip, extracted (ECO session)  +0.163 ns
after the ECO, extracted (ECO session)     +0.046 ns
sign-off, extracted                        +0.046 ns   ``operand_factor_two[1]``
=========================================  ==========  ==================================

The clock tree of this run is the tree of ``closure_pass_2`` with the
divider moved, so the gaps are close to that run's: placement parasitics
read about 0.13 ns optimistic against the routed base, and the script's
fresh global route 0.70 ns pessimistic. The rebuilt tree of
``runs/clock_tree_rebuild.rst`` was judged at the tree stage only, and its
correlation is not measured.

Own scripts and hand-off
------------------------

=================  =========================================================
script             result
=================  =========================================================
reset_xcheck       pass, 4,700 samples, every control output known
floorplan          pass
scan_shift         pass, 3,015 shift cycles; the self-test fails two chains
current_density    pass, worst judged item 38.5% (Metal1 rail), pad
                   connections 18.4%
apply_latency      pass, 163.79 ns (bench 144.70, west 9.77, east 9.33)
utilization        pass, 52.93% at the floorplan, 58.29% final
ir_em              pass, 160.29 mW over the burst window; VDD 14.99 mV
                   (1.25%) at 1x, 18.74 mV (1.56%) at 1.25x; VSS 10.32 mV
                   (0.86%), 12.90 mV (1.07%)
clock_report       fail, below
top_layer          pass, no signal routed on TopMetal2
mbist_power        pass, 128.76 mW against 160.29 mW
=================  =========================================================

The own scripts were also run one by one on the same database while
sign-off finished, with the same results; ``apply_latency`` needs sign-off's
report and was run again after it.

Clock tree from ``scripts/clock_report.sh``, func mode:

=========  ==========================  ===========================  =========  ===============
corner     clk_core insertion, ns      worst clock pin (tree)       skew, ns   macro lead, ns
           (min, mean, max)
=========  ==========================  ===========================  =========  ===============
slow       2.650, 3.720, 4.890         535.2 ps, 92 pins over 150   2.240      1.335 (0.8)
typical    1.718, 2.401, 3.143         467.2 ps, 37 pins over 150   1.425      0.795
fast       1.180, 1.661, 2.154         417.7 ps, 23 pins over 150   0.974      0.460 (0.35)
=========  ==========================  ===========================  =========  ===============

The worst pin at every corner is the input of ``clkbuf_leaf_287``, on a
wire that runs round a macro, as on ``closure_pass_2`` (422.3 ps typical
there on the clock gate of ``weights[4]``, on the same net). At the typical
corner 5 of the 37 pins are register or macro clock pins, up to 190.4 ps
at ``steer[1]`` ``A_CLK``. The own report counts every pin of the clock
network (tree buffers, gates, muxes, register and macro clock pins);
sign-off's clocks check counts register clock pins only, and found one at
156.47 ps. Against ``closure_pass_2`` the mean insertion at the slow corner
rose from 3.615 to 3.720 ns and the skew fell from 2.291 to 2.240 ns.

On this database ``make pinout`` passed (69 pads, ``doc/pinout.rst``
unchanged), ``make views`` wrote and loaded every view (276 s),
``make netlist-mbist`` passed at both corners with the injected fault found
(1,354 and 1,308 s, fault runs 1,398 and 1,158 s) and ``make netlist-tap``
passed at both corners (334 and 331 s). The first TAP run was started
beside the MBIST run, and both wrote the same ``build/netlist`` folder, so
TAP read a SPEF that MBIST was rewriting and stopped at its SDF step; it
passed when run alone after MBIST.

Not run
-------

- The kit's extra DRC rules on this GDS (``runs/extra_rules.rst``).
- The correlation of the rebuilt clock tree past its tree stage.
