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
-include checks/pipeline.mk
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
ORFS = $(call orfs_in,$(ORFS_HOME))
# $(1) the flow's work folder
orfs_in = $(FLOW_ENV) $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(1) FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) CORE_PERIOD_NS=$(FLOW_PERIOD_NS)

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

.PHONY: gds-repeat gds-repeat-selftest gds-time-selftest gds-xor gds-xor-selftest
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
SYNTH_KEEP_FILTER = ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_dlygate4sd3_1 || ref_name == sg13g2_mux2_1 || \
  ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo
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
GDS_SCRIPTS = flow/fill.py flow/gds_time.py
final: eco
	$(call staged,$(RESULTS)/5_4_eco.odb $(FLOW_SCRIPTS) $(GDS_SCRIPTS),$(PNR_VERSION) $(DIE_AREA),$(FLOW_OUT)/final.sha256)

# The flow's final steps start from the ECO's database, in place of its own copy of the routed one.
do-final:
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report elapsed
	mkdir -p $(FINAL)
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$(FINAL)/$(DESIGN_NAME).def $(PIN) $(PNR_CMD) flow/write_def.tcl
	$(call write_gds,$(ORFS_HOME),$(FINAL),$(GDS_TIME))
	$(call report_timing,6_final,extracted,1)

# REPRODUCIBLE GDS
# A GDS carries the time it was written, in its library header and at the head of every cell.
# flow/gds_time.py writes every GDS of the flow again (merged, sealed, filled, final) with all of
# those fields zero, so that two builds of one final database give one md5, and a verdict on one
# file holds for every rebuild. $(1) the flow's work folder, whose results hold 6_final.def,
# $(2) the folder of the final GDS, $(3) the command that rewrites a GDS in place.
GDS_TIME = python3 flow/gds_time.py
define write_gds
	mkdir -p $(1)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(call orfs_in,$(1)) do-gds
	$(3) $(1)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_1_merged.gds
	$(3) $(1)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.gds
	mkdir -p $(2)
	$(KLAYOUT_KIT) -r $(KIT_LAYOUT_SCRIPTS)/sealring.py \
	  -rd input=$(abspath $(1)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.gds) \
	  -rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$(abspath $(2)/sealed.gds) \
	  > $(2)/sealring.log 2>&1 || { tail -20 $(2)/sealring.log; exit 1; }
	$(3) $(2)/sealed.gds
	$(PIN) klayout -zz -r flow/fill.py -rd input=$(2)/sealed.gds -rd output=$(2)/filled.gds \
	  -rd width=$(word 3,$(DIE_AREA)) -rd height=$(word 4,$(DIE_AREA)) > $(2)/fill.log 2>&1 \
	  || { tail -20 $(2)/fill.log; exit 1; }
	cat $(2)/fill.log
	$(3) $(2)/filled.gds
	$(KLAYOUT_KIT) -r $(KIT_LAYOUT_SCRIPTS)/filler.py -rd output_file=$(abspath $(2)/$(DESIGN_NAME).gds) \
	  -rd no_activ -rd no_metal $(abspath $(2)/filled.gds) > $(2)/filler.log 2>&1 \
	  || { tail -20 $(2)/filler.log; exit 1; }
	$(3) $(2)/$(DESIGN_NAME).gds
	rm $(2)/sealed.gds $(2)/filled.gds
	md5sum $(1)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.gds $(2)/$(DESIGN_NAME).gds
endef

# The GDS steps run again from the final database's DEF into a folder of their own, and both the
# merged and the final GDS must equal the build's byte for byte. The self-test writes two GDS
# without the rewrite, one after the other, and the same comparison must find them different.
GDS_REPEAT = $(FLOW_OUT)/gds_repeat
GDS_REPEAT_BASE = $(GDS_REPEAT)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
gds-repeat: final
	rm -rf $(GDS_REPEAT) && mkdir -p $(GDS_REPEAT_BASE)
	cp $(RESULTS)/6_final.def $(GDS_REPEAT_BASE)/
	$(call write_gds,$(GDS_REPEAT)/orfs,$(GDS_REPEAT)/final,$(GDS_TIME))
	$(GDS_TIME) --check $(FINAL)/$(DESIGN_NAME).gds
	cmp $(RESULTS)/6_final.gds $(GDS_REPEAT_BASE)/6_final.gds
	cmp $(FINAL)/$(DESIGN_NAME).gds $(GDS_REPEAT)/final/$(DESIGN_NAME).gds
	@echo "gds-repeat: the merged and the final GDS are the same in both builds"

gds-repeat-selftest: final
	rm -rf $(GDS_REPEAT)_bad && mkdir -p $(GDS_REPEAT)_bad/1/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base \
	  $(GDS_REPEAT)_bad/2/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
	for build in 1 2; do cp $(RESULTS)/6_final.def $(GDS_REPEAT)_bad/$$build/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/; done
	$(call write_gds,$(GDS_REPEAT)_bad/1/orfs,$(GDS_REPEAT)_bad/1/final,true)
	sleep 2
	$(call write_gds,$(GDS_REPEAT)_bad/2/orfs,$(GDS_REPEAT)_bad/2/final,true)
	@if cmp -s $(GDS_REPEAT)_bad/1/final/$(DESIGN_NAME).gds $(GDS_REPEAT)_bad/2/final/$(DESIGN_NAME).gds; then \
	  echo "gds-repeat-selftest: two builds without the rewrite gave one file, so the test shows nothing"; exit 1; fi
	@if $(GDS_TIME) --check $(GDS_REPEAT)_bad/1/final/$(DESIGN_NAME).gds; then \
	  echo "gds-repeat-selftest: the time check passed a GDS with write times"; exit 1; fi
	@echo "gds-repeat-selftest: two builds without the rewrite differ, and the time check fails on them, as expected"

# The rewrite's own test, small enough for CI: a two-cell GDS written with its times must fail the
# time check, pass it once rewritten, and two writes a second apart must give one file once both
# are rewritten.
GDS_TIME_TEST = build/checks/gds_time
GDS_TIME_WRITE = python3 -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell("top"); \
  leaf = layout.create_cell("leaf"); leaf.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 200)); \
  top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(500, 0)))); layout.write(sys.argv[1])'
gds-time-selftest:
	rm -rf $(GDS_TIME_TEST) && mkdir -p $(GDS_TIME_TEST)
	$(GDS_TIME_WRITE) $(GDS_TIME_TEST)/first.gds
	sleep 1.1
	$(GDS_TIME_WRITE) $(GDS_TIME_TEST)/second.gds
	@if cmp -s $(GDS_TIME_TEST)/first.gds $(GDS_TIME_TEST)/second.gds; then \
	  echo "gds-time-selftest: two writes with their times gave one file, so the test shows nothing"; exit 1; fi
	@if $(GDS_TIME) --check $(GDS_TIME_TEST)/first.gds; then \
	  echo "gds-time-selftest: the time check passed a GDS with write times"; exit 1; fi
	$(GDS_TIME) $(GDS_TIME_TEST)/first.gds
	$(GDS_TIME) $(GDS_TIME_TEST)/second.gds $(GDS_TIME_TEST)/second_zero.gds
	$(GDS_TIME) --check $(GDS_TIME_TEST)/first.gds
	cmp $(GDS_TIME_TEST)/first.gds $(GDS_TIME_TEST)/second_zero.gds
	@if printf 'junk' >> $(GDS_TIME_TEST)/second.gds && $(GDS_TIME) --check $(GDS_TIME_TEST)/second.gds; then \
	  echo "gds-time-selftest: the time check read past the end of a GDS"; exit 1; fi
	@echo "gds-time-selftest: the check fails on write times and on bytes after the end, and the rewrite makes two writes one file"

# The geometry of two GDS files compared on every layer, fill and seal ring included
# (checks/gds_xor.py). GDS_XOR_REF names the other file; the self-test moves one shape of the
# final GDS and must see the comparison fail.
GDS_XOR_REF ?=
GDS_XOR_OUT = build/checks/gds_xor
gds-xor: final
	@test -n "$(GDS_XOR_REF)" || { echo "gds-xor: set GDS_XOR_REF to the GDS to compare with"; exit 1; }
	mkdir -p $(GDS_XOR_OUT)
	$(PIN) python3 checks/gds_xor.py --threads $(NUM_CORES) $(FINAL)/$(DESIGN_NAME).gds $(GDS_XOR_REF) \
	  > $(GDS_XOR_OUT)/xor.log 2>&1; status=$$?; cat $(GDS_XOR_OUT)/xor.log; exit $$status

gds-xor-selftest: final
	mkdir -p $(GDS_XOR_OUT)
	$(PIN) python3 checks/gds_xor.py --move-one $(FINAL)/$(DESIGN_NAME).gds $(GDS_XOR_OUT)/moved.gds
	@if $(PIN) python3 checks/gds_xor.py --threads $(NUM_CORES) $(FINAL)/$(DESIGN_NAME).gds \
	  $(GDS_XOR_OUT)/moved.gds > $(GDS_XOR_OUT)/selftest.log 2>&1; then \
	  cat $(GDS_XOR_OUT)/selftest.log; echo "gds-xor-selftest: the copy with a moved shape passed"; exit 1; fi
	cat $(GDS_XOR_OUT)/selftest.log
	@echo "gds-xor-selftest: the copy with a moved shape fails, as expected"
	rm $(GDS_XOR_OUT)/moved.gds

# PICTURE
# runs/layout_routed.png is a copy of this picture of the final layout.
picture: final
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(FINAL)/$(DESIGN_NAME).def IMAGE_WIDTH=1800 \
	  IMAGE_FILE=$(FINAL)/layout.png QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }

# FLOORPLAN CHECK
# The plan's 52% holds at the RTL freeze, which fixed the outline. Later changes keep the outline and
# may fill it further, up to 70%, below which this core has routed (specification, Outline).
UTILIZATION_MIN ?= 0.49
UTILIZATION_MAX ?= 0.70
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
CI_STEPS = gds-time-selftest model-check cases-check signoff-ci builder-pipeline builder-pipeline-selftest late-link-sweep \
  late-link-sweep-selftest late-link-program \
  late-link-program-selftest mutant-proof mutant-proof-selftest synth place revision-check-placed \
  revision-check-selftest equivalence early check-floorplan check-floorplan-selftest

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
