First full pass: clock tree and global route
============================================

The first run past placement used the RTL of the first timing round
(``runs/placed_timing_round1.rst``) on the 3,119 um die. It built the clock
tree with the macros on their own early branch, repaired timing with both
corners loaded and reached global routing. It was stopped during hold repair
at global route, once the second solver round and the outline for the frozen
RTL had replaced its inputs. It decided those two changes and four fixes to
the flow.

Clock tree
----------

The macros' clock pins were taken off ``clk_core`` before the tree and hung
on a spine of ``sg13g2_buf_16`` from the clock pad afterwards
(``flow/clock_tree.tcl``). A first trial fed three chains of row buffers from
one root and led by only 0.25 ns at the fast corner, because one buffer drove
about 3 mm of wire. With one spine buffer per row and a row buffer beside
each row's pins, every macro leads the registers of its own wrapper by the
target:

::

   clock_tree: macro branch of 12 buffers over 28 clock pins
   clock_tree: macros early by at least 1.204 ns slow (target 0.80), 0.519 ns fast (target 0.35)

The register tree's mean latency was 3.65 ns at the slow corner and 1.69 ns
at the fast one (placement parasitics). After the tree and its repair the
design held 93,738 cells with 1,539,019 um2 of standard cells, 58.7% of the
core with the macros (sign-off's placement figures on the tree database).

Timing after the tree
---------------------

Repair after the tree took the failing setup endpoints from 860 to 19 in the
flow's constraints. Read alone at each corner in func mode, as sign-off does:

=======================  ==================  ==================
figure (func mode)       slow corner, setup  fast corner, hold
=======================  ==================  ==================
WNS                      -0.55 ns            -0.10 ns
TNS                      -3.50 ns            -1.62 ns
where                    solver lane         solver lane write
                         operand registers   registers (SCD)
=======================  ==================  ==================

The remaining setup misses lay in the solver's operand select, which repair
had only upsized. This called for the second solver round
(``runs/solver_timing_round2.rst``).

Global route
------------

Global routing found no overflow. Usage was 34.4% on Metal2, 30.6% on Metal3,
18.7% on Metal4, 9.4% on Metal5 and 1.4% on TopMetal1, with 7.85 m of wire.

::

   [INFO GRT-0018] Total wirelength: 7854537 um
   [INFO RSZ-0094] Found 297 endpoints with setup violations.
   [INFO RSZ-0046] Found 8340 endpoints with hold violations.

Hold repair then crawled for over half an hour (TNS from -3,467 ns to
-64 ns) and the run was stopped there.

What it found
-------------

- ``scan_en`` and ``test_mode`` were timed in the flow with a zero input
  delay, so every scan enable pin missed hold by the clock latency. Repair
  lined the ``scan_en`` tree with 1,554 delay cells at the tree stage and
  found 8,340 hold misses at global route. Both ports are constants in every
  sign-off mode, so the flow's constraints now drop their hold check. The
  next run inserted 186 hold buffers at the tree stage.
- The flow times ``clk_core`` and the functional clock through each test
  clock mux at once. The ring flops, clocked from ``clk_core``, were timed
  against the ring port budgets and missed by 48 ns. Each mux output now gets
  one generated clock for each input, physically exclusive.
- The macro branch named each net like its buffer, which Yosys refuses when
  it reads the netlist (sign-off's crossings check failed on it). The nets
  now carry an ``_out`` suffix.
- 4,270 supply pins of the clock, repair and hold buffers were on no net
  (sign-off's grid check on the tree database). ``global_connect`` now runs
  before detailed routing.

Sign-off's crossings, structure, size, placement and macros checks passed on
the tree database (with the net names fixed in a scratch copy) once the
crossing entries were written.

Not reached: detailed routing, GDS and every check after them. The flow-only
recovery path into ``rx_reset_sync`` (-4.5 ns, from the test clock of the
ring domain) is left in the flow's constraints, since the soft reset is
masked in test mode and sign-off's modes never time it.
