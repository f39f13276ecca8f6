Synthesis size and the solver lanes
===================================

The plan estimated about 32,000 standard cells and left the number of solver
MAC lanes (1 or 2) to be set by the first synthesis, nearest that figure. The
first full synthesis was far above it, so the two largest units were cut down
before the lanes were chosen.

First synthesis
---------------

The trial netlist of the flow (ORFS, ``ABC_AREA=1``, flat) held 264,374
cells, of which 138,072 were ``sg13g2_buf_1`` from ABC:

::

   138072    1E+06   sg13g2_buf_1
    25914 1.88E+05   sg13g2_nand2_1
    11970 5.86E+05   sg13g2_dfrbpq_1

That left about 126,000 logic cells and 11,970 flops, well over the 96,000
that the size check allows (1.5 times the locked 64,000). Trial syntheses of
the units alone put the weight solver at 43,400 cells (25x25 multipliers,
exact 64-bit accumulation) and the covariance update at 17,000 (four lanes
and four multipliers, needed to hold each memory group from the first read
to the last write).

Changes
-------

- The solver moved to 18-bit mantissas with an exponent per value, 48-bit
  accumulators and two multipliers a lane, with its register banks behind
  clock gates (about 43,400 to 19,900 cells).
- The covariance update moved to two lanes and two multipliers. That needed
  a change of the memory arbitration, reviewed as C1 in the design review
  (17,000 to 9,600 cells).

Both kept the models bit-exact, and both changes went through the review,
which found four faults that were then fixed (C1-1 to C2-2).

Lanes
-----

The same Yosys script (generic ``synth``, ABC mapped to the slow library
with a delay target of 8.51 ns, hierarchy kept) was run on the integrated
core with one and with two lanes:

==============  ========  ==========  =================
SOLVER_LANES    cells     area um2    weight_solver
==============  ========  ==========  =================
1               59,734    1,087,081   7,158 + lane 8,661
2               73,284    1,249,661   11,712 + lanes
==============  ========  ==========  =================

One lane is nearer the planned 32,000 and its worst bin is 155 cycles in the
solver's unit test (159 in the chip bench), inside the 192-cycle budget, so
``SOLVER_LANES`` is 1. The second lane saves only 24 cycles a bin, because the
pivot-to-reciprocal loop dominates.

After the first timing round, sign-off's size check on the flow's netlist
reads:

::

   PASS  size         2 of 2 items passed, 18 s
   69308 cells (at most 96000), buffers and ties aside; 64000 planned

The chip holds 2.2 times the planned cells. The die was sized from this
netlist at 53% utilization (``doc/spec/floorplan.rst``), 3.12 mm against the
plan's 2.9 mm.
