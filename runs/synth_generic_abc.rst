Synthesis stalled in the generic ABC pass
=========================================

The first synthesis of the flat chip never reached technology mapping. It ran
on a copy of the RTL taken while the units were still being integrated, with
the instance ports that did not yet match their modules left out, so its cell
count is not the design's.

The log stopped here and stayed there:

::

   4.6. Executing ABC pass (technology mapping using ABC).
   4.6.1. Extracting gate netlist of module `\palmchat_bf' to `<abc-temp-dir>/input.blif'..

This is the ABC call inside Yosys's own ``synth -run fine:`` script, before the
flow's Liberty mapping. Its script runs ``&fraig -x``, ``scorr``, ``dc2`` and
``dretime`` on the whole flat netlist (100,472 nodes in ``input.blif``), on one
thread. We stopped it after 27 minutes of CPU time.

Fix
---

``SYNTH_ARGS = -noabc`` skips that pass. The mapping with the kit's Liberty
(``abc_area.script``, ``ABC_AREA = 1``) still runs and does the real work.

=========================  ======================  ======================
                           generic ABC             ``-noabc``
=========================  ======================  ======================
synthesis wall time        stopped after 27 min    2 min 36 s
netlist                    none                    264,837 cells, of them
                                                   138,307 ABC buffers
=========================  ======================  ======================

Not checked: whether the generic pass would have given a smaller netlist. The
first integrated netlist was synthesized with ``-noabc`` only.
