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

.PHONY: views pinout pinout-check pinout-check-selftest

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
	done

	# CONSTRAINTS
	@set -e; for mode in $(MODES); do \
	  log=$(VIEWS_OUT)/logs/sdc_$$mode.log; \
	  VIEW_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" VIEW_ODB=$(VIEW_ODB) VIEW_SDC=constraints/$$mode.sdc \
	    VIEW_OUTPUT=$(VIEWS_OUT)/sdc/$$mode.sdc $(PIN) $(PNR_CMD) flow/views/write_sdc.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  if grep -q "^\[ERROR" $$log; then grep "^\[ERROR" $$log; exit 1; fi; \
	done
	find $(VIEWS_OUT) -type f ! -path '*/logs/*' | sort | xargs ls -l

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
