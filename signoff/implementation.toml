# design.json at the grade's core period, written by make design-files
design = "build/design/bluff_tst_${core_period_ns}.json"
# Time-outs at six times the default for a design of this size. The mutants check's prover limit
# does not follow it (signoff/pending).
patience = 6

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
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

# TEST-MODE PORTS
# Scan shift and capture run at 25 MHz from the tester; each side of a port takes a fifth of the period.
[[timing.port]]
name = ["hit_*_data*", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["trig_clk", "trig_req", "trig_data*", "spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# SPI data out drives the master on the same board, within the tri-state pad's tables
[[timing.port]]
name = ["spi_miso"]
load_ff = 5000.0

# POWER
# Peak power is taken over the steady seeding phase of the power-virus workload, between the
# third and the last trigger pulse, not over its reset and configuration.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# PADS
[[timing.macro_pin]]
name = ["u_pad_trig_clk/pad", "u_pad_trig_req/pad", "u_pad_trig_data_0/pad", "u_pad_trig_data_1/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF on the trigger outputs and 5 pF on spi_miso lie above the output pads' Liberty limit of 2.1 pF, within their tables' range"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["hit_x0_data[0]", "hit_x2_data[0]", "hit_y0_data[0]", "hit_y2_data[0]"]
stage = "layout"
reason = "four scan chains are stitched after placement and start at these inputs; scan_en = 0 keeps every flop on its functional input. The outputs are compared, since their scan-out mux is in the RTL and test_mode = 0 selects the functional data"

# CROSSINGS
# Test modes run every domain on clk_core with the resets taken straight from rst_n.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset bypasses its synchronizer, and the tester holds rst_n high through shift and capture"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester sets both pins before the clocks start and holds them for the whole mode"

# The SPI registers have no reset synchronizer, because spi_sclk runs only inside a transaction.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "no transaction starts within 200 ns after rst_n rises, so the SPI registers leave reset with spi_sclk at rest, and the shift logic then stays in reset until spi_cs_n falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each free-running clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.soft_reset_q"]
reason = "a link soft reset asserts its hit-clock reset synchronizer and is released through its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.write_gray", "u_core.u_fifo_*.lost_toggle"]
reason = "the link FIFO's Gray write pointer and its lost-word toggle enter clk_core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.read_gray"]
reason = "the link FIFO's Gray read pointer returns to its hit clock through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_*.memory"]
reason = "a FIFO word is written on the hit-clock edge that advances the Gray write pointer and is read only once that pointer has passed its synchronizer, and the full flag keeps the word unchanged until the read pointer has come back"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle", "u_core.u_spi.address_toggle"]
reason = "the SPI write and address toggles enter clk_core through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address", "u_core.u_spi.write_data"]
reason = "both are loaded on the sclk edge that flips the write toggle and hold until the next write, so clk_core takes them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_address"]
to = ["u_core.u_regs.read_data"]
reason = "loaded on the sclk edge that flips the address toggle and held until the next transaction, so the holding register loads it only on the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.miso"]
reason = "the holding register loads within four core cycles after the eighth sclk edge and then stands still until the next transaction, while MISO first takes it at the sixteenth edge, at least 700 ns later"
