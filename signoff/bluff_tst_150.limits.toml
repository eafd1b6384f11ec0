kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the estimate of 32,000 at 16 lanes a view; the same die as the 135 MHz grade

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power; static drop scales with current

[power]
mode = "func"
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
# The 150 MHz speed grade: the core clock at 6.666 ns with 3% setup uncertainty, the forwarded
# trigger clock at half of it. Hit links, SPI and the scan test clock are those of the 135 MHz grade.
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_half", "trig_clk"]
modes = ["func", "mbist"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hit_*_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["hit_*_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["trig_req", "trig_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["trig_clk", "trig_req", "trig_data*"]
load_ff = 10000.0                  # the board, in every mode

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]

[[goal]]
figure = "bench_seed_cycles"       # steady-state core cycles per event, power-virus workload
max = 1024                         # 512 x ceil(16 / LANES) at the chosen LANES = 8

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 52% utilization, die 3,595 x 1,671 um
max = 6007245
