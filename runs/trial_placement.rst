Trial placement before integration
==================================

We took the flow through global placement on the same trial copy of the RTL
(ports that did not yet match their modules left out) to debug the pad ring,
the macro rows, the grid and the CI checks before the core was integrated.
Its figures are not the design's.

Dropped scan_en pad
-------------------

The first floorplan stopped in the pad ring:

::

   [ERROR PAD-0102] Unable to find instance: u_pad_scan_en

The core does not read ``scan_en`` until the scan chains are stitched, so
synthesis removed the input pad as dead logic (27 ``sg13g2_IOPadIn`` left of
28). We now set ``keep`` on every ``u_pad_*`` instance in a synthesis hook
(``flow/synth_keep_pads.tcl``), and the pad should also carry ``(* keep *)`` in
the chip top.

Multiple clocks in the CI check
-------------------------------

``check_setup`` reported 212 register clock pins with multiple clocks in func
mode, although ``test_mode`` is held at 0:

::

   Warning: There are 212 register/latch pins with multiple clocks.
     u_core.u_clock_reset.ring_reset_sync.stage[0]$_DFF_PN0_/CLK

The timed paths to those registers carry only their own clock (a report to
``u_rx_port.write_gray[0]`` shows ``rx_clk`` alone), and the warning stays
with the case analysis set on the mux select pins themselves. OpenSTA's clock
network ignores the case analysis at the test clock muxes. Sign-off does not
judge multiple clocks, so the CI check leaves them out too.

Outline
-------

The trial netlist had 138,341 standard cells (1,874,128 um2 with scan flops)
after the ABC buffers were removed. At 53% with the macros that gave a core
of 2,621.28 x 2,619.54 um and a die of 3,366 um. Global placement took 163 s
at 8 threads and ended at 53% utilization.

=============================  ===================  ===================
                               plan                 trial netlist
=============================  ===================  ===================
standard cells                 about 32,000         138,341
core side                      about 2.2 mm         2.62 mm
die side                       about 2.9 mm         3.37 mm
=============================  ===================  ===================
