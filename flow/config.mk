export DESIGN_NAME = bluff_tst
export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# INPUTS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# The original SDC is passed under its own name, because later steps read the flow's copy.
export CONSTRAINTS_SDC ?= $(abspath $(FLOW_DIR)/../constraints/func.sdc)

export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_sighold
export DONT_BUFFER_PORTS = 1
export NUM_CORES ?= 8

# FLOORPLAN
# Core at 52% utilization and 3:1
export CORE_WIDTH ?= 2884
export CORE_HEIGHT ?= 961
export CORE_MARGIN = 35
export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
# The die is rounded up to whole microns, so that the pad rows take whole filler cells.
OUTLINE := $(shell python3 -c "import math; \
  side = $(CORE_MARGIN) + $(IO_LENGTH) + $(IO_BONDPAD_SIZE) + $(IO_SEALRING_OFFSET); \
  x = math.ceil(side / 0.48) * 0.48; y = math.ceil(side / 3.78) * 3.78; \
  w = round($(CORE_WIDTH) / 0.48) * 0.48; h = round($(CORE_HEIGHT) / 3.78) * 3.78; \
  print(math.ceil(x + w + side), math.ceil(y + h + side), f'{x:.2f} {y:.2f} {x + w:.2f} {y + h:.2f}')")
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(wordlist 3,6,$(OUTLINE))

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PADS
# West to east, south to north
export IO_SOUTH_PINS = \
  u_pad_iovdd_s0 \
  u_pad_hit_x0_clk u_pad_hit_x0_data_0 u_pad_hit_x0_data_1 \
  u_pad_vdd_s0 \
  u_pad_hit_x1_clk u_pad_hit_x1_data_0 u_pad_hit_x1_data_1 \
  u_pad_vss_s0 \
  u_pad_hit_x2_clk u_pad_hit_x2_data_0 u_pad_hit_x2_data_1 \
  u_pad_hit_x3_clk u_pad_hit_x3_data_0 u_pad_hit_x3_data_1 \
  u_pad_vdd_s1 \
  u_pad_hit_y0_clk u_pad_hit_y0_data_0 u_pad_hit_y0_data_1 \
  u_pad_hit_y1_clk u_pad_hit_y1_data_0 u_pad_hit_y1_data_1 \
  u_pad_vss_s1 \
  u_pad_hit_y2_clk u_pad_hit_y2_data_0 u_pad_hit_y2_data_1 \
  u_pad_vdd_s2 \
  u_pad_hit_y3_clk u_pad_hit_y3_data_0 u_pad_hit_y3_data_1 \
  u_pad_iovss_s0
export IO_NORTH_PINS = \
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso \
  u_pad_iovdd_n0 \
  u_pad_vss_n0 \
  u_pad_rst_n \
  u_pad_vdd_n0 \
  u_pad_test_mode \
  u_pad_vss_n1 \
  u_pad_scan_en \
  u_pad_vdd_n1 \
  u_pad_vss_n2 \
  u_pad_iovss_n0 \
  u_pad_trig_clk u_pad_trig_req u_pad_trig_data_0 u_pad_trig_data_1
export IO_WEST_PINS = u_pad_iovdd_w0 u_pad_clk_core u_pad_iovss_w0
export IO_EAST_PINS = u_pad_iovdd_e0 u_pad_iovss_e0
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl

# MACROS
# Both rows west to east
export MACRO_ROW_X = u_core.u_list_x0.u_macro u_core.u_list_x1.u_macro u_core.u_list_x2.u_macro \
  u_core.u_list_x3.u_macro u_core.u_vote_x.u_macro
export MACRO_ROW_Y = u_core.u_list_y0.u_macro u_core.u_list_y1.u_macro u_core.u_list_y2.u_macro \
  u_core.u_list_y3.u_macro u_core.u_vote_y.u_macro
# Gaps in um: row end, L0-L1, L1-L2, L2-L3, L3-vote, row end.
export MACRO_ROW_GAPS = 20 30 60 30 60 20
# The x row stands above a cell strip for the link receivers and FIFOs.
export MACRO_STRIP_HEIGHT ?= 60
# The flow's macro placer adds no halo of its own to the fixed rows.
export MACRO_PLACE_HALO = 0 0
export MACRO_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl

# KEPT CELLS
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/preserve.tcl
export DONT_TOUCH_MASTERS = sg13g2_slgcp_1 sg13g2_dlygate4sd3_1
export DONT_TOUCH_INSTANCES = u_core.u_kit_cells.u_half_buffer *_mux.u_cell u_core.u_scan_out_*.u_cell \
  u_core.u_kit_cells.u_revision_*

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
export GRID_STRAP_WIDTH ?= 2.2
export GRID_STRAP_PITCH ?= 75.6
export GRID_MACRO_STRAP_WIDTH ?= 2.0
export GRID_MACRO_STRAP_PITCH ?= 10.0
# Edge straps sit this far inside the core's west and east edges, clear of the first stripes.
export GRID_EDGE_OFFSET ?= 2.0
# One pad strap can carry its whole rail at 1.25 times the peak workload of the 150 MHz grade, the
# higher of the two, at 32% of the technology LEF's DC limits. 58 mA (52 mA at 135 MHz scaled by the
# clock) needs 12.0 um of TopMetal1 (15 mA/um), 11.3 um of TopMetal2 (16 mA/um) and 19 TopVia2 cuts
# (10 mA each), two rows of ten in the 5 um ring, so 19.7 um. 20 um gives 20 cuts.
export GRID_PAD_STRAP_WIDTH ?= 20.0

# PLACEMENT
export PLACE_DENSITY ?= 0.60
# Timing-driven placement is off, because it removes every buffer, fan-out trees included.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The trigger output cells move beside their pads before the scan chains are stitched. The
# revision block and the spare gates are placed after that.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# REVISION BLOCK
# Tie pairs <prefix>_high_N and <prefix>_low_N, placed as one block beside the register file
export REVISION_PREFIX = u_core.u_kit_cells.u_revision
export REVISION_BITS = 8
export REVISION_ANCHOR = u_core.u_regs.*

# SPARE CELLS
# A grid of 15 columns (192 um) over one row in the link strip and four in the logic band (151 um),
# a group in each channel and at each end of both macro rows, and one beside each anchor's cells.
export SPARE_COLUMNS = 15
export SPARE_BAND_ROWS = 4
export SPARE_ANCHORS = u_core.u_regs.* u_core.u_coinc.* u_core.u_coinc.trig_*_q*
export SPARE_GATES = sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_inv_1 sg13g2_inv_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1
# The scan flop that synthesis and scan replacement give most registers
export SPARE_FLOPS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_LOADS = 8

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
# Trunk repeater step in um
export CLOCK_TRUNK_STEP = 500
# The kit's fanout limit of 8 binds the clock buffers too. Leaf clusters hold one sink less, so
# that a spare flop can join any leaf in metal. Clusters of 100 um gave the least routed skew.
export CTS_CLUSTER_SIZE = 7
export CTS_CLUSTER_DIAMETER = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Sign-off found hold 0.13 ns below the flow's estimate at the fast corner, on a hit port in shift.
export HOLD_SLACK_MARGIN ?= 0.15
# The routed layout of the per-tag drop records read setup 0.13 ns below the estimate after the
# clock tree, on the event builder's header rules (+0.120 ns estimated, -0.012 ns routed).
export SETUP_SLACK_MARGIN ?= 0.15

# ROUTING
# Repair after global routing meets hold in the test modes too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/modes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
