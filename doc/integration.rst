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

Bring-up
--------

1. Hold ``rst_n`` low for at least 200 ns with all three clocks running.
2. Wait for memory initialization (513 ``clk_core`` cycles, about 4.4 us);
   STATUS bit 2 rises.
3. Write the configuration registers, load the steering vectors through the
   steering window, then set CONTROL.steer_valid and CONTROL.enable.
4. Send frames. ``status[0]`` (ready) rises once a frame has been accepted
   whole. ``status[1]`` reports any sticky error until it is cleared through
   CONTROL.error_clear.

MBIST is run through the TAP with processing disabled. It destroys every
memory's contents, the steering vectors included, and memory initialization
runs again afterwards, so step 3 must be repeated.

Simulation
----------

The RTL simulates with the kit's behavioural SRAM models (``-DFUNCTIONAL``)
and any model of the kit's pad and standard cells. The top-level testbench
(``tb/``, run by ``tests/bench.sh``) shows the host's side of every interface
and is the reference for the register and frame sequences above.
