Scan chain heads on the rx clock
================================

The first stitching put the flop nearest each band's start at the head of a
chain, which was a core flop. Its scan input comes from ``rx_data``, an input
on ``rx_clk``, so each head became a crossing from ``rx_clk`` to ``clk_core``
whose 9 ns input delay alone exceeds the 8.5 ns bound. After placement the
crossing group read:

::

   Path Group: path delay    -3.384   slack (VIOLATED)
   Startpoint: rx_data[0] (input port clocked by rx_clk)
   Endpoint: u_core.u_steering.steer[2].ram.dout_q[25]$_DFFE_PP_

A false path from the rx ports to the scan inputs hid it from the flow, but
early sign-off then failed, because a false path removes the crossing's
bound:

::

   FAIL  constrained  31 of 33 items passed, 58 s
   crossings/func: rx_clk to clk_core: no bound on the paths to
   u_core.u_coherence_gain.re_part[2]$_DFFE_PP_/SCD, u_core.u_covariance_update.n_common[2]$_DFFE_PP_/SCD and 2 more

Fix
---

The false path is gone. ``flow/scan_stitch.tcl`` now starts each chain on an
rx-domain flop near the west pads (no synchronizer stage), so the path from
``rx_data`` to the head stays on ``rx_clk`` (11 ns for the 9 ns input delay),
and the link from the head into the core is an ordinary crossing of a few
hundred microns under the 8.5 ns bound.

========================  =====================  =====================
                          core flop at the head  rx flop at the head
========================  =====================  =====================
crossing group, worst     -3.38 ns (scan input)  -0.70 ns (rx FIFO words)
early sign-off            FAIL (constrained)     PARTIAL, 4 passed
========================  =====================  =====================
