include = "signoff/palmchat_bf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/palmchat_bf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final_finished.gds"

# MACROS
# The 512x64 and gain macros take the testbench's own models, which can hold one bit stuck for the MBIST failure runs

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_fault_512x64.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/sram_fault_256x16.v"]

# CORNERS

# The pad ring's timing views, at the supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
# One constraint file serves every mode. Sign-off sets SIGNOFF_MODE, which selects the clocks and the case analysis.

[[mode]]
name = "func"
sdc = ["constraints/palmchat_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmchat_bf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/palmchat_bf.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/palmchat_bf.sdc"]

# TIMING EXCEPTIONS

[[timing.offset]]
name = ["u_core.u_tx_port.tx_clk*"]
reason = "the tx_clk divider is clocked on the falling edge of clk_core, half a period from the tx port registers, so that tx_clk rises half a core period before its data changes"

# The output pads drive the 10 pF board load, above their Liberty capacitance limits of 0.7 to 2.6 pF, while
# their delay tables reach 10 to 30 pF. Their outside pins are therefore held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "u_pad_tx_valid/pad", "u_pad_tx_data_*/pad", "u_pad_status_*/pad", "u_pad_ring_do/pad"]
reason = "each output pad drives the 10 pF board load, which lies inside its delay tables but above its own Liberty capacitance limit"

[[timing.macro_pin]]
name = ["u_pad_tap_tdo/pad"]
reason = "the tri-state TDO pad drives the board's 9.5 pF, which lies inside its delay tables (10 pF with its own bond pad) but above its own Liberty capacitance limit"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_control.mbist_ack", "u_core.u_core_control.refuse_ack", "u_core.u_core_control.ring_ack", "u_core.u_core_control.status_req", "u_core.u_register_ring.core_req", "u_core.u_register_ring.refuse_req", "u_core.u_rx_port.core_held", "u_core.u_rx_port.core_request", "u_core.u_rx_port.read_gray", "u_core.u_rx_port.rx_held", "u_core.u_rx_port.rx_request", "u_core.u_rx_port.write_gray", "u_core.u_tap_controller.mbist_req", "u_core.u_tap_controller.status_ack", "u_core.u_clock_reset.core_reset_sync.stage[1]"]
reason = "request and acknowledge toggles of the ring, TAP and rx handshakes, the rx FIFO Gray pointers and the core reset state, each into a two-stage sync_cell of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_register_ring.core_soft_reset", "u_core.u_register_ring.rx_soft_reset"]
modes = ["func", "bist"]
reason = "rst_n and the ring's soft reset bits assert the reset synchronizers of each domain asynchronously, and each releases in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture the reset synchronizers of the scanned domains are bypassed, so rst_n reaches their registers' reset pins directly, and the TAP's synchronizer on TCK; the tester changes rst_n only while clk_core and TCK are stopped"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_port.storage"]
to = ["u_core.u_rx_port.head"]
reason = "rx FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_core_control.mbist_status"]
to = ["u_core.u_tap_controller.status_copy"]
reason = "MBIST status held by the core and copied by the TAP when the synchronized status request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_core_control.ring_rdata"]
to = ["u_core.u_register_ring.core_wdata", "u_core.u_register_ring.ring_do"]
reason = "ring read data held by the core and taken by the ring when the synchronized acknowledge toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.core_write", "u_core.u_register_ring.core_wdata", "u_core.u_register_ring.core_address"]
to = ["u_core.u_core_control.access_write", "u_core.u_core_control.access_data", "u_core.u_core_control.access_address"]
reason = "ring access held by the ring and taken by the core when the synchronized request toggle arrives"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis, joins its enable to scan_en and stitches four chains, whose tails replace the tie cells at the test muxes of tx_data[3:0]; the functional compare holds test mode off"
