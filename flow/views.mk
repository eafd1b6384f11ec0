# HAND-OFF VIEWS
# Every view is written from the final database, its DEF and GDS and sign-off's parasitics, and
# the views are rebuilt whole each time.
VIEWS_OUT = build/views
VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_DEF = $(FLOW_OUT)/final/$(DESIGN_NAME).def
VIEW_GDS = $(FLOW_OUT)/final/$(DESIGN_NAME).gds
# The final stage extracts its own database as sign-off does, into the folder below.
VIEW_SPEF_DIR ?= $(FLOW_OUT)/parasitics/6_final
BOND_LEF = $(PLATFORM_LEF)/bondpad_70x70.lef
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# LIBERTY BY CORNER
# Cells come from the flow platform, as sign-off reads them, and pads and SRAMs from the kit. The
# SRAMs' only fast view is at -55 C.
# $(1) cells, $(2) pads, $(3) SRAMs
view_libs = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(3).lib)
VIEW_LIBS_slow_1p08V_125C = $(call view_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEW_LIBS_typ_1p20V_25C = $(call view_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEW_LIBS_fast_1p32V_m40C = $(call view_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

.PHONY: views clock-arc-check clock-arc-check-selftest pinout pinout-check pinout-check-selftest

views: final
	@for file in $(VIEW_ODB) $(VIEW_DEF) $(VIEW_GDS) $(BOND_LEF) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef); do \
	  if [ ! -s "$$file" ]; then echo "views: missing input $$file"; exit 1; fi; \
	done
	@for file in $(VIEW_DEF) $(VIEW_GDS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef); do \
	  if [ $(VIEW_ODB) -nt "$$file" ]; then echo "views: $$file is older than $(VIEW_ODB)"; exit 1; fi; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/lib $(VIEWS_OUT)/spef $(VIEWS_OUT)/sdc $(VIEWS_OUT)/logs

	# LAYOUT
	cp $(VIEW_GDS) $(VIEWS_OUT)/$(DESIGN_NAME).gds
	python3 flow/die_abstract.py --def $(VIEW_DEF) --bond-lef $(BOND_LEF) --output $(VIEWS_OUT)/$(DESIGN_NAME).lef

	# NETLISTS
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEWS_OUT) $(PIN) $(PNR_CMD) flow/views/netlist.tcl \
	  > $(VIEWS_OUT)/logs/netlist.log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/netlist.log; exit 1; }

	# TIMING MODELS
	@set -e; for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow_1p08V_125C) libraries="$(VIEW_LIBS_slow_1p08V_125C)" ;; \
	    typ_1p20V_25C) libraries="$(VIEW_LIBS_typ_1p20V_25C)" ;; \
	    fast_1p32V_m40C) libraries="$(VIEW_LIBS_fast_1p32V_m40C)" ;; \
	  esac; \
	  cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEWS_OUT)/spef/$$corner.spef; \
	  log=$(VIEWS_OUT)/logs/model_$$corner.log; \
	  VIEW_LIBS="$$libraries" VIEW_ODB=$(VIEW_ODB) VIEW_SDC=constraints/func.sdc \
	    VIEW_SPEF=$(VIEWS_OUT)/spef/$$corner.spef VIEW_CORNER=$$corner \
	    VIEW_MODEL=$(VIEWS_OUT)/lib/$(DESIGN_NAME)_$$corner.lib \
	    $(PIN) $(PNR_CMD) flow/views/timing_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  if grep -q "^\[ERROR" $$log; then grep "^\[ERROR" $$log; exit 1; fi; \
	  if grep -q "STA-16\(47\|50\|54\)" $$log; then \
	    echo "$$corner: the parasitics do not match the database"; grep -m 5 "STA-16" $$log; exit 1; fi; \
	  echo "$$corner: $$(grep -c 'pin(' $(VIEWS_OUT)/lib/$(DESIGN_NAME)_$$corner.lib) pins, $$(grep '^worst slack' $$log | tr '\n' ' ')"; \
	  grep "^trig_clk arc" $$log; \
	done

	# CONSTRAINTS
	# One set for each speed grade
	@set -e; for period in $(GRADES); do \
	  mkdir -p $(VIEWS_OUT)/sdc/$$period; \
	  for mode in $(MODES); do \
	    log=$(VIEWS_OUT)/logs/sdc_$${period}_$$mode.log; \
	    CORE_PERIOD_NS=$$period VIEW_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" VIEW_ODB=$(VIEW_ODB) \
	      VIEW_SDC=constraints/$$mode.sdc VIEW_OUTPUT=$(VIEWS_OUT)/sdc/$$period/$$mode.sdc \
	      $(PIN) $(PNR_CMD) flow/views/write_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    if grep -q "^\[ERROR" $$log; then grep "^\[ERROR" $$log; exit 1; fi; \
	  done; \
	done
	find $(VIEWS_OUT) -type f ! -path '*/logs/*' | sort | xargs ls -l
	@$(MAKE) --no-print-directory clock-arc-check

# CLOCK ARC CHECK
# Each model is read back into the timer, and its clk_core to trig_clk arc at the board load and
# the constraints' input transition at clk_core must lie within the tolerance of the full design's
# figure, timed in a session of its own. Both leave the derates out, as the models do. The
# tolerance covers the table's interpolation between its load points.
ARC_CHECK_OUT = build/checks/clock_arc
ARC_LOAD ?= 10.0
ARC_TOLERANCE ?= 0.02
STA_CMD = sta -no_init -no_splash -threads 1 -exit
# $(1) corner, $(2) figures
arc_design = VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_ODB=$(VIEW_ODB) VIEW_SDC=constraints/func.sdc \
  VIEW_SPEF=$(VIEWS_OUT)/spef/$(1).spef ARC_LOAD=$(ARC_LOAD) ARC_FIGURES=$(2) \
  $(PIN) $(PNR_CMD) flow/views/clock_arc_design.tcl
# $(1) model, $(2) figures, $(3) probe netlist
arc_check = ARC_MODEL=$(1) ARC_FIGURES=$(2) ARC_PROBE=$(3) ARC_LOAD=$(ARC_LOAD) ARC_TOLERANCE=$(ARC_TOLERANCE) \
  $(PIN) $(STA_CMD) flow/views/check_clock_arc.tcl

# One corner's sessions, which add the corner to failed
# $(1) corner
arc_corner = if $(call arc_design,$(1),$(ARC_CHECK_OUT)/$(1).design) > $(ARC_CHECK_OUT)/$(1)_design.log 2>&1 \
  && $(call arc_check,$(VIEWS_OUT)/lib/$(DESIGN_NAME)_$(1).lib,$(ARC_CHECK_OUT)/$(1).design,$(ARC_CHECK_OUT)/$(1).v) \
  > $(ARC_CHECK_OUT)/$(1).log 2>&1 && tail -1 $(ARC_CHECK_OUT)/$(1).log | grep -q "^PASS"; then \
  echo "$(1)"; grep "^arc " $(ARC_CHECK_OUT)/$(1).log; \
  else echo "$(1) failed"; tail -5 $(ARC_CHECK_OUT)/$(1)_design.log $(ARC_CHECK_OUT)/$(1).log; failed="$$failed $(1)"; fi;

clock-arc-check:
	@mkdir -p $(ARC_CHECK_OUT)
	@failed=""; $(foreach corner,$(VIEW_CORNERS),$(call arc_corner,$(corner))) \
	if [ -n "$$failed" ]; then echo "clock-arc-check failed:$$failed"; exit 1; fi
	@echo "clock-arc-check: every model's trig_clk arc is within $(ARC_TOLERANCE) ns of the design"

# Copies of the slow model, one with 0.1 ns added to the late rise table of trig_clk and one with
# its arc taken out, must both fail.
ARC_SELFTEST = $(ARC_CHECK_OUT)/selftest
ARC_MODEL_SLOW = $(VIEWS_OUT)/lib/$(DESIGN_NAME)_slow_1p08V_125C.lib
clock-arc-check-selftest:
	@mkdir -p $(ARC_SELFTEST)
	awk 'index($$0, "pin(\"trig_clk\")") { pin = 1 } pin && /cell_rise\(/ && ++tables == 2 { table = 1 } \
	  table && /^ (values\()?"/ { line = $$0; $$0 = ""; \
	    while (match(line, /[0-9]+\.?[0-9]*/)) { \
	      $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.1); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = $$0 line; if (line ~ /\);$$/) { table = 0; pin = 0 } } { print }' \
	  $(ARC_MODEL_SLOW) > $(ARC_SELFTEST)/edited.lib
	awk 'index($$0, "pin(\"trig_clk\")") { pin = 1 } pin && /^      timing\(\) \{$$/ { skip = 1 } \
	  skip { if (/^      \}$$/) skip = 0; next } pin && /^    \}$$/ { pin = 0 } { print }' \
	  $(ARC_MODEL_SLOW) > $(ARC_SELFTEST)/removed.lib
	@for case in edited removed; do \
	  if cmp -s $(ARC_MODEL_SLOW) $(ARC_SELFTEST)/$$case.lib; then echo "clock-arc-check-selftest: $$case copy is unchanged"; exit 1; fi; \
	done
	$(call arc_design,slow_1p08V_125C,$(ARC_SELFTEST)/slow.design) > $(ARC_SELFTEST)/slow_design.log 2>&1 \
	  || { tail -20 $(ARC_SELFTEST)/slow_design.log; exit 1; }
	@if $(call arc_check,$(ARC_SELFTEST)/edited.lib,$(ARC_SELFTEST)/slow.design,$(ARC_SELFTEST)/probe.v) \
	  > $(ARC_SELFTEST)/edited.log 2>&1; then echo "clock-arc-check-selftest: edited table passed"; exit 1; fi
	grep "^FAULT late rise arc is +" $(ARC_SELFTEST)/edited.log
	@if $(call arc_check,$(ARC_SELFTEST)/removed.lib,$(ARC_SELFTEST)/slow.design,$(ARC_SELFTEST)/probe.v) \
	  > $(ARC_SELFTEST)/removed.log 2>&1; then echo "clock-arc-check-selftest: removed arc passed"; exit 1; fi
	grep "^FAULT the model has 0 arcs from clk_core to trig_clk" $(ARC_SELFTEST)/removed.log
	@echo "clock-arc-check-selftest: both bad models failed as expected"

# PINOUT
pinout: final
	python3 flow/pinout.py --def $(VIEW_DEF) --bond-lef $(BOND_LEF) --output doc/pinout.rst

pinout-check:
	python3 flow/pinout.py --def $(VIEW_DEF) --bond-lef $(BOND_LEF) --output doc/pinout.rst --check

# Copies of the table with two signals swapped and with one bond pad moved 10 um must both fail.
PINOUT_SELFTEST = build/checks/pinout_check/selftest
PINOUT_CHECK = python3 flow/pinout.py --def $(VIEW_DEF) --bond-lef $(BOND_LEF) --check
pinout-check-selftest:
	@mkdir -p $(PINOUT_SELFTEST)
	sed -e 's/^     - ``trig_req``$$/     - SWAPPED/' -e 's/^     - ``trig_data\[0\]``$$/     - ``trig_req``/' \
	  -e 's/^     - SWAPPED$$/     - ``trig_data[0]``/' doc/pinout.rst > $(PINOUT_SELFTEST)/swapped.rst
	awk '/^     - ``u_pad_clk_core``$$/ { mark = NR } mark && NR == mark + 5 { $$0 = "     - " $$2 + 10 } { print }' \
	  doc/pinout.rst > $(PINOUT_SELFTEST)/moved.rst
	@for case in swapped moved; do \
	  if cmp -s doc/pinout.rst $(PINOUT_SELFTEST)/$$case.rst; then echo "pinout-check-selftest: $$case copy is unchanged"; exit 1; fi; \
	done
	@if $(PINOUT_CHECK) --output $(PINOUT_SELFTEST)/swapped.rst > $(PINOUT_SELFTEST)/swapped.log 2>&1; then \
	  echo "pinout-check-selftest: swapped signals passed"; exit 1; fi
	grep "FAULT pad \`\`u_pad_trig_req\`\`: Signal is \`\`trig_data\[0\]\`\`" $(PINOUT_SELFTEST)/swapped.log
	@if $(PINOUT_CHECK) --output $(PINOUT_SELFTEST)/moved.rst > $(PINOUT_SELFTEST)/moved.log 2>&1; then \
	  echo "pinout-check-selftest: moved bond pad passed"; exit 1; fi
	grep "FAULT pad \`\`u_pad_clk_core\`\`: Bond x (um) is" $(PINOUT_SELFTEST)/moved.log
	@echo "pinout-check-selftest: both bad tables failed as expected"
