First routed chip: frozen RTL to GDS and a whole sign-off run
=============================================================

This run took the frozen RTL (the second solver round,
``runs/solver_timing_round2.rst``) on the outline derived for it (die
3,172 um square, core 2,426.40 x 2,426.76 um, 52.93% at the floorplan)
through the whole flow to a GDS with seal ring and fill, and ran sign-off
whole on it in all four modes at the three corners. It is not signed off.
Every failure is listed in ``signoff/pending`` with its figure.

Flow
----

=====================  ============================================  ==========
stage                  result                                        time
=====================  ============================================  ==========
floorplan              81,399 cells, 52.93% of the core              0.7 min
clock tree             macros early by 1.34 ns slow, 0.56 ns fast;   4.3 min
                       70 repair and 186 hold buffers
global route           no overflow; Metal2 33.2%, Metal3 28.3%,      31.4 min
                       Metal4 18.1%, Metal5 9.3%, TopMetal1 4.9%;
                       7.97 m; 455 antenna nets repaired to 0
detailed route         0 violations in the first pass of routing; 143 antenna     40.9 min
                       diodes in two rounds, 0 antenna nets left
final report and GDS   6_final.odb, .v, .spef, .gds                  11 min
seal ring and fill     6_final_finished.gds (see Density)            6.1 min
=====================  ============================================  ==========

The first try of detailed routing placed the fill cells before the router,
as an earlier note on this kit suggested. The router's antenna repair then
found no free site for its diodes and stopped (``DPL-0036``) after 26
minutes. Fill now follows detailed routing, and global and detailed routing
became stages of their own, so the rerun started from the global route.

The final database holds 97,669 cells with 1,625,650 um2 of standard cells,
20.6% more than at the floorplan. That puts the core at 57.64%.

Sign-off
--------

``signoff run signoff/palmchat_bf.toml -j 12 --record`` was started on the
finished chip. After 1 hour 50 minutes the kit's extra DRC rules were still
running, so the checks electrical, grid, parasitics, goals and record had
not reported, and ``runs/signoff.csv`` was not written when this record was
made. Lock, design, size, bench, mutants, coverage, gatesim (every bench run on
both netlists), equiv, rtl, structure, crossings, placement, macros,
antenna, power, ir and lvs passed. Every pending row above a passing check
then failed as it should ("nothing fails under the pending row"), and those
rows were removed.

Timing, worst slack and failing endpoints (TNS in ns):

==========  ========  ======================  ===========================
mode        corner    setup or recovery       hold or removal
==========  ========  ======================  ===========================
func, bist  slow      -1.580 (560, -276.5)    -0.176 (1)
func, bist  typical   +2.000                  -0.209 (3)
func, bist  fast      +2.670                  -0.209 (16)
shift,      slow      -3.245 (2, recovery)    -2.723 (157 hold, 65 removal)
capture     typical   -2.672 (2, recovery)    -1.897 (160 hold, 92 removal)
            fast      -2.316 (2, recovery)    -1.400 (173 hold, 154 removal)
==========  ========  ======================  ===========================

Diagnosis by class:

- Functional setup at the slow corner. Of the 560 endpoints, 406 are in the
  weight solver (worst -1.09 ns), 83 in the noise covariance wrappers, 35 in
  the weight wrappers and 27 in the apply path (worst -1.58 ns). The worst
  path loses its time in weak cells on long routed nets, which the global
  route's estimate had not shown (-0.09 ns after the tree)::

     4  282.8708    1.7820    1.3139    6.3557 ^ rebuffer20752/X (sg13g2_buf_1)
     2  287.8688    4.2398    3.2251   11.7542 ^ _206557_/Y (sg13g2_o21ai_1)

  A post-route repair of design rules and timing on the extracted database,
  as a scripted ECO stage, is the next step.
- Functional hold misses are few and small (16 endpoints at the fast corner,
  solver register file to lane operand), within what the hold margin should
  cover after that repair.
- Shift and capture. ``rst_n`` is a tester input with no delay against
  ``clk_core`` in these modes, so the removal checks of every register it
  resets directly (the synchronizers are bypassed in test mode) miss by about
  the clock latency, and the TAP's reset synchronizer on TCK misses
  recovery. The tester holds ``rst_n`` high while the chains shift. The rx
  inputs miss hold at the rx FIFO registers by the clock latency behind the
  test clock mux, because the flow never timed them against ``clk_core``
  (the flow's rx test clock is exclusive with ``rx_clk``). The flow's
  constraints must time the tester inputs into the test clocks, so that
  repair pads them.
- Clock slew at the typical corner: 32 clock pins at 282 ps against 150 ps,
  the sinks of one solver clock gate (``weights[0]``) that the tree builder
  left without a buffer behind the ``sg13g2_slgcp_1``.
- Routing: sign-off counts the 51 signal pads' own bond connections on
  TopMetal2 as signal nets above TopMetal1. No routed signal wire uses
  TopMetal2 (0 um in the router's report, and ``scripts/top_layer.py`` on
  the final DEF).

Density
-------

``flow/gds_finish.py`` filled every layer that it found short, but three
missed their global minimum on the routed chip:

==========  ===========  ===========  =================================
layer       before fill  after fill   after the fill change (not signed)
==========  ===========  ===========  =================================
Activ       30.8%        35.7%        35.7%
GatPoly     11.6%        12.8%        12.8% (15% needed)
Metal1      28.9%        34.9%        42.3%
Metal2      20.5%        26.6%        40.3%
Metal3      36.4%        42.2%        45.6%
==========  ===========  ===========  =================================

Metal fill used the platform's 1.0 and 1.2 um spacings and kept off the pad
ring, a third of the die. The fill script now spaces its boxes 0.6 um from
other metal and from each other (the kit's rules ask for 0.42) and fills
over the pad ring. The right column comes from that script on the same
GDS, and has not been through sign-off's drc. GatPoly fill can go only
where no cell is, because no device layer may lie over a cell, and the core
is full of plain fill cells that carry no poly. The trial on the placed
design passed only because its fillers were decap cells. The fix is decap
cells inserted before detailed routing, which another note on this kit
found clean at M1.b, with plain fill after the router.

Own scripts
-----------

=================  =================================================  ======
script             result on this run                                 verdict
=================  =================================================  ======
reset_xcheck       no control output unknown after reset              pass
scan_shift         four chains, 2,853 to 2,855 shift cycles, 160      pass
                   bits each on the final netlist
current_density    worst judged item 37.1% of the limit (VSS Metal1   pass
                   rail); pad connections at most 17.9%
apply_latency      144.70 + 4.07 west + 8.96 east = 157.72 ns         pass
utilization        57.64% against 53% and 3 points                    fail
top_layer          0 signal nets routed on TopMetal2                  pass
mbist_power        not run: it needs the main run's report.json       open
=================  =================================================  ======

After the run
-------------

Two changes were committed after this run, for the next one, and have not
been through the flow or sign-off. ``flow/gds_finish.py`` spaces its metal
fill by the kit's rules and fills over the pad ring (Density above). The
constraints hold ``rst_n`` high in shift mode, make the flow's test clocks
exclusive with every functional mux clock, drop the flow's hold check at the
tx pads and time the rx inputs for hold into the test clock, so that the
next run's repair pads them. Read on the tree database at the slow corner
with placement parasitics, the flow mode's false -4.4 ns recovery path is
gone (WNS -0.09 ns) and shift mode keeps no removal miss. Because the
constraints are an input of every stage, ``make`` rebuilds the chip from
synthesis on.

Not run: the MBIST power check (``scripts/mbist_power.sh``), which needs
the whole run's report, and an ECO for the setup misses. The drc check's
main and density tables had finished: the back end showed only the kit's
Pad.fR markers between bond pad and I/O cell, which sign-off notes and does
not count, the front end and wells none, and density the misses above.
