Post-route ECO stage, developed on the first routed chip
========================================================

The first routed chip (run record "First routed chip: frozen RTL to GDS
and a whole sign-off run") missed functional setup at the slow corner by
1.58 ns on 560 endpoints, with about 400 slew and 190 capacitance lines,
although the flow had estimated -0.16 ns on the same netlist. Weak cells
(``sg13g2_buf_1``, ``sg13g2_o21ai_1``) drive nets that the router took
around the SRAM macros, to 250 to 290 fF. ``flow/eco.sh`` repairs such a
chip on its routed database and takes it to a GDS in the ORFS flow variant
``eco``, which the seal stage then finishes. This record covers its
development on that chip and on the closure chip, both read-only from
their builds.

The stage
---------

``flow/eco.sh BASE_RESULTS_FOLDER`` runs ``flow/eco.tcl`` in a chain of
OpenROAD sessions, each started through ORFS (``make run``) so that it gets
the flow's variables, at 8 threads (``ECO_THREADS`` overrides). Each
session writes its own database under the variant's objects, and the
script stops at the first one that writes nothing.

- Extraction of the base ``6_final.odb``, in a session of its own, exactly
  as sign-off does it: OpenRCX with the kit's LibreLane rules and
  sign-off's cut resistances, one SPEF at nominal, and a copy for each
  corner with ``*C_UNIT`` at 1.12 PF (slow, max RC) and 0.88 PF (fast,
  min RC). On the closure chip the slow copy equals sign-off's
  ``slow_1p08V_125C.spef`` below its date line.
- Seven repair sessions, each with one corner loaded and the constraints
  read in one sign-off mode (``SIGNOFF_MODE``, ``::clock_tree_built``).
  Every net gets a placement estimate, the corner's SPEF replaces it, and
  the nets whose pins differ from the base chip get an estimate again.
  The first session keeps the base chip's placement and connections in a
  snapshot for the routing session.

  ====  =========  ==============================================  ========  =======
  no.   session    work                                            setup     hold
                                                                   margin    margin
  ====  =========  ==============================================  ========  =======
  1     slow func  ``repair_design``, long routes, SRAM outputs,   0.1 ns    0.05 ns
                   setup, hold
  2     slow shift test outputs, hold                              0.1 ns    0.1 ns
  3     slow capt. test outputs, setup, hold                       0.1 ns    0.1 ns
  4     fast func  hold                                                      0.05 ns
  5     fast shift hold                                                      0.1 ns
  6     fast capt. hold                                                      0.1 ns
  7     slow func  setup (only a real miss)                        0
  ====  =========  ==============================================  ========  =======

- A routing session: plain fill and metal fill out, decap cells beside new
  or resized cells out, the rest locked around ``detailed_placement``, the
  incremental global router, ``odb::dbWire_destroy`` on every changed net,
  ``detailed_route`` and ``repair_antennas`` rounds, fill cells,
  ``global_connect`` and metal fill, written as ``eco/6_1_fill.odb`` with
  the base ``6_final.sdc``. A chip with unrouted nets, routing violations
  or antenna violations is written as ``6_1_fill-failed.odb`` and the
  stage fails.
- Extraction of ``6_1_fill.odb`` and a report session for each of func,
  shift and capture at each corner, read the same way.
- ``make do-6_report do-gds FLOW_VARIANT=eco`` and a check that
  ``6_final.odb``, ``.v``, ``.sdc``, ``.spef``, ``.def`` and ``.gds``
  exist. The seal ring and fill are the next flow stage.

The work folder is ``build/flow`` unless ``ECO_WORK_HOME`` names another.
Given a base folder without ``6_final.odb`` it fails at once::

    $ bash flow/eco.sh tests/cases/eco/base_without_odb
    eco.sh: /work/main/tests/cases/eco/base_without_odb/6_final.odb not found

Problems met and their fixes
----------------------------

Each of these stopped or spoiled a run on this chip.

- ``repair_timing`` stopped with ``GRT-0703`` (no segment connects to the
  pin position) when the incremental global router was started before
  repair. It is now started after repair, and each changed net is taken
  off one pin and joined again, which marks it for the router.
- ``detailed_route`` stopped with ``DRT-1010`` (unsupported non-orthogonal
  wire) on nets that the ECO had not touched. The router misreads a
  stored path whose second point carries an extension and joins it to the
  path before it. The 3,425 nets with such points are routed again from
  their own guides.
- With extraction in the ECO session, the first pass of detailed routing
  reported 769,531 violations (252,497 Metal3 shorts, 209,769 Metal2 min
  area). ``extract_parasitics`` rewrites every wire of the block it reads
  (9,695 of 9,695 sampled nets changed), and the router misreads the
  rewritten form. Extraction now runs in a session of its own, and the
  first pass reported 8,080 violations.
- That run routed clean but failed its own check: 286 new nets had no
  wire, because the incremental router had given them no guides (201 of
  them on hold delay cells). Such nets now get guides on Metal1 to Metal3
  over the routing cells of their pins.
- Hold repair at the fast corner strung delay cells along the rx inputs,
  which are timed in flow mode for hold into the rx test clock. On the
  path from ``rx_valid`` to ``u_rx_port.storage[4][7]`` it added 13
  ``sg13g2_dlygate4sd3_1`` and took setup at the slow corner from +6.9 to
  -1.1 ns. A second setup pass takes that back and leaves 9 hold misses of
  at most -0.29 ns on those inputs. A second hold pass would break setup
  again (-0.47 ns in a trial).
- On the new chip, which is filled with ``sg13g2_decap_8`` cells, the
  legaliser found no place for six new or resized cells (``DPL-0036``,
  five ``wire*`` buffers and ``fanout12053``), although the decap cells
  beside them had been removed. Decap cells are now left movable, and
  every one that the legaliser moves is removed, which made room for all
  96 cells.
- After ``repair_design`` 137 pins were still over their slew limit. One
  of them, ``_230393_`` (``sg13g2_o21ai_1``, which has no larger size),
  drives 1,040 um of route between pins 420 um apart, for 3.7 ns of slew.
  ``repair_design`` judges the net by its Steiner tree and leaves it
  alone. A ``sg13g2_buf_8`` at the driver of each of the 48 nets like it
  took the count to 39, of which 23 are output pads at the 10 pF board
  load and 16 are SRAM address pins (limit 0.595 ns, up to 0.80 ns).

The one-corner sessions brought problems of their own, all met on the
closure chip.

- ``read_spef`` without ``-corner`` left the session's only scene
  unannotated, without a message. The first sessions therefore timed on
  placement estimates (func setup +0.663 ns, recovery into
  ``u_mbist_controller.read_d1[5]`` +1.812 ns against sign-off's
  +1.042 ns). With ``-corner`` the session reads sign-off's figures.
- The constraints are sourced inside a procedure, and a variable named
  ``corner`` there was overwritten while they were read::

      [ERROR STA-0107] fast is not the name of a scene.

  The session's corner and mode now have names of their own.
- The database escapes the brackets of flattened names
  (``macros\[2\].memory.macro``), so a net looked up by its database
  name as a pattern was missed, and no SRAM output and no net with a
  bracket was estimated again. Nets are now found by the plain name
  (``sta::find_net``).
- The SRAM views give ``A_DOUT`` its 64 fF limit on the bus, and the timer
  does not carry it to the bits, so neither the flow nor this stage saw
  ``A_DOUT[1]`` of ``u_noise_covariance.macros[2]`` at 70 fF (215 um of
  wire to its first buffer). Every SRAM output over 51 fF (the limit less
  the flow's 20% margin) now gets an ``sg13g2_buf_4`` 4 um from its pin.
- The upsized tx_clk divider flop is swapped outside the resizer, which
  left its nets waiting for parasitics, and the next ``repair_timing``
  refused::

      [ERROR EST-0104] inconsistent parasitics state

  The session now sets up its parasitics again after such a swap.
- The closure chip was built before rst_n got its 8.5 ns bound in capture
  mode, and its hold repair had put two ``sg13g2_dlygate4sd3_1`` (2.6 ns)
  on the rst_n input. Capture setup read -2.750 ns on 1,261 reset pins.
  Setup repair in the slow capture session removed one of them and
  resized two cells, which gave +0.251 ns on the worst of those paths.

Figures
-------

Timing is read in the ECO session, in flow mode with both corners loaded,
on the extracted parasitics before repair and on those parasitics with
placement estimates for the changed nets after it. The worst clk_core path
before repair (-1.580 ns, ``operand_valid`` to ``operand_w_a[4]``) is the
one sign-off reported, to the picosecond. The tx outputs fail in flow mode
only: there ``scan_en`` is free, so the scan-out muxes put memory wrapper
registers in front of the 10 pF pads, and tx_clk gets the slow corner's
latency at both corners. Sign-off's func mode gives them +4.3 ns. No repair
changes them.

Previous chip (``ECO_BASE`` the earlier build's ``base`` results), run 6,
worst slack in ns with failing endpoints:

=====================  ===================  =====================
check                  before (extracted)   after repair (estimate)
=====================  ===================  =====================
setup, clk_core        -1.580               +0.125
setup, rx_clk_mux      +6.945               +0.323
setup, tx_clk          -1.940               -1.940
setup, all             613, TNS -293.82     18 (tx outputs), -10.90
hold, fast corner      -2.879, 368          -0.291, 9
slew limit             395 pins             39 (23 pads, 16 SRAM pins)
capacitance limit      94 pins              24
fanout limit           9                    0
=====================  ===================  =====================

The repair added or resized 1,215 cells (48 of them the long-route
buffers), changed 2,272 nets and took 3 minutes. The router's first pass
on the changed nets reported 11,378 violations, its fifth 0, after 29
minutes. The first antenna round found 77 nets, added 186 diodes and
routed clean; the second found 3 nets. During it the kernel's out-of-memory
killer ended the session (``Killed process 2546 (openroad.bin)
total-vm:10485696kB``), while sign-off's DRC for another build held about
25 GB. The previous run 5, identical up to the long-route buffers and the
missing guides, got as far: routed with 0 violations and 0 antenna nets
after one round, 48 minutes in all, and then failed on its 286 unrouted
nets.

New chip (``build/flow/results/.../base`` of the closure run, read-only,
with its own work folder), run 2:

=====================  ===================  =====================
check                  before (extracted)   after repair (estimate)
=====================  ===================  =====================
setup, clk_core        -0.100               +0.103
setup, rx_clk_mux      -1.352               +0.149
setup, rx_clk_test     -0.886               +0.459
setup, tx_clk          -1.495               -2.393
setup, all             168, TNS -112.82     18 (tx outputs), -11.77
hold, fast corner      -2.227, 91           +0.100, 0
slew limit             34 pins              24
capacitance limit      23 pins              23
fanout limit           6                    0
=====================  ===================  =====================

The closure run's own hold repair had already padded the rx inputs past
their setup slack (-1.352 ns on ``rx_valid`` to the rx FIFO), and the ECO
takes that back. Here no net needed a long-route buffer. Setup repair
moved the worst tx path from -1.495 to -2.393 ns: it changed the scan-out
net in front of ``u_scan_out_mux_3`` (0.152 to 0.248 pF), whose placement
estimate is now higher than its extraction. The ECO added or resized 96
cells, removed 120 decap cells beside them and 220 that legalisation
moved, and legalised every cell (largest move 101 um). The router reached
0 violations after 43 minutes and the first antenna round left 1 net.
The second round was stopped from outside, to free memory for the whole
sign-off run of the closure chip.


Closure chip, one-corner sessions (run 7)
-----------------------------------------

Run 7 used the same closure chip base, ``ECO_THREADS=4`` and a work folder
of its own, with the constraints of this branch. These give capture mode
the rst_n bound that the closure chip was not built for. Before repair,
each session reads sign-off's figures of the closure chip to the
picosecond (func setup +0.022 ns on ``operand_valid`` to
``operand_w_a[1]``, shift hold -0.233 ns on 25 endpoints, tx_clk
-0.114 ns). The fast func hold reads 5 ps above sign-off's, since the flow
reads the SRAMs' -55 C view at the fast corner. The table gives worst
slack in ns, with failing endpoints, as each session reads it before and
after its own repair, with placement estimates on the changed nets.

=====================  ===================  =====================
check                  before (extracted)   after repair (estimate)
=====================  ===================  =====================
setup, slow func       +0.022               +0.119
hold, slow func        +0.086               +0.145
setup, slow shift      -0.114 (tx_clk)      +0.152
hold, slow shift       -0.233, 25           +0.103
setup, slow capture    -2.750, 1,261        +0.152
hold, slow capture     +0.073               +0.103
hold, fast func        +0.064               +0.064
hold, fast shift       +0.004               +0.100
hold, fast capture     +0.100               +0.100
slew, slow             31 pins (23 pads)    24 (23 pads)
capacitance, slow      24 pins (pads)       23 (pads)
SRAM outputs > 51 fF   15, up to 70.2 fF    0
=====================  ===================  =====================

The one slew pin left outside the pads is ``A_DIN[10]`` of
``u_weights.weights_left`` at 0.5952 ns against 0.5952 ns. The tx_clk
output gained 0.27 ns from the divider flop alone
(``u_tx_port.tx_clk$_DFF_N_``, ``sg13g2_sdfrbpq_1`` to ``_2``), which
drives the 10 pF pad directly. Fast shift hold took 83 hold buffers, and
the other sessions 2 or none. The repair took 8 minutes in all and
added or resized 185 cells::

    eco: 185 cells added or resized
    eco: removed 209 decap cells beside new or resized cells
    eco: 375 signal nets changed
    eco: removed 475 decap cells that legalisation moved
    eco: wiring removed from 3459 more nets with extended path ends
    eco: guides made for 39 new nets that the incremental router left without
    eco: detailed route done (45 min)

The router went from 3,594 violations after its first pass to 0 after its
fifth, 45 minutes in, on a machine loaded to about 21 on 15 cores. The
first antenna check then found 5 nets::

    [INFO ANT-0002] Found 5 net violations.

The repair round routed clean, and the stage wrote ``6_1_fill.odb``
85 minutes in::

    eco: 0 routing violations, 0 nets over the antenna limit after 1 repair rounds (84 min)

The routed ECO chip was extracted again the same way and read in one
session for each corner and mode (worst slack in ns, failing endpoints):

=====================  ======================  ==================
check                  base chip (extracted)   ECO chip (extracted)
=====================  ======================  ==================
setup, slow func       +0.022                  +0.175
hold, slow func        +0.086                  +0.173
setup, slow shift      -0.114 (tx_clk)         +0.149
hold, slow shift       -0.233, 25              +0.173
setup, slow capture    -2.750, 1,261           -0.036, 8
hold, slow capture     -0.233 (sign-off)       +0.173
hold, fast func        +0.064                  +0.091
hold, fast shift       -0.14 (sign-off)        +0.091
hold, fast capture     -0.14 (sign-off)        +0.091
slew, slow             31 pins (23 pads)       23 (pads)
capacitance, slow      24 pins (pads)          23 (pads)
=====================  ======================  ==================

``6_report`` and ``do-gds`` followed, and the stage ended with all six
outputs in ``eco/`` after 1 hour 48 minutes. The router peaked at
9.2 GB::

    eco.sh: .../results/ihp-sg13g2/palmchat_bf/eco/6_final.gds

The 8 capture misses are the rst_n paths of the 8.5 ns bound through the
one delay cell that setup repair left (``hold23553``, 1.18 ns). The
rerouted pad net in front of it (``wire21147``) reads 424 fF extracted
against 250 fF estimated, which took the 0.1 ns margin and 36 ps more. A
chip built with this bound from the start should not carry that delay
cell.

Sign-off on the ECO chip
------------------------

``signoff run signoff/palmchat_bf.toml --only slack,electrical`` ran in a
scratch clone of this branch, with ``base`` and ``eco`` results linked to
the closure chip's base and run 7's output. It read the stage's figures to
the picosecond and took 10 minutes::

    OPEN  slack        83 of 84 items passed, 307 s
        fail recovery/capture/slow_1p08V_125C: -0.036427 ns (at least 0), rst_n to u_core.u_mbist_controller.read_d1[12]$_DFF_PN0_/RESET_B; 8 of 1724 endpoints miss, by 0.2868 ns in all
    figures: period_ns=8.51 setup_slack_ns=-0.036427 hold_slack_ns=0.090885

==================================  ==================  ===================
sign-off item                       closure chip        ECO chip
==================================  ==================  ===================
setup, func and bist, slow          +0.022              +0.175
hold, func and bist, fast           +0.059              +0.091
hold, shift and capture, slow       -0.233, 25          +0.173
hold, shift and capture, typical    -0.154, 35          +0.125
hold, shift and capture, fast       -0.143, 36          +0.091
tx_clk output, shift/capture, slow  -0.114              +0.149
recovery, capture, slow             -3.58 (old bound)   -0.036, 8
removal, capture, fast              -0.038              +0.284
slew, slow                          8 pins, 3.054 ns    0 pins
capacitance, slow                   2 pins              0 pins
==================================  ==================  ===================

The closure chip's column is its sign-off run with the constraints it was
built with. Electrical now fails only because its pending row has
nothing left under it. The tap_tdo pad, the other capacitance pin, passes
with the 9.5 pF board load of this branch.


Not run and open
----------------

- Run 7 is the first run that finished the stage end to end, through
  ``6_report`` and the GDS, at 4 threads. The committed default of 8
  threads has not run, and neither has the seal stage on its GDS.
- DRC, LVS, sign-off's antenna check and the rest of sign-off were not
  run on the ECO chip. The pending row for electrical should go, and the
  one for slack should name the capture recovery miss alone.
- Slow capture setup misses by 0.036 ns on 8 rst_n endpoints, an artifact
  of a base chip built before the rst_n bound (above).
- ``macro_clock_row_130/X`` reads a fanout of 14 against 8 in the flow's
  view. It is a clock net, which repair leaves alone, and sign-off counts
  6 there.
- The typical corner is not read by the stage.
- The tx outputs read in flow mode before (-2.39 ns on run 2) are no
  longer timed by the stage, since every session uses a sign-off mode.
