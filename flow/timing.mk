# TIMING BY GRADE, MODE AND CORNER
# The one layout is timed at the core period of each speed grade, each in its own folder.
TIMING_OUT = build/timing
TIMING_PERIODS = $(GRADES)
TIMING_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_MODES = func mbist shift capture
# Taken as the flow's cores when this file is read, since the sessions set CPU_SET themselves.
ifndef TIMING_CPU_SET
TIMING_CPU_SET := $(CPU_SET)
endif
TIMING_THREADS ?= 2
TIMING_JOBS ?= 2
TIMING_SPEF_DIR ?= build/flow/parasitics/6_final
# The path is spelled out because prerequisites are expanded before the Makefile sets RESULTS.
TIMING_ODB ?= build/flow/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.odb
TIMING_SUMMARY = python3 flow/timing_summary.py

# Cells from the flow platform, as sign-off reads them, and pads and SRAMs from the kit. The
# SRAMs' only fast view is at -55 C.
# $(1) cells, $(2) pads, $(3) SRAMs
TIMING_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
timing_libs = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(TIMING_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(SRAMS),$(TIMING_KIT)/sg13g2_sram/lib/$(sram)_$(3).lib)
TIMING_LIBS_slow_1p08V_125C = $(call timing_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
TIMING_LIBS_typ_1p20V_25C = $(call timing_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
TIMING_LIBS_fast_1p32V_m40C = $(call timing_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

TIMING_REPORTS = $(foreach period,$(TIMING_PERIODS),$(foreach mode,$(TIMING_MODES),\
  $(foreach corner,$(TIMING_CORNERS),$(TIMING_OUT)/$(period)/$(mode)/$(corner).rpt)))
TIMING_SUMMARY_ARGS = --periods $(TIMING_PERIODS)

.PHONY: timing-reports timing-sessions timing-reports-selftest timing-record

# The final stage extracts its database as sign-off does.
timing-reports: final
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMING_JOBS) timing-sessions
	$(TIMING_SUMMARY) --reports $(TIMING_OUT) $(TIMING_SUMMARY_ARGS) --summary $(TIMING_OUT)/summary.txt
	@cat $(TIMING_OUT)/summary.txt

timing-sessions: $(TIMING_REPORTS)

# One session: $(1) mode, $(2) corner, $(3) SPEF, $(4) report, $(5) core period
timing_command = CORE_PERIOD_NS=$(5) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_REPORT=$(4) TIMING_ODB=$(TIMING_ODB) \
  TIMING_SDC=constraints/$(1).sdc TIMING_SPEF=$(3) TIMING_LIBS="$(TIMING_LIBS_$(2))" \
  $(PIN) $(PNR_CMD) flow/reports/timing_modes.tcl > $(basename $(4)).log 2>&1

# A session that fails leaves no report behind.
# $(1) mode, $(2) corner, $(3) core period
define timing_session
$(TIMING_OUT)/$(3)/$(1)/$(2).rpt: $(TIMING_ODB) $(TIMING_SPEF_DIR)/$(2).spef constraints/$(1).sdc constraints/bluff_tst.sdc \
  flow/reports/timing_modes.tcl
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@echo "timing $(3) $(1) $(2)"
	@$$(call timing_command,$(1),$(2),$(TIMING_SPEF_DIR)/$(2).spef,$$@,$(3)) || { tail -20 $(TIMING_OUT)/$(3)/$(1)/$(2).log; rm -f $$@; exit 1; }
endef
$(foreach period,$(TIMING_PERIODS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_session,$(mode),$(corner),$(period))))))

# Sessions take their own cores and thread count.
$(TIMING_REPORTS): CPU_SET = $(TIMING_CPU_SET)
$(TIMING_REPORTS): NUM_CORES = $(TIMING_THREADS)

# Five copies of the reports must fail the summary: one with a number spoiled, one with a report
# taken away, one whose functional slow-corner session read a SPEF that lacks its first net, one
# whose 150 MHz folder holds a session run at the 135 MHz period, and one whose register file cone
# keeps only 0.4 ns at 150 MHz.
TIMING_SELFTEST = $(TIMING_OUT)/selftest
TIMING_BAD_COPIES = spoiled missing unfit mislabelled cramped
TIMING_FAST = $(firstword $(TIMING_PERIODS))
TIMING_SLOW = $(lastword $(TIMING_PERIODS))
TIMING_UNFIT = $(TIMING_SELFTEST)/unfit/$(TIMING_FAST)/func/slow_1p08V_125C.rpt
timing-reports-selftest: CPU_SET = $(TIMING_CPU_SET)
timing-reports-selftest: NUM_CORES = $(TIMING_THREADS)
timing-reports-selftest:
	@for report in $(TIMING_REPORTS); do \
	  if [ ! -s $$report ]; then echo "FAIL missing input $$report, run make timing-reports"; exit 1; fi; \
	done
	rm -rf $(TIMING_SELFTEST) && mkdir -p $(TIMING_SELFTEST)
	for copy in $(TIMING_BAD_COPIES); do \
	  mkdir -p $(TIMING_SELFTEST)/$$copy && cp -r $(addprefix $(TIMING_OUT)/,$(TIMING_PERIODS)) $(TIMING_SELFTEST)/$$copy/; \
	done
	sed -i 's/^tns max .*/tns max -/' $(TIMING_SELFTEST)/spoiled/$(TIMING_FAST)/shift/typ_1p20V_25C.rpt
	rm $(TIMING_SELFTEST)/missing/$(TIMING_SLOW)/capture/fast_1p32V_m40C.rpt
	sed -i 's/^cone register_file setup slack [-0-9.]*/cone register_file setup slack 0.4000/' \
	  $(TIMING_SELFTEST)/cramped/$(TIMING_FAST)/func/typ_1p20V_25C.rpt
	cp $(TIMING_OUT)/$(TIMING_SLOW)/mbist/slow_1p08V_125C.rpt $(TIMING_SELFTEST)/mislabelled/$(TIMING_FAST)/mbist/
	awk '!done && /^\*D_NET / { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(TIMING_SPEF_DIR)/slow_1p08V_125C.spef > $(TIMING_SELFTEST)/unfit.spef
	! cmp -s $(TIMING_SPEF_DIR)/slow_1p08V_125C.spef $(TIMING_SELFTEST)/unfit.spef
	$(call timing_command,func,slow_1p08V_125C,$(TIMING_SELFTEST)/unfit.spef,$(TIMING_UNFIT),$(TIMING_FAST))
	rm $(TIMING_SELFTEST)/unfit.spef
	@for copy in $(TIMING_BAD_COPIES); do \
	  if $(TIMING_SUMMARY) --reports $(TIMING_SELFTEST)/$$copy $(TIMING_SUMMARY_ARGS) \
	    --summary $(TIMING_SELFTEST)/$$copy/summary.txt > $(TIMING_SELFTEST)/$$copy.log 2>&1; then \
	    echo "the summary passed the $$copy reports, see $(TIMING_SELFTEST)/$$copy.log"; exit 1; fi; \
	  cat $(TIMING_SELFTEST)/$$copy.log; \
	done
	grep -q "$(TIMING_FAST)/shift/typ_1p20V_25C.rpt.*tns max" $(TIMING_SELFTEST)/spoiled.log
	grep -q "$(TIMING_SLOW)/capture/fast_1p32V_m40C.rpt.*missing" $(TIMING_SELFTEST)/missing.log
	grep -q "$(TIMING_FAST)/func/slow_1p08V_125C.rpt.*parasitics do not fit" $(TIMING_SELFTEST)/unfit.log
	grep -q "$(TIMING_FAST)/mbist/slow_1p08V_125C.rpt.*expected $(TIMING_FAST) ns and $(TIMING_FAST) ns" $(TIMING_SELFTEST)/mislabelled.log
	grep -q "func typ_1p20V_25C at $(TIMING_FAST) ns: cone register_file setup slack 0.4000 ns below" $(TIMING_SELFTEST)/cramped.log
	@echo "timing-reports-selftest: the five bad copies failed as expected"

# The run record of the reports, which names the commit of the layout they were taken on.
timing-record:
	@if [ -z "$(LAYOUT_COMMIT)" ]; then echo "give the layout's commit as LAYOUT_COMMIT=<hash>"; exit 1; fi
	$(TIMING_SUMMARY) --reports $(TIMING_OUT) $(TIMING_SUMMARY_ARGS) --summary $(TIMING_OUT)/summary.txt \
	  --record runs/timing_by_mode.rst --commit "$(LAYOUT_COMMIT)"

# CONE SLACK
# Worst setup slack of the register file, SPI, counter, coincidence and trigger output cones at the
# slow corner, on the final database and its extraction, at each grade's period.
.PHONY: cone-slack
cone-slack:
	@mkdir -p $(TIMING_OUT)
	@for period in $(TIMING_PERIODS); do \
	  CORE_PERIOD_NS=$$period CONE_LIBS="$(TIMING_LIBS_slow_1p08V_125C)" CONE_ODB=$(TIMING_ODB) CONE_SDC=constraints/func.sdc \
	    CONE_SPEF=$(TIMING_SPEF_DIR)/slow_1p08V_125C.spef $(PIN) $(PNR_CMD) flow/reports/cone_slack.tcl \
	    > $(TIMING_OUT)/cones_$$period.log 2>&1 || { tail -20 $(TIMING_OUT)/cones_$$period.log; exit 1; }; \
	  grep "^core period\|^cone" $(TIMING_OUT)/cones_$$period.log; \
	done
