Second closure run: one-corner hold of the clock-mux domains, clock wires, clean-checkout make signoff
=====================================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone of
commit 57f661e with an empty ``build/``: the whole flow from synthesis,
``signoff run signoff/palmchat_bf.toml --record -j 8`` and the own scripts.
It took 14,996 s (4 h 10 min) of wall time, with ``make pinout``,
``make views``, ``make netlist-tap`` and ``make netlist-mbist`` run in the
same clone beside the sign-off run. The verdict was SIGNOFF FAIL: clocks
failed only because its pending row had nothing left to hold, and routing,
drc, slack and electrical were open. The own scripts passed 9 of 10
(``clock_report`` failed). The chip is not signed off.

What changed before the run
---------------------------

Against ``closure_pass`` (commit 1b212b0, ``runs/closure_pass.rst``):

- A flow stage ``test_hold`` after the clock tree (``flow/test_hold.tcl``):
  four OpenROAD sessions, func and then capture with the slow corner alone,
  and the same with the fast corner alone. Each capture session puts
  ``sg13g2_dlygate4sd3_1`` chains in front of the reset pins that ``rst_n``
  reaches with less than 0.1 ns of removal slack, and every session runs
  ``repair_timing -hold`` with 0.1 ns in hand.
- The flow's constraints (flow mode only, after the tree) take hold out of
  every path from ``clk_core``, ``rx_clk`` and ``ring_clk`` into the clock
  mux clocks (``rx_clk_mux``, ``rx_clk_test``, ``ring_clk_mux``,
  ``ring_clk_test``). With both corners loaded the flow gave those generated
  clocks the slow corner's latency up to the mux at the fast corner as well,
  and padded the rx inputs with about 9 ns of delay cells on the closure
  chip. A first start of this run (commit 224411b) left ``rx_clk`` to
  ``rx_clk_mux`` in the flow, and its tree stage put 10 delay cells on
  ``rx_valid`` again; it was stopped at global route and the run restarted
  from synthesis. The scan-out mux paths to ``tx_data`` are not timed in the
  flow either (shift mode only).
- ``repair_clock_nets -max_wire_length 300`` after the leaf buffers are
  moved and before the macro branch is built (132 buffers on 78 nets).
- Setup margin 0.25 ns at global route (0.1 before).
- ``flow/gds_finish.py`` also fills Metal1 to Metal5 inside every 800 um
  window under 28%.

Flow
----

=====================  =============================================  ==========
stage                  result                                         time
=====================  =============================================  ==========
synthesis to placement 81,399 cells at the floorplan (52.93%); 9,748   about
                       repair buffers at placement                    21 min
clock tree             4,342 clock buffers, 2,224 hold buffers;       4.7 min
                       macros early by 1.657 ns slow, 0.612 ns fast
test_hold              slow func: -1.397 ns on 23 endpoints, 6 hold   about
                       buffers, +0.035 after; slow capture: -3.684     5 min
                       ns on 291 endpoints, 35 delay cells on 16
                       reset nets and 1 hold buffer, +0.108 after;
                       fast func: +0.098, 2 hold buffers; fast
                       capture: -0.158 ns on 72, 2 delay cells and 40
                       hold buffers, +0.097 after
global route           no overflow; Metal2 34.5%, Metal3 30.2%,       14.5 min
                       Metal4 18.4%, Metal5 9.5%, TopMetal1 2.3%;
                       426 repair and 368 hold buffers, 184 diodes
detailed route         0 violations, 150 diodes in three antenna      123.5 min
                       rounds, 0 antenna nets left
final report and GDS   6_final.odb, .v, .spef, .gds                   about
                                                                      11 min
seal ring and fill     GatPoly 15.5%, Metal1 48.1%, Metal2 40.1%,     15.1 min
                       Metal3 45.6%, Metal4 38.4%
=====================  =============================================  ==========

Global route took 14.5 minutes against 36.7 on ``closure_pass``; its setup
repair started from 237 violating endpoints and ran 169 s. The flow's own worst setup at
global route was still -1.45 ns on the 18 tx outputs, which sign-off passes
(below): with both corners loaded the generated ``tx_clk`` takes the fast
corner's tree delays as its capture latency at the slow corner. The
scan-out exception did not remove that miss.

Cells by kind and stage (``scripts/utilization.tcl``): hold buffers 2,224
at the tree and test_hold stages and 364 at global route (2,588 in all,
against 3,712 on ``closure_pass``), repair buffers 9,748 at placement, 236
at the tree and 441 at global route, antenna diodes 184 at global route and
150 in detailed routing, 137,558 decap cells. Utilization 52.93% at the
floorplan (the target, 53%), 58.16% on the final database.

Correlation
-----------

Worst setup of the ``clk_core`` group at the slow corner in func mode, as
the flow sees it (``scripts/stage_slack.tcl``: both corners loaded,
``flow/wire_rc.tcl``), against sign-off's extraction:

=========================================  ==========  ============================
view                                       clk_core    worst endpoint
=========================================  ==========  ============================
after the tree and test_hold, placement    -0.330 ns   ``u_frame_input.mode[2]``
parasitics (``4_cts.odb``)
after the tree, before test_hold           -0.172 ns   ``operand_factor_two[0]``
(``4_1_cts.odb``)
after global route, placement parasitics   +0.303 ns   ``two_sum[29]``
after global route, global route           -0.260 ns   ``operand_w_b[8]``
parasitics of a fresh global route
sign-off, extracted, routed chip           +0.022 ns   ``operand_w_a[1]``
=========================================  ==========  ============================

The flow's global-route repair read no clk_core endpoint below zero in its
own session. The fresh global route of the script is not the flow's
incremental one, and reads 0.28 ns pessimistic here; placement parasitics
read 0.28 ns optimistic. On ``closure_pass`` the flow's global route read
+0.111 ns for -0.100 ns extracted. The capture session of test_hold put a
delay cell on ``u_rx_port.core_request`` that also lies on a functional
path to ``u_frame_input.mode[2]`` (-0.17 to -0.33 ns after the tree); that
endpoint is not among sign-off's worst paths on the routed chip.

Sign-off
--------

=============  ================================================================
check          result
=============  ================================================================
lock, design,  pass
size,
structure,
bench,
placement,
equiv,
crossings,
coverage,
antenna,
parasitics,
grid,
corners,
gatesim,
constrained,
exceptions,
sdc, power,
ir, macros,
lvs, mutants,
rtl, goals
clocks         fail: every item passed, and the pending row for clock pin
               slew had nothing left to hold
slack          func and bist pass at every corner (setup +0.022 ns slow,
               hold +0.059 ns fast). Shift and capture: hold -0.233 ns
               (slow), 25 to 36 endpoints; output setup of ``tx_clk``
               -0.114 ns (slow); capture recovery -3.58 ns at the TAP's reset
               synchronizer; capture removal -0.038 ns (fast) at
               ``rx_reset_sync``
electrical     slew on 8 pins at the slow corner (worst ``_230749_/B1``,
               3.054 ns against 2.507 ns); ``A_DOUT[1]`` of
               ``u_noise_covariance.macros[2]`` at 70.25 fF against 64 fF;
               the tap_tdo pad at 10.25 pF against its tables' 10 pF
drc            800 um window density: 14 windows on Metal2, 12 on Metal3,
               5 on Metal4; every other rule of the main deck clean, the
               kit's Pad.fR markers inside the pads noted
routing        the signal pads' bond connections on TopMetal2 (tool row);
               ``scripts/top_layer.py`` finds no routed signal on TopMetal2
=============  ================================================================

Against ``closure_pass``: func and bist setup from -0.974 ns on 126
endpoints to +0.022 ns; clock pin slew from 178 ps on 19 TAP registers to
met; capture removal from -1.83 ns to -0.038 ns; capture hold from -0.98 ns
to -0.14 ns (fast, rx inputs) and -0.233 ns (slow, clk_core into the rx
domain); slew pins from 11 to 8. Shift, which passed on ``closure_pass``,
now misses hold and the ``tx_clk`` output.

The misses, and their causes
----------------------------

- Shift and capture hold, -0.233 ns at the slow corner: paths from
  ``clk_core`` registers into the rx domain, whose clock comes from
  ``clk_core`` through the test clock mux in both modes
  (``u_rx_port.core_held`` to ``core_held_sync.stage[0]``, covariance lines
  to rx storage scan inputs), and rx inputs at the fast corner
  (``rx_data[15]`` to ``storage[4][15]``, -0.14 ns). The flow no longer
  times hold into the mux clocks, test_hold has no shift session, and its
  capture sessions left +0.1 ns before routing, which routing took. The fix
  is a shift session in test_hold and a larger margin there, or the
  post-route ECO with one-corner sessions.
- ``tx_clk`` output in shift and capture, -0.114 ns at the slow corner: the
  falling-edge divider flop through the 10 pF pad against the tester's
  10 ns output budget. The clk_core tree is longer than on
  ``closure_pass`` after ``repair_clock_nets`` (mean insertion 3.615 ns
  against 3.434 ns at the slow corner, largest 4.846 ns against 4.267 ns).
- Capture recovery into the TAP's reset synchronizer, -3.58 ns: the capture
  constraints gave ``rst_n`` the tester's 10 ns input delay against
  ``clk_core``, and the 8.5 ns crossing bound into the TAP's synchronizer
  then started after it, which no layout can meet. The constraints were at
  fault, not the limits: a port bounded by ``set_max_delay`` alone has no
  budget to meet, and ``rst_n`` is asynchronous in capture from run
  ``closure_pass_3`` on.
- Capture removal at ``rx_reset_sync``, -0.038 ns at the fast corner:
  test_hold left +0.097 ns there before routing.
- Electrical: eight nets that the router lengthened beyond their
  placement estimate, one SRAM output pin with 70 fF of route, and the
  tri-state tap_tdo pad, whose tables end at 10 pF.
- Window density: the diagnosis first given here, that the deck reads the
  SRAMs as black boxes, was wrong. The density rules read the streamed file
  with the SRAM layouts in it, and the short windows had 27 to 41% of their
  area free and unfilled, because the fill boxes lay across the routing
  direction on one grid (``runs/window_density.rst``).

Own scripts
-----------

=================  =========================================================
script             result
=================  =========================================================
reset_xcheck,      pass
floorplan
scan_shift         pass, four chains (2,854, 2,855, 2,853 and 2,855 shift
                   cycles); the self-test fails two chains
current_density    pass, worst judged item 39.7% (Metal1 rail), pad
                   connections 18.4%
apply_latency      pass, 163.60 ns (bench 144.70, west 9.66, east 9.23)
utilization        pass, 52.93% at the floorplan, 58.16% final
ir_em              pass, 160.08 mW over the burst window 10,141,362.9 to
                   10,182,317.9 ns; VDD 15.05 mV (1.25%) at 1x, 18.82 mV
                   (1.57%) at 1.25x; VSS 10.18 mV (0.85%), 12.72 mV (1.06%)
clock_report       fail: at the typical corner 41 tree pins over 150 ps,
                   5 of them register or macro clock pins (worst 200.6 ps
                   at ``u_steering.steer[0].ram.macro/A_CLK``); worst tree
                   pin 422.3 ps at the clock gate of ``weights[4]``
top_layer          pass, no signal routed on TopMetal2
mbist_power        pass, 128.58 mW against 160.08 mW
=================  =========================================================

Clock tree from ``scripts/clock_report.sh``, func mode:

=========  ==========================  =======================  =========  ===============
corner     clk_core insertion, ns      worst clock pin (tree)   skew, ns   macro lead, ns
           (min, mean, max)
=========  ==========================  =======================  =========  ===============
slow       2.555, 3.615, 4.846         523.7 ps                 2.291      1.320 (0.8)
typical    1.636, 2.314, 3.089         422.3 ps                 1.453      0.784
fast       1.110, 1.588, 2.094         378.4 ps                 0.984      0.451 (0.35)
=========  ==========================  =======================  =========  ===============

The rx domain's 168 registers are within 24 ps of each other at every
corner. Sign-off's clocks check passed every item, the clock pin slew at
the typical corner included.

Hand-off and netlist simulations
--------------------------------

On this chip: ``make pinout`` passed (69 pads, ``doc/pinout.rst``
unchanged), ``make views`` wrote every view and loaded each once (249 s),
and the netlist simulations with SDF from the final extraction, in Icarus
Verilog, all passed:

==============  ==========  ==========
run             slow        fast
==============  ==========  ==========
tap             313 s       302 s
mbist           1,097 s     1,093 s
mbist_fault     1,108 s     1,035 s
==============  ==========  ==========

Both corners reported 1,272 drivers without annotation in the SDF writer,
as on ``closure_pass`` (``runs/netlist_sims.rst``).

Not run
-------

- The kit's extra DRC rules: not run on this GDS.
- The post-route ECO stage: not run on this chip.
