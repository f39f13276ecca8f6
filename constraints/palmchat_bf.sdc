# MODE
# Sign-off names its mode in SIGNOFF_MODE. The flow leaves it unset, and then gets the functional clocks with
# scan_en and test_mode free, so that shift paths are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
    error "palmchat_bf.sdc: unknown mode $mode"
}
set tester [expr {$mode in {shift capture}}]

set rx_inputs [get_ports {rx_frame rx_valid rx_data[*]}]
set tx_outputs [get_ports {tx_frame tx_valid tx_data[*]}]
set ring_inputs [get_ports {ring_sel ring_di}]
set tap_inputs [get_ports {tap_tms tap_tdi}]

# CLK_CORE
if {$tester} {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
} else {
    create_clock -name clk_core -period 8.51 [get_ports clk_core]
}

# RING_CLK AND TCK
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# RX_CLK AND TX_CLK
# In shift and capture the rx domain runs on clk_core through its clock mux, and tx_clk is plain data.
if {!$tester} {
    create_clock -name rx_clk -period 20.0 [get_ports rx_clk]

    # The divider toggles on the falling edge of clk_core, so tx_clk rises on falling edges 2, 4, 6 of its master.
    create_generated_clock -name tx_clk -source [get_ports clk_core] -edges {2 4 6} [get_ports tx_clk]
}

# TEST CLOCK MUXES
# The flow leaves test_mode free, so both clk_core and the functional clock pass each test clock mux.
# Once the tree is built, each mux output gets one clock for each input. The two can never run at once,
# and the functional one joins its master in the crossing bounds below.
set rx_clocks {}
set ring_clocks [get_clocks ring_clk]
if {!$tester} {
    set rx_clocks [get_clocks rx_clk]
}
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {mux functional} {rx_clock_mux rx_clk ring_clock_mux ring_clk} {
        set cell u_core.u_clock_reset.$mux.mux_cell
        create_generated_clock -name ${functional}_mux -combinational -add -master_clock $functional \
            -source [get_pins $cell/A0] [get_pins $cell/X]
        create_generated_clock -name ${functional}_test -combinational -add -master_clock clk_core \
            -source [get_pins $cell/A1] [get_pins $cell/X]
    }
    # Both muxes share test_mode, so the test clocks never run together with the functional clocks of
    # either domain (ring_clk stays on the TAP alone in test mode).
    set_clock_groups -physically_exclusive -group {rx_clk rx_clk_mux ring_clk ring_clk_mux} \
        -group {rx_clk_test ring_clk_test}
    set rx_clocks [get_clocks {rx_clk rx_clk_mux}]
    set ring_clocks [get_clocks {ring_clk ring_clk_mux}]
}

# CLOCK QUALITY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_load 10.0 [all_outputs]
# TDO floats between scans, and the kit's tri-state pads are characterised to 10 pF with their own bond pad,
# so the board keeps TDO under 9.5 pF.
set_load 9.5 [get_ports tap_tdo]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# MODE PINS
# Case analysis fixes the test controls for each sign-off mode.
if {$mode eq "func" || $mode eq "bist"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds rst_n high while the chains shift.
    set_case_analysis 1 [get_ports rst_n]
}
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Every bist_en_q register, in the controller and in each memory wrapper, holds the macros on their BIST ports.
if {$mode eq "bist"} {
    set_case_analysis 1 [get_pins -hierarchical *bist_en_q*/Q]
}

# The flow times the test controls against the functional clock with no board delay. That is stricter than
# the tester's 30 ns, and it gives scan_en its buffer tree.
if {$mode eq "flow"} {
    set_input_delay -clock clk_core 0.0 [get_ports {scan_en test_mode}]
    # Both are constants in every sign-off mode and change only between tester cycles, so they need no hold
    # buffers, which would otherwise line the scan_en tree.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# WEST PORT
# Every port budget counts from its clock at the pin, so no delay refers to the registers' mean clock arrival.
if {!$tester} {
    set_input_delay -clock rx_clk -max 9.0 $rx_inputs
    set_input_delay -clock rx_clk -min 2.0 $rx_inputs
}

# EAST PORT
if {!$tester} {
    set_output_delay -clock tx_clk -max 8.0 $tx_outputs
    set_output_delay -clock tx_clk -min 0.0 $tx_outputs

    # Words leave only on the rising edge of clk_core that follows a tx_clk rise (the phase register enables
    # the launch), and the board samples them on the next tx_clk rise, 12.765 ns later. Setup is therefore
    # counted from one core cycle before the nearest launch edge.
    set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks tx_clk]
    # Hold stays on the tx_clk rise 4.255 ns before the launch.
    set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks tx_clk]
}

# FLOW ONLY, AFTER THE TREE
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    # With both corners loaded the flow gives tx_clk the slow corner's latency at the fast corner too, and
    # sees hold misses at the tx pads that sign-off, one corner at a time, does not. Sign-off times them.
    set_false_path -hold -to $tx_outputs
    # The rx and ring domains are clocked by generated clocks at their clock muxes, and the two-corner
    # session gives those the slow corner's latency up to the mux at the fast corner too. Its hold repair
    # then pads every path from a primary clock into them for clock delay that does not exist (about 9 ns
    # of delay cells on the rx inputs of the closure chip, against 1.5 ns of real clock at the fast corner).
    # flow/test_hold.tcl repairs the hold of func and capture mode after the tree instead, in sessions with
    # one corner loaded, as sign-off times it.
    set_false_path -hold -from [get_clocks {clk_core rx_clk ring_clk}] \
        -to [get_clocks {rx_clk_mux rx_clk_test ring_clk_mux ring_clk_test}]
    # The same mixing holds between the two muxes, since each mux clock carries the slow corner's latency up
    # to its own mux: the removal checks at rx_reset_sync from the ring domain's soft reset (ring_clk_test
    # into rx_clk_test) read -1.54 ns at global route on the release 1.0 chip, and most of the global route
    # stage went into padding them. test_hold.tcl repairs these paths in its one-corner sessions, where the
    # rx and ring domains run on clk_core in shift and capture mode.
    set_false_path -hold -from [get_clocks {ring_clk_mux ring_clk_test}] -to [get_clocks {rx_clk_mux rx_clk_test}]
    set_false_path -hold -from [get_clocks {rx_clk_mux rx_clk_test}] -to [get_clocks {ring_clk_mux ring_clk_test}]
    # With scan_en free, the scan-out muxes put the last register of each scan chain in front of the
    # tx_data pads, a path that only shift mode uses, where sign-off times it against the 40 ns tester
    # clock. Timed against tx_clk here it read -2.4 ns at global route and held the setup repair's worst
    # path for every pass.
    set_false_path -setup -through [get_pins {u_core.u_scan_out_mux_*/A1}] -to $tx_outputs
}

# RING AND TAP
if {!$tester} {
    set_input_delay -clock ring_clk -max 50.0 $ring_inputs
    set_input_delay -clock ring_clk -min 0.0 $ring_inputs
    set_output_delay -clock ring_clk -max 50.0 [get_ports ring_do]
    set_output_delay -clock ring_clk -min 0.0 [get_ports ring_do]
}

set_input_delay -clock ring_clk -max 25.0 $tap_inputs
set_input_delay -clock ring_clk -min 0.0 $tap_inputs
set_output_delay -clock ring_clk -max 25.0 [get_ports tap_tdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports tap_tdo]

# TESTER PORTS
if {$tester} {
    set tester_inputs [get_ports {rx_clk rx_frame rx_valid rx_data[*] ring_sel ring_di scan_en test_mode}]
    set tester_outputs [get_ports {tx_clk tx_frame tx_valid tx_data[*] ring_do status[*]}]
    set_input_delay -clock clk_core -max 10.0 $tester_inputs
    set_input_delay -clock clk_core -min 0.0 $tester_inputs
    set_output_delay -clock clk_core -max 10.0 $tester_outputs
    set_output_delay -clock clk_core -min 0.0 $tester_outputs
}

# ASYNCHRONOUS PORTS
# rst_n has no clock on the board or at the tester, and the status pins are read without one, so each keeps
# a bound of one core cycle instead.
# rst_n is asserted asynchronously and released through a synchronizer in each domain. In capture the
# synchronizers of the scanned domains are bypassed, and the tester changes rst_n only while clk_core is
# stopped, at least 10 ns after one capture edge and 10 ns before the next.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an input with no clock.
set_false_path -hold -from [get_ports rst_n]
if {!$tester} {
    # status is read by the board without a clock.
    set_max_delay 8.5 -ignore_clock_latency -to [get_ports {status[*]}]
    # Hold has no meaning for an output with no clock.
    set_false_path -hold -to [get_ports {status[*]}]
}

# CROSSINGS
# Every path between the rx, ring and core domains ends in a synchronizer or in data that a synchronized
# handshake qualifies. Each keeps a bound of one core cycle, and hold has no meaning across them.
if {!$tester} {
    # rx FIFO write pointer (Gray) and the FIFO words that it qualifies, into clk_core.
    set_max_delay 8.5 -ignore_clock_latency -from $rx_clocks -to [get_clocks clk_core]
    # No hold relation between asynchronous clocks.
    set_false_path -hold -from $rx_clocks -to [get_clocks clk_core]
    # FIFO storage into the head register. The head register loads at the edge at which the pointer's second
    # stage does, one core period after the first stage could have taken a pointer that arrived just in time.
    # The word then has that period less the skew of the head register against the first stage and of the
    # storage against the pointer register: 2 ns is kept for them (0.93 ns of core register skew at the slow
    # corner on run closure_pass_4, and the rx tree's own).
    set_max_delay 6.5 -ignore_clock_latency -from [get_cells u_core.u_rx_port.storage*] -to [get_cells u_core.u_rx_port.head*]
    # rx FIFO read pointer (Gray), back into the rx domain.
    set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to $rx_clocks
    # No hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks clk_core] -to $rx_clocks
    # rx soft reset from the ring, into the rx reset synchronizer.
    set_max_delay 8.5 -ignore_clock_latency -from $ring_clocks -to $rx_clocks
    # No hold relation between asynchronous clocks.
    set_false_path -hold -from $ring_clocks -to $rx_clocks
}
# Ring and TAP request toggles, their held data and the core soft reset, into clk_core.
set_max_delay 8.5 -ignore_clock_latency -from $ring_clocks -to [get_clocks clk_core]
# No hold relation between asynchronous clocks.
set_false_path -hold -from $ring_clocks -to [get_clocks clk_core]
# Acknowledge toggles and the read data that they qualify, back to the ring and the TAP.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_clocks
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to $ring_clocks
