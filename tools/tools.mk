# SYNTHESIS
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN = $(SYNTH_CMD) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
# Skew is bounded, because the tree builder otherwise spends it on data paths.
export CLOCK_TREE_OPTIONS = -max_skew 0.1

# SIMULATION
SIM_CMD = poppy sim
# Netlist simulation: $(1) file list, $(2) sources, $(3) top, $(4) plusargs
SIM_NETLIST = $(SIM_CMD) -f $(1) $(2) --top $(3) --threads $(CHECK_THREADS) $(4)
SIM_RUN = $(SIM_CMD) -f tb/bench.f -f tb/models.f $(RTL_FILES) --top $(BENCH_TOP) --threads $(NUM_CORES) $(BENCH_ARGS)

# EQUIVALENCE
EQUIV_CMD = eqcheck
EQUIV_BUDGET_S ?= 1800

# Word-level reference
# $(1) output, $(2) liberty files, $(3) sources
define EQUIV_REFERENCE
$(SYNTH_CMD) ref --top $(DESIGN_NAME) $(foreach library,$(2),--lib $(library)) \
  $(if $(LANES),-G LANES=$(LANES)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  --findings $(1).found -o $(1) $(3)
endef

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
define EQUIV_RUN
cd $$(realpath $(1)) && $(PIN) $(EQUIV_CMD) --config job.yaml
endef

# The checker takes the kit's pads as boxes, which would stop the scan_en constant at its pad, so
# input pads are read from their model and the rest from the I/O Liberty without the input pad.
EQUIV_PAD_MODEL = tb/models/sg13g2_IOPadIn.v
define EQUIV_TRIM_LIB
awk '/^ *cell *\(sg13g2_IOPadIn\)/ { skip = 1; depth = 0 } \
  skip { opened = gsub(/{/, "{"); closed = gsub(/}/, "}"); depth += opened - closed; \
         if (depth <= 0 && opened + closed > 0) skip = 0; next } { print }' $(1) > $(2)
endef

# Every clock is listed, so the pulse rule is off and crossings go unchecked. scan_en and test_mode
# are held at 0, because the stitched chain ends reach the output pads only through the scan
# output muxes. An x in the reference (see reference.v.found) may match either value.
# $(1) job file, $(2) reference, $(3) netlist, $(4) stages folder, $(5) liberty files, $(6) clocks,
# $(7) pad model
define EQUIV_JOB
printf '%s\n' \
  "input_paths:" \
  "  - ['$(2)', '$(2).boxes', '$(7)']" \
  "  - ['$(3)', '$(2).boxes', '$(7)']" \
  "verilog_design1_top: $(DESIGN_NAME)" \
  "verilog_design2_top: $(DESIGN_NAME)" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(strip $(5)),'$(file)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "three_state: logic" \
  "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "hints: ['$(4)']" \
  "threads: $(NUM_CORES)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(1)
endef

# Output ports that scan rewires, taken off both designs once chains are stitched.
EQUIV_REMOVED_PORTS ?=
