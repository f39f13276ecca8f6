Clock tree rebuild of clk_core
==============================

Summary
-------

The rebuilt tree is in the flow (commits 52ae4d5 and 805e626). Against the
tree of release 1.0, on the same placement and judged at global route, it
cuts the register skew of ``clk_core`` from 2.35 to 1.05 ns at the slow
corner, the mean insertion delay from 4.19 to 3.73 ns, the levels from the
pad to a register from a median of 24 to 17 and the worst clock pin from
1,310 to 274 ps, with setup met in the flow's view (+0.119 ns on
``clk_core`` with 0.25 ns of margin asked) and no overflow. It costs more
hold buffers at global route (366 against 251), leaves more clock pins over
150 ps at the slow corner (255 against 121) and keeps a smaller macro lead
(1.10 ns slow and 0.48 ns fast, against 1.61 and 0.64). Every figure here is
a placement or global-route estimate with both corners loaded; none is
extracted. The typical corner, which the own clock report and sign-off
judge, was not loaded in these runs.

How the trials ran
------------------

The flow of commit fed7567 (the tree of release 1.0, with the flow's
constraints of ``runs/mux_clock_hold.rst``) ran from synthesis to global
route. Each trial then ran on its placed database (``3_place.odb``), in a
scratch ORFS work folder of its own with a scratch copy of the flow's
scripts: the tree stage (``do-4_1_cts``, 2 to 4 threads) and, for three of
them, the six ``test_hold`` sessions and global route (``do-5_1_grt``,
4 threads). ``flow/clock_figures.tcl`` printed the figures: after the tree
with placement parasitics, after global route with global-route
parasitics. Late figures are the slow corner's and early ones the fast
corner's. Levels are the cells on the clock path from the pad to a
register, clock gates and test muxes included. The macro lead is the
smallest lead of a macro clock pin over the registers of its own wrapper.
The slow-corner func setup at the tree stage comes from a session with the
slow corner alone and sign-off's func constraints, on placement parasitics.

The committed tree (805e626) then ran in the flow itself, from an empty
build folder, and its global route is the one in the second table.

Causes
------

On the release 1.0 chip the worst clock pins had four causes, and the
register tree a fifth:

- The tree builder hung the 53 clock gates and the two test clock muxes on a
  tree of their own with wires of up to 1.6 mm, while the free registers sat
  17 to 18 buffers down; the gated registers arrived up to 2 ns from the
  free ones.
- The tree builder's wire repair put buffers on the Steiner route, and where
  that crossed an SRAM the buffer was legalised to the macro's edge and its
  wire went round the macro.
- One buffer drove each macro row, 1,729 um of wire and six clock pins.
- The tree's root net ran from the pad straight over the north rows and the
  weight macros.
- Depth: a buffer every 100 um on a 2.4 mm core and clock wires estimated
  with the platform's Metal2/Metal3 correlation (2.49 ohm/um).

The wire-length derivation that sets the new step lengths is in the Clock
tree section of the specification.

Trials at the tree stage
------------------------

================  ==============================================================
trial             change against the line before
================  ==============================================================
release           tree of release 1.0 (100 um step, one spine down the middle)
T                 the rebuilt scripts as first written: gates tapped onto the
                  register tree, buffers out of keep-outs, detours at macro
                  corners, branch down open columns, 200 um step, wires to
                  300 um, branch every 450 um
U                 clock nets on Metal4 to TopMetal1, Metal4's RC at the tree
                  stages, 400 um step, wires to 500 um, branch every 700 um
W                 branch every 900 um, rows within 320 um share a spine
                  buffer, clock pad outputs buffered beside the pad
X                 no hub buffer between the entry and the spines, branch
                  split beyond 1,050 um
Y                 first spine buffer at the column's top, split beyond
                  1,100 um
Y1                Y with the register feed one stage behind the branch
Z, Z2             a second entry buffer for the branch; Z also drove the last
                  row's macro pins from the spine (both dropped: lead)
Y3 (committed)    Y1 with the branch every 700 um, split beyond 750 um, and
                  the register feed two stages behind
================  ==============================================================

=======  =====================  ===========  ======  ==============  =====  ================
trial    insertion slow         skew slow /  levels  worst pin       pins   macro lead slow
         min / mean / max (ns)  fast (ns)    median  slow (ps)       over   / fast (ns)
                                                                     150
=======  =====================  ===========  ======  ==============  =====  ================
release  2.736 / 3.803 / 4.584  1.848/0.812  24      536.0 (a)       41     1.657 / 0.612
T        3.628 / 4.092 / 4.942  1.315/0.669  24      248.8 (b)       46     1.000 / 0.380
U        2.676 / 3.022 / 3.608  0.932/0.401  15      334.7 (b)       44     0.492 / 0.213
W        2.579 / 2.925 / 3.511  0.932/0.401  14      234.9 (c)       52     0.580 / 0.217
X        2.715 / 3.061 / 3.648  0.932/0.401  14      234.9 (c)       54     0.825 / 0.305
Y        2.743 / 3.089 / 3.675  0.932/0.401  14      278.8 (d)       59     0.912 / 0.326
Y1       2.948 / 3.294 / 3.881  0.932/0.401  16      238.8 (d)       58     1.136 / 0.394
Z        2.611 / 2.957 / 3.543  0.932/0.401  14      289.7 (e)       67     0.854 / 0.275
Z2       2.808 / 3.154 / 3.740  0.932/0.401  16      250.2 (d)       59     0.968 / 0.344
Y3       2.997 / 3.343 / 3.930  0.932/0.401  17      234.9 (c)       51     0.971 / 0.368
=======  =====================  ===========  ======  ==============  =====  ================

(a) ``steer[2]`` ``A_CLK`` on the row buffer's 1,729 um wire. (b) the first
wire buffer behind the ``ring_clk`` pad, which drove it directly.
(c) ``clkbuf_leaf_907`` at (2429, 578) um, a leaf fed over 270 um from its
parent. (d) the top spine buffer, 1,056 um from the entry. (e) a
``noisy_covariance`` macro clock pin driven from the spine over 577 um.

Timing repair after the tree (flow view, both corners): release 1,988 hold
buffers, T 1,490, U 1,176, Y3 1,030. Slow-corner func setup at the tree
stage, one corner loaded: release -0.035 ns
(``lanes[0].datapath.operand_factor_two[0]``), U and W +0.217 ns (worst
``lanes[0].datapath.operand_a_im[1]``). The solver lane's operand
registers, which read -0.58 ns on trial T in the earlier round, met with
0.2 ns in hand once the tree was shallower; their paths needed no repair of
their own.

Three things bind together: the branch to the bottom macro rows runs about
4 mm from the entry through the open columns, the slew sets at most 700 to
850 um per stage on Metal4 and Metal5, and the register tree must arrive
0.8 ns (slow) and 0.35 ns (fast) after the branch. Each stage saved on the
branch (X, Y) gave lead back only until the slew of its long segments broke
the limit; Y3 keeps the segments short and holds the register tree back
two stages, which is why its mean insertion is 3.34 ns and not under 3 ns.
The macro lead binds the insertion delay.

At global route
---------------

================================  ==================  ==================  ==================
figure                            release (fed7567)   T                   committed (805e626,
                                                                          flow run)
================================  ==================  ==================  ==================
insertion slow min/mean/max (ns)  3.088/4.188/5.438   3.615/4.078/4.915   3.339/3.730/4.388
insertion fast min/mean/max (ns)  1.314/1.786/2.486   1.491/1.699/2.110   1.374/1.557/1.883
skew slow / fast (ns)             2.350 / 1.172       1.300 / 0.618       1.049 / 0.509
levels to a register (median)     14 to 28 (24)       21 to 29 (24)       15 to 21 (17)
worst clock pin, slow             1,310.1 ps (f)      229.5 ps (b)        273.9 ps (g)
clock pins over 150 ps, slow      121                 68                  255
macro lead slow / fast (ns)       1.609 / 0.636       1.043 / 0.382       1.102 / 0.479
setup clk_core, flow view         +0.157 ns           \-                  +0.119 ns
setup rx_clk_test / tx_clk        +0.413 / -1.936     \-                  +0.264 / -1.360
hold buffers inserted             251                 105                 366
overflow                          0                   0                   0
stage time                        38.2 min            \-                  43.2 min
================================  ==================  ==================  ==================

(f) ``wire21223/A``, a repair buffer on a clock net. (g) ``clock_detour_156/A``
at (1178, 1637) um. T's setup by group was not printed (the group report
was added to ``flow/clock_figures.tcl`` after its run). The ``tx_clk``
group is the flow view's known artefact at the ``tx_data`` pads (both
corners loaded); sign-off times it one corner at a time. Y3 in its scratch
folder at 4 threads gave 672 hold buffers, skew 1.127 / 0.564 ns and a
fast lead of 0.338 ns at global route: the repair differs with the thread
count, and the flow's run (8 threads) is the one that counts.

Where the clock pins over 150 ps come from
------------------------------------------

Read on the flow run's global route (``5_1_grt.odb`` routed again in a
session of its own, global-route parasitics, slow corner): 280 pins on 64
nets. The clock nets do lie on Metal4 and Metal5 (guides of 171 mm and
127 mm; the Metal1 to Metal3 guides are mostly the via stacks at the pins),
and TopMetal1 carries almost none (1.1 mm). The worst nets are not long in
reach but wide in spread: ``clknet_4_15_0`` (343 ps) has 8 loads within
454 um of its driver in four directions, five of them gate drivers tapped
onto it, for about 1.6 mm of wire; ``macro_clock_spine_211_out`` (269 ps)
has three loads within 716 um and 1.9 mm of guides. The step lengths hold
the distance to the farthest load, not the total wire that a driver
charges, and Metal5 (0.75 ohm/um, 0.178 fF/um) carries as much of it as
Metal4 at higher resistance and capacitance than the tree stage assumed. A
few nets (``clknet_8_162_0``, ``clknet_8_212_0``) were routed on Metal2 and
Metal3 despite the clock layer range; why was not found.

Trial V5, not taken into the flow, answered that cause directly on the same
placement (scratch folder, 4 threads): each clock net whose rectilinear
spanning tree over its driver and loads exceeds 800 um has its loads halved
behind a buffer at each half's centre (56 buffers), and the tree stages
estimate clock wires with Metal5's values. It made the tree worse:

==================================  ==================  ==================
figure                              Y3 (tree / GRT)     V5 (tree / GRT)
==================================  ==================  ==================
insertion slow mean (ns)            3.343 / 3.622       3.583 / 3.929
skew slow (ns)                      0.932 / 1.127       1.387 / 1.560
clock pins over 150 ps, slow        51 / 318            60 / 209
worst clock pin, slow (ps)          234.9 / 285.9       234.9 / 323.4
macro lead slow / fast at GRT (ns)  0.908 / 0.338       1.074 / 0.441
setup clk_core at GRT, flow view    +0.080 ns           -0.396 ns
                                                        (``norm_zero``)
==================================  ==================  ==================

The halving adds a stage to some branches of a level and not to their
siblings, so the skew and the setup went the wrong way, for 109 fewer pins
over the limit. A bound on total wire has to be laid before the tree
builder balances the levels (its cluster diameter and buffer distance), not
after it.

Trial S, not taken into the flow, went at the two causes in the tree
script itself, on the same placement (scratch folder, 4 threads, so its
figures compare with Y3's scratch run at 4 threads): each spine stop above a
column's last one has two buffers side by side on the same input, one for
the stop's row buffers and one for the column on to the next stop, and a
register tree net takes at most two gates or gate drivers when gates are
tapped.

==================================  ==================  ==================
figure at global route              Y3 (4 threads)      S (4 threads)
==================================  ==================  ==================
insertion slow mean (ns)            3.622               3.655
skew slow / fast (ns)               1.127 / 0.564       1.227 / 0.573
clock pins over 150 ps, slow        318                 234
worst clock pin, slow (ps)          285.9               232.1
macro lead slow / fast (ns)         0.908 / 0.338       1.194 / 0.486
setup clk_core, flow view           +0.080 ns           -0.307 ns
                                                        (``operand_factor_two[8]``)
==================================  ==================  ==================

The split spine gave the macros lead and took the row buffers' slew down,
but the cap on gates sent the solver lane's gate drivers to register tree
nets further from their target arrival, and the lane's operand registers
lost setup again. The routed chip's few tree pins over the limit are
mended instead by the post-route ECO's clock session (the Post-route ECO
section of the specification), on the extraction where they are measured.

Open
----

The tree pins over 150 ps listed below were mended after routing by the
post-route ECO's clock sessions: on the chip of release 1.1 (run
``closure_pass_4``) the own clock report reads none over 150 ps at the
typical corner (worst 131.0 ps) and a register skew of 0.929 ns at the slow
corner. The items stand as they were found on the routed base chip.

- On the routed, extracted base chip of the committed tree (run
  ``rebuilt_tree_routed``) the own clock report reads 11 clock pins over
  150 ps at the typical corner (worst 182.1 ps, gate drivers on
  ``clknet_4_15_0`` and macro row buffers), none of them a register or
  macro clock pin, a register skew of 0.962 ns and a mean insertion of
  3.422 ns at the slow corner, and a macro lead of 1.008 ns slow and
  0.415 ns fast; func setup at the slow corner was +0.180 ns before the
  ECO. The figures above at global route read more pins over 150 ps than
  the extracted chip does (255 against 65 at the slow corner).
- The macro lead binds the insertion delay (3.34 ns at the tree stage,
  3.73 ns at global route, against the aim of 3 ns).
- 255 clock pins over 150 ps at the slow corner at global route; the cause
  above is the next fix.
