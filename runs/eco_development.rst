Post-route ECO stage, developed on the first routed chip
========================================================

The first routed chip (``runs/freeze_pass.rst``) missed functional setup at
the slow corner by 1.58 ns on 560 endpoints, with about 400 slew and 190
capacitance lines, although the flow had estimated -0.16 ns on the same
netlist. Weak cells (``sg13g2_buf_1``, ``sg13g2_o21ai_1``) drive nets that
the router took around the SRAM macros, to 250 to 290 fF. ``flow/eco.sh``
repairs such a chip on its routed database and takes it to a finished GDS
in the ORFS flow variant ``eco``. This record covers its development on
that chip, read-only from the earlier build.

The stage
---------

``flow/eco.tcl`` is one OpenROAD session at 4 threads, started through
ORFS (``make run``) so that it gets the flow's variables. It takes the base
results folder from ``ECO_BASE``.

- Both corners' Liberty, as the flow reads them (``CORNERS = slow fast``),
  the routed ``6_final.odb`` and the constraints in flow mode, read after
  ``set ::clock_tree_built 1``.
- Extraction exactly as sign-off does it: OpenRCX with the kit's
  LibreLane rules and sign-off's cut resistances, one SPEF at nominal, and
  a copy for each corner with ``*C_UNIT`` at 1.12 PF (slow, max RC) and
  0.88 PF (fast, min RC). On this chip the slow copy is identical to
  sign-off's ``slow_1p08V_125C.spef`` below its header.
- Plain fill cells and ORFS metal fill are taken out; decap cells stay.
- Every net gets a placement estimate first and the extracted parasitics
  then replace it, so that a net that repair changes is estimated again
  while the rest keep their extraction.
- ``repair_design`` with the flow's 20% slew and capacitance margins, then
  a ``sg13g2_buf_8`` at the driver of every net still over a slew or
  capacitance limit (below), then ``repair_timing`` for setup (0.1 ns),
  for hold (0.1 ns) and for setup again.
- Decap cells within one decap width of a new or resized cell are
  removed. Other unchanged cells are locked around
  ``detailed_placement``, and any decap cell that it moves is removed.
- The incremental global router, ``odb::dbWire_destroy`` on every changed
  net, ``detailed_route``, and ``repair_antennas`` with another
  ``detailed_route`` while antenna violations remain (at most
  ``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds).
- Plain fill, ``global_connect``, ORFS metal fill, and
  ``eco/6_1_fill.odb`` with the base ``6_final.sdc`` as ``6_1_fill.sdc``
  and ``6_final.sdc``. A chip with unrouted nets, routing violations or
  antenna violations is written as ``6_1_fill-failed.odb`` and the stage
  fails.
- A second extraction of ``6_1_fill.odb``, read the same way, gives the
  figures after the ECO.

``flow/eco.sh BASE_RESULTS_FOLDER`` clears the ``eco`` variant, runs the
session, then ``make do-6_report do-gds FLOW_VARIANT=eco`` and
``flow/gds_finish.py``, and checks that ``6_final.odb``, ``.v``, ``.sdc``,
``.spef``, ``.gds`` and ``6_final_finished.gds`` exist. The work folder is
``build/flow`` unless ``ECO_WORK_HOME`` names another. Given a base folder
without ``6_final.odb`` it fails at once::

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


Not run and open
----------------

- No run has finished the stage end to end. Both runs on the previous chip
  and run 2 on the closure chip stopped in antenna repair (one out of
  memory, one stopped from outside), so ``6_report``, the GDS, the seal
  ring and fill and sign-off on an ECO chip have not run.
- The figures after repair are the session's own, with placement estimates
  on the changed nets, and not an extraction of the routed ECO.
- The tx outputs read -2.39 ns in flow mode, which sign-off's func mode
  does not see (+4.3 ns), and the ECO does not act on them.
- The stage is ``make flow-eco``. ``signoff/palmchat_bf.toml`` still reads
  the ``base`` results, so ``make signoff`` does not include it yet.
