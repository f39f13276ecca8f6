Placement after the first timing round
======================================

The first placement of the integrated chip missed setup by 9.56 ns, with the
worst paths in the RTL (``runs/first_integrated.rst``). The RTL then went
through one timing round, unit by unit, before this run:

- apply path: two-stage 16x16 and 18x16 multiplies, accumulators split at
  bit 18, outputs staggered by a cycle (apply latency 136.2 to 144.7 ns);
- covariance update and coherence: Booth carry-save products, registered
  lane operands, wide adds split at bit 16 or 17, no cycle moved;
- rx port: the FIFO head is registered, so the crossing is one multiplexer;
- tx port: the falling-edge divider flop lost its reset, so it has no
  recovery check (it copies a register that the reset clears);
- solver: the sequencer decodes the next term ahead, the lane multiplies are
  Booth carry-save in their own stage, align and combine split (worst bin 159
  to 178 cycles, pivot loop 18 to 22 cycles).

The flow is unchanged except for the scan stitching, which now splits the
chains so that they differ by one flop at most (the floorplan check had failed
on 2,556, 2,556, 2,556 and 2,554 flops). Timing is read at the slow corner in
func mode after detailed placement and ``repair_design``, with ideal clocks and
no timing repair, as before.

Results
-------

::

   tns max -1235.07
   wns max -5.70
   worst slack min -0.70

==================  ==========================  ===============
figure              first_integrated            this run
==================  ==========================  ===============
WNS                 -9.64 ns                    -5.70 ns
TNS                 -3,328.5 ns                 -1,235.1 ns
failing endpoints   1,935                       667
asynchronous group  -1.79 ns (tx_clk divider)   +1.59 ns
crossings (8.5 ns)  -0.68 ns (rx FIFO)          +1.70 ns
overflow            0                           0
utilization         54%                         55%
==================  ==========================  ===============

=====================  =========  =========
unit                   failing    worst ns
=====================  =========  =========
frame_input            216        -2.91
weight_solver          172        -5.70
weights (arbiter)      150        -3.17
apply_path             32         -1.75
noisy covariance       24         -0.32
core_control           21         -1.34
noise covariance       18         -0.15
tx ports               18         -2.95
recip_unit             14         -1.01
=====================  =========  =========

What the paths show:

- The solver's worst path still ends on the lane operand registers
  (``operand_factor_two``), from the register file select. Its accumulator
  is a true loop that needs a faster adder, and the scaling stage needs a
  register. These are RTL work.
- The frame_input and weight arbiter paths are control fanouts, not logic
  depth: ``frame_input.mode`` enables all 128 bits of ``x_vector``, and
  ``core_control.datapath_running`` selects the init data into both weight
  wrappers' 128 data bits. Each runs through five levels of ``buf_1`` because
  synthesis mapped for area and only ``repair_design`` has run. Timing repair
  after the clock tree should size them, and the RTL can duplicate the
  enables if it does not.
- The tx outputs read 2.95 ns short only because the clocks are ideal, as
  before.

Global route found no overflow (Metal2 32%, Metal3 26%, 16% overall, 6.98 m
of wire), so the floorplan still stands.

Not done: timing repair, the clock tree, routing and every check after them.
The unit-level figures of the round are in the specification's sections of
each unit.
