# Palmchat-BF, the whole chip with its pad ring, as one level
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling on the synthesized netlist, 1.5 times this; one solver lane synthesizes to about 69,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the peak workload's power; static drop is linear in current

[routing]
top_layer = "TopMetal1"            # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 carries power only

[decks]
density = true                     # the die is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.5                 # crossings and asynchronous inputs stay inside one clk_core period

# CLOCKS

[[timing.clock]]
name = "tx_clk"                    # clk_core / 2, forwarded with the east data
modes = ["func", "bist"]
period_ns = 17.02

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.51                   # 117.5 MHz

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0                   # 25 MHz tester clock

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "ring_clk"                  # also TCK
modes = ["func", "shift", "capture", "bist"]
period_ns = 100.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]      # hold, setup

# PORTS

[[timing.port]]
name = ["rx_frame", "rx_valid", "rx_data*"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]              # to rx_clk at its pin
against = "pin"

[[timing.port]]
name = ["tx_frame", "tx_valid", "tx_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]             # to the forwarded tx_clk at its pin
against = "pin"

[[timing.port]]
name = ["ring_sel", "ring_di", "ring_do"]
modes = ["func", "bist"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 25.0]             # TDO changes on the falling edge of TCK, so half the ring's budget
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]             # a quarter of the tester cycle
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "tap_tdo"                   # a test-connector pin: IEEE 1149.1 floats TDO, and the kit's tri-state pads are
load_ff = 9500.0                   # characterised to 10 pF with their own bond pad, so the board keeps TDO under 9.5 pF

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0                  # 10 pF board load

# GOALS

[[goal]]
figure = "bench_solver_bin_cycles"
max = 192

[[goal]]
figure = "bench_solver_frame_cycles"
max = 49152

[[goal]]
figure = "bench_apply_latency_ns"
max = 200

[[goal]]
figure = "die_area_um2"
max = 10061584                     # 3,172 um square: the core for 53% utilization of the frozen netlist, inside the pad ring

[[goal]]
figure = "macro_area_um2"
min = 1768000                      # ten 512x64, three 512x32 and one 256x16 macro

[power]
from_ns = "peak_start_ns"          # the burst of a peak frame, where every unit runs at once
to_ns = "peak_end_ns"
