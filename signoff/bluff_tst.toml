include = "signoff/bluff_tst.limits.toml"
design = "design.json"
patience = 3

# The layout's views are the flow platform's, pads and bond pads included.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[files]
synth = "build/synth/bluff_tst.v"
def = "build/flow/final/bluff_tst.def"
gds = "build/flow/final/bluff_tst.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TEST-MODE PORTS
# Scan shift and capture run at 25 MHz from the tester; each side of a port takes a fifth of the period.
[[timing.port]]
name = ["hit_*_data*", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["trig_req", "trig_data*", "spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# SPI data out drives the master on the same board, within the tri-state pad's tables
[[timing.port]]
name = ["spi_miso"]
load_ff = 5000.0

# PADS
[[timing.macro_pin]]
name = ["u_pad_trig_clk/pad", "u_pad_trig_req/pad", "u_pad_trig_data_0/pad", "u_pad_trig_data_1/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of 2.1 pF, within their tables' range"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["hit_x0_data[0]", "hit_x2_data[0]", "hit_y0_data[0]", "hit_y2_data[0]", "trig_data[0]", "trig_data[1]", "trig_req", "spi_miso"]
stage = "layout"
reason = "four scan chains are stitched after placement; scan_en = 0 keeps every flop on its functional input, and test_mode = 0 keeps the output pads on functional data"
