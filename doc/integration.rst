Integration notes
=================

Palmchat-BF is delivered as one flat level, ``palmchat_bf``, which is the
whole die: the 69-pad ring, the seal ring and fill around a core of fourteen
SRAM macros and the standard cells. It is placed on the board or in a package
as it is, with no further top level. These notes are for whoever bonds,
packages, tests or simulates it.

Views
-----

``make views`` builds every hand-off view from a clean checkout into
``build/views/``. None of them is committed, because each is generated.

==============================  ===================================================
view                            contents
==============================  ===================================================
``palmchat_bf.gds``             final layout with seal ring and metal fill
``palmchat_bf.lef``             abstract of the die, bond pads as pins
``palmchat_bf_CORNER.lib``      timing model in func mode, one session a corner
``palmchat_bf.v``               final netlist, scan stitched, logic cells only
``palmchat_bf.pg.v``            final netlist with supply pins, every cell
``palmchat_bf_CORNER.spef``     sign-off extraction, capacitance scaled by corner
``palmchat_bf_MODE.sdc``        constraints of func, shift, capture and bist
==============================  ===================================================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. Each view is
loaded once in the tool that would use it, and the table of what was written
and loaded is kept in ``build/views/views_table.txt``. The timing models are
written without the driving cell and without the generated tx_clk, so tx_clk
has its arc from the falling edge of clk_core. They list the four supplies as
plain inputs.

The views are written from the final database, so ``make views`` runs the
whole flow first where it has not run. The README says whether that database
is signed off.

Pins and supplies
-----------------

The pins, their functions and the host's rules are in the host interface
document. The pad order of each edge is in the specification (Floorplan and
physical design, Pad ring), and the table of all 69 pads in the pinout
document (Pinout), written by ``make pinout``. Core supply pads are ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss`` (1.2 V), I/O supply pads ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss`` (3.3 V).

======  ===========  =========
edge    core pairs   I/O pairs
======  ===========  =========
west    1            1
east    1            1
north   2            1
south   2            0
======  ===========  =========

The I/O supply rails run through every pad by abutment, so the south edge is
fed from its neighbours. Every supply pad must be bonded: the static drop
budget of 1.6% per rail at the burst power assumes all six core pairs.

Clocks and modes
----------------

``clk_core`` (117.5 MHz) comes in on the north edge, ``rx_clk`` (50 MHz)
with the west data and ``ring_clk`` (10 MHz, also TCK) on the south edge.
All three are asynchronous to each other. ``tx_clk`` is driven by the chip
at half ``clk_core``. ``constraints/palmchat_bf.sdc`` holds the constraints
of every mode, chosen by the Tcl or environment variable ``SIGNOFF_MODE``
(``func``, ``shift``, ``capture`` or ``bist``). Without it the file gives the
functional clocks with ``test_mode`` and ``scan_en`` left free, as the
implementation flow uses it.

In functional use ``test_mode`` and ``scan_en`` are tied low. For scan, the
tester drives ``clk_core`` at 25 MHz with ``test_mode`` high, and the four
chains shift in on ``rx_data[3:0]`` and out on ``tx_data[3:0]`` while
``scan_en`` is high.

Power-up and reset
------------------

1. Bring up both supplies and start all three clocks, then hold ``rst_n``
   low for at least 200 ns (two ``ring_clk`` periods, the slowest clock).
   The core and rx soft resets, written through the ring, need two cycles of
   their own clock, which the ring's transaction length always gives.
2. Wait for memory initialization (513 ``clk_core`` cycles, about 4.4 us).
   STATUS.init_done rises.
3. Write the configuration registers and load the steering vectors (below),
   then set CONTROL.steer_valid and CONTROL.enable.
4. Send frames. ``status[0]`` (ready) rises once a frame has been accepted
   whole. ``status[1]`` reports any sticky error until it is cleared through
   CONTROL.error_clear.

What each reset clears is given in the specification (Control, Resets).

Steering vectors
----------------

The three steering macros are written only through the register ring: the
host writes STEER_ADDR, then STEER_DATA_LO and STEER_DATA_HI, and the write
reaches the macro when the steering arbiter has a cycle free of solver
reads. Words follow the memory word layouts of the specification. Every
``rst_n`` and every MBIST run clears the steering-valid mark, and MBIST also
destroys the vectors, so they are loaded again before CONTROL.steer_valid is
set. The host interface document (Register ring protocol, Register map)
gives the transaction timing and the refusal rules.

Board load
----------

Every output pad drives the 10 pF board load. Its delay and slew at that
load, from the routed chip's sign-off timing (run ``closure_pass``; the
slow-corner slews are the same on ``closure_pass_2``), are:

=================================  ===========  ===========  ===========
pad                                slow         typical      fast
=================================  ===========  ===========  ===========
``tx_data[0]`` (IOPadOut16mA),     4.70 ns,     2.86 ns,     2.00 ns,
delay and slew at the pad          3.75 ns      2.45 ns      1.73 ns
``tap_tdo`` (IOPadTriOut16mA),     4.70 ns,     2.92 ns,     2.05 ns,
delay and slew at the pad          3.83 ns      2.50 ns      1.77 ns
=================================  ===========  ===========  ===========

The pads' own Liberty capacitance limits (0.7 to 2.6 pF) lie below the
board load, so sign-off holds them to their delay tables instead.

``tap_tdo`` is the exception. IEEE 1149.1 floats TDO between scans, so it
has the kit's tri-state pad, whose tables end at 10 pF including its own
bond pad. The board must keep the load on TDO under 9.5 pF, and the
constraints time it at 9.5 pF.

Scan
----

Scan is run with ``test_mode`` high and ``clk_core`` at 25 MHz from the
tester. Four chains shift in on ``rx_data[3:0]`` and out on
``tx_data[3:0]`` while ``scan_en`` is high, with ``rst_n`` held high.
``scan_en`` low gives the capture cycle. The rx and ring domains run on
``clk_core`` through their test clock muxes, the reset synchronizers are
bypassed and the ring's soft resets are masked. The TAP stays on TCK and is
not scanned.

In capture ``rst_n`` reaches the reset pins of the scanned registers
directly, and the TAP's reset synchronizer on TCK. It is asynchronous there
as in functional use and has no tester budget, only the bound of 8.5 ns from
the pin to every reset pin. The tester must therefore change ``rst_n`` only
while ``clk_core`` and TCK are stopped, at least 10 ns after the last
capture edge and at least 10 ns before the next one.

=====  ===========  ============  =========
chain  scan in      scan out      flops
=====  ===========  ============  =========
0      rx_data[0]   tx_data[0]    2,854
1      rx_data[1]   tx_data[1]    2,855
2      rx_data[2]   tx_data[2]    2,854
3      rx_data[3]   tx_data[3]    2,855
=====  ===========  ============  =========

A load or unload takes 2,855 shift cycles, 114 us at 25 MHz. The tester's
input and output budgets are 10 ns of the 40 ns cycle. Chain 2 holds the
``tx_clk`` divider, which is clocked on the falling edge, so that chain
shifts one cycle short of its flop count. The chains were shifted through on
the final netlist (``scripts/scan_shift.sh``).

Memory BIST
-----------

MBIST runs at the functional ``clk_core`` of 117.5 MHz and is started
through the TAP:

1. Clear CONTROL.enable and wait until STATUS shows the core disabled and
   idle.
2. Load the MBIST_CTRL instruction and shift a 1 through Update-DR.
3. Poll MBIST_STATUS until busy is 0 and done is 1. Pass, fail and the
   per-macro fail map are in the same register.
4. Reload the steering vectors and set CONTROL.steer_valid again, because
   the run destroys every memory and memory initialization runs after it.

The march covers the fourteen macros in five groups of at most three
512x64 macros. On the routed netlist with its extracted delays the run had
ended at the first poll 220 us after the request, at the slow and at the
fast corner (``runs/netlist_sims.rst``).

Open items
----------

The block is not signed off. The items below are those of release 1.3
(commit 9777669, built by run ``antenna_diodes``), and the records of that
run and of the netlist simulations give their figures. Only the routing row
stands in ``signoff/pending``.

- Sign-off's routing check counts the signal pads' bond connections on
  TopMetal2, a tool item. No routed signal wire uses TopMetal2, which
  ``scripts/top_layer.py`` checks in its place.
- The kit's extra DRC rules were not run on the release GDS. They last ran
  on the GDS of run ``closure_pass_2`` and found no marker of their own.
- The mean ``clk_core`` insertion at the slow corner is over the aim of
  3 ns, because the register tree is held behind the macro branch for the
  macros' lead.
- Three standard-cell gate inputs read antenna ratios of 201 and 202 on the
  GDS against the technology LEF's 200, each its highest cumulative sum up
  to TopMetal2, counted with a diode or driver only from the metal that
  joins it (``scripts/antenna_gds.sh``, which lets up to
  220 stand). No macro pin reaches 200, and the TopMetal2 core rings keep
  the kit's 5 um of rule TM2.bR.

Simulation
----------

The RTL simulates with the kit's behavioural SRAM models (``-DFUNCTIONAL``)
and any model of the kit's pad and standard cells. The top-level testbench
(``tb/``, run by ``tests/bench.sh``) shows the host's side of every interface
and is the reference for the register and frame sequences above.
