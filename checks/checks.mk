# OWN CHECKS
CHECK_OUT = build/checks
CHECK_THREADS ?= 4
# The checks keep off the cores that the flow is pinned to.
CHECK_CPU_SET ?= 8-11
CHECK_PIN = taskset -c $(CHECK_CPU_SET)
OWN_CHECKS = clock-insertion trigger-latency scan-shift reset-x mbist-netlist current-density ir-rails pinout-check \
  mutant-proof spare-check revision-check

# INPUTS
# Every check reads what the flow and the sign-off run left in build/ and rebuilds nothing.
FINAL_DEF ?= build/flow/final/$(DESIGN_NAME).def
# The clock check reads sign-off's slow-corner parasitics, which give the clock more delay than
# the flow's own extraction.
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
# The sign-off run's own export (its layout/final.v) may be given instead.
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SIGNOFF_OUT ?= build/signoff/$(GRADE_NAME)
# Power, IR drop and current density are judged at the higher power of the two speed grades, the
# 150 MHz one, whichever grade the other checks run for. make power-integrity sets the two grades'
# power side by side and fails if the other grade's is the higher.
POWER_GRADE = bluff_tst_150
POWER_SIGNOFF_OUT ?= build/signoff/$(POWER_GRADE)
IR_TABLES ?= $(POWER_SIGNOFF_OUT)/ir
IR_REPORT ?= $(POWER_SIGNOFF_OUT)/report.json
# Sign-off takes the power at the slow corner, so its tables hold the rails at 1.08 V.
IR_SUPPLY_V ?= 1.08
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# Missing inputs fail
# $(1) files
define need_files
	@for file in $(1); do \
	  if [ ! -s "$$file" ]; then echo "FAIL missing input $$file"; exit 1; fi; \
	done
endef

# Runs a check whose last line must start with PASS, keeping its log and command.
# $(1) log, $(2) command
define run_check
	@mkdir -p $(dir $(1))
	@printf '%s\n' '$(2)' > $(1).cmd
	@$(2) > $(1) 2>&1; status=$$?; \
	grep -E "$(SUMMARY)" $(1) | head -40; \
	if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -q "^PASS"; then echo "$@ failed, see $(1)"; exit 1; fi
endef

# Runs a netlist bench, which passes when it exits cleanly and its last line is BENCH PASS.
# $(1) log, $(2) command
define run_bench
	@mkdir -p $(dir $(1))
	@printf '%s\n' '$(2)' > $(1).cmd
	@$(2) > $(1) 2>&1; status=$$?; \
	grep -E "$(SUMMARY)" $(1) | head -40; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(1))" != "BENCH PASS" ]; then echo "$@ failed, see $(1)"; exit 1; fi
endef

# Self-test, which must fail and name the expected fault
# $(1) log, $(2) command, $(3) pattern of the expected fault
define expect_failure
	@mkdir -p $(dir $(1))
	@printf '%s\n' '$(2)' > $(1).cmd
	@if $(2) > $(1) 2>&1 && tail -1 $(1) | grep -q "^PASS\|^BENCH PASS"; then \
	  echo "$@: the check passed a bad input, see $(1)"; exit 1; fi; \
	if ! grep -q "$(3)" $(1); then echo "$@: the check failed without '$(3)', see $(1)"; exit 1; fi; \
	grep "$(3)" $(1) | head -5; echo "$@: the bad input failed as expected"
endef

SUMMARY = ^(PASS|FAIL|FAULT|BENCH|ERROR|collar|trigger|insertion|skew|tree|derated|clock pins|parasitics|chain|VDD|VSS|net |rail|sources|STATUS|MBIST|ID read|REVISION read|outputs watched|shifted)|OVER

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-selftest:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check-selftest"; $(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "self-tests passed"

# CLOCK INSERTION
# Insertion and skew of clk_core in every mode of MODES, each with its own constraints
# CLOCK_SDC_DIR/<mode>.sdc, which read CORE_PERIOD_NS, against the same limits. The check passes
# only if every mode passes. The cell Liberty is the flow platform's, which sign-off reads.
CLOCK_INSERTION_MAX ?= 3.5
CLOCK_SKEW_MAX ?= 0.6
CLOCK_SDC_DIR ?= constraints
CLOCK_PLACED_DEF ?= $(RESULTS)/3_place.def
CLOCK_STA = CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_LIBS="$(SLOW_TIMING_LIBS)" CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) \
  CLOCK_MODES="$(MODES)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
  CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
  CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
  $(CHECK_PIN) openroad -exit -no_init -threads $(CHECK_THREADS)

# The console shows each mode's figures.
clock-insertion: SUMMARY := ^(mode |core period)|$(SUMMARY)
clock-insertion:
	$(call need_files,$(FINAL_DEF) $(CLOCK_SPEF))
	$(call run_check,$(CHECK_OUT)/clock_insertion/run.log,\
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_STA) checks/clock_insertion.tcl)

# The placed layout has no clock tree, and the final one held to 0.4 ns must fail on skew alone. In
# a copy of the final layout one trunk buffer becomes an AND gate, which the tree walk must refuse.
# In a copy of the constraints one hit clock mux selects its pad clock in shift mode alone, which
# the walk must refuse in that mode while it judges the other modes.
# A copy of the parasitics without the net of one trunk buffer must be refused as not matching.
CLOCK_SELFTEST = $(CHECK_OUT)/clock_insertion/selftest
CLOCK_UNTRACED = $(CLOCK_SELFTEST)/untraced.def
CLOCK_MISSELECTED = $(CLOCK_SELFTEST)/misselected
CLOCK_UNANNOTATED = $(CLOCK_SELFTEST)/unannotated.spef
clock-insertion-selftest:
	$(call need_files,$(CLOCK_PLACED_DEF))
	$(call expect_failure,$(CHECK_OUT)/clock_insertion/selftest.log,\
	  CLOCK_DEF=$(CLOCK_PLACED_DEF) CLOCK_SPEF= $(CLOCK_STA) checks/clock_insertion.tcl,^FAULT)
	$(call need_files,$(FINAL_DEF) $(CLOCK_SPEF))
	$(call expect_failure,$(CHECK_OUT)/clock_insertion/selftest_skew.log,\
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(subst CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX),CLOCK_SKEW_MAX=0.4,$(CLOCK_STA)) checks/clock_insertion.tcl,^FAULT skew)
	@mkdir -p $(dir $(CLOCK_UNTRACED))
	awk '$$1 == "-" && $$2 == "clock_trunk_1" { sub(/sg13g2_buf_[0-9]+/, "sg13g2_and2_1") } { print }' \
	  $(FINAL_DEF) > $(CLOCK_UNTRACED)
	! cmp -s $(FINAL_DEF) $(CLOCK_UNTRACED)
	$(call expect_failure,$(CHECK_OUT)/clock_insertion/selftest_untraced.log,\
	  CLOCK_DEF=$(CLOCK_UNTRACED) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_STA) checks/clock_insertion.tcl,^FAULT unknown cell kind)
	@rm -f $(CLOCK_UNTRACED)
	@rm -rf $(CLOCK_MISSELECTED) && mkdir -p $(CLOCK_MISSELECTED)
	cp $(CLOCK_SDC_DIR)/*.sdc $(CLOCK_MISSELECTED)/
	echo 'set_case_analysis 0 [get_pins u_core.u_clocks.g_link?3?.u_hit_mux.u_cell/S]' >> $(CLOCK_MISSELECTED)/shift.sdc
	$(call expect_failure,$(CHECK_OUT)/clock_insertion/selftest_misselected.log,\
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(subst CLOCK_SDC_DIR=$(CLOCK_SDC_DIR),CLOCK_SDC_DIR=$(CLOCK_MISSELECTED),$(CLOCK_STA)) \
	  checks/clock_insertion.tcl,^FAULT the clock mux .*g_link.*3.*u_hit_mux.u_cell selects A0.* in mode shift$$)
	@log=$(CHECK_OUT)/clock_insertion/selftest_misselected.log; \
	  grep '^mode shift: not judged; FAIL$$' $$log || { echo "$@: shift was judged, see $$log"; exit 1; }; \
	  for mode in $(filter-out shift,$(MODES)); do \
	    grep -q "^mode $$mode: insertion " $$log || { echo "$@: mode $$mode was not judged, see $$log"; exit 1; }; \
	  done; echo "$@: the other modes were judged"
	@rm -rf $(CLOCK_MISSELECTED)
	awk '$$2 == "clock_trunk_3_net" && !id { id = $$1 } $$1 == "*D_NET" { skip = ($$2 == id) } !skip { print } \
	  $$1 == "*END" { skip = 0 }' $(CLOCK_SPEF) > $(CLOCK_UNANNOTATED)
	! cmp -s $(CLOCK_SPEF) $(CLOCK_UNANNOTATED)
	$(call expect_failure,$(CHECK_OUT)/clock_insertion/selftest_unannotated.log,\
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_UNANNOTATED) $(CLOCK_STA) checks/clock_insertion.tcl,^FAULT the parasitics .* do not match the layout: 1 clk_core tree nets)
	@rm -f $(CLOCK_UNANNOTATED)

# TRIGGER LATENCY
# TRIGGER_EDGES is the count of clk_core edges from the last vote's load into V0 to the load of
# trig_req_q in the worst trig_clk phase. It is read from the comment above the RTL assertions that
# hold that count, and the check fails without it. The limit is six core cycles of the grade.
TRIGGER_EDGES ?= $(shell sed -n 's|^ *// trig_req_q loads within \([0-9][0-9]*\) core edges.*|\1|p' rtl/coincidence.sv)
TRIGGER_LIMIT ?= $(shell python3 -c 'print(round(6 * $(CORE_PERIOD_NS), 2))')
TRIGGER_SPARE ?= 1.0
TRIGGER_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
TRIGGER_STA = TRIGGER_LEFS="$(LAYOUT_LEFS)" TRIGGER_LIBS="$(SLOW_LIBS)" TRIGGER_SDC=constraints/func.sdc \
  TRIGGER_VOTE_RTL=rtl/vote_rmw.sv TRIGGER_CORE_RTL=rtl/bluff_tst_core.sv \
  TRIGGER_LIMIT=$(TRIGGER_LIMIT) TRIGGER_SPARE=$(TRIGGER_SPARE) \
  $(CHECK_PIN) openroad -exit -no_init -threads $(CHECK_THREADS)

trigger-latency:
	$(call need_files,$(FINAL_DEF) $(TRIGGER_SPEF))
	$(call run_check,$(CHECK_OUT)/trigger_latency/run.log,\
	  TRIGGER_DEF=$(FINAL_DEF) TRIGGER_SPEF=$(TRIGGER_SPEF) TRIGGER_EDGES=$(TRIGGER_EDGES) $(TRIGGER_STA) \
	  checks/trigger_latency.tcl)

# One core edge more must fail on the latency, and the placed layout, which has no routed wire
# and is given no parasitics, must fail before any figure.
trigger-latency-selftest:
	$(call need_files,$(FINAL_DEF) $(TRIGGER_SPEF) $(RESULTS)/3_place.def)
	$(call expect_failure,$(CHECK_OUT)/trigger_latency/selftest_edges.log,\
	  TRIGGER_DEF=$(FINAL_DEF) TRIGGER_SPEF=$(TRIGGER_SPEF) TRIGGER_EDGES=$(shell expr $(TRIGGER_EDGES) + 1) \
	  $(TRIGGER_STA) checks/trigger_latency.tcl,^FAULT latency)
	$(call expect_failure,$(CHECK_OUT)/trigger_latency/selftest_placed.log,\
	  TRIGGER_DEF=$(RESULTS)/3_place.def TRIGGER_SPEF= TRIGGER_EDGES=$(TRIGGER_EDGES) $(TRIGGER_STA) \
	  checks/trigger_latency.tcl,^FAIL the layout has no routed wire)

# NETLIST SIMULATION
# The kit's Liberty gives the clock gate no function, so it comes from the project's model.
# Kit paths are set here, because the Makefile sets its own after this file is read.
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS = $(CHECK_OUT)/models/cells.v
NETLIST_FILES = $(CHECK_OUT)/models/netlist.f
SRAM_MODELS = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(sram).v)
NETLIST_MODELS = $(CELL_MODELS) tb/models/sg13g2_slgcp_1.v $(sort $(wildcard tb/models/sg13g2_IOPad*.v)) \
  tb/netlist_bondpad.sv $(SRAM_MODELS)

$(CELL_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(NETLIST_FILES): $(CELL_MODELS) checks/checks.mk
	printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) > $@

# SIM_NETLIST from the tool layer
define need_simulator
	@if [ -z '$(value SIM_NETLIST)' ]; then echo "FAIL SIM_NETLIST is not defined in tools/tools.mk"; exit 1; fi
endef

# SCAN SHIFT
SCAN_OUT = $(CHECK_OUT)/scan_shift
SCAN_BENCH = tb/netlist_scan_tb.sv
SCAN_TRACE = python3 checks/scan_chains.py --top $(DESIGN_NAME) --models $(NETLIST_MODELS)

scan-shift: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	$(call run_check,$(SCAN_OUT)/chains.log,\
	  $(SCAN_TRACE) --netlist $(FINAL_NETLIST) --plusargs $(SCAN_OUT)/chains.args)
	$(call run_bench,$(SCAN_OUT)/run.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(FINAL_NETLIST) $(SCAN_BENCH),netlist_scan_tb,$$(cat $(SCAN_OUT)/chains.args)))

# One flop in the middle of chain 3 has its scan enable tied low, so it breaks the chain
# although every scan connection is still in place.
scan-shift-selftest: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	@mkdir -p $(SCAN_OUT)/selftest
	$(SCAN_TRACE) --netlist $(FINAL_NETLIST) --plusargs $(SCAN_OUT)/selftest/chains.args \
	  --broken $(SCAN_OUT)/selftest/broken.v --broken-chain 3 > $(SCAN_OUT)/selftest/chains.log 2>&1 || true
	grep "tied low" $(SCAN_OUT)/selftest/chains.log
	$(call expect_failure,$(SCAN_OUT)/selftest/run.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(SCAN_OUT)/selftest/broken.v $(SCAN_BENCH),netlist_scan_tb,$$(cat $(SCAN_OUT)/selftest/chains.args)),\
	  chain 3: cycle)

# RESET FROM X
RESET_OUT = $(CHECK_OUT)/reset_x
RESET_BENCH = tb/netlist_spi.sv tb/netlist_reset_tb.sv

reset-x: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	$(call run_bench,$(RESET_OUT)/run.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(FINAL_NETLIST) $(RESET_BENCH),netlist_reset_tb,))

# The core divider loses its reset in a copy of the netlist. Nothing else sets it, so trig_clk,
# whose pad register follows it, stays unknown. (The trigger request register, the bad input of
# release 1.1, now loads on every enabled core edge while rst_n is low, so it is known by the
# release even without its reset.)
reset-x-selftest: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	@mkdir -p $(RESET_OUT)/selftest
	sed '/u_coinc\.half_q\$$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(FINAL_NETLIST) > $(RESET_OUT)/selftest/unreset.v
	! cmp -s $(FINAL_NETLIST) $(RESET_OUT)/selftest/unreset.v
	$(call expect_failure,$(RESET_OUT)/selftest/run.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(RESET_OUT)/selftest/unreset.v $(RESET_BENCH),netlist_reset_tb,),\
	  trig_clk x)

# MBIST
# All ten macros pass, and a macro whose read port is held at zero is flagged alone.
MBIST_OUT = $(CHECK_OUT)/mbist_netlist
MBIST_BENCH = tb/netlist_spi.sv tb/netlist_mbist_tb.sv
MBIST_FAULTY ?= 8
MBIST_FAULTY_FLAG := $(shell printf '%x' $$((1 << $(MBIST_FAULTY))))

mbist-netlist: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	$(call run_bench,$(MBIST_OUT)/clean.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(FINAL_NETLIST) $(MBIST_BENCH),netlist_mbist_tb,))
	$(call run_bench,$(MBIST_OUT)/faulty.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(FINAL_NETLIST) $(MBIST_BENCH),netlist_mbist_tb,\
	  +faulty_macro=$(MBIST_FAULTY) +expect_fail=$(MBIST_FAULTY_FLAG)))

# A faulty macro must not pass a run that expects no fail.
mbist-netlist-selftest: $(NETLIST_FILES)
	$(call need_files,$(FINAL_NETLIST))
	$(need_simulator)
	$(call expect_failure,$(MBIST_OUT)/selftest.log,\
	  $(CHECK_PIN) $(call SIM_NETLIST,$(NETLIST_FILES),$(FINAL_NETLIST) $(MBIST_BENCH),netlist_mbist_tb,+faulty_macro=3),\
	  MBIST_FAIL read as 0008)

# CURRENT DENSITY
# The grid is held to four fifths of the 40 % bar of the specification (Power grid), and the pad
# paths and the pad ring to the bar itself. The pad ring's cells are read from the kit's layout,
# and the bond pad from the flow platform's, which the layout's GDS merge also takes.
DENSITY_OUT = $(CHECK_OUT)/current_density
DENSITY_SHARE ?= 0.40
DENSITY_GRID_SHARE ?= 0.32
DENSITY_GDS = $(CHECK_KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
DENSITY_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
DENSITY_INPUTS = $(FINAL_DEF) $(IR_TABLES)/VDD.current.csv $(IR_TABLES)/VSS.current.csv $(DENSITY_GDS) $(DENSITY_LAYER_MAP)
DENSITY_CHECK = $(CHECK_PIN) $(PYTHON_EXE) checks/current_density.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
  --gds $(DENSITY_GDS) --layer-map $(DENSITY_LAYER_MAP) --nets VDD VSS --scale 1.25 \
  --share $(DENSITY_SHARE) --grid-share $(DENSITY_GRID_SHARE)

# The pad cells are read with the klayout module, which only $(PYTHON_EXE) has.
define need_klayout
	@if [ -z "$(PYTHON_EXE)" ]; then echo "FAIL PYTHON_EXE is not set, so the pad cells' layout cannot be read"; exit 1; fi
endef

current-density:
	$(need_klayout)
	$(call need_files,$(DENSITY_INPUTS))
	$(call run_check,$(DENSITY_OUT)/run.log,$(DENSITY_CHECK) --tables $(IR_TABLES))

# One TopMetal2 segment carries 100,000 times its current in a copy of the tables, and the core
# supply pads' Via3 groups are judged with 4 cuts each.
current-density-selftest:
	$(need_klayout)
	$(call need_files,$(DENSITY_INPUTS))
	@mkdir -p $(DENSITY_OUT)/selftest
	cp $(IR_TABLES)/VSS.current.csv $(DENSITY_OUT)/selftest/
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = $$7 * 100000; done = 1 } \
	  { print }' $(IR_TABLES)/VDD.current.csv > $(DENSITY_OUT)/selftest/VDD.current.csv
	$(call expect_failure,$(DENSITY_OUT)/selftest/run.log,$(DENSITY_CHECK) --tables $(DENSITY_OUT)/selftest,TopMetal2.*OVER)
	$(call expect_failure,$(DENSITY_OUT)/selftest/pad_cuts.log,\
	  $(DENSITY_CHECK) --tables $(IR_TABLES) --fewer-cuts sg13g2_IOPadVss Via3 4,OVER VSS pad .* Via3 of sg13g2_IOPadVss)

# IR DROP
IR_OUT = $(CHECK_OUT)/ir_rails
IR_CHECK = python3 checks/ir_rails.py --power VDD --ground VSS --supply $(IR_SUPPLY_V) --nominal $(IR_SUPPLY_V) \
  --limit-pct 2 --scale 1.25

ir-rails:
	$(call need_files,$(IR_REPORT) $(IR_TABLES)/VDD.voltage.csv $(IR_TABLES)/VSS.voltage.csv)
	$(call run_check,$(IR_OUT)/run.log,$(IR_CHECK) --tables $(IR_TABLES) --report $(IR_REPORT))

# One VSS pin sits 30 mV above ground in a copy of the tables.
ir-rails-selftest:
	$(call need_files,$(IR_REPORT) $(IR_TABLES)/VDD.voltage.csv $(IR_TABLES)/VSS.voltage.csv)
	@mkdir -p $(IR_OUT)/selftest
	cp $(IR_TABLES)/VDD.voltage.csv $(IR_OUT)/selftest/
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$6 = $$6 + 0.030 } { print }' $(IR_TABLES)/VSS.voltage.csv \
	  > $(IR_OUT)/selftest/VSS.voltage.csv
	$(call expect_failure,$(IR_OUT)/selftest/run.log,\
	  $(IR_CHECK) --tables $(IR_OUT)/selftest --report $(IR_REPORT),^VSS.*OVER)

# MUTANT PROOF
# Sign-off's prover decides the collar mutant with active never reset (mutant 10) in some runs only,
# so this proof stands in for it. It proves the collar alone, which covers every instance and context.
MUTANT_OUT = $(CHECK_OUT)/mutant_proof
MUTANT_CHECK = python3 checks/mutant_proof.py --rtl rtl/mbist_collar.sv --width 16

mutant-proof:
	$(call run_check,$(MUTANT_OUT)/run.log,$(MUTANT_CHECK) --variant active_never_reset --out $(MUTANT_OUT)/proof)

# A clear that ignores active differs at once, and with check_ready never reset as well the
# collar differs only after a pulse of rst_n between clock edges.
mutant-proof-selftest:
	$(call expect_failure,$(MUTANT_OUT)/selftest_clear.log,\
	  $(MUTANT_CHECK) --variant fail_ignores_active --out $(MUTANT_OUT)/selftest_clear,^FAIL not equivalent)
	$(call expect_failure,$(MUTANT_OUT)/selftest_ready.log,\
	  $(MUTANT_CHECK) --variant active_and_ready_never_reset --out $(MUTANT_OUT)/selftest_ready,^FAIL not equivalent)

# SPARE CELLS
# Read from the final database in the router, since placement status and dont_touch are kept there
# and not in the DEF. Groups by cell type, tied inputs and open outputs, fixed and dont_touch, off
# the scan chains and clock trees, a group within SPARE_REACH um of every cell, and every clock
# leaf at CLOCK_LEAF_LOADS pins or fewer, one below the kit's fanout limit.
SPARE_OUT = $(CHECK_OUT)/spare_cells
SPARE_DB ?= $(RESULTS)/6_final.odb
SPARE_REACH ?= 150
CLOCK_LEAF_LOADS ?= 7
SPARE_SCAN_REPORT = $(ORFS_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/scan_chains.txt
SPARE_ROUTER = $(CHECK_PIN) $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
SPARE_CHECK = SPARE_LIBS="$(SLOW_TIMING_LIBS)" SPARE_SDC=constraints/func.sdc SPARE_SCAN_REPORT=$(SPARE_SCAN_REPORT) \
  SPARE_REACH=$(SPARE_REACH) CLOCK_LEAF_LOADS=$(CLOCK_LEAF_LOADS) CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
  $(SPARE_ROUTER) checks/spare_cells.tcl

.PHONY: spare-check spare-check-selftest revision-check revision-check-placed revision-check-selftest

spare-check: SUMMARY := ^(expected|spare cells|  sg13g2|scan chains|reach|clock lea|cells without|utilization|leakage)|$(SUMMARY)
spare-check:
	$(call need_files,$(SPARE_DB) $(SPARE_SCAN_REPORT))
	@mkdir -p $(SPARE_OUT)/run
	$(call run_check,$(SPARE_OUT)/run.log,SPARE_DB=$(SPARE_DB) SPARE_OUT=$(SPARE_OUT)/run $(SPARE_CHECK))

# A copy of the final database without one group must fail.
SPARE_REMOVED_GROUP ?= 37
spare-check-selftest:
	$(call need_files,$(SPARE_DB) $(SPARE_SCAN_REPORT))
	@mkdir -p $(SPARE_OUT)/selftest
	SPARE_DB=$(SPARE_DB) SPARE_REMOVED_GROUP=$(SPARE_REMOVED_GROUP) SPARE_COPY=$(SPARE_OUT)/selftest/removed.odb \
	  $(SPARE_ROUTER) checks/spare_remove.tcl > $(SPARE_OUT)/selftest/remove.log 2>&1 || { tail -20 $(SPARE_OUT)/selftest/remove.log; exit 1; }
	$(call expect_failure,$(SPARE_OUT)/selftest.log,\
	  SPARE_DB=$(SPARE_OUT)/selftest/removed.odb SPARE_OUT=$(SPARE_OUT)/selftest $(SPARE_CHECK),^FAULT group $(SPARE_REMOVED_GROUP) is missing)
	@rm -f $(SPARE_OUT)/selftest/removed.odb

# REVISION BLOCK
# Each bit's tie pair must be kept, fixed and abutted in one row, and the tie that drives the bit's
# net into the register file's read data must give the value that the RTL states. On a floorplan
# database only what the keeping hook decides is judged.
REVISION_OUT = $(CHECK_OUT)/revision_block
REVISION_DB ?= $(RESULTS)/6_final.odb
REVISION_VALUE ?= $(shell sed -n "s/^ *parameter logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\).*/0x\1/p" rtl/kit_cells.sv)
REVISION_CHECK = REVISION_PREFIX=$(REVISION_PREFIX) REVISION_BITS=$(REVISION_BITS) REVISION_VALUE=$(REVISION_VALUE) \
  REVISION_READ='u_core.u_regs.read_data*' REVISION_DEPTH=12 $(SPARE_ROUTER) checks/revision_block.tcl

revision-check: SUMMARY := ^(bit|abutted)|$(SUMMARY)
revision-check:
	$(call need_files,$(REVISION_DB))
	$(call run_check,$(REVISION_OUT)/run.log,REVISION_DB=$(REVISION_DB) REVISION_STAGE=placed $(REVISION_CHECK))

# CI runs it on the placed database.
revision-check-placed: SUMMARY := ^(bit|abutted)|$(SUMMARY)
revision-check-placed:
	$(call need_files,$(RESULTS)/3_place.odb)
	$(call run_check,$(REVISION_OUT)/placed.log,REVISION_DB=$(RESULTS)/3_place.odb REVISION_STAGE=placed $(REVISION_CHECK))

# A floorplan run whose keeping hook leaves the revision cells out must fail, and the build's own
# floorplan must pass the same judgement.
REVISION_SELFTEST = $(REVISION_OUT)/selftest
REVISION_SELFTEST_RESULTS = $(REVISION_SELFTEST)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
revision-check-selftest:
	$(call need_files,$(NETLIST) $(RESULTS)/2_floorplan.odb)
	rm -rf $(REVISION_SELFTEST) && mkdir -p $(REVISION_SELFTEST_RESULTS)
	cp $(NETLIST) $(REVISION_SELFTEST_RESULTS)/1_2_yosys.v
	echo "source $(CONSTRAINTS_SDC)" > $(REVISION_SELFTEST_RESULTS)/1_2_yosys.sdc
	$(call orfs_in,$(REVISION_SELFTEST)/orfs) do-1_synth do-floorplan \
	  DONT_TOUCH_INSTANCES="$(filter-out $(REVISION_PREFIX)_%,$(DONT_TOUCH_INSTANCES))" > $(REVISION_SELFTEST)/floorplan.log 2>&1 \
	  || { tail -20 $(REVISION_SELFTEST)/floorplan.log; exit 1; }
	$(call run_check,$(REVISION_SELFTEST)/kept.log,\
	  REVISION_DB=$(RESULTS)/2_floorplan.odb REVISION_STAGE=floorplan $(REVISION_CHECK))
	$(call expect_failure,$(REVISION_SELFTEST)/dropped.log,\
	  REVISION_DB=$(REVISION_SELFTEST_RESULTS)/2_floorplan.odb REVISION_STAGE=floorplan $(REVISION_CHECK),^FAULT bit)
