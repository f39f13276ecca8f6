The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra rules out of a run over 10,000 cells, as its
release does, so ``signoff/palmchat_bf.toml`` sets ``extra_rules = false``.
``signoff/palmchat_bf_extra_rules.toml`` is the same chip with them, and was
run once with its own output folder::

   signoff run signoff/palmchat_bf_extra_rules.toml --only drc --out OUT -j 4

The GDS was the finished file of run ``closure_pass_2`` (chip of commit
57f661e), the latest finished GDS when the run started. The run took
8,415 s at the lowest CPU priority beside other work. Its slowest part, the
first of the six extra rule sets, took 7,739 s and 10 GB on one thread.

Result
------

::

   FAIL  drc          3 of 6 items passed, 8415 s
           fail rule/M2Fil.h: 14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/M3Fil.h: 12 of '5.18. M3Fil.h: ...' ...
           fail rule/M4Fil.h: 5 of '5.18. M4Fil.h: ...' ...
           note: not counted: 846 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The six extra rule sets wrote no marker. The three failing items are the
31 window-density markers that the main deck reports on the same file
(``runs/closure_pass_2.rst``), and the Pad.fR markers are the kit's own,
noted and not counted as in every run.

Not run
-------

The extra rules were not run on the GDS of run ``closure_pass_3``, whose
post-route ECO and new metal fill change the routing and the fill. A run
takes over two hours on this die, longer than the time left after that GDS
was written. The density windows of that GDS are judged by the main deck in
its whole run.
