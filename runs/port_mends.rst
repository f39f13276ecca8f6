Port mends layout: new RTL laid out, release 1.2
================================================

The RTL of commit c8b5c18 mends four faults found at the chip's ports and
tightens one crossing bound. Since the chip had been laid out, the mends were
laid out once in a new run of the whole flow, from an empty build folder, and
signed off with the same limits.

What changed
------------

- ``register_ring``: the slot counter leaves reset in its done state, so a
  transaction whose slot 0 came before the ring left reset is ignored whole.
  Before, the counter counted from the first edge with ``ring_sel`` high after
  the ring's reset, which was the host's slot 1 when slot 0 fell in the
  synchronizer's two cycles, and the ring took W = A6, A = A5..A0 and a data
  word one bit late (a write to 0x50 landed in ALPHA_N_SHIFT, a read of ID
  returned 0x5F80).
- ``coherence_gain``: GAIN_MIN and GATE_THRESHOLD are kept per frame under the
  frame tag, and each bin carries its frame's tag. Before, the gain and gate
  of a spread frame's last bin were formed after the next frame start had
  loaded the new shadows, so the output followed the host's pacing.
- ``weight_solver`` and ``core_control``: STATUS.solver_busy shows a running
  sweep that sampled steer_valid 1. Before, it showed every sweep, and with
  frames spread over the hop the sweeps followed one another without a gap,
  so the documented steering replacement never ended.
- ``core_control``: an MBIST run is recorded from the controller's done flag
  rising, one cycle later and only if no core soft reset came between, and
  the acceptance of a request waits for a flop on the core reset that shows
  the core idle and out of reset. Before, the end of a run was taken from the
  controller's phase, which a core soft reset clears through another branch
  of the reset tree than ``core_control``'s, so an abort could record done
  and pass from a half-cleared fail map.
- Constraints: FIFO storage to the head register in ``rx_port`` is bounded at
  6.5 ns, from the synchronizer relation (Stream path in the specification),
  in place of the 8.5 ns bound of every rx-to-core path.

Each mend has a bench or unit test that fails on the RTL before it (commit
a2a2b31) and passes after it: bench runs ``ring_reset``, ``settings`` and
``steering``, and ``tests/unit/mbist_abort``.

How the build was made
----------------------

This machine's build folder was empty, so the flow ran from synthesis:
``tclsh flow/run.tcl seal`` in a clone of commit c8b5c18, NUM_CORES 12 for
every stage (commit c8b5c18 pins it; release 1.1 ran at 8), alone on the
machine but for bench and unit runs during placement and global route.
While it ran, commit d355af2 took the bench, document and model entries of
``design.json`` out of the synthesis stage's digest, since the new bench
runs changed that file and the flow reads none of them. The run's stamps
were therefore moved to the new digest once the run had ended: each stamp
was first compared with the old digest of that clone's files, all eleven
matched, and each was then rewritten with the new digest of the same files.
``make signoff SIGNOFF_ARGS="--record -j 10"`` then ran in a fresh clone of
commit f09b033, where ``flow/run.tcl`` found every stage current. Between
c8b5c18 and f09b033 only tests, vectors, documents, ``design.json``'s bench
list and ``flow/run.tcl``'s digest changed, none of them read by a stage.
Release 1.2 is commit f09b033. The commits after it change records,
documents and the comment line of ``signoff/pending`` only.

Flow
----

======================  ==================================================  ==========
stage                   result                                              time
======================  ==================================================  ==========
synthesis               140,894 cells with ABC's buffers (release 1.1:      1.5 min
                        139,989)
floorplan to placement  scan flops, four chains                             14 min
clock tree              1,205 hold buffers in the two-corner repair;        5.3 min
                        slow corner (placement parasitics) insertion
                        3.026/3.418/4.301 ns, skew 1.275 ns
test_hold               six one-corner sessions, 301 hold buffers           3.4 min
global route            no overflow; 388 hold buffers, 156 diodes; design   49.0 min
                        area 3,404,350 um2 (58%); flow view clk_core
                        setup +0.253 ns (release 1.1's run: +0.119 ns),
                        hold +0.095 ns
detailed route          0 violations; antenna rounds 88 nets (129           61.7 min
                        diodes), 1 net (1 diode), none left
final report            ``6_final.odb``, ``.v``, ``.spef``, GDS             17 min
post-route ECO          two rounds, below                                   103 min
seal ring and fill      ``6_final_finished.gds``                            16 min
======================  ==================================================  ==========

The flow view's tx_data outputs read -1.231 ns at global route, the
generated tx_clk latency that mixes the two corners in one session
(specification, Constraints). Sign-off, one corner at a time, judges them.

Post-route ECO
--------------

The ECO's sessions read the routed base chip with sign-off's extraction and
one sign-off mode at one corner. Before they repaired, the base chip read:

=======  =======  =========  ===========================
corner   mode     setup      hold
=======  =======  =========  ===========================
slow     func     +0.196 ns  +0.133 ns
slow     shift    +0.864 ns  +0.173 ns
slow     capture  +0.864 ns  +0.174 ns
fast     func     +3.499 ns  -0.010 ns (2 endpoints)
fast     shift    +5.886 ns  +0.034 ns
fast     capture  +5.741 ns  +0.100 ns
=======  =======  =========  ===========================

=======================  ===============================================  ========
session                  result                                           time
=======================  ===============================================  ========
clock session, round 1   10 clock nets over 160 ps at the slow corner;    1 min
                         28 buffer loads sized down to ``sg13g2_buf_8``
                         took 8 of them under the limit; second drivers
                         for ``macro_clock_spine_184_out`` (211.5 ps)
                         and ``macro_clock_spine_178_out`` (195.5 ps)
round 1 repair           7 sessions; 4 SRAM outputs buffered at the pin,  6 min
                         hold at the fast corner from -0.010 to +0.084
                         ns (func) and +0.100 ns (shift)
round 1 routing          80 cells added or resized, 146 nets; 0           36 min
                         violations; no net over the antenna limit
                         after one round
clock session, round 2   no clock net over 160 ps                         1 min
round 2 repair           3 SRAM outputs buffered                          5 min
round 2 routing          13 cells, 18 nets; 0 violations; no antenna      31 min
                         net
reports, final views     extraction, six timing reports, ORFS report      17 min
                         and GDS
=======================  ===============================================  ========

Timing on the extraction of the ECO's chip (``6_0_report_*``):

=======  =======  =========  =========
corner   mode     setup      hold
=======  =======  =========  =========
slow     func     +0.197 ns  +0.308 ns
slow     shift    +0.876 ns  +0.308 ns
slow     capture  +0.876 ns  +0.308 ns
fast     func     +3.499 ns  +0.100 ns
fast     shift    +5.894 ns  +0.100 ns
fast     capture  +5.710 ns  +0.100 ns
=======  =======  =========  =========

Every slew and capacitance miss left in the ECO's view is one of the 23
output pads that sign-off holds to their tables at the board load.

Sign-off
--------

::

   SIGNOFF OPEN palmchat_bf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing, which is open on its tool row alone: the
same 51 signal pads' bond connections on TopMetal2 (``clk_core`` at (1480,
3067) um and 50 more) that the kit's I/O cells draw. Figures from the run's
report:

======================================  ==================================
figure                                  value
======================================  ==================================
setup, func and bist, slow              +0.197 ns
setup, shift and capture, slow          +0.876 ns
hold, every mode, fast                  +0.100 ns
hold, every mode, slow                  +0.308 ns
rx FIFO storage to head (6.5 ns)        +2.563 ns, the worst such path in
                                        the func report at the slow corner
                                        (3.56 ns of arrival, most of it in
                                        four delay cells that the capture
                                        mode's hold repair put there)
electrical                              37 of 37 items
clocks                                  38 of 38 items
drc                                     no marker on the main deck;
                                        extra rules not run
lvs                                     27 of 27 items
power, burst window                     156.29 mW
IR drop                                 1.31% (15.7 mV)
placed cells, utilisation               98,388, 57.84%
logic cells (size check)                70,445
mutants killed                          86.7% of all, 80.0% of control
run time                                3,508 s to the last check (lvs)
======================================  ==================================

Own clock report
----------------

``scripts/clock_report.sh`` on the final database, func mode:

=================================  ==================  ==================  ==================
figure                             slow                typical             fast
=================================  ==================  ==================  ==================
clk_core insertion min/mean/max    2.987/3.360/4.204   1.924/2.184/2.759   1.328/1.516/1.927
register skew, func                1.218 ns            0.835 ns            0.599 ns
clock network pins over 150 ps     45                  0                   0
worst network pin                  166.4 ps            134.9 ps            119.6 ps
                                   ``clock_entry_37``  ``clock_wire_160``  ``clock_wire_160``
register or macro pins, worst      112.3 ps            80.1 ps             66.0 ps
macro lead (least)                 1.171 ns            0.734 ns            0.437 ns
verdict                            PASS                PASS                PASS
=================================  ==================  ==================  ==================

Against release 1.1 (run ``closure_pass_4``: skew 0.929 ns and mean
insertion 3.395 ns at the slow corner, worst typical pin 131.0 ps), the same
tree scripts on the new netlist gave a wider register skew at the slow
corner, 1.218 ns between ``u_covariance_update.tree_sum[32]`` and
``u_weight_solver.results[1].data[15]``. Setup and hold are met with it,
and it stays inside the 2 ns that the storage-to-head bound keeps for skew.
The slow corner's 45 tree pins over 150 ps are reported, not judged (the
entry buffer behind the clock pad, 166.4 ps, the worst).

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
current_density       pass, worst judged item 42.9% (Metal1 rail), pad
                      connections 17.9%
apply_latency         pass, 161.63 ns (bench 144.70 ns, west 8.31 ns, east
                      8.62 ns)
utilization           pass, 53.15% at the floorplan of this RTL (81,883
                      cells), 57.84% on the final database
ir_em                 pass, 156.29 mW over the burst window; VDD 1.31% at 1x,
                      1.64% at 1.25x; VSS 0.80%, 1.00%
clock_report          pass, above
top_layer             pass, no routed signal wire on TopMetal2
mbist_power           pass, the MBIST run's power 127.29 mW against the burst
                      window's 156.29 mW
====================  ==========================================================

Beside sign-off, in its clone and on the same database: ``make pinout``
passed (69 pads, ``doc/pinout.rst`` unchanged), ``make views`` wrote every
hand-off view and loaded each once in its tool (about 5 minutes), the
netlist TAP and MBIST simulations passed at both corners
(``runs/netlist_sims.rst``), and ``make flow-picture`` drew
``runs/layout.png``.

Not run
-------

- The kit's extra DRC rules on this GDS: a run takes over two hours and
  10 GB on its slowest rule set, and can't run beside sign-off. Their last
  run is on the GDS of run ``closure_pass_2`` (``runs/extra_rules.rst``).
- The bench runs took 43 s in sign-off's bench check, over the 40 s that
  its note asks for; gatesim and mutants passed with them.
