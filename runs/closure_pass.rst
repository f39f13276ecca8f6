Closure run: correlated flow, decap, whole sign-off run
=======================================================

This run rebuilt the frozen RTL from synthesis with the changes that the
first routed chip (``runs/freeze_pass.rst``) called for, and ran sign-off
whole on the result. The chip was built from commit 1b212b0. It is not
signed off. Every failure is listed in ``signoff/pending`` with its figure.

What changed before the run
---------------------------

- Wire parasitics fitted to sign-off's extraction (``flow/wire_rc.tcl``,
  see Correlation below), at max RC for the slow corner and min RC for the
  fast one.
- Slew and capacitance repaired to 20% inside their limits after placement
  and after global route, ``repair_design`` again after the tree.
- Setup repaired with 0.3 ns in hand after the tree and 0.1 ns at global
  route, hold with 0.1 ns at the fast corner.
- Leaf clock buffers left more than 80 um from all their registers are moved
  beside them (53 on this chip). On ``freeze_pass`` the solver's
  ``weights[0]`` leaves sat on the far side of the left weights macro.
- Decap cells in the free sites before detailed routing (``flow/decap.tcl``,
  136,573 cells, every fifth site left free for the router's diodes), plain
  fill after it.
- Constraints: the false recovery path from the test clock mux is gone, rst_n
  removal is timed in the flow, and the TAP's reset synchronizer takes the
  tester's rst_n from the pin.
- Sign-off leaves the kit's extra DRC rules out, as its release does above
  10,000 cells (``signoff/palmchat_bf.toml``). They run once, on their own.

Flow
----

=====================  =============================================  ==========
stage                  result                                         time
=====================  =============================================  ==========
placement              9,748 repair buffers                           9 min
clock tree             4,342 clock and 3,375 hold buffers; macros     5 min
                       early by 1.356 ns slow and 0.578 ns fast
global route           no overflow; Metal2 33.7%, Metal3 29.1%,       36.7 min
                       Metal4 18.5%, Metal5 9.8%, TopMetal1 3.3%;
                       481 repair and 337 hold buffers, 155 diodes
detailed route         0 violations; 131 diodes in four rounds of     99.9 min
                       antenna repair, 0 antenna nets left
final report and GDS   6_final.odb, .v, .spef, .gds                   12.2 min
seal ring and fill     GatPoly 15.4%, Metal1 48.1%, Metal2 40.1%      8.1 min
=====================  =============================================  ==========

Detailed routing took 100 minutes against 41 on ``freeze_pass``. Each of
the four antenna rounds reran the router's first passes on the whole chip
(8 to 10 minutes each), and the first pass itself was slower with the decap
cells in place. The first try of the route stage stopped at once
(``DPL-0002``), because the filler placer fills a gap whole or not at all and
decap cells alone leave remainders. The remainders now take plain fill for
the placer, which is removed again straight after.

Cells by kind and stage, from ``scripts/utilization.tcl``:

=============  ===========  ===========  ===========  ===========
kind           floorplan    clock tree   global route final
=============  ===========  ===========  ===========  ===========
logic          81,399       81,396       81,396       81,396
clock tree     0            4,342        4,342        4,342
repair         0            9,853        10,334       10,334
hold           0            3,375        3,712        3,712
diodes         0            0            155          286
utilization    52.93%       58.10%       58.39%       58.40%
=============  ===========  ===========  ===========  ===========

Against ``freeze_pass`` the margins added about 1,100 hold buffers (3,712
against 2,171) and 800 repair buffers, and the final utilization rose from
57.64% to 58.40%. The 53% target is the floorplan's, where the script now
judges it (52.93%, pass). Decap and fill cells are not counted.

Correlation
-----------

We timed each stage's database ourselves in func mode at the slow corner.
The first three rows are ``freeze_pass`` with the platform's wire model, the
others this run.

==================  ========================  ===========================
database            parasitics                worst slack, core logic
==================  ========================  ===========================
freeze_pass 4_cts   placement, platform       -0.094 ns (9 endpoints)
freeze_pass final   placement, platform       -0.162 ns (3)
freeze_pass final   sign-off extraction       -1.580 ns (560)
closure 4_cts       placement, fitted         +0.033 ns
closure 5_1_grt     global route, fitted      +0.111 ns
closure final       sign-off extraction       -0.100 ns (1 endpoint)
==================  ========================  ===========================

On one netlist the platform's estimate and the extraction differed by
1.4 ns, so the gap was in the parasitics. Per unit length the platform's
model is close on Metal2 to Metal4 but gives Metal5 half its capacitance
(0.086 against 0.178 fF/um at nominal), leaves TopMetal1 out and puts 2 ohm
on a via where the extraction puts 20. A least-squares fit over the 97,000
routed nets gave the values in ``flow/wire_rc.tcl``. The larger part of the
gap was length, not RC: the net driven by ``_206557_/Y`` (an ``o21ai_1``
with two loads 350 um apart) was estimated at 61 fF and extracted at
282 fF, because its driver sat in the apply spine and its loads below the
right weights macro. Global route sees such detours, placement does not.
On ``freeze_pass`` the global-route repair never reached these paths, since
the false recovery path (-4.41 ns) held its worst slack for 40 passes.

In this run the core logic read +0.03 ns after the tree, +0.11 ns at global
route and -0.10 ns extracted, so global route now predicts the routed slack
within 0.21 ns. The rows leave out the tx and rx port paths, which a
session with both corners loaded times wrongly (below).

Sign-off
--------

``signoff run signoff/palmchat_bf.toml --record -j 8`` ran on the finished
chip (chip of commit 1b212b0, constraints and configuration of commit
850944b, which time the chip in every mode as the flow built it). It
reported every check in 53 minutes and wrote ``runs/signoff.csv``. The
verdict was SIGNOFF FAIL: electrical failed outside the pending list, and
routing, drc, slack and clocks were open.

=============  ================================================================
check          result
=============  ================================================================
lock, design,  pass
size, bench,
structure,
coverage,
mutants,
gatesim,
equiv, rtl,
crossings,
placement,
macros,
antenna,
parasitics,
corners, sdc,
constrained,
exceptions,
power, ir,
grid, lvs,
goals
slack          func and bist setup -0.974 ns (126 endpoints, slow); capture
               recovery -3.53 ns, removal -1.83 ns, hold -0.98 ns (slow)
clocks         178 ps at the typical corner on 19 TAP register clock pins
electrical     11 slew pins at the slow corner (2.645 ns against 2.507 ns);
               the tap_tdo pad at 10.25 pF against its tables' 10 pF
drc            800 um window density on Metal2 (14), Metal3 (12) and Metal4
               (6); global density, front end, back end and wells clean, the
               kit's Pad.fR markers noted
routing        the signal pads' bond connections on TopMetal2 (tool row)
=============  ================================================================

Against ``freeze_pass``: functional setup from -1.580 ns on 560 endpoints to
-0.974 ns on 126, of which the core logic from -1.580 ns to -0.100 ns on one
endpoint; functional hold from -0.209 ns to met; clock pin slew from 282 ps
to 178 ps; slew lines from about 400 to 11; GatPoly from 12.8% to 15.4%,
Metal1 from 34.9% to 48.1%, Metal2 from 26.6% to 40.1%, density windows
from 37 to 32, and no M1.b marker next to the decap cells. The first start
of this run also reported capture recovery of -0.45 ns on 24 core reset
pins, which came from a TCK-referenced rst_n arrival that the constraints
briefly gave (commit 19f4cc7). Sign-off's early run then found that arrival
leaving the TAP's crossing unbounded in capture, so it was taken out again.

Own scripts on the closure chip:

=================  =========================================================
script             result
=================  =========================================================
scan_shift         pass, four chains (2,854, 2,855, 2,853 and 2,855 shift
                   cycles), 3,015 cycles; the self-test fails two chains
apply_latency      166.03 ns against 200 ns (bench 144.70, west 12.30 through
                   the padded rx path, east 9.03)
utilization        52.93% at the floorplan (pass), 58.40% final, not judged
ir_em              158.71 mW over the burst; VDD 1.25% at 1x and 1.56% at
                   1.25x, VSS 0.85% and 1.07%; pass
current density    worst judged item 45.4% (Metal1 rail), pad connections
                   18.2%; pass
top_layer          no signal routed on TopMetal2; pass
views              every hand-off view written and loaded once in its tool
                   (GDS 3,172 um square, LEF with 69 bond pads, Liberty at
                   three corners, netlists, SPEF, SDC of four modes)
mbist_power        sign-off's power of 20 us of the first march group,
                   127.22 mW, against 158.71 mW over the burst; pass
clock_report       fail: 423.6 ps at the typical corner on
                   ``clkbuf_leaf_13_core_clk_core/A``, 104 tree pins over
                   150 ps, 24 of them register or macro clock pins; macros
                   early by 1.057 ns slow and 0.413 ns fast (pass)
=================  =========================================================

Clock tree, from ``scripts/clock_report.sh`` in func mode:

=========  ==========================  ===========================  =========
corner     clk_core insertion, ns      worst clock pin (tree)       skew, ns
           (min, mean, max)
=========  ==========================  ===========================  =========
slow       2.349, 3.434, 4.267         503.4 ps                     1.919
typical    1.553, 2.254, 2.799         423.6 ps                     1.247
fast       1.084, 1.583, 1.932         363.5 ps                     0.848
=========  ==========================  ===========================  =========

The largest skew is to the ``tx_clk`` divider, which is clocked apart for
pin timing. The worst tree pins are buffer inputs at the end of long wires
from the clock pad (``clkbuf_leaf_13_core_clk_core``, ``clkbuf_regs_0``).

The run was started three times. The first start was killed by the
kernel's out-of-memory killer after 17 minutes (its Python process had grown
to 16.5 GB while an ECO trial and the extra-rules run shared the machine).
The second was stopped after 18 minutes when the constraints changed
(above). The third is the one recorded. The checks that the first start had
reported gave the same figures in the third, apart from capture recovery.

Setup: the rx input paths
-------------------------

Functional setup at the slow corner misses by 0.97 ns on 126 endpoints, and
125 of them are rx FIFO and rx port registers. The worst path runs from
``rx_valid`` through the pad and 14 ``sg13g2_dlygate4sd3_1`` hold cells
(about 9 ns) into ``u_rx_port.storage[0][11]``:

::

   Startpoint: rx_valid (input port clocked by rx_clk)
   Endpoint: u_core.u_rx_port.storage[0][11]$_DFFE_PP_/D
      9.246 ^ rx_valid (in)            input delay 9.0 ns
     10.342 ^ _228033_/Y (sg13g2_inv_2)
     11.002 ^ hold21272/X (sg13g2_dlygate4sd3_1)
     ...
     21.830 ^ u_core.u_rx_port.storage[0][11]$_DFFE_PP_/D
                                    -0.974   slack (VIOLATED)

The hold cells came from the flow's hold repair of the rx inputs into the
rx domain's test clock, which the flow times because the tester drives them
against clk_core in capture. The flow loads both corners in one session,
and the test clock is a generated clock at the output of the test clock mux.
Its latency then mixes the corners (the slow corner's insertion against the
fast corner's data), so repair padded for about 4 ns of clock where the
fast corner has 1.5 ns. The same cause put eight hold cells (5 ns) on the
rx FIFO's read pointer into its synchronizer, which still meets its 8.5 ns
bound. The remaining endpoint, ``u_weights.weights_right.din_q[13]``
(-0.10 ns), is core logic.

The fix is to take the test-mode hold of the rx inputs and of the
clk_core-to-rx crossings out of the flow's two-corner repair, and to repair
them in a session with one corner loaded and the capture constraints, as
sign-off times them. It has not been made in this session.

Hold and the test modes
-----------------------

Functional and bist hold pass at every corner, with 3,712 hold cells from
the 0.1 ns margin. Shift passes at every corner. In capture:

- rst_n removal at the reset synchronizers misses by 1.83 ns (slow), 1.24 ns
  (typical) and 0.90 ns (fast). The tester's rst_n reaches their reset pins
  directly, while their clock comes through the test clock mux. The flow now
  times rst_n against clk_core, but its hold repair does not act on removal
  checks, so no delay was added. A delay cell on the synchronizers' rst_n
  branch, placed by script in the flow, is the fix.
- rst_n to ``u_rx_port.core_request`` D misses hold by 0.98 ns (slow). That
  path goes through logic into the rx domain's test clock and was not padded
  by the flow.
- The recovery miss of the first start (-0.45 ns on 24 core reset pins) was
  the TCK-referenced rst_n arrival under the 8.5 ns crossing bound. The
  constraint now keeps that arrival to the TAP's synchronizer (commit
  6eaa589), and the second start reads capture recovery clean.

Not run
-------

- The kit's extra DRC rules. Their run of their own
  (``signoff/palmchat_bf_extra_rules.toml --only drc``) was stopped after
  80 minutes, still in the extra rules, to give the whole run memory after
  the out-of-memory kill. They have not been run on this GDS.
- The post-route ECO stage (``runs/eco_development.rst``) reached a routed
  database with 0 violations on this chip and was stopped in its second
  antenna round for the same reason. Its own timing read +0.10 ns of setup
  on the core, +0.15 ns on the rx paths and +0.10 ns of hold before routing.
