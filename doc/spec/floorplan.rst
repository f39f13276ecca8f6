Floorplan and physical design
=============================

The chip is built flat as one level. The core holds the fourteen macros in
six rows and the logic between them, inside a ring of 69 pads. The floorplan
follows the data flow: samples enter on the west pads, cross the core on the
apply spine between the two weight macros and leave on the east pads. The
noise covariance and two steering macros form the north rows, the noisy
covariance, gain and third steering macro the south rows, and the solver and
the covariance update sit in the two bands between them and the spine.

.. figure:: spec/floorplan.png
   :width: 100%

   Floorplan after global placement: pads, bond pads, core ring, macro rows
   and keep-outs. The picture is made by ``make flow-images``.

Outline
-------

The core is sized for 53% utilization, counting standard cells and macros
over the core area. The standard-cell area is taken from the floorplan
database, after the ABC buffers are removed and every flop is swapped for its
scan twin, because the swap adds about a tenth to the cell area and would
otherwise push the utilization past the target. The figures below are those
of the frozen RTL.

================================================  ========================
quantity                                          value
================================================  ========================
standard cells, scan flops, no ABC buffers        81,399 cells
standard-cell area                                1,348,428 um2
macros (ten 512x64, three 512x32, one 256x16)     1,768,311 um2
core area at 53%                                  5,880,640 um2
core, 5,055 sites by 642 rows                     2,426.40 x 2,426.76 um
core area                                         5,888,290 um2
utilization                                       52.93%
pad ring depth (seal ring 70, bond pad 70, pad)   320 um
space for the core ring                           at least 53.6 um
die                                               3,172 x 3,172 um
================================================  ========================

The core origin lies on the site grid (0.48 um) and on the row grid
(3.78 um), at 372 um and 370.44 um. Clock tree, hold and repair buffers come
on top of the floorplan's cells, so the routed design reads a few points
higher. Note that the netlist is about 2.5 times the planned 32,000 cells,
so the die is 3.17 mm against the plan's 2.9 mm.

Pad ring
--------

Each edge carries 80 um pads at an even spacing, with I/O fillers between
them, so no supply pad abuts another pad. The core supply pairs split each
edge into parts of about the same length, and the clocks sit near the middle
of their buses. West and east pads are listed from south to north, north and
south pads from west to east.

=======  =====================================================================
edge     pad order
=======  =====================================================================
west     rx_data[0] to rx_data[5], iovss_w, iovdd_w, rx_data[6], rx_data[7],
         rx_frame, rx_clk, rx_valid, rx_data[8], rx_data[9], vdd_w, vss_w,
         rx_data[10] to rx_data[15]
east     tx_data[0] to tx_data[5], iovss_e, iovdd_e, tx_data[6], tx_data[7],
         tx_frame, tx_clk, tx_valid, tx_data[8], tx_data[9], vdd_e, vss_e,
         tx_data[10] to tx_data[15]
north    scan_en, test_mode, vdd_n0, vss_n0, rst_n, clk_core, iovdd_n,
         iovss_n, vdd_n1, vss_n1, status[0], status[1]
south    ring_clk, ring_sel, vdd_s0, vss_s0, ring_di, ring_do, tap_tms,
         vdd_s1, vss_s1, tap_tdi, tap_tdo
=======  =====================================================================

The pad instances are ``u_pad_NAME`` in ``rtl/palmchat_bf.v``. Every input
pad must be kept through synthesis, even one whose output the core does not
read yet (``scan_en`` before stitching), or the pad order can't be placed.

Macro rows
----------

Every macro's pins lie on one long edge, and its supply pins stand upright on
Metal4. The macros are therefore never rotated: north rows are placed R0 with
their pins down, south rows MX with their pins up, so that every pin edge
faces the logic that uses it.

=====  ================================================  ======  ================
row    macros, west to east                              orient  place
=====  ================================================  ======  ================
N1     R_n 0, R_n 1, steering 0                          R0      on the core top
N2     R_n 2, R_n 3, steering 1                          R0      100 um below N1
WL     weights_left                                      R0      75 um above the
                                                                 core middle
WR     weights_right                                     MX      75 um below the
                                                                 core middle
S2     R_y 2, R_y 3, gain                                MX      100 um above S1
S1     R_y 0, R_y 1, steering 2                          MX      on the core
                                                                 bottom
=====  ================================================  ======  ================

- The rows of three are centred across the core with 80 um between macros.
  The outer rows face a 100 um channel at the back of their inner rows, where
  their launch and capture registers are placed, and their buses leave that
  channel through the gaps.
- The weight macros leave a 150 um spine between their pin edges for the
  apply path, and are centred from west to east.
- The gain macro is shorter than its row, so it is placed with its pin edge in
  line with the rest of S2.
- Every macro has a hard placement keep-out of 10 um on each side. The gaps
  between macros carry a soft blockage, which keeps global placement out of
  the bus mouths and still lets repair buffers in.
- ``flow/macro_place.tcl`` finds each macro by its instance name and places
  it on the site and track grids.

Power grid
----------

The grid has a core ring, TopMetal2 horizontal straps (power only),
TopMetal1 vertical straps, Metal5 straps over the macros and Metal1 rails.
Core supply enters from six pad pairs.

=============  ==========  =========  ====================  ===================
layer          direction   width      pitch per net         joins
=============  ==========  =========  ====================  ===================
TopMetal2      ring, h     20 um      core ring, 5 um       pad pins, TopMetal1
                                      spacing
TopMetal1      ring, v     20 um      core ring, 5 um       pad pins, TopMetal2
                                      spacing
TopMetal2      h           20 um      100 um                TopMetal1
TopMetal1      v           6 um       144 um, VDD and VSS   TopMetal2, Metal1,
                                      4 um apart            Metal5
Metal5         h, macros   3 um       24 um                 macro Metal4 pins,
                                                            TopMetal1
Metal1         rails       0.44 um    every row             TopMetal1
=============  ==========  =========  ====================  ===================

The two rings lie 1 um outside the core and 5 um apart, since the kit's
rule TM2.bR keeps 5 um between TopMetal2 lines wider than 5 um over a
parallel run of more than 50 um. Their outer edge lies 46 um outside the
core, at least 4.44 um inside the pads.

The TopMetal1 pitch is the spacing of the bus gaps in the outer rows (864 um,
six pitches). ``flow/pdn.tcl`` reads the position of the first gap from the
placed macros and sets the strap phase so that every gap lies midway between
two strap pairs and stays free for signals.

The straps were sized for a design current of 150 mA per rail (180 mW at
1.2 V), three times a first estimate of the netlist's power. Sign-off's power
and ir checks now give the figures below for run ``closure_pass_3`` (chip
of commit 14d65f4, release 1.0), over the burst window of the bench's workload
(10,141,363 to 10,182,318 ns, one frame sent at the port's full rate, every
noise gate open), at the typical corner. ``scripts/ir_em.py`` scales the
drop and the currents by 1.25 and reads the current density of every class
of the grid.

==========================================  ==================================
figure                                      closure_pass_3
==========================================  ==================================
burst power                                 160.3 mW, of which 140.1 mW in the
                                            core and macros and 20.2 mW in the
                                            pads (not carried by the grid)
VDD static drop, 1x and 1.25x               14.99 mV (1.25%), 18.74 mV (1.56%)
VSS static drop, 1x and 1.25x               10.32 mV (0.86%), 12.90 mV (1.07%)
worst VDD drop                              (1179.8, 1379.2) um, 54 um from a
                                            TopMetal1 strap, 1,060 um from the
                                            nearest VDD pad
worst current density at 1.25x              Metal1 rail 38.5%, pad connection
                                            18.4%, TopMetal2 strap 10.7%, vias
                                            at most 5.9% of 70% of the limit
==========================================  ==================================

The drop stays under the specification's 1.6% at 1x and 2% at 1.25x on
both rails, and every strap, via and pad connection stays under 70% of the
technology LEF's DC limit, so the straps were not resized. The worst drop
lies in the middle of the die, beside the right weights macro, as the plan
expected from the north and south supply pads. The IR map of the run is
``runs/closure_pass_3_ir_map.png``; ``closure_pass_2`` gave 160.1 mW and
the same drops within 0.2 mV.

Scan
----

Synthesis maps plain flops. After the floorplan, ``scan_replace`` swaps each
for its scan twin (``sg13g2_sdfrbpq_1``) before the power grid is built, and
every scan enable is joined to ``scan_en``. The TAP and its reset
synchronizer stay on TCK and are not scanned: the flow finds their flops as
those that the ``ring_clk`` pad reaches through buffers and inverters alone,
and ties their scan enable and scan input low.

After global placement the flops are stitched by location into four chains
of equal length. Chain c shifts in on ``rx_data[c]`` and out through the test
mux of ``tx_data[c]``, where its tail replaces the tie cell of the RTL.

- Each chain starts on an rx-domain flop near the west pads (no synchronizer
  stage). The path from ``rx_data`` to the chain head then stays on
  ``rx_clk`` in the functional modes. A core flop at the head would make it a
  crossing whose 9 ns input delay alone exceeds the 8.5 ns bound.
- The other flops are taken in bands 60 um high, west to east and east to
  west in turn, and the order is cut into four.
- A chain never ends on the first stage of a synchronizer.

=====  ===========  ============  =========
chain  scan in      scan out      flops
=====  ===========  ============  =========
0      rx_data[0]   tx_data[0]    2,854
1      rx_data[1]   tx_data[1]    2,855
2      rx_data[2]   tx_data[2]    2,854
3      rx_data[3]   tx_data[3]    2,855
=====  ===========  ============  =========

The counts are those of the frozen RTL after the clock tree, where
``scripts/scan_shift.sh`` shifted 160 bits through every chain.

The falling-edge flop of the ``tx_clk`` divider is built from a rising-edge
flop with an inverted clock, and it sits in a chain like the others. It
captures the bit that the flop before it shifted in half a cycle earlier, so
its chain is one stage shorter in effect than its flop count. Patterns must
therefore be generated from the stitched netlist.

Clock tree
----------

The register tree of ``clk_core`` is built in two steps. The flow's tree
builder clusters the registers, at most 8 sinks to a buffer (the Liberty
fanout limit), with a buffer every 400 um (``CTS_ARGS``), and
``flow/clock_tree.tcl`` then reshapes what it built. The macros are kept out
of the tree builder: their clock pins (``A_CLK`` and ``A_BIST_CLK``) are
taken off ``clk_core`` before the tree (``flow/clock_macros.tcl``) and hung
on a branch of their own afterwards, so that they are clocked before the
registers that launch their inputs and capture DOUT. The target lead is
0.8 ns at the slow corner and 0.35 ns at the fast one, which covers the DIN
and BM hold of about 1 ns without delay cells in the macro channels.

Wire length per clock buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock pin must stay under 150 ps of slew at the typical corner. All
clock buffers are ``sg13g2_buf_16``. Its typical view gives 17.0 fF of input
capacitance, an output slew of 14 ps unloaded that grows by 0.244 ns per pF
of load, and 56 ps of delay unloaded with a sharp input (118 ps with a
174 ps input slew); a register's clock pin is 2.8 to 2.9 fF. For a wire of
length L with resistance r and capacitance c per um that ends in a load
C\ :sub:`L`, the driver's slew is about 14 ps + 0.244 ns/pF x (cL +
C\ :sub:`L`), the wire adds about 2.2 rL (cL/2 + C\ :sub:`L`), and the
slew at the far end is about the root of the sum of their squares. With
each layer's resistance and capacitance as fitted to sign-off's extraction
(``flow/wire_rc.tcl``), the longest wire that stays at 150 ps is:

=====================  =============  =============  ==================
layer                  r (ohm/um)     c (fF/um)      150 ps with three
                                                     buf_16 / eight
                                                     register pins
=====================  =============  =============  ==================
Metal2                 2.41           0.129          360 / 490 um
Metal3                 1.66           0.167          440 / 560 um
Metal4                 0.62           0.156          850 / 1,000 um
Metal5                 0.75           0.178          720 / 850 um
TopMetal1              0.126          0.138          2,100 / 2,290 um
=====================  =============  =============  ==================

These are estimates from the typical Liberty tables and a lumped wire
model, not extracted figures. A buffer stage costs 56 to 118 ps at the
typical corner before its wire, and about 1.6 times that at the slow
corner, so the number of stages sets the insertion delay. The tree builder's
earlier step of 100 um laid 17 to 18 buffers from the pad to a free register
on the 2.4 mm core, three to four times the number that the wire needs.

Clock nets therefore route on Metal4 to TopMetal1 (``flow/fastroute.tcl``),
and the tree stages estimate them with Metal4's values. Register tree wires
are buffered to 500 um. The register tree's feed and the macro branch, the
long trunks, get a buffer every 700 um and are split beyond 750 um, within
Metal5's reach for three buffer loads. TopMetal1 would carry a trunk for
2 mm, but the global router takes no layer for one net, so the trunks are
sized for the worst layer that the router may give them.

Steps after the tree builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/clock_tree.tcl`` does the following, in order:

- The tree builder hangs the solver's clock gates and the two test clock
  muxes on a tree of their own, four levels with wires up to 1.6 mm, while
  the free registers lie many levels deeper. Each gate input is moved onto a
  register tree net whose estimated arrival is one gated branch ahead of the
  free registers' mean, gates within 150 um of each other share a driver,
  and the old gate tree is removed. The gates are placed again on fresh
  arrivals once the tree's wires are buffered.
- A leaf buffer that legalisation left more than 80 um from all of its
  registers moves onto the register nearest their centre, and any tree
  buffer inside a macro's keep-out moves out of it.
- The clock pad's wire enters the core through the open gap nearest the pad,
  at an entry buffer. The register tree's root is fed from there along the
  shortest open path round the macros, two buffer stages behind the macro
  branch, which leaves the macros their lead.
- A clock net with more than 8 loads is split, a clock net that a pad drives
  gets a buffer beside the pad (a pad's core-side output is weak), and
  every clock wire over 500 um is buffered along an open path. A wire that
  would have to go round a macro gets a buffer at the macro's corner, so
  that no clock wire crosses a macro.
- The macro branch leaves the entry buffer down the open columns between
  the macros. A spine buffer sits at each row's channel (rows within 320 um
  share one), drives the next one down and one buffer beside each macro of
  its row, and that buffer drives only the macro's ``A_CLK`` and
  ``A_BIST_CLK``.

The script prints the smallest macro lead at both corners and the tree's
figures (``flow/clock_figures.tcl``): insertion delay, register skew, levels
from the pad and the worst clock pin, after the tree and again after global
route, with the parasitics that each stage holds. Each new clock buffer is
legalised, the constraints are read again with ``::clock_tree_built`` set,
and timing is repaired for setup and hold with both corners loaded.

The figures of each tree and the trials behind these choices are in
``runs/clock_tree_rebuild.rst``.

Hold into the rx and ring domains is repaired next, in a stage of its own
(``flow/test_hold.tcl``, stage ``test_hold``): six OpenROAD sessions, func,
shift and capture with the slow corner alone, and the same with the fast
corner alone, each with the constraints of its mode as sign-off reads them.
A session with both corners loaded gives a generated clock the slow corner's
latency up to its source at the fast corner too. The rx and ring domains are
clocked by generated clocks at their clock muxes, so the two-corner repair
padded the rx inputs of the closure chip with about 9 ns of delay cells for
1.5 ns of real clock, and missed functional setup by 0.97 ns. Func keeps
0.1 ns of hold in hand. In shift and capture the 168 registers behind the rx
clock mux keep 0.3 ns, given to their clock pins as hold uncertainty, since
routing took 0.33 ns of hold from the paths into the rx test clock on run
``closure_pass_2``. The scan paths of the other domains keep 0.1 ns. The shift and capture sessions at the slow corner also
repair setup, because ``tx_clk`` is a plain output on the tester clock
there and no other session times it as data.

Routing
-------

Signals use Metal2 to TopMetal1, and TopMetal2 carries only the supplies.
Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y, on the site
and row grid, so every cell pin lies on a track. The global router keeps 35%
of Metal2, 50% of Metal3 and 85% of the layers above, because crowded Metal2
slows detailed routing most.

Before detailed routing, every signal input of a macro gets an antenna diode
(``sg13g2_antennanp``) beside it, and so does every gate on a net that a
macro output drives (``flow/macro_diodes.tcl``, from ``flow/decap.tcl``).
check_antennas and the router's repair read a macro's pin from its LEF and
miss the rest of the macro's wiring, while the kit's antenna rules, counted
on the GDS with the macro's metal and gates, and with a diode or driver
counting only from the metal that joins it, reach over the ratio of 200 on
nets into the macros (three nets of run ``port_mends``, up to 272). A macro
pin's diode starts just outside the 10 um keep-out, straight out from the
pin, and a gate's diode at the gate; the legaliser moves only the diodes,
every other cell locked, and the incremental global router gives their nets
new guides. The stage fails where such a pin's net has no diode, and
reports how far each pin's nearest diode lies. The post-route ECO adds a
diode wherever such a pin has none within 50 um, and its last routing
session fails where a pin's net has none.
``scripts/antenna_gds.sh`` counts the ratios on the finished GDS
(Verification, Own sign-off scripts).

Post-route ECO
--------------

The base flow ends with the routed, filled chip of ORFS's ``finish`` step.
The stage ``eco`` (``flow/eco.sh``, ``flow/eco.tcl``) then repairs what
routing left, on sign-off's own extraction, into the ORFS flow variant
``eco``, whose results are the final ones that sign-off and the hand-off
read. It runs as a sequence of OpenROAD sessions:

- Extraction at nominal with sign-off's cut resistances, scaled to max RC for
  the slow corner and min RC for the fast corner. It has a session of its
  own, because the detailed router misreads the wires that
  ``extract_parasitics`` rewrites.
- A clock session. The tree stage judges clock slew on placement
  parasitics, which miss a route that runs round a macro or through the
  crowded channel at an SRAM's pins, and the load that a wide net spreads
  over its driver. Every clock net driven by a buffer whose slowest load
  reads over 160 ps at the slow corner on the extraction is mended without
  a new buffer level where it can be: its loads fall into two groups by
  position (two-means, or a cut in half along the wider spread where one
  group would hold under a quarter of them), and the group farther from the
  driver moves to a second driver of the same cell beside the first. Where
  that group is one load and the routed net is over twice the half
  perimeter of its pins, the load gets a buffer half way along the shortest
  path with one or two bends that stays clear of the macros instead. A
  driver whose feeding net already has the kit's fanout limit of 8 gets no
  second driver. On the tree's pins the typical corner reads 0.73 to 0.81
  times the slow one, so 160 ps keeps them near 130 ps typical against the
  150 ps limit. The session stands alone because ``repair_design`` stopped
  on EST-0104 (inconsistent parasitics state) in a session whose netlist had
  changed outside the resizer.
- Round 1: seven repair sessions, each with one corner loaded and the
  constraints of one sign-off mode, since with both corners loaded the
  generated clocks of the clock muxes mix their latencies. Slow func repairs
  slew, capacitance (a ``sg13g2_buf_8`` at the driver of a net that is still
  over a limit after ``repair_design``, such as one that the router took
  round a macro, a ``sg13g2_buf_4`` at each SRAM output pin over 51 fF, a
  ``sg13g2_buf_8`` in front of each gate input over the antenna limit),
  setup and hold. Slow shift and capture upsize the driver of a failing test
  output (the ``tx_clk`` divider) and repair setup and hold. The fast
  sessions repair hold in func, shift and capture, and a last slow func
  session takes back any setup that hold repair cost. Nets that an earlier
  session changed are timed on placement estimates.
- Round 1's routing session: fill cells and metal fill out, decap cells
  beside new or resized cells out, only those cells legalised, changed nets
  routed incrementally, two rounds of diodes and routing for antenna
  violations, fill back in. Before it, each macro pin and each gate that a
  macro output drives without a diode beside it gets one, as a new cell. Nets still over the antenna limit go to round 2.
- Round 2: the routed chip is extracted again and the seven repair sessions
  run once more on that extraction, against a snapshot of the routed first
  round, with every clock net held as round 1 left it (a session that
  changes one fails). Round 1 judged the nets that it changed on placement
  estimates, and routing moves them (an SRAM input of release 1.0 ended
  10 ps over its limit that way). Round 2's routing session must end with
  no routing or antenna violation and with a diode beside every macro pin
  and every gate that a macro output drives.
- Extraction again and a timing report per mode and corner, then ORFS's
  final report and the streamed GDS.

A chip with an unrouted net, a routing or antenna violation, or a missing
result fails the stage.

Seal ring and fill
------------------

ORFS streams ``6_final.gds`` with OpenROAD's metal fill from the platform's
``fill.json``. ``flow/gds_finish.py`` then writes ``6_final_finished.gds``,
the file that sign-off reads and the hand-off takes. It places the kit's seal
ring PCell at the die edge, flattened into the top cell, and fills every
layer that the kit's density deck would fail. Activ and GatPoly are always
filled, on 6.6 x 4.8 um tiles that hold a 3.6 um Activ square and a GatPoly
bar 1.1 um clear of it, so no fill transistor is formed. Cell outlines,
widened by 1.5 um, keep the fill out. Metal1 to Metal5 are
filled in passes of 5 x 5, 2 x 5, 1 x 5, 1 x 2 and 1 x 1 um boxes, with the
long side along the layer's routing direction and a grid origin for each
free polygon, 0.425 um from other metal, 0.43 um from each other and
1.005 um from TRANS, so that snapping to the 5 nm grid keeps the kit's
0.42 um and 1.0 um. The SRAMs get no fill. The passes stop once the layer
meets its global minimum and every 800 um window of the deck's grid (stepped
by 400 um from the die's lower left corner, with one more row and column
flush with its top and right edges) holds 28%, against the deck's 25%. The
script measures every window itself and fails the stage on one outside 25
to 75%, or on a layer outside its global limits. Before this fill the
closure chip had 31 short windows on Metal2 to Metal4, with 27 to 41% of
each window free and unfilled (``runs/window_density.rst``). The fill stays 40 um inside the die edge. The step writes a new file rather than editing
``6_final.gds``, because ORFS copies that file again whenever it remakes the
merged GDS, and a second run would stack a second seal ring.

Timing constraints
------------------

``constraints/palmchat_bf.sdc`` serves the flow and the four sign-off modes.
Sign-off names the mode in ``SIGNOFF_MODE``. The flow leaves it unset and gets
the functional clocks with ``scan_en`` and ``test_mode`` free, so that scan
shift paths are also repaired for hold.

========  ========  =============  ============  ===================================
clock     source    func, bist     shift,        notes
                                   capture
========  ========  =============  ============  ===================================
clk_core  pad       8.51 ns        40 ns
rx_clk    pad       20 ns          not defined   rx domain runs on clk_core in test
                                                 mode
tx_clk    tx_clk    17.02 ns       not defined   generated, rises on the falling
          port                                   edges of clk_core
ring_clk  pad       100 ns         100 ns        also TCK
========  ========  =============  ============  ===================================

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and cells
and nets are derated by 5% early and late. Ports are driven by
``sg13g2_buf_4`` and loaded with 10 pF, except ``tap_tdo`` at 9.5 pF
(integration notes), and the fanout limit is 8. Port
delays are counted against the clock at its pin, as the port budgets of the
specification say, so no port delay refers to the mean arrival at the
registers.

In bist mode every ``bist_en_q`` register, in the controller and in each
memory wrapper, is held at 1 by case analysis. That selects the macros' BIST
ports and the wrappers' BIST read capture.

The exceptions and their reasons:

- The tx data leave on every second rising edge of ``clk_core``, half a core
  period after ``tx_clk`` rises, and the board samples them on the next rise
  of ``tx_clk``, 12.765 ns after the launch. A setup multicycle of 2 on the
  launch clock gives exactly that window, and the hold check stays on the
  ``tx_clk`` rise 4.255 ns before the launch. The launch register's enable
  (``phase`` in ``tx_port``) is what makes the relation hold.
- ``rst_n`` and ``status`` have no clock on the board. Each keeps a 8.5 ns
  bound with no hold check.
- Every path between ``rx_clk``, ``ring_clk`` and ``clk_core`` ends in a
  synchronizer or in data that a synchronized handshake qualifies. Each
  clock pair keeps an 8.5 ns bound, without clock latency, and no hold check.
  The path from the rx FIFO storage to its head register is bounded at
  6.5 ns instead, as derived in "Stream path", "rx_port".
- In the flow only, ``scan_en`` and ``test_mode`` are timed against
  ``clk_core`` with no board delay, which is stricter than the tester's 30 ns.
  They get no hold check there, because both are constants in every
  sign-off mode and change only between tester cycles.
- In the flow only, once the tree is built, each test clock mux output gets
  one generated clock for its functional input and one for ``clk_core``.
  The test clocks of both muxes are physically exclusive with the functional
  clocks of both, since one ``test_mode`` selects both muxes and the
  functional clocks do not run the domains in test mode. Without
  them the flow would time ring flops clocked from ``clk_core`` against the
  ring port budgets, and miss by about 48 ns.
- In the flow only, once the tree is built, the tx outputs get no hold
  check, because with both corners loaded the generated ``tx_clk`` takes the
  slow corner's latency at the fast corner as well. Sign-off times them one
  corner at a time. For the same reason paths from the primary clocks into
  the generated clocks of the clock muxes (``rx_clk_mux``, ``rx_clk_test``,
  ``ring_clk_mux``, ``ring_clk_test``) get no hold check there. The hold of
  func and capture mode, the rx inputs included, is repaired in the
  ``test_hold`` stage with one corner loaded at a time (Clock tree, above),
  and sign-off times it.
- In the flow only, once the tree is built, paths through the scan input of
  the scan-out muxes to the tx outputs get no check. With ``scan_en`` free
  they put the last register of each chain in front of the ``tx_data``
  pads, a path that only shift mode uses, where sign-off times it against
  the 40 ns tester clock. On the closure chip the post-route ECO session
  read -2.4 ns on such a path against ``tx_clk``. The functional tx paths
  still read about -1.45 ns in the flow (run ``closure_pass_2`` at global
  route), since with both corners loaded the generated ``tx_clk`` gets the
  fast corner's tree delays as its capture latency at the slow corner; no
  flow exception covers them, and sign-off times them one corner at a time.
- ``rst_n`` is asynchronous in every mode. It keeps a bound of 8.5 ns from
  the pin to every reset pin that it reaches, one core cycle, and has no
  hold or removal check. In capture the reset synchronizers of the scanned
  domains are bypassed, so the bound covers the whole reset tree there, and
  the tester changes ``rst_n`` only with the clocks stopped (integration
  notes, Scan). An earlier scheme gave ``rst_n`` the tester's 10 ns input
  delay against ``clk_core`` in capture. The 8.5 ns crossing bound into the
  TAP's synchronizer then started after that delay, which no layout can
  meet (-3.58 ns on run ``closure_pass_2``).
- In shift mode ``rst_n`` is held high by case analysis, because the tester
  holds it there while the chains shift.

Flow and checks
---------------

The flow is OpenROAD-flow-scripts with the hooks in ``flow/``. ``make
flow-synth`` to ``make flow-final`` build each stage into ``build/flow``, and
a stage is rerun only when the contents of its inputs, or of a stage before
it, have changed. ``make flow-ci`` runs through global placement and then
fails on any of these:

- an SDC object query that matches nothing, in any of the five modes
- an unconstrained endpoint, or a port with neither a delay nor a bound
- a macro that is not fixed or that ``check_placement`` lists
- a macro supply pin with no via from the grid, or a grid that
  ``check_power_grid`` finds open
- any of the floorplan rules that ``scripts/check_floorplan.tcl`` holds:
  utilization within 3 points of 53%, macro rows, orientations, gaps and
  keep-outs, pad sides and order, scan enables and chains, and the routing
  layers

