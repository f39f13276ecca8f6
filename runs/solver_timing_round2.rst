Second timing round of the solver and the reciprocal unit
=========================================================

The first full run (``runs/first_full_pass.rst``) repaired the placed design
after the clock tree with both corners loaded. In func mode at the slow
corner, with placement parasitics, 23 endpoints still missed setup, every one
of them in the solver lane's operand registers:

::

   tns max -3.50
   wns max -0.55
   u_core.u_weight_solver.lanes[0].datapath.operand_a_re[17]$_SDFFCE_PN0N_/D   -0.55 (VIOLATED)
   u_core.u_weight_solver.lanes[0].datapath.operand_factor_two[12]$_DFF_P_/D   -0.22 (VIOLATED)

Timing repair had closed those paths from -5.70 ns only by upsizing and
buffering, with no margin left for routing, and the unit-level tool still
showed the lane accumulator and the scaling sums short. The RTL was changed
before the freeze:

- The lane accumulator is carry-save, so the loop is one full-adder level,
  and a resolve stage adds the low 25 bits. The align stage is merged into it
  and the lane latency is unchanged.
- The scaling trace and loaded diagonals are carry-save sums finished in
  halves a register apart, with the relative load and the leading-one OR
  registered (3 cycles per bin).
- The sequencer decodes one-hot operand and ready picks with each term and
  holds the current and next job in registers, so the operand muxes are
  AND-OR trees of registers. Its field registers load through their own
  clock gate.
- The combine and post stages form the high half for both carries and pick
  one a stage later. The normalize shift moved behind the result registers.
- Each of the reciprocal unit's three multiplies is split on the seed's two
  6-bit halves and summed a stage later. Its input register was removed to
  pay for that stage, so ``RECIP_LATENCY`` went from 7 to 8, and a lane's
  request goes straight to the unit when the queue is empty.

Unit-level slack is read with placement of the unit alone, no scan and no
chip wires, so the target there is +1.0 ns.

=====================  ===========  ===========
figure                 before       after
=====================  ===========  ===========
weight_solver, unit    -3.25 ns     +1.05 ns (register to register)
recip_unit, unit       -1.26 ns     +1.06 ns
solver cells, unit     19,740       21,346
recip cells, unit      4,748        5,055
worst bin, bench       178 cycles   178 cycles
burst sweep, bench     43,632       44,183 cycles
pivot loop             22 cycles    22 cycles
=====================  ===========  ===========

The weight solver's headline in the unit tool reads 0.00 ns because the tool's
stand-in clock-gate model is a latch that borrows time. The gating checks
themselves have at least 3.52 ns.

Every unit test, the model tests and all nine bench runs pass on the changed
RTL, with weights and gains bit-exact with the model. Not simulated: the new
sequencer clock gate with ``test_mode`` high, and a reset in the middle of a
bin. The reciprocal unit was compared with the model on 40,000 operands in a
scratch testbench that is not kept.
