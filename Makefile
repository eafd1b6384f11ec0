LANES ?= 8
NUM_CORES ?= 8
CPU_SET ?= 0-7
BENCH_TOP ?= bluff_tst_tb
BENCH_ARGS ?= +test=start

# SPEED GRADES
# One layout, closed at the 150 MHz grade's core period. Sign-off, the views and the own checks
# take the grade from CORE_PERIOD_NS: 6.666 ns (150 MHz) or 7.407 ns (135 MHz).
FLOW_PERIOD_NS = 6.666
CORE_PERIOD_NS ?= $(FLOW_PERIOD_NS)
export CORE_PERIOD_NS
GRADES = 6.666 7.407
GRADE_NAME_6.666 = bluff_tst_150
GRADE_NAME_7.407 = bluff_tst
GRADE_NAME = $(or $(GRADE_NAME_$(CORE_PERIOD_NS)),$(error CORE_PERIOD_NS = $(CORE_PERIOD_NS) is no speed grade))
SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
FLOW_ENV = CORE_PERIOD_NS=$(FLOW_PERIOD_NS)
.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk
include tools/simulation.mk
-include checks/checks.mk
-include checks/pi.mk
-include checks/late_link.mk
include flow/views.mk
include flow/timing.mk

comma := ,
space := $(subst ,, )
PIN = taskset -c $(CPU_SET)

# KIT
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
# The layout is read with the flow platform's views, whose technology LEF has the via rules.
PLATFORM_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef
LAYOUT_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

# SOURCES
RTL_FILES = $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
MODES = func mbist shift capture

# BUILD FOLDERS
SYNTH_OUT = build/synth
FLOW_OUT = build/flow
ORFS_HOME = $(FLOW_OUT)/orfs
RESULTS = $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
NETLIST = $(SYNTH_OUT)/$(DESIGN_NAME).v
ORFS = $(FLOW_ENV) $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) CORE_PERIOD_NS=$(FLOW_PERIOD_NS)

# STAGES
# A stage runs again only when the content of its inputs or its settings change. Its stamp holds
# the hash of both and is written once the stage has passed.
# $(1) input files, $(2) settings, $(3) stamp
define staged
	@mkdir -p $(dir $(3)); \
	hash=$$( { printf '%s\n' '$(strip $(2))'; for file in $(1); do printf '%s\n' $$file; cat $$file || echo missing; done; } \
	  | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(3) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $(3) && $(MAKE) --no-print-directory do-$@ && echo $$hash > $(3); \
	fi
endef

.PHONY: ci model-check signoff-ci signoff-ci-grade design-files cases-check all synth constraints floorplan place cts route eco final picture signoff check-floorplan check-floorplan-selftest equivalence early \
  cases bench ci clean-flow

all: final

# DESIGN DESCRIPTIONS
# Sign-off reads design.json with the core clock at its grade's period.
DESIGN_FILES = $(foreach period,$(GRADES),build/design/bluff_tst_$(period).json)
design-files: $(DESIGN_FILES)

build/design/bluff_tst_%.json: design.json flow/design_json.py
	@mkdir -p $(dir $@)
	python3 flow/design_json.py --period-ns $* --output $@

# SYNTHESIS
# Pads, clock gates and delay cells appear only where the RTL instantiates them, and those
# instances are kept as written.
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_dfrbp_2
SYNTH_KEEP_FILTER = ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_dlygate4sd3_1 || ref_name == sg13g2_mux2_1
synth:
	$(call staged,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,\
	  LANES=$(LANES) $(FLOW_PERIOD_NS) $(SYNTH_VERSION) $(SLOW_LIBS) $(SYNTH_DONT_USE),$(SYNTH_OUT)/inputs.sha256)

do-synth:
	rm -rf $(SYNTH_OUT)/stages
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUTPUT=$(SYNTH_OUT) SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	  NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_FILTER="$(SYNTH_KEEP_FILTER)" \
	  RTL_FILES="$(RTL_FILES)" LANES=$(LANES) SDC_FILE=constraints/func.sdc \
	  $(FLOW_ENV) $(PIN) $(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	cat $(SYNTH_OUT)/cell_count.txt

# CONSTRAINTS
# Each mode's constraints are read on the synthesized netlist: every name must match and
# check_setup must find no gap.
constraints: synth
	$(call staged,$(NETLIST) $(CONSTRAINTS) flow/check_constraints.tcl,$(MODES) $(GRADES) $(PNR_VERSION),$(FLOW_OUT)/constraints.sha256)

do-constraints:
	@mkdir -p $(FLOW_OUT)/constraints
	for mode in $(MODES); do \
	  CHECK_LIBS="$(SLOW_LIBS)" CHECK_NETLIST=$(NETLIST) CHECK_SDC=constraints/$$mode.sdc DESIGN_NAME=$(DESIGN_NAME) \
	    $(FLOW_ENV) $(PIN) $(PNR_CMD) flow/check_constraints.tcl > $(FLOW_OUT)/constraints/$$mode.log 2>&1 \
	    || { tail -40 $(FLOW_OUT)/constraints/$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_OUT)/constraints/$$mode.log; \
	done

# FLOORPLAN
# The flow starts from the synthesized netlist and the functional constraints.
# The ECO script feeds only its own stage.
FLOW_SCRIPTS = $(sort $(filter-out flow/eco.tcl,$(wildcard flow/*.tcl))) flow/config.mk
floorplan: synth constraints
	$(call staged,$(NETLIST) $(CONSTRAINTS) $(FLOW_SCRIPTS),$(PNR_VERSION) $(DIE_AREA) $(CORE_AREA),$(FLOW_OUT)/floorplan.sha256)

do-floorplan:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CONSTRAINTS_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$(RESULTS)/2_floorplan.def $(PIN) $(PNR_CMD) flow/write_def.tcl

# PLACEMENT
place: floorplan
	$(call staged,$(RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS),$(PNR_VERSION),$(FLOW_OUT)/place.sha256)

do-place:
	$(ORFS) do-place
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$(RESULTS)/3_place.def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(call report_timing,3_place,placement,0)

# SIGN-OFF PARASITICS
# Routed stages are extracted as sign-off extracts them, by OpenROAD from the DEF: the kit's rules
# at nominal, with the technology LEF's cut resistances, and capacitance scaled to each corner.
TECH_LEF_FLOW = $(PLATFORM_LEF)/sg13g2_tech.lef
EXTRACT_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules
RC_CORNERS = slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88
SPEF_OUT = $(FLOW_OUT)/parasitics
# $(1) stage
define extract
	mkdir -p $(SPEF_OUT)/$(1)
	STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(SPEF_OUT)/$(1)/$(1).def $(PIN) $(PNR_CMD) flow/write_def.tcl \
	  > $(SPEF_OUT)/$(1)/write_def.log 2>&1 || { tail -20 $(SPEF_OUT)/$(1)/write_def.log; exit 1; }
	LEF_FILES="$(LAYOUT_LEFS)" STAGE_DEF=$(SPEF_OUT)/$(1)/$(1).def EXTRACT_OUT=$(SPEF_OUT)/$(1) \
	  TECH_LEF=$(TECH_LEF_FLOW) EXTRACT_RULES=$(EXTRACT_RULES) RC_CORNERS="$(RC_CORNERS)" \
	  $(PIN) openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl > $(SPEF_OUT)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(SPEF_OUT)/$(1)/extract.log; exit 1; }
	rm $(SPEF_OUT)/$(1)/$(1).def
endef

# STAGE TIMING
# Slow-corner functional timing beside each stage's database. Wires are estimated from placement or
# global routes, or extracted from the detailed routes, which are also timed at the fast corner in
# the functional and shift modes. Behind a built tree, clocks are propagated.
# $(1) stage, $(2) parasitics (placement, global_routing or extracted), $(3) propagated clocks
# Stages are timed with the flow platform's cell views, as sign-off times the layout.
SLOW_TIMING_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(filter-out $(KIT)/sg13g2_stdcell/%,$(SLOW_LIBS))
REPORT_TIMING = PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) $(FLOW_ENV) $(PIN) $(PNR_CMD) flow/report_timing.tcl
define report_timing
	$(if $(filter extracted,$(2)),$(call extract,$(1)))
	STAGE_ODB=$(RESULTS)/$(1).odb REPORT_LIBS="$(SLOW_TIMING_LIBS)" REPORT_PARASITICS=$(2) REPORT_TREE=$(3) \
	  REPORT_SPEF=$(SPEF_OUT)/$(1)/slow_1p08V_125C.spef $(REPORT_TIMING) > $(FLOW_OUT)/$(1)_timing.txt 2>&1
	grep -A1 "^worst slack\|^tns" $(FLOW_OUT)/$(1)_timing.txt
	$(if $(filter extracted,$(2)),for mode in func shift; do \
	  STAGE_ODB=$(RESULTS)/$(1).odb REPORT_LIBS="$(FAST_LIBS)" REPORT_PARASITICS=$(2) REPORT_TREE=$(3) \
	    REPORT_SPEF=$(SPEF_OUT)/$(1)/fast_1p32V_m40C.spef REPORT_SDC=constraints/$$mode.sdc \
	    $(REPORT_TIMING) > $(FLOW_OUT)/$(1)_fast_$${mode}_timing.txt 2>&1; \
	  echo "fast $$mode"; grep -A1 "^worst slack min" $(FLOW_OUT)/$(1)_fast_$${mode}_timing.txt || exit 1; \
	done)
	awk '/^worst slack/ { seen++; if ($$4 < 0) bad++ } END { exit !(seen == $(if $(filter extracted,$(2)),6,2) && !bad) }' \
	  $(FLOW_OUT)/$(1)_timing.txt $(if $(filter extracted,$(2)),$(FLOW_OUT)/$(1)_fast_func_timing.txt $(FLOW_OUT)/$(1)_fast_shift_timing.txt) \
	  || { echo "$(1): negative slack"; $(if $(filter 5_4_eco 6_final,$(1)),exit 1,true); }
endef

# CLOCK TREE
cts: place
	$(call staged,$(RESULTS)/3_place.odb $(FLOW_SCRIPTS),$(PNR_VERSION) $(CLOCK_TREE_OPTIONS),$(FLOW_OUT)/cts.sha256)

do-cts:
	$(ORFS) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$(RESULTS)/4_cts.def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(call report_timing,4_cts,placement,1)

# ROUTING
route: cts
	$(call staged,$(RESULTS)/4_cts.odb $(FLOW_SCRIPTS),$(PNR_VERSION),$(FLOW_OUT)/route.sha256)

do-route:
	$(ORFS) do-grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$(RESULTS)/5_1_grt.def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$(RESULTS)/5_route.def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(call report_timing,5_route,extracted,1)

# HOLD ECO
# The routed design is timed in shift mode at the fast corner, on sign-off's parasitics, and every
# register input that an input port reaches with a hold slack below the target gets buffers in
# front of it, one for each step of delay that it lacks. The target is sign-off's requirement of
# 0 ns plus the allowance derived in runs/hold_eco.rst. The stage fails if slack is negative
# afterwards, at the slow corner or in the functional and shift modes at the fast one.
FAST_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
ECO_OUT = $(FLOW_OUT)/eco
ECO_HOLD_TARGET ?= 0.03
ECO_HOLD_CELL ?= sg13g2_buf_1
ECO_HOLD_STEP ?= 0.035
eco: route
	$(call staged,$(RESULTS)/5_route.odb $(SPEF_OUT)/5_route/fast_1p32V_m40C.spef flow/eco.tcl flow/report_timing.tcl $(CONSTRAINTS),\
	  $(PNR_VERSION) $(FAST_LIBS) $(ECO_HOLD_TARGET) $(ECO_HOLD_CELL) $(ECO_HOLD_STEP),$(ECO_OUT)/inputs.sha256)

do-eco:
	mkdir -p $(ECO_OUT)
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(RESULTS)/5_4_eco.odb ECO_LIBS="$(FAST_LIBS)" \
	  ECO_SDC=constraints/shift.sdc ECO_SPEF=$(SPEF_OUT)/5_route/fast_1p32V_m40C.spef \
	  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_STEP=$(ECO_HOLD_STEP) \
	  ECO_DRC_REPORT=$(ECO_OUT)/drc.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	  $(FLOW_ENV) $(PIN) $(PNR_CMD) flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || { tail -30 $(ECO_OUT)/eco.log; exit 1; }
	grep "^ECO" $(ECO_OUT)/eco.log
	$(call report_timing,5_4_eco,extracted,1)

# FINAL LAYOUT
# The final database, its DEF and the merged GDS, to which the seal ring along the die's edge and
# fill inside it are added. flow/fill.py draws the Activ, GatPoly and Metal1 to Metal5 fillers,
# since the kit's Activ and poly step does not end in useful time on a die of this size and its
# metal step leaves the core below the local density limit. The kit's script adds the TopMetal
# fillers. Both work only inside a seal ring. The kit's seal ring script hands its
# width to the ring's y extent and its height to x, so the die's height goes in as width. The fill
# step stops if the ring and the die differ.
FINAL = $(FLOW_OUT)/final
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYOUT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(PIN) klayout -n sg13g2 -zz
final: eco
	$(call staged,$(RESULTS)/5_4_eco.odb $(FLOW_SCRIPTS) flow/fill.py,$(PNR_VERSION) $(DIE_AREA),$(FLOW_OUT)/final.sha256)

# The flow's final steps start from the ECO's database, in place of its own copy of the routed one.
do-final:
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report elapsed
	$(ORFS) do-gds
	mkdir -p $(FINAL)
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$(FINAL)/$(DESIGN_NAME).def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(KLAYOUT_KIT) -r $(KIT_LAYOUT_SCRIPTS)/sealring.py -rd input=$(abspath $(RESULTS)/6_final.gds) \
	  -rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$(abspath $(FINAL)/sealed.gds) \
	  > $(FINAL)/sealring.log 2>&1 || { tail -20 $(FINAL)/sealring.log; exit 1; }
	$(PIN) klayout -zz -r flow/fill.py -rd input=$(FINAL)/sealed.gds -rd output=$(FINAL)/filled.gds \
	  -rd width=$(word 3,$(DIE_AREA)) -rd height=$(word 4,$(DIE_AREA)) > $(FINAL)/fill.log 2>&1 \
	  || { tail -20 $(FINAL)/fill.log; exit 1; }
	cat $(FINAL)/fill.log
	$(KLAYOUT_KIT) -r $(KIT_LAYOUT_SCRIPTS)/filler.py -rd output_file=$(abspath $(FINAL)/$(DESIGN_NAME).gds) \
	  -rd no_activ -rd no_metal $(abspath $(FINAL)/filled.gds) > $(FINAL)/filler.log 2>&1 \
	  || { tail -20 $(FINAL)/filler.log; exit 1; }
	rm $(FINAL)/sealed.gds $(FINAL)/filled.gds
	$(call report_timing,6_final,extracted,1)

# PICTURE
# runs/layout_routed.png is a copy of this picture of the final layout.
picture: final
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(FINAL)/$(DESIGN_NAME).def IMAGE_WIDTH=1800 \
	  IMAGE_FILE=$(FINAL)/layout.png QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }

# FLOORPLAN CHECK
# The plan's 52% at RTL freeze, within three points.
UTILIZATION_MIN ?= 0.49
UTILIZATION_MAX ?= 0.55
CHECK_FLOORPLAN = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_NETLIST=$(NETLIST) UTILIZATION_MIN=$(UTILIZATION_MIN) \
  UTILIZATION_MAX=$(UTILIZATION_MAX) $(PIN) openroad -exit -no_init -threads $(NUM_CORES)
check-floorplan: place
	CHECK_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) flow/check_floorplan.tcl

# A copy of the placed layout with one macro turned from MX to R0 must fail the check.
check-floorplan-selftest: place
	mkdir -p $(FLOW_OUT)/selftest
	sed '/u_list_x1.u_macro /s/ FS ;/ N ;/' $(RESULTS)/3_place.def > $(FLOW_OUT)/selftest/rotated.def
	! cmp -s $(RESULTS)/3_place.def $(FLOW_OUT)/selftest/rotated.def
	if CHECK_DEF=$(FLOW_OUT)/selftest/rotated.def $(CHECK_FLOORPLAN) flow/check_floorplan.tcl \
	  > $(FLOW_OUT)/selftest/rotated.log 2>&1; then \
	  echo "the check passed a rotated macro"; exit 1; fi
	grep "FAULT macro u_core.u_list_x1.u_macro is R0, not MX" $(FLOW_OUT)/selftest/rotated.log

# EQUIVALENCE
EQUIV_OUT = $(FLOW_OUT)/equivalence
EQUIV_CLOCKS = clk_core spi_sclk $(foreach view,x y,$(foreach layer,0 1 2 3,hit_$(view)$(layer)_clk))
IO_SLOW_LIB = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
equivalence: place
	$(call staged,$(RESULTS)/3_place.odb $(RTL_FILES) $(EQUIV_PAD_MODEL) tools/tools.mk,\
	  LANES=$(LANES) $(SLOW_LIBS) $(EQUIV_REMOVED_PORTS),$(EQUIV_OUT)/inputs.sha256)

do-equivalence:
	rm -rf $(EQUIV_OUT)/inputs && mkdir -p $(EQUIV_OUT)/inputs
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_NETLIST=$(EQUIV_OUT)/inputs/netlist.v $(PIN) $(PNR_CMD) flow/write_netlist.tcl
	$(PIN) $(call EQUIV_REFERENCE,$(EQUIV_OUT)/inputs/reference.v,$(SLOW_LIBS),$(RTL_FILES))
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/inputs/stages
	# Each stage of synthesis gets the input pad's model, so the checker can read the stages as hints.
	for stage in $(EQUIV_OUT)/inputs/stages/*.v; do cat $(EQUIV_PAD_MODEL) >> $$stage; done
	cp $(EQUIV_PAD_MODEL) $(EQUIV_OUT)/inputs/
	$(call EQUIV_TRIM_LIB,$(IO_SLOW_LIB),$(EQUIV_OUT)/inputs/io_outputs.lib)
	$(call EQUIV_JOB,$(EQUIV_OUT)/job.yaml,inputs/reference.v,inputs/netlist.v,inputs/stages,\
	  $(filter-out $(IO_SLOW_LIB),$(SLOW_LIBS)) inputs/io_outputs.lib,$(EQUIV_CLOCKS),inputs/$(notdir $(EQUIV_PAD_MODEL)))
	( $(call EQUIV_RUN,$(EQUIV_OUT)) ) > $(EQUIV_OUT)/run.log 2>&1 || { tail -20 $(EQUIV_OUT)/run.log; exit 1; }
	tail -1 $(EQUIV_OUT)/run.log

# SIGN-OFF BEFORE ROUTING
early: place design-files
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# SIGN-OFF
# Every stage to the GDS, then the sign-off command, then the project's own checks, some of which
# read the sign-off run's current and voltage tables. A failure of either fails the target, but
# both run. The kit's extra DRC rules run flat and take nearly four hours at this die size.
# A whole run records its figures in runs/signoff.csv; a release run adds --release.
SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
SIGNOFF_FLAGS ?= --record
SIGNOFF_TIMEOUT_S ?= 18000
signoff: final design-files
	@status=0; \
	$(PIN) timeout $(SIGNOFF_TIMEOUT_S) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  || status=1; \
	if $(MAKE) --no-print-directory -n own-checks > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	else \
	  echo "no own-checks target: the project's own checks did not run"; status=1; \
	fi; \
	exit $$status

# TESTS
cases:
	python3 model/generate_cases.py

bench:
	$(PIN) $(SIM_RUN)

# The committed cases must be what the model generates now.
cases-check:
	rm -rf build/cases_check
	python3 model/generate_cases.py --out build/cases_check > /dev/null
	diff -r build/cases_check tests/cases

model-check:
	python3 model/test_model.py

# Both grades, each with its own output folder
signoff-ci: design-files
	@status=0; \
	for period in $(GRADES); do \
	  $(MAKE) --no-print-directory CORE_PERIOD_NS=$$period signoff-ci-grade || status=1; \
	done; \
	exit $$status

signoff-ci-grade:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci/$(GRADE_NAME)

# Each step runs even after an earlier one failed, and the last line counts them.
CI_STEPS = model-check cases-check signoff-ci late-link-sweep late-link-sweep-selftest late-link-program \
  late-link-program-selftest mutant-proof mutant-proof-selftest synth place equivalence early check-floorplan \
  check-floorplan-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_OUT) $(SYNTH_OUT)
