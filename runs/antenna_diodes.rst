Antenna diodes layout: macro pin diodes and the TopMetal2 ring spacing
======================================================================

The GDS of release 1.2 (run ``port_mends``) broke two of the kit's rules that
sign-off does not show: three nets into the macros were over the technology
LEF's antenna ratio of 200 when counted on the GDS with the macros' own metal
and gates (272 on Metal5 at ``u_noisy_covariance.macros[0]`` ``A_ADDR[5]``,
261 on Metal3 at ``u_steering.steer[2]`` ``A_ADDR[5]``, 227 on Metal4 at
``u_steering.steer[2]`` ``A_BIST_ADDR[6]``), and the two TopMetal2 core rings
lay 3 um apart where the kit's rule TM2.bR asks 5 um beside lines wider than
5 um over a run of more than 50 um (2 markers, at (1585.20, 345.94) and
(1585.20, 2821.70)). This run lays the same RTL out again with both mended,
from an empty build folder.

What changed
------------

- ``flow/pdn.tcl``: the core rings are 5 um apart and 1 um off the core, so
  their outer edge keeps its place, 4.44 um inside the pads at the north and
  south edges.
- ``flow/macro_diodes.tcl``, from ``flow/decap.tcl`` before detailed
  routing: an ``sg13g2_antennanp`` beside every signal input of a macro and
  beside every gate that a macro output drives, legalised alone with every
  other cell locked, and the incremental global router's new guides for
  their nets.
- ``flow/eco.tcl``: each routing session of the post-route ECO adds a diode
  where repair left such a pin without one within 50 um; the last session
  leaves out a diode that would take its net over the kit's fanout limit of 8.
- Own checks ``scripts/topmetal2_space.sh`` (TM2.bR, counted as a space check
  whose markers touch a wide part, since the kit's deck as written finds
  nothing between two separate lines) and ``scripts/antenna_gds.sh`` (the
  kit's antenna deck on the finished GDS, a diode or driver counting only
  from the metal that joins it), each with a self-test on generated layouts.

The RTL, the constraints and every other flow setting are those of release
1.2 (RTL of commit c8b5c18).

How the build was made
----------------------

This machine's build folder was empty, so the flow ran from synthesis with
NUM_CORES 12. Synthesis to global route ran on commit 96488ad (the ring
spacing), whose stages up to global route read the same files as the final
commit. The route stage failed twice at its start, in seconds, and was run
again each time: the hook's settings were local to the procedure that ORFS
sources hooks from, and then the stage stopped on 34 macro pins whose
nearest diode the legaliser had put 50 to 77 um away; since then the stage
fails only on a pin whose net has no diode and reports the distances. The
first post-route ECO was stopped in its first routing session, when a trial
on its repaired database (``eco_1_7_slow_func.odb``) showed the 111 diodes
that it added taking 63 nets over 8 loads; the ECO then ran again from the
routed base chip with the fanout guard of its last routing session.

``make signoff SIGNOFF_ARGS="--record -j 10"`` then ran in a fresh clone of
commit 9777669 whose build folder was this run's, where ``flow/run.tcl``
found every stage current. Between the ECO's commit (dd5b4c8) and 9777669
only own scripts, their cases and documents changed, none of them read by
a stage. Release 1.3 is commit 9777669. The commits after it change
records and documents only.

Flow
----

======================  ==================================================  ==========
stage                   result                                              time
======================  ==================================================  ==========
synthesis               as release 1.2                                      1.5 min
floorplan to placement  rings 5 um apart; scan flops, four chains           13 min
clock tree                                                                  5.8 min
test_hold               six one-corner sessions                             3.6 min
global route            no overflow; 159 diodes; design area 3,404,375 um2  41.8 min
                        (58%); flow view clk_core setup +0.253 ns
detailed route          3,594 macro pin diodes (below); 0 violations;       85.8 min
                        antenna rounds 77 nets (125 diodes), 9 (11), 1
                        (2), 2 (2), none left
final report            ``6_final.odb``, ``.v``, ``.spef``                  8.5 min
post-route ECO          two rounds, below                                   60 min
seal ring and fill      ``6_final_finished.gds``                            10 min
======================  ==================================================  ==========

Macro pin diodes in the route stage (``5_2_macro_diodes.log``): 4,150 pins,
3,398 macro inputs and 752 gates on macro output nets, took 3,594 diodes
(a diode within 50 um of two pins of one net serves both). Every pin's net
has a diode; the nearest diode lies 16.51 um from its pin on average and
76.25 um at most, and 34 macro inputs (none of the gates) have it over 50 um
away, where the pins crowd.

Post-route ECO
--------------

Each session's reading of its database before it repaired (round 1, on the
routed base chip's extraction):

=======  =======  =========  ===========================
corner   mode     setup      hold
=======  =======  =========  ===========================
slow     func     +0.311 ns  +0.143 ns
slow     shift    +0.793 ns  +0.163 ns
slow     capture  +0.793 ns  +0.164 ns
fast     func     +3.483 ns  -0.005 ns (2 endpoints)
fast     shift    +5.860 ns  +0.001 ns
fast     capture  +5.805 ns  +0.100 ns
=======  =======  =========  ===========================

The slow func session also read 77 nets over the kit's fanout limit of 8,
which ``repair_design`` buffered (102 buffers in 138 nets, setup then
repaired from -0.872 ns back to +0.310 ns). Most are nets into the macros
that the route stage's diodes took over the limit: on the routed base
database 69 of the 82 nets with more than 8 loads carried a macro input
and its diodes.

=======================  ===============================================  ========
session                  result                                           time
=======================  ===============================================  ========
clock session, round 1   9 clock nets over 160 ps at the slow corner; 25  1 min
                         buffer loads sized down, second drivers for
                         ``macro_clock_spine_178_out`` and
                         ``macro_clock_spine_184_out``
round 1 repair           7 sessions; the fanout repair above, 10 SRAM     6 min
                         outputs buffered at the pin, hold at the fast
                         corner from -0.005 to +0.076 ns (func) and
                         +0.100 ns (shift)
round 1 routing          111 macro pin diodes added; 272 cells added or   24 min
                         resized, 327 nets; 0 violations; no net over
                         the antenna limit after one round
clock session, round 2   2 clock nets over 160 ps; a second driver for    1 min
                         ``macro_clock_spine_187_out``
round 2 repair           the 63 nets that round 1's diodes took over 8    6 min
                         loads buffered; 3 SRAM outputs buffered
round 2 routing          20 macro pin diodes added, 64 left out by the    12 min
                         fanout limit; 92 cells, 160 nets; 0 violations;
                         no antenna net
reports, final views     extraction, six timing reports, ORFS report      11 min
                         and GDS
=======================  ===============================================  ========

After round 2 (``eco_macro_diodes.log``): every one of the 4,150 pins has a
diode on its net; the nearest lies 18.37 um away on average, and 155 pins
have it over 50 um away (135.28 um at most), most of them the pins whose
diode the fanout limit left out. The chip holds 3,725 macro pin diodes and
306 of the router's own.

Timing on the extraction of the ECO's chip (``6_0_report_*``):

=======  =======  =========  =========
corner   mode     setup      hold
=======  =======  =========  =========
slow     func     +0.307 ns  +0.309 ns
slow     shift    +0.796 ns  +0.309 ns
slow     capture  +0.796 ns  +0.309 ns
fast     func     +3.483 ns  +0.100 ns
fast     shift    +5.859 ns  +0.100 ns
fast     capture  +5.770 ns  +0.100 ns
=======  =======  =========  =========

The slew and capacitance misses left in the ECO's view are the 23 output
pads that sign-off holds to their tables at the board load. The capture
view also reads one fanout miss, ``load_slew19187`` driving three gates and
ten of the router's antenna diodes; sign-off's electrical check passes all
37 of its items.


Sign-off
--------

::

   SIGNOFF OPEN palmchat_bf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing, which is open on its tool row alone: the
same 51 signal pads' bond connections on TopMetal2 (``clk_core`` at (1480,
3067) um and 50 more). Figures from the run's report:

======================================  ==================================
figure                                  value
======================================  ==================================
setup, func and bist, slow              +0.307 ns
setup, shift and capture, slow          +0.796 ns
hold, every mode, fast                  +0.100 ns
hold, every mode, slow                  +0.309 ns
electrical                              37 of 37 items
clocks                                  38 of 38 items
antenna (sign-off's)                    1 of 1 items
drc                                     no marker on the main deck;
                                        extra rules not run
lvs                                     27 of 27 items
power, burst window                     156.45 mW
IR drop                                 1.21% (14.6 mV)
placed cells, utilisation               102,273, 58.20%
logic cells (size check)                70,445
mutants killed                          86.7% of all, 80.0% of control
bench check                             41.8 s
run time                                1,966 s to the last check (lvs)
======================================  ==================================

Rules that sign-off does not show
---------------------------------

``scripts/topmetal2_space.sh`` on ``6_final_finished.gds``: no TM2.bR marker
over 865 TopMetal2 shapes (on the base chip's GDS, ``6_final.gds`` streamed
from the routed base database, the same).

``scripts/antenna_gds.sh`` on ``6_final_finished.gds`` (1,596 s, beside
sign-off): no macro pin at or above 200, and no marker of any other antenna
rule. Three standard-cell gate inputs are over 200, each at two gate
shapes:

===================  ==============  ========================  ===============
cell                 master          place (um)                highest ratio
===================  ==============  ========================  ===============
``_196342_``         sg13g2_mux2_1   (1334.7, 859.8)           202, Metal3
``_193892_``         sg13g2_and2_1   (592.5, 602.8)            201, Metal4
``_196485_``         sg13g2_and2_1   (1176.2, 2549.7)          201, Metal5
===================  ==============  ========================  ===============

Each figure is the gate's highest cumulative sum among its markers, read
again with the script of the section below; no gate's sum grows above its
first marker's.

None of them is on a net of a macro pin, nor on a net that a macro output
drives; their inputs come from repair buffers (``wire16666``,
``load_slew15772``) and a ``mux2_2``, and check_antennas passes them. The
check lets a ratio up to 220 stand, so it passes; they are listed as known
issues against the limit of 200. The same three, with the same ratios, read
on the base chip's GDS (1,784 s), so they come from the base flow's routing.

Own scripts and hand-off
------------------------

``scripts/own_checks.sh`` after sign-off:

====================  ==========================================================
script                result
====================  ==========================================================
reset_xcheck          pass, every control output known after reset
floorplan             pass
scan_shift            pass, four chains of 2,884 and 2,885 flops, 3,045 shift
                      cycles
current_density       pass, worst judged item 41.6% (Metal1 rail), pad
                      connections 17.9%
apply_latency         pass, 161.62 ns (bench 144.70 ns, west 8.32 ns, east
                      8.60 ns)
utilization           pass, 53.15% at the floorplan of this RTL (81,883
                      cells), 58.20% on the final database
ir_em                 pass, 156.45 mW over the burst window; VDD 1.21% at 1x,
                      1.52% at 1.25x; VSS 0.83%, 1.03%
clock_report          pass, below
top_layer             pass, no routed signal wire on TopMetal2
mbist_power           pass, the MBIST run's power 127.59 mW against the burst
                      window's 156.45 mW
topmetal2_space       pass, no marker
antenna_gds           pass, the report above read again (same GDS and deck)
====================  ==========================================================

``scripts/clock_report.sh`` on the final database, func mode:

=================================  ==================  ==================  ==================
figure                             slow                typical             fast
=================================  ==================  ==================  ==================
clk_core insertion min/mean/max    2.980/3.355/4.220   1.921/2.181/2.771   1.326/1.514/1.939
register skew, func                1.240 ns            0.850 ns            0.613 ns
clock network pins over 150 ps     41                  0                   0
worst network pin                  166.4 ps            132.5 ps            118.8 ps
                                   ``clock_entry_37``  ``clock_wire_32``   ``clock_wire_32``
register or macro pins, worst      111.6 ps            78.4 ps             65.6 ps
macro lead (least)                 1.217 ns            0.761 ns            0.453 ns
verdict                            PASS                PASS                PASS
=================================  ==================  ==================  ==================

Beside and after sign-off, in its clone and on the same database:
``make pinout`` passed (69 pads, ``doc/pinout.rst`` unchanged), ``make
views`` wrote every hand-off view and loaded each once in its tool
(186 s), ``make netlist-tap`` passed at both corners (252 s and 255 s, TDO
3.39 to 7.97 ns after the falling TCK edge at the slow corner, 1.35 to
3.28 ns at the fast one), and ``make flow-picture`` drew
``runs/layout.png``. The four MBIST netlist runs ran side by side, each
with ``tests/netlist/run.sh`` and one corner in a build folder of its own,
and passed (``runs/netlist_sims.rst``).

Antenna report read again at the highest sum
--------------------------------------------

``scripts/antenna_gds.py`` as run above kept each gate's lowest marker and
judged its sum there, although the deck marks a gate again on every higher
metal with a sum that grows until a diode or driver joins. A third
self-test layout, an ``sg13g2_inv_1`` whose input carries 125 um of 0.4 um
Metal2 and then 150 um of 0.4 um Metal3 with no diode, showed it; the
script's own lines, before the mend::

    antenna_gds: gate at polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59): 207 on Metal2, against 200 (stands)
    antenna_gds: gate at polygon: (0.65,2.075;0.65,3.195;0.78,3.195;0.78,2.075): 207 on Metal2, against 200 (stands)
    antenna_gds: 2 gates at or above 200, 0 of them above 220; 0 markers of other rules
    antenna_gds PASS
    antenna_gds: self-test: a gate at 207 on Metal2 and 455 on Metal3 passed
    antenna_gds FAIL

The script now judges each gate at its highest sum, with the lowest metal
that carries it. The self-test then fails the new layout as it must::

    antenna_gds: gate at polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59): 455 on Metal3, against 200 (over)
    antenna_gds: gate at polygon: (0.65,2.075;0.65,3.195;0.78,3.195;0.78,2.075): 455 on Metal3, against 200 (over)
    antenna_gds: 2 gates at or above 200, 2 of them above 220; 0 markers of other rules
    antenna_gds FAIL
    antenna_gds: self-test: both bad cases fail and the protected case passes

and reads this run's report of ``6_final_finished.gds`` again (same GDS and
deck, by content, so no new deck run; polygons cut short here)::

    antenna_gds: gate at polygon: (1334.665,858.78;...): 202 on Metal3, against 200 (stands)
    antenna_gds: gate at polygon: (1333.78,860.51;...): 202 on Metal3, against 200 (stands)
    antenna_gds: gate at polygon: (592.405,603.36;...): 201 on Metal4, against 200 (stands)
    antenna_gds: gate at polygon: (592.405,601.62;...): 201 on Metal4, against 200 (stands)
    antenna_gds: gate at polygon: (1176.085,2550.06;...): 201 on Metal5, against 200 (stands)
    antenna_gds: gate at polygon: (1176.085,2548.52;...): 201 on Metal5, against 200 (stands)
    antenna_gds: 6 gates at or above 200, 0 of them above 220; 0 markers of other rules
    antenna_gds PASS

The six gate shapes are the two of each of the three cells in the table
above. Every marker of each shape, up to ``Ant.b_TopMetal2``, carries the
same sum as its first (201.5, 201.1 and 200.5 to one place), so no gate is
above 220, the layout needs no change, and the figures of this record, the
README and the integration notes stand as they were.


The routing row, tried again alone on this run's database afterwards
(``signoff run --only routing``, signoff 1.6d, 906 s), still fails on the
same 51 signal pads' bond connections on TopMetal2 (``top_layer: 51 nets
above TopMetal1``), with 0 router violations and no routed wire on
TopMetal2; the row stays open in ``signoff/pending``.
