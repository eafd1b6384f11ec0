# POWER INTEGRITY
# Writes runs/power_integrity.rst from sign-off's power and ir outputs on the final layout and from
# the figures that the current-density check judged on them. The record names the commit that the
# layout was built from, which is HEAD after make signoff.
PI_OUT = $(CHECK_OUT)/power_integrity
PI_RECORD ?= runs/power_integrity.rst
PI_DENSITY = $(PI_OUT)/density.json
PI_PAD_SHARE_MIN ?= 0.10
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
# The other grade, whose power is listed beside the judged one
PI_OTHER_GRADE = bluff_tst
PI_OTHER_OUT ?= build/signoff/$(PI_OTHER_GRADE)
PI_INPUTS = $(DENSITY_INPUTS) $(IR_REPORT) $(POWER_SIGNOFF_OUT)/power/instances.tsv $(POWER_SIGNOFF_OUT)/activity/run.log \
  $(foreach net,VDD VSS,$(IR_TABLES)/$(net).voltage.csv) $(PI_OTHER_OUT)/report.json $(PI_OTHER_OUT)/activity/run.log
PI_REPORT = python3 checks/power_integrity.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --report $(IR_REPORT) \
  --instance-power $(POWER_SIGNOFF_OUT)/power/instances.tsv --activity-log $(POWER_SIGNOFF_OUT)/activity/run.log \
  --grade $(POWER_GRADE) --other-grade $(PI_OTHER_GRADE)=$(PI_OTHER_OUT) \
  --power VDD --ground VSS --supply $(IR_SUPPLY_V) --scale 1.25 --limit-pct 2 --pad-share-min $(PI_PAD_SHARE_MIN) \
  --commit $(LAYOUT_COMMIT) --target "make power-integrity"

# Density figures for the record
# The check's own verdict does not stop the record, which lists its faults. A crash leaves no
# figures, and the missing file stops the target.
# $(1) folder of the current tables, $(2) figures file
define pi_density
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@printf '%s\n' '$(DENSITY_CHECK) --tables $(1) --json $(2)' > $(2:.json=.log).cmd
	@$(DENSITY_CHECK) --tables $(1) --json $(2) > $(2:.json=.log) 2>&1; echo "current density: $$(tail -1 $(2:.json=.log))"
	$(call need_files,$(2))
endef

.PHONY: power-integrity power-integrity-selftest

power-integrity:
	$(need_klayout)
	$(call need_files,$(PI_INPUTS))
	@if [ -z "$(LAYOUT_COMMIT)" ]; then echo "FAIL no layout commit given (LAYOUT_COMMIT)"; exit 1; fi
	$(call pi_density,$(IR_TABLES),$(PI_DENSITY))
	$(call run_check,$(PI_OUT)/run.log,\
	  $(CHECK_PIN) $(PI_REPORT) --tables $(IR_TABLES) --density $(PI_DENSITY) --output $(PI_RECORD))

# One TopMetal2 segment of VDD carries 100,000 times its current in a copy of the tables, one VDD
# pad's feed is cut to a fiftieth in a copy of the density figures, and a copy of the other grade's
# run draws twice its power.
PI_SELFTEST = $(PI_OUT)/selftest
power-integrity-selftest:
	$(need_klayout)
	$(call need_files,$(PI_INPUTS))
	@mkdir -p $(PI_SELFTEST)/tables
	ln -sf $(abspath $(IR_TABLES))/VSS.current.csv $(abspath $(IR_TABLES))/VDD.voltage.csv \
	  $(abspath $(IR_TABLES))/VSS.voltage.csv $(PI_SELFTEST)/tables/
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = $$7 * 100000; done = 1 } \
	  { print }' $(IR_TABLES)/VDD.current.csv > $(PI_SELFTEST)/tables/VDD.current.csv
	$(call pi_density,$(PI_SELFTEST)/tables,$(PI_SELFTEST)/over_density.json)
	$(call expect_failure,$(PI_SELFTEST)/over.log,\
	  $(CHECK_PIN) $(PI_REPORT) --tables $(PI_SELFTEST)/tables --density $(PI_SELFTEST)/over_density.json \
	  --output $(PI_SELFTEST)/over.rst,^OVER VDD TopMetal2)
	$(call pi_density,$(IR_TABLES),$(PI_SELFTEST)/clean_density.json)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["nets"]["VDD"]["pads"][0]["feed_milliamperes"] *= 0.02; \
	  json.dump(figures, open(sys.argv[2], "w"))' $(PI_SELFTEST)/clean_density.json $(PI_SELFTEST)/idle_density.json
	$(call expect_failure,$(PI_SELFTEST)/idle.log,\
	  $(CHECK_PIN) $(PI_REPORT) --tables $(IR_TABLES) --density $(PI_SELFTEST)/idle_density.json \
	  --output $(PI_SELFTEST)/idle.rst,^FAULT VDD pad .* under 10%)
	@mkdir -p $(PI_SELFTEST)/hotter/activity
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["power"]["figures"]["power_mw"]["value"] *= 2; \
	  json.dump(report, open(sys.argv[2], "w"))' $(PI_OTHER_OUT)/report.json $(PI_SELFTEST)/hotter/report.json
	ln -sf $(abspath $(PI_OTHER_OUT))/activity/run.log $(PI_SELFTEST)/hotter/activity/run.log
	$(call expect_failure,$(PI_SELFTEST)/hotter.log,\
	  $(CHECK_PIN) $(PI_REPORT) --tables $(IR_TABLES) --density $(PI_SELFTEST)/clean_density.json \
	  --other-grade hotter=$(PI_SELFTEST)/hotter --output $(PI_SELFTEST)/hotter.rst,^OVER hotter draws .* more than the judged grade)
