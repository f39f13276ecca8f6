Netlist simulations of the TAP and MBIST
========================================

The routed netlist is simulated with the delays of its own parasitics, one
corner at a time. ``tests/netlist/run.sh`` extracts the final database with
OpenRCX as sign-off does (the kit's rules, sign-off's cut resistances, and
every capacitance scaled through the SPEF's ``*C_UNIT``, 1.12 pF at the slow
corner and 0.88 pF at the fast one), reads the corner's Liberty and writes
the SDF with OpenSTA's ``write_sdf``, in one OpenROAD session per corner.
Icarus Verilog 13 then runs the self-checking bench
``tests/netlist/netlist_tb.sv`` on the netlist with the kit's Verilog models
of the standard cells, pads and SRAMs. The slow corner takes the SDF's
maximum values (``iverilog -Tmax``) and the fast corner its minimum values.
On the previous routed chip both SPEF files came out identical to sign-off's
own, apart from the date line.

The bench drives the chip only through its pins. ``clk_core`` runs at
8.510 ns, ``ring_clk`` (TCK) at 100 ns, the west port and the ring are idle,
and every TAP access goes through ``tb/tap_host.sv``.

======================  ============================================================
run                     what it checks
======================  ============================================================
``tap``                 an MBIST request during memory_init, five TMS ones to
                        Test-Logic-Reset from BYPASS and then IDCODE read back,
                        the IDCODE instruction, BYPASS as a one-bit delay, the IR
                        capture value ``0001`` on every IR scan, the 19-bit
                        MBIST_STATUS (``0x00010``, refused only) and TDO at high
                        impedance in Run-Test/Idle
``mbist``               a request 20 us after rst_n, busy at once, then polled
                        every 20 us until busy falls; MBIST_STATUS must be
                        ``0x00006`` (done and pass), after all five groups
``mbist_fault``         the same with the bench's stuck-at-1 cell in the gain
                        macro (bit 9 of word 77); MBIST_STATUS must be
                        ``0x0800A`` (done, fail, ``fail_map`` bit 10 only)
======================  ============================================================

Every run also fails when the simulator reports any SDF error or warning,
when a timing check is violated, or when an annotated delay does not show.
TDO must follow the falling TCK edge by more than 1 ns, where a zero-delay
simulation gives none, and in the MBIST runs every macro's A_DOUT must follow
its BIST clock by more than 1.5 ns (the kit's model reads in 1.0 ns).

Running it
----------

::

   bash tests/netlist/run.sh tap            # both corners
   bash tests/netlist/run.sh mbist          # pass and fault runs, both corners
   bash tests/netlist/run.sh --self-test    # the bad SDF below must fail the run

``NETLIST`` overrides the netlist (default
``build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.v``), ``NETLIST_ODB``
the database (default ``6_final.odb`` beside it), ``NETLIST_BUILD`` the work
folder (default ``build/netlist/`` and the runs' names, such as
``build/netlist/tap`` and ``build/netlist/mbist_mbist_fault``, so that the TAP
and MBIST targets can run side by side) and ``NETLIST_CORNERS`` the corners. At
most three simulations run at once.

The self-test adds ``tests/cases/netlist/unknown_instance.sdf``, a cell for an
instance that the netlist does not have, to the slow SDF and runs the TAP
bench on it. The bench itself passes, and the run must still fail on the SDF
error:

::

   SDF ERROR: .../slow/broken.sdf:1063391: Unable to find no_such_inverter in scope netlist_tb.dut.cells_0.
   NETLIST broken_sdf.slow      FAIL     362 s  BENCH PASS, 1 SDF errors and warnings
   NETLIST self-test PASS: the SDF with an unknown instance failed the run

Icarus on the flat netlist
--------------------------

The first attempt annotated the flat netlist as written. It failed in three
ways, each measured on the previous routed chip (97,451 instances, an SDF of
86,036 cells and 211,924 interconnect entries, 61 MB):

- Icarus reads a backslash in an SDF name as a hierarchy step, so 4,111
  escaped instance names such as ``u_core\.u_apply_path\.a_high_high\[0\]``
  were not found.
- Interconnect delays need ``-ginterconnect``, and each entry is then found by
  a linear search of the top scope. Annotation read about 43 entries a
  second, so the interconnect section alone would have taken about 80
  minutes.
- Cell entries are found by the same linear search. With the interconnect
  section removed, the cell section had reached 20.6 of its 38.9 MB after
  15.5 minutes, which puts a full annotation near two hours for each run.

A zero-delay run of the flat netlist simulated 21 us in about 65 s, so
simulation alone was never the limit. ``tests/netlist/prepare.py`` therefore
rewrites the netlist and SDF before Icarus reads them:

- every escaped identifier gets a plain name (38,048 of them), the same in
  both files,
- the standard cells are put into 381 modules of up to 256 instances below
  the top (pads and macros stay in the top, so the pins and probes keep their
  names),
- wire delays of 5 ps and more become delayed assignments at the sink pins
  (29,648 at the slow corner, 24,453 at the fast one). The 182,276 (slow) and
  187,471 (fast) shorter ones are left out, since they are under half the
  10 ps resolution of the kit's cell models. 352 entries lead to antenna
  diodes and bond pads, which the netlist does not have.

With that, Icarus reads the whole SDF in about a minute, with no error or
warning. Three more workarounds are needed:

- Icarus takes no bus bit in an IOPATH, so each macro's 64 clock-to-A_DOUT
  arcs become one arc to the bus, from the smallest minimum to the largest
  maximum over the bits (they differ by under 20 ps). The Liberty has no arc
  from A_BIST_CLK, which shares the clock net with A_CLK, so the BIST clock is
  given the same delay. Without it the kit's model reads in 1.0 ns.
- With A_CLK and A_BIST_CLK on one net, Icarus finds no A_CLK path to
  annotate. A zero-delay copy of the net on A_BIST_CLK keeps them apart.
- The kit's tristate pad has no path from its enable, so TDO turns on and off
  with no delay and that one IOPATH is left out.

The kit's models also have 68 ``ifnone`` edge paths that Icarus does not
build (``sorry`` warnings when the cells compile). Every IOPATH of the SDF,
with or without COND, still found a path, since Icarus reported no SDF error.
Which delay Icarus applies where none of a cell's path conditions holds was
not checked.

The extraction leaves 1,242 drivers without parasitics
(``report_parasitic_annotation``). 1,191 of them are the clock tree's dummy
loads (``clkload*``), whose outputs are unconnected, and the other 51 are the
top ports and the board side of the output pads.

Timing checks
-------------

Icarus evaluates no timing check. It warns ``Timing checks are not
supported`` for every ``$setuphold``, ``$recrem`` and ``$width`` in the kit's
models, connects their delayed signals straight through, and rejects the
SDF's TIMINGCHECK entries. ``prepare.py`` therefore turns every SDF check into
a checker instance beside its cell, and the checkers in
``tests/netlist/timing_checks.v`` count violations into the bench, which
fails on any:

=========  ==============  =============================================
check      SDF entries     how it is judged
=========  ==============  =============================================
setup      75,914          data edge within the limit before a clock edge
hold       75,914          data edge within the limit after a clock edge
recovery   11,503          RESET_B rise within the limit before a clock edge
removal    11,503          RESET_B rise within the limit after a clock edge
width      34,643          clock high or low, RESET_B low, under the limit
=========  ==============  =============================================

Note these limits of the checkers:

- A check with a limit of zero or less can't fail in this form, so the flops'
  holds (-0.24 to -0.37 ns) and removals are not judged.
- A violation is only counted. The flop keeps its value, as the kit's models
  do under Icarus, so the run goes on to its end.
- A path longer than a clock period changes its data just after the next
  edge and is reported as a hold violation there.
- The data input of each synchronizer's first stage, and the reset of every
  synchronizer stage (which takes rst_n from the pad), are left out: 54
  entries each of setup, hold, recovery and removal.

The TAP runs check every cell (15,032 checker instances). With all flops
checked, the first 5 us of simulation took about 2.5 minutes against about
30 s with empty checkers, which would have put an MBIST run near two hours.
The MBIST runs therefore check the fourteen macros, the BIST launch
registers, the MBIST controller and the TAP: 3,592 checker instances, with
192,307 flop checks left out. Sign-off's static timing covers the rest.

Results on the previous routed chip
-----------------------------------

The final routed chip was still being built, so the runs below used the
previous one (its ``6_final.odb`` and ``6_final.v`` from the timing work
tree). Its own sign-off had failed setup in bist mode at the slow corner,
-1.58 ns in the apply path and -1.42 ns on the BIST data pins of the R_n
macros.

===================  =========  ===========  ======================  ==========
run                  corner     wall time    result                  violations
===================  =========  ===========  ======================  ==========
SDF (per corner)     both       69 s         written, 1 thread each
tap                  slow       387 s        PASS                    0
tap                  fast       369 s        PASS                    0
mbist                slow       1,317 s      FAIL, status 0x001EA    66,560
mbist                fast       1,395 s      PASS, status 0x00006    0
mbist_fault          slow       1,259 s      FAIL, status 0x081EA    66,560
mbist_fault          fast       1,227 s      PASS, status 0x0800A    0
===================  =========  ===========  ======================  ==========

The TAP run simulates 19.1 us. TDO followed the falling TCK edge by 3.26 to
7.91 ns at the slow corner and 1.33 to 3.28 ns at the fast one, which are the
annotated pad and tree delays. In the MBIST runs every 512x64 and 512x32
macro read in 6.36 to 6.64 ns at the slow corner and the gain macro in 5.00
to 5.12 ns.

The slow MBIST run failed, and it failed for the reason that sign-off gave.
In this netlist the BIST data register of the ``macros[3]`` wrapper drives
the BIST data pins of R_n macros 0 to 3 (the wrappers' identical registers
were merged), through a chain of six ``buf_1`` fanout buffers, 7.85 ns from
its clock pin. Sign-off's path to one of those pins:

::

   Startpoint: u_core.u_noise_covariance.macros[3].memory.bist_din_q[0]$_DFF_P_
   Endpoint: u_core.u_noise_covariance.macros[1].memory.macro
   ^ u_core.u_noise_covariance.macros[1].memory.macro/A_BIST_DIN[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                       -1.4175   slack (VIOLATED)

In the simulation the data reaches the macros just after the next BIST
clock edge, which the checkers report as a hold violation. A write whose
data comes after its edge stores the previous value, which would explain the
failing reads:

::

   TIMING VIOLATION hold rise in netlist_tb.dut.check_u_core_u_noise_covariance_macros_0__memory_macro_202.report at 26711.051 ns: 0.046 ns against 0.755 ns
   FIGURE mbist_status 0x001ea after 239.6 us
   FAIL [MBIST pass] MBIST status 0x001ea, expected 0x00006 at 261883.3 ns

Status ``0x001EA`` is done and fail with ``fail_map`` ``0x000F``, the four
R_n macros. All 66,560 violations fall in the first two groups, which hold
those macros. At the fast corner the same path is fast enough, and the run
passes. The slow fault run finds the injected cell (``fail_map`` bit 10) on
top of the same four R_n macros, so it fails against its expected
``0x0800A``. At the fast corner the fault run finds the gain macro alone,
as expected. Through the fault model the gain macro read in 5.00 to 5.12 ns
(slow) and 1.84 to 1.87 ns (fast), so its wrapper took the SDF delay.

Results on the closure chip
---------------------------

``bash tests/netlist/run.sh tap mbist`` ran on the chip of the closure run
(``runs/closure_pass.rst``, built from commit 1b212b0), three simulations at
a time. Every run passed.

===================  =========  ===========  ======================  ==========
run                  corner     wall time    result                  violations
===================  =========  ===========  ======================  ==========
tap                  slow       316 s        PASS                    0
tap                  fast       325 s        PASS                    0
mbist                slow       1,132 s      PASS, status 0x00006    0
mbist                fast       1,114 s      PASS, status 0x00006    0
mbist_fault          slow       1,117 s      PASS, status 0x0800A    0
mbist_fault          fast       1,197 s      PASS, status 0x0800A    0
===================  =========  ===========  ======================  ==========

TDO followed the falling TCK edge by 3.23 to 7.60 ns at the slow corner.
The 512x64 and 512x32 macros read in 6.35 to 6.60 ns and the gain macro in
5.02 to 5.15 ns at the slow corner. MBIST finished all five groups after
239.6 us at both corners. The extraction left 1,272 drivers without
parasitics (ports, pad pins and the tree's dummy loads, as above), and the
SDF's 337 wire delays to antenna diodes name cells that the netlist leaves
out, which the preparation lists and drops.

Results on the chip of release 1.1 (run closure_pass_4)
--------------------------------------------------------

``bash tests/netlist/run.sh tap`` and ``bash tests/netlist/run.sh mbist`` in
the clone of that run, on its ECO's ``6_final.odb`` and ``6_final.v``,
started beside its sign-off run (the runner was called directly, so that
``make`` would not start the seal stage a second time).

===================  =========  ===========  ======================  ==========
run                  corner     wall time    result                  violations
===================  =========  ===========  ======================  ==========
tap                  slow       446 s        FAIL                    1
tap                  fast       453 s        PASS                    0
mbist                slow       1,470 s      PASS, status 0x00006    0
mbist                fast       1,460 s      PASS, status 0x00006    0
mbist_fault          slow       1,509 s      PASS, status 0x0800A    0
mbist_fault          fast       1,573 s      PASS, status 0x0800A    0
===================  =========  ===========  ======================  ==========

TDO followed the falling TCK edge by 3.73 to 8.19 ns at the slow corner and
1.55 to 3.48 ns at the fast one. MBIST finished all five groups after
239.6 us at both corners and found the bench's fault; at the slow corner the
macros read in 4.95 to 6.54 ns. The extraction left 1,394 drivers without
parasitics (ports, pad pins and the tree's dummy loads, as above).

The slow TAP run is a listed miss. Its one violation is a setup check on the
scan data input of a clk_core flop, 287 ns after rst_n rose:

::

   TIMING VIOLATION setup SCD rise in netlist_tb.dut.cells_298.check_u_core_u_core_control_refuse_ack__DFFE_PN0P_.report at 587.360 ns: 0.017 ns against 0.335 ns

That ``SCD`` is driven, through two hold buffers, by the first stage of the
ring clock's reset synchronizer (``u_register_ring.core_reset_sync.stage[0]``),
the flop before it in its scan chain. In func mode the two flops are on
asynchronous clocks (the ring clock at 100 ns, ``clk_core`` at 8.51 ns), so
the stage's rise after reset reaches ``SCD`` at a phase that no timing
constraint sets, and with ``SCE`` low the flop does not take ``SCD``. The
kit's Liberty and the SDF give the ``SCD`` setup arc no condition on
``SCE``, and the checkers judge every arc the SDF gives, so the check fires
whenever the phase falls inside the window. Sign-off times that scan hop in
shift mode, where both flops are on the tester clock and the worst shift
setup slack at the slow corner is +0.725 ns. The run stays in as it is. The phase is a property of this layout's
clock arrivals: the same bench passed on release 1.0's chip.

Results on the chip of release 1.3 (run antenna_diodes)
-------------------------------------------------------

``make netlist-tap`` in the sign-off clone of that run, on its ECO's
``6_final.odb`` and ``6_final.v``, beside its sign-off run. The four MBIST
runs followed side by side, each as ``NETLIST_CORNERS=CORNER
NETLIST_BUILD=build/netlist/RUN_CORNER tests/netlist/run.sh RUN`` with
``mbist-pass`` or ``mbist-fault``, so the wall times below are those of four
runs sharing the machine.

===================  =========  ===========  ======================  ==========
run                  corner     wall time    result                  violations
===================  =========  ===========  ======================  ==========
tap                  slow       252 s        PASS                    0
tap                  fast       255 s        PASS                    0
mbist                slow       754 s        PASS, status 0x00006    0
mbist                fast       721 s        PASS, status 0x00006    0
mbist_fault          slow       727 s        PASS, status 0x0800A    0
mbist_fault          fast       701 s        PASS, status 0x0800A    0
===================  =========  ===========  ======================  ==========

TDO followed the falling TCK edge by 3.39 to 7.97 ns at the slow corner and
1.35 to 3.28 ns at the fast one. MBIST finished all five groups after
239.6 us and found the bench's fault; at the slow corner the macros read in
4.97 to 6.54 ns.

Results on the chip of release 1.2 (run port_mends)
---------------------------------------------------

``make netlist-tap`` and ``make netlist-mbist`` in the sign-off clone of that
run, on its ECO's ``6_final.odb`` and ``6_final.v``, beside its sign-off run
(``flow/run.tcl`` found every stage current, so ``make`` only ran the
runner).

===================  =========  ===========  ======================  ==========
run                  corner     wall time    result                  violations
===================  =========  ===========  ======================  ==========
tap                  slow       409 s        PASS                    0
tap                  fast       404 s        PASS                    0
mbist                slow       1,578 s      PASS, status 0x00006    0
mbist                fast       1,409 s      PASS, status 0x00006    0
mbist_fault          slow       1,601 s      PASS, status 0x0800A    0
mbist_fault          fast       1,682 s      PASS, status 0x0800A    0
===================  =========  ===========  ======================  ==========

TDO followed the falling TCK edge by 3.39 to 7.96 ns at the slow corner and
1.36 to 3.29 ns at the fast one. MBIST finished all five groups after
239.6 us at both corners and found the bench's fault; at the slow corner the
macros read in 4.96 to 6.54 ns. The extraction left 1,437 drivers without
parasitics (ports, pad pins and the tree's dummy loads, as above).

The slow TAP run passes on this layout. The setup check on the scan data
input of ``u_core_control.refuse_ack`` that failed on release 1.1 did not
fire, but its cause is unchanged: the kit's ``SCD`` setup arc has no
condition on ``SCE``, so any flop whose scan data input comes from a flop
on an asynchronous clock can fire it at an unlucky phase.

What was not run
----------------

- The fault runs in the table were started by hand with the runner's own
  build and ``vvp`` commands, because the first fault build failed on a
  package assignment that Icarus rejects, and their logs were judged by the
  runner's rules. After the fix, ``run.sh mbist-fault`` at the fast corner
  passed through the runner itself in 1,154 s. The slow fault run was not
  repeated through the runner.
- Flop holds and removals, which are negative in the kit's Liberty, and the
  flop checks outside the BIST logic in the MBIST runs, as listed above.
- Verilator can't read SDF, so Icarus is the only simulator used. GPL Cver,
  which Debian packages and which evaluates timing checks itself, was not
  tried, because it reads no SystemVerilog and the bench's TAP driver and
  fault model are written in it.
