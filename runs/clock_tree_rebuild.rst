Clock tree rebuild of clk_core
==============================

The tree stage was run alone on the placed database of the closure chip
(``3_place.odb`` and ``3_place.sdc`` of run ``closure_pass_2``), once with
the clock scripts of commit 7b2878a and once with the rebuilt ones, in a
scratch ORFS work folder of its own:

::

   make -C /opt/orfs/flow DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> \
       FLOW_HOME=/opt/orfs/flow do-4_1_cts NUM_CORES=4

Each ``4_1_cts.odb`` was then read in one OpenROAD session for each corner
(slow, typical, fast) and mode (func, shift), with the kit's Liberty views as
``scripts/clock_report.tcl`` reads them, the constraints read with
``::clock_tree_built`` set, and placement parasitics from the flow's own
wire RC (``flow/wire_rc.tcl``, scaled 1.12 and 0.88 for slow and fast).
Every figure below is therefore a placement estimate at the tree stage, not
a routed or extracted one.

The rebuilt scripts are not in the flow. Their tree is better on skew and
slew at the tree stage but later and slower on setup, and it was judged only
there, so run ``closure_pass_3`` and release 1.0 keep the tree of commit
7b2878a. ``runs/clock_tree_rebuild.patch`` holds the trial's changes to
``flow/clock_tree.tcl`` and the CLOCK TREE section of ``flow/config.mk``
against that commit, written by ``git diff`` (apply with ``git apply``).

Causes
------

On the closure chip the worst clock pins had three causes, and the register
tree a fourth:

- The tree builder hung the 53 clock gates and the two test clock muxes on a
  tree of their own, with sinks clustered 4 to a buffer over up to 1.6 mm
  (``Average sink wire length 2638.22 um``, ``Path depth 4 - 4``), while the
  free registers sat 17 to 18 buffers down. The gate inputs had the longest
  clock wires on the chip, and the gated registers arrived up to 2 ns from
  the free ones.
- ``repair_clock_nets`` put its buffers on the Steiner route. Where that
  crossed an SRAM the buffer was legalised to the macro's edge, and its
  routed wire went round the macro.
- One buffer drove each macro row, 1729 um of wire and six clock pins, which
  read 454.4 ps at the typical corner with placement parasitics.
- The tree's root net ran straight from the pad over the north rows and the
  weight macros to the centre.

Fix
---

``flow/clock_tree.tcl`` now moves each gate and mux input onto a register
tree net whose arrival is one gated branch ahead of the free registers'
mean, with nearby gates sharing a driver, and removes the old gate tree. The
pad's wire enters the core through the gap between ``R_n 0`` and ``R_n 1``,
and the feed to the tree's root and the macro branch run on open paths and
columns between the macros. No clock buffer lies in a keep-out, no clock
wire must go round a macro, wires over 300 um are buffered along open paths
(the macro branch every 450 um), and no clock net has more than 8 loads. Each macro
has its own buffer, fed from the open column nearest it, and the two weight
rows share one spine buffer in the apply spine. The tree builder
buffers every 200 um (``CTS_ARGS``), without its own wire repair.

The new stage prints:

::

   clock_tree: 23 gates and gate drivers moved onto the register tree, mean register arrival 3.715 ns, worst estimate 0.688 ns off
   clock_tree: 17 buffers of the old gate tree removed
   clock_tree: register tree root fed through 4 buffers
   clock_tree: 4 buffers split the 32 loads of clknet_0_u_core.clk_rx
   clock_tree: 140 buffers added on clock wires over 300 um, 45 buffers take clock wires round macro corners
   clock_tree: 23 gates and gate drivers moved onto the register tree, mean register arrival 3.939 ns, worst estimate 1.287 ns off
   clock_tree: macro branch of 39 buffers over 28 clock pins
   clock_tree: longest clock wire 463 um (macro_clock_hub_274_out), largest clock fanout 8 (clknet_leaf_13_u_core.u_weight_solver.datapath_clk), 0 wires that must go round a macro
   clock_tree: macros early by at least 1.000 ns slow (target 0.80), 0.380 ns fast (target 0.35)

The feed to the register tree's root is laid with 4 buffers, and the long
wire pass then halves each leg, so that the root is reached through 8
(``clock_entry_38``, ``clock_wire_213``, ``clock_root_39`` and so on). The
worst estimate of the second gate pass is the ring clock mux, whose own tree
is 2.2 ns deep. On that pass 9 taps that would have arrived early got 1 to 3
delay buffers (the datapath gate 3, eight gate drivers 1 or 2).

Before and after
----------------

Func mode, ``clk_core`` registers without the macros. Insertion is the
rising arrival at the register clock pins, and skew is its spread. The macro
lead is the smallest lead of a macro clock pin over the registers of its own
wrapper (late arrivals at slow and typical, early ones at fast). Port
registers are the registers on paths from and to the data ports, against
their own clock's mean.

================================  ======  ======================  ======================
figure                            corner  before (7b2878a)        after
================================  ======  ======================  ======================
insertion min, mean, max          slow    2.766, 3.840, 4.627 ns  3.661, 4.137, 4.999 ns
\                                 typ     1.830, 2.535, 3.071 ns  2.436, 2.773, 3.402 ns
\                                 fast    1.287, 1.799, 2.199 ns  1.748, 2.001, 2.512 ns
register skew                     slow    1.861 ns                1.339 ns
\                                 typ     1.241 ns                0.966 ns
\                                 fast    0.912 ns                0.764 ns
worst tree pin                    slow    536.0 ps (a)            253.3 ps (b)
\                                 typ     454.4 ps (c)            195.9 ps (d)
\                                 fast    391.2 ps (a)            188.5 ps (d)
worst macro clock pin             typ     454.4 ps                28.6 ps
worst clock gate input            typ     53.3 ps                 53.0 ps
worst register clock pin          typ     119.6 ps                103.7 ps
tree pins over 150 ps             slow    52                      55
\                                 typ     33                      19
\                                 fast    30                      13
register or macro pins over 150   typ     12                      0
smallest macro lead               slow    1.675 ns                1.012 ns
\                                 typ     1.025 ns                0.621 ns
\                                 fast    0.597 ns                0.373 ns
port registers, worst off mean    slow    0.400 ns                0.202 ns
\                                 typ     0.298 ns                0.147 ns
\                                 fast    0.245 ns                0.135 ns
setup WNS, func                   slow    -0.17 ns                -0.58 ns
\                                 typ     +2.23 ns                +2.92 ns
\                                 fast    +2.83 ns                +3.39 ns
wires that must go round a macro  \-      65                      0
longest clock wire                \-      959 um                  465 um
================================  ======  ======================  ======================

(a) ``u_core.u_steering.steer[2].ram.macro/A_CLK``, on the row buffer's
1729 um wire. (b) ``clock_wire_215/A`` at (491, 563) um, driven by the
``ring_clk`` pad cell itself, whose drive is weak. (c) ``u_core.u_steering.steer[1].ram.macro/A_CLK``.
(d) ``clock_wire_37/A`` at (2603, 1750) um, a long-wire buffer of the
register tree east of ``weights_left``.

The placement estimate does not see a detour, so the clock gate inputs read
about 53 ps before and after, where the routed closure chip read 422.3 ps on
``weights[4]``. The cause of that figure is a wire that must go round a
macro (``net21231`` to ``clkbuf_leaf_284`` to ``287`` among the 65 here),
and the rebuilt tree has none. In shift mode the port registers sit at most
1.02 ns from the mean at the slow corner (``u_register_ring.refused``,
against 1.2 ns allowed, 3% of the 40 ns tester period).

The flow's own view after the stage's timing repair (both corners loaded,
flow constraints):

==============================  =======================  =======================
flow view after the stage       before (7b2878a)         after
==============================  =======================  =======================
setup WNS, violating endpoints  -1.755 ns, 18 (tx_data)  -1.594 ns, 26 (tx_data)
hold buffers inserted           1,991                    1,495
hold WNS left                   -0.765 ns                +0.027 ns
stage run time                  5 min 19 s (2 threads)   6 min 38 s (4 threads)
==============================  =======================  =======================

The flow's worst setup path stays the ``tx_data`` output with both corners
loaded, which the Timing constraints section of the specification explains
and sign-off times one corner at a time.

Trials
------

- A buffer every 300 um in the tree builder, with clusters up to 100 um
  across, cut the register tree to 8 or 9 levels but gave 190 tree pins over
  150 ps at the typical corner (worst 471.4 ps). A buffer every 300 um with
  the default clusters gave 144 (worst 332.8 ps). Both were dropped.
- A buffer every 250 um gave a macro lead of 0.327 ns at the fast corner,
  under the target, because the faster register tree leaves the macros less
  lead.
- Without the gate drivers, the dense groups of solver gates used up the
  few register tree nets beside them and arrived up to 0.9 ns late.
- With the pad driving the register feed and the macro hub itself, both
  inputs read about 220 ps at the typical corner, hence the entry buffer.
- Trunks down the column nearest the pad and back along the apply spine were
  laid with 6 buffers to the root, and the shortest open path with 4.
- With a spine buffer in each of the two weight rows' channels, 110 um apart,
  the fast-corner macro lead was 0.339 ns. One buffer between them gave
  0.380 ns.
- Without the delay buffers in front of early taps, setup at the slow corner
  in func mode read -0.86 ns, against -0.58 ns with them.

Open
----

- Register insertion went up, not down: the mean is 0.30 ns later at the
  slow corner (3.84 to 4.14 ns), because the feed to the tree's root now goes
  round the north rows and the weight macros through 8 buffers instead of
  crossing them. Skew fell by 0.52 ns. A faster tree (a buffer every 250 um)
  broke the fast-corner macro lead, and a feed kept at 450 um legs was not
  tried for the same reason. Lower insertion needs a faster macro branch
  first.
- Setup at the slow corner in func mode went from -0.17 to -0.58 ns, on the
  solver lane's operand registers (``lanes[0].datapath.operand_a_im[1]``),
  which the stage's repair in the flow view does not reach. It is left to the
  repair at global route.
- 19 tree pins are still over 150 ps at the typical corner (55 at slow),
  all of them on tree buffers, none on a register, gate or macro clock pin.
  ``scripts/clock_report.sh`` would still fail on them.
- The macro lead at the fast corner is 0.373 ns against the 0.35 ns target.
- The ring clock mux's tap is 1.29 ns later than its target (the ring tree
  below it is 2.2 ns deep), and the TAP registers' own ``ring_clk`` tree
  keeps its 1.42 ns of skew at the slow corner.
- ``scripts/utilization.tcl`` sorts cells by name and counts the new
  ``clock_*`` buffers (wire, root, entry, detour, fanout, gate driver and
  delay) as logic, not clock. Renaming them ``clkbuf_*`` changed which
  buffers the leaf step moves (66 against 51), so it was left for a run of
  its own.
- Not run: the later stages, routing, extraction, ``scripts/clock_report.sh``
  on a routed chip, ``make signoff`` and the CI flow. The ``test_hold`` stage
  was not rerun on the new tree. The run table was not updated.
