kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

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
max_delay_ns = 8.68

# FUNCTIONAL AND BIST CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 1.042]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["out_clk*"]
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 1.042]

# SCAN CLOCKS
[[timing.clock]]
name = ["out_clk*"]
modes = ["shift", "capture"]
period_ns = 160.0
uncertainty_ns = [0.05, 4.8]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# CHANNEL INPUT
[[timing.port]]
name = ["ch_soft*", "ch_valid", "ch_sof"]
modes = ["func", "bist"]
input_ns = [2.0, 17.0]

# OUTPUT BUS
[[timing.port]]
name = ["out_data*", "out_valid", "out_last", "out_crc_ok"]
modes = ["func", "bist"]
output_ns = [0.0, 15.0]

# JTAG
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [50.0, 50.0]
output_pct = [0.0, 45.0]

# SCAN AND TEST PINS
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [50.0, 50.0]
output_pct = [0.0, 45.0]

# TRI-STATE OUTPUTS
# The kit characterizes its tri-state pads only up to 10 pF on the pad pin,
# and the pad's own pin brings up to 0.27 pF, so these two pins are specified
# into 9.5 pF of board load.
[[timing.port]]
name = ["tdo", "spi_miso"]
load_ff = 9500.0

# BOARD
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_max_decode_cycles"
max = 24000

[[goal]]
figure = "bench_max_latency_cycles"
max = 26500

# OUTLINE
# The die that 52% utilization of the final cell area and the macros gave at
# RTL freeze: 2,820 um square.
[[goal]]
figure = "die_area_um2"
max = 7952400
