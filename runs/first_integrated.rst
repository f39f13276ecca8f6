First placement of the integrated chip
======================================

This is the first run on the integrated RTL, from synthesis to detailed
placement with the scan chains stitched, and a trial global route for
congestion. The figures are those of the last repeat of the run, after the
chain heads were moved onto the rx clock (see the scan chain record). Timing is read at the
slow corner (1.08 V, 125 C) in func mode, with scan flops, 5% derates early
and late and 0.25 ns of setup uncertainty. Clocks are still ideal, no timing
repair has run yet, and the wires are placement estimates.

.. image:: first_integrated_placement.png
   :width: 60%

Synthesis and outline
---------------------

::

   136725 4.47E+06 cells
     9613  4.71E+05   sg13g2_dfrbpq_1
    44278  3.21E+05   sg13g2_buf_1

Of the 136,725 cells, 68,547 are buffers from ABC (``buf_1`` to ``buf_16``)
and 83 are pads and macros, which leaves 68,095 logic cells. That is 2.1 times
the planned 32,000 and within the 96,000 that the size check allows. The
weight solver holds 3,677 of the flops and two thirds of the violating
endpoints below.

After ``remove_buffers`` and ``scan_replace`` the floorplan database holds
77,812 standard cells (1,225,290 um2). The difference to the synthesis count
is mostly tie cells, because every IHP flop has a reset pin and each flop
without a reset gets its own tie cell. With the macros that is 53.1% of the
2,374 um core. ``repair_design`` then inserted 8,628 buffers in 1,838 nets and
resized 132 cells, for 54% utilization (3,070,056 um2 with the macros).

Timing after placement
----------------------

::

   tns max -3654.77
   wns max -9.56
   worst slack min -0.70

2,066 endpoints fail setup and 650 fail hold. Hold is not repaired before the
tree, and the scan links add most of the short paths. The worst path of each
group:

=============  ===========================================  ========================================  ========
group          from                                         to                                        slack ns
=============  ===========================================  ========================================  ========
clk_core       ``u_weight_solver.lanes[0].sequencer.``      ``u_weight_solver.lanes[0].datapath.``    -9.56
               ``pointer[3]``                               ``operand_a_re[15]``
tx_clk         ``u_tx_port.tx_data[12]``                    ``tx_data[12]``                           -3.02
asynchronous   ``u_clock_reset.core_reset_sync.stage[1]``   ``u_tx_port.tx_clk`` (RESET_B)            -1.89
path delay     ``u_rx_port.storage[0][17]``                 ``u_frame_input.x_vector[124]``           -0.70
rx_clk         ``rx_valid``                                 ``u_rx_port.storage[5][11]``              6.34
ring_clk       ``u_tap_controller.tdo_enable``              ``tap_tdo``                               18.79
=============  ===========================================  ========================================  ========

=====================  ====================  =============
unit                   failing endpoints     worst ns
=====================  ====================  =============
weight_solver          1,438                 -9.56
frame_input            200                   -3.24
weights (wrappers)     131                   -3.91
apply_path             90                    -2.52
coherence_gain         83                    -3.34
noise covariance       31                    -0.79
noisy covariance       28                    -1.05
recip_unit             18                    -2.99
covariance_update      17                    -0.61
others                 30                    -3.02
=====================  ====================  =============

What the paths show:

- The solver's worst path runs 17.5 ns through about 50 gates, from the
  sequencer's pointer through the operand select to a multiplier operand
  register. No placement or sizing closes that. The select needs pipeline
  stages in the RTL.
- The apply path's 16x16 multiply (``operand_x`` to ``product_w_re``) is
  2.5 ns over before repair, which is the risk that the plan names.
- The tx outputs read 3 ns short only because the clocks are ideal: the
  forwarded ``tx_clk`` gets its pad delay once its latency is propagated.
- ``tx_clk``'s divider flop is released from reset on the falling edge, so
  its recovery check has half a core period. The reset tree must reach it
  early, or the divider must be released on the rising edge.
- The rx FIFO words reach ``frame_input`` through the read mux 0.7 ns over
  the 8.5 ns bound on the crossing.
- The weight wrappers' write data (``din_q``) is 3.9 ns late from
  ``core_control.datapath_running``, a control signal with a wide fanout.

Congestion
----------

Global placement stopped its routability loop at a weighted congestion of
1.0855 (``GPL-0089 ... could not reach target``). The trial global route with
the flow's layer adjustments then found no overflow:

::

   Metal2          512025        158426           30.94%             0 /  0 /  0
   Metal3          889896        232087           26.08%             0 /  0 /  0
   Metal4         1245367        204037           16.38%             0 /  0 /  0
   Metal5         1716897        132218            7.70%             0 /  0 /  0
   TopMetal1         271382         21643            7.98%             0 /  0 /  0
   Total          4635567        748411           16.14%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 6937034 um

The bus gaps and channels of the first-cut floorplan are wide enough at this
size, so the floorplan stands.

Checks
------

``make flow-ci`` (synthesis to global placement and the checks) took 5 min
56 s and passed in all five modes. Synthesis to detailed placement with the
report took 14 min 43 s. ``scripts/check_floorplan.tcl`` passed
(53.1% utilization, every macro row, orientation, keep-out and pad side). The
early sign-off run on the placed database gave:

::

   PASS  constrained  33 of 33 items passed, 62 s
   PASS  sdc          44 of 44 items passed, 62 s
   PASS  exceptions   3 of 3 items passed, 62 s
   SIGNOFF PARTIAL palmchat_bf (not signed off): 4 passed; not applicable: placement

It notes that the tx multicycle (two lines of the SDC) needs a proof or a
testbench assertion.

Not done in this run: timing repair, the clock tree (with the macros' clocks
early), detailed routing and every check after it.
