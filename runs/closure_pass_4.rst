Fourth closure run: rebuilt clock tree, clock nets mended after routing, release 1.1
====================================================================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` built the chip and ran the
whole sign-off and the own scripts. How the build folder was made is below.

How the build was made
----------------------

The routed base chip is that of run ``rebuilt_tree_routed``
(``runs/rebuilt_tree_routed.rst``): the flow of commit 805e626 from an
empty build folder, NUM_CORES 8. Every flow stage's inputs up to that chip
(``flow/run.tcl`` compares their contents) are the same at every commit
since. Its base results were copied into a fresh build folder, and ``make
signoff`` ran in a fresh clone of commit 5f69a15, where ``flow/run.tcl``
found every stage up to the routed base chip current and ran the post-route
ECO, then the seal ring and fill. Before sign-off began, the clone followed
main to commit 80d1c36, which changes ``signoff/pending`` and records only
(no stage input), so the sign-off run, its pending list and the own scripts
are those of commit 80d1c36. Release 1.1 is that commit.

What changed against release 1.0
--------------------------------

- The clock tree is the rebuilt one (``runs/clock_tree_rebuild.rst``):
  clock nets on Metal4 to TopMetal1, clock gates tapped onto the register
  tree, no clock wire round a macro, the macro branch down the open
  columns, the register tree held two stages behind it for the macros'
  lead.
- A flow-only hold cut between the rx and ring mux clocks
  (``runs/mux_clock_hold.rst``).
- The post-route ECO (the Post-route ECO section of the specification):
  a clock session in each of its two rounds sizes oversized buffer loads
  of a clock net over 160 ps at the slow corner down and then splits the
  net where it is still over; the second round extracts the routed first
  round and runs the whole repair again; the long-route pass reaches SRAM
  input pins (it had missed every escaped bus bit).

Post-route ECO
--------------

=======================  ===============================================  ========
session                  result                                           time
=======================  ===============================================  ========
extraction               base chip, sign-off's rules                      1 min
clock session, round 1   11 clock nets over 160 ps at the slow corner;    1 min
                         27 buffer loads sized down to ``sg13g2_buf_8``
                         (gate drivers, macro row buffers, wire buffers
                         that drive under 50 fF), which took
                         ``clknet_3_6_0`` and ``clknet_3_7_0`` under the
                         limit; 7 second drivers and 2 buffers half way
                         (``clock_detour_156``, ``clock_detour_159``)
                         for the other 9
round 1 repair           7 sessions; 18 SRAM outputs buffered at the      8 min
                         pin, 5 gate inputs over the antenna limit
                         buffered, 1 long routed net buffered at its
                         driver
round 1 routing          125 cells, 223 nets; 0 violations; 10 antenna    51 min
                         nets, 0 after one diode round
clock session, round 2   on round 1's extraction: 2 nets over 160 ps      1 min
                         (``macro_clock_spine_211_out`` 168.8 ps,
                         ``clknet_3_7_0`` 165.1 ps), 2 second drivers
round 2 repair           5 SRAM outputs, 1 gate input buffered; no        7 min
                         clock net changed after the clock session
round 2 routing          27 cells, 55 nets; 0 violations; 3 antenna       44 min
                         nets, 0 after one diode round
reports, final views     extraction, six timing reports, ORFS report      17 min
                         and GDS
=======================  ===============================================  ========

The routing sessions ran beside another sign-off run, which is why they
took longer than those of run ``eco_release_candidate``.

Timing on the extraction of the ECO's chip (``6_0_report_*``):

=======  =======  =========  =========
corner   mode     setup      hold
=======  =======  =========  =========
slow     func     +0.178 ns  +0.264 ns
slow     shift    +0.725 ns  +0.264 ns
slow     capture  +0.701 ns  +0.264 ns
fast     func     +3.329 ns  +0.100 ns
fast     shift    +5.850 ns  +0.100 ns
fast     capture  +5.497 ns  +0.100 ns
=======  =======  =========  =========

Every slew and capacitance miss left in the ECO's view is one of the 23
output pads that sign-off holds to their tables at the board load.

Own clock report
----------------

``scripts/clock_report.sh`` on the final database:

=================================  ==================  ==================  ==================
figure                             slow                typical             fast
=================================  ==================  ==================  ==================
clk_core insertion min/mean/max    3.050/3.395/3.979   1.977/2.217/2.609   1.371/1.545/1.831
register skew, func                0.929 ns            0.632 ns            0.460 ns
clock network pins over 150 ps     19                  0                   0
worst network pin                  166.4 ps            131.0 ps            119.0 ps
                                   ``clock_entry_34``  ``clock_wire_20``   ``clock_wire_20``
macro lead (least)                 1.155 ns            0.735 ns            0.449 ns
verdict                            PASS                PASS                PASS
=================================  ==================  ==================  ==================

Against release 1.0 (run ``closure_pass_3``): at the typical corner 37
network pins over 150 ps (worst 467.2 ps) fell to none (worst 131.0 ps);
at the slow corner the register skew fell from 2.240 to 0.929 ns and the
mean insertion from 3.720 to 3.395 ns, still over the aim of 3 ns because
the register tree is held behind the macro branch for the macros' lead
(1.155 ns slow against 0.8, 0.449 ns fast against 0.35). The slow corner
is reported, not judged: its 19 pins over 150 ps are tree buffer inputs
(the entry buffer behind the clock pad, 166.4 ps, the worst).

Sign-off
--------

::

   SIGNOFF OPEN palmchat_bf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing, which is open on its tool row alone: the
same 51 signal pads' bond connections on TopMetal2 (``clk_core`` at (1480,
3067) um and 50 more) that the kit's I/O cells draw, with no routed signal
wire above TopMetal1 (``scripts/top_layer.py`` passes). Figures from the
run's report:

======================================  ==================================
figure                                  value
======================================  ==================================
setup, func and bist, slow              +0.178 ns
setup, shift and capture, slow          +0.725 ns, +0.701 ns
hold, every mode, fast                  +0.100 ns
hold, every mode, slow                  +0.264 ns
electrical                              37 of 37 items; the 23 output pads
                                        held to their tables at the board
                                        load
clocks                                  38 of 38 items
drc                                     no marker on the main deck (846
                                        Pad.fR markers inside the kit's
                                        pads noted, not counted); extra
                                        rules not run
lvs                                     27 of 27 items
power, burst window                     155.13 mW
IR drop, VDD at 1x                      1.22%
placed cells, utilisation               97,937, 57.65%
run time                                3,919 s to the last check (lvs)
======================================  ==================================

Own scripts (``scripts/own_checks.sh``): ``own checks: 10 passed, 0
failed``, among them the clock report above, current density 44.3% at the
worst judged item, apply latency 162.77 ns against 200 ns, IR drop VDD
1.22% at 1x and 1.53% at 1.25x, and the MBIST run's power 125.64 mW against
the burst window's 155.13 mW.

Beside it, on the same database: ``make pinout`` passed (69 pads,
``doc/pinout.rst`` unchanged); the hand-off views were written and each
loaded once in its tool (``scripts/write_views.sh``, 331 s); the netlist
simulations are in ``runs/netlist_sims.rst`` (the TAP run at the slow
corner is a listed miss, every other run passed); ``make flow-picture`` drew
``runs/layout.png``.

Not run
-------

- The kit's extra DRC rules on this GDS: a run takes over two hours and
  10 GB on its slowest rule set. The run started on the GDS of run
  ``eco_release_candidate`` beside a sign-off run took the machine out of
  memory and was stopped (``runs/eco_release_candidate.rst``). Their last
  run is on the GDS of run ``closure_pass_2`` (``runs/extra_rules.rst``).
