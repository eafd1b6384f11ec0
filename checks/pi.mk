# POWER INTEGRITY
# Writes runs/power_integrity.rst from sign-off's power and ir outputs on the final layout. The
# record names the commit that the layout was built from, which is HEAD after make signoff.
PI_OUT = $(CHECK_OUT)/power_integrity
PI_RECORD ?= runs/power_integrity.rst
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
PI_INPUTS = $(FINAL_DEF) $(IR_REPORT) $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/activity/run.log \
  $(foreach net,VDD VSS,$(IR_TABLES)/$(net).current.csv $(IR_TABLES)/$(net).voltage.csv)
PI_REPORT = python3 checks/power_integrity.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --report $(IR_REPORT) \
  --instance-power $(SIGNOFF_OUT)/power/instances.tsv --activity-log $(SIGNOFF_OUT)/activity/run.log \
  --power VDD --ground VSS --supply $(IR_SUPPLY_V) --scale 1.25 --share 0.40 --limit-pct 2 \
  --commit $(LAYOUT_COMMIT) --target "make power-integrity"

.PHONY: power-integrity power-integrity-selftest

power-integrity:
	$(call need_files,$(PI_INPUTS))
	@if [ -z "$(LAYOUT_COMMIT)" ]; then echo "FAIL no layout commit given (LAYOUT_COMMIT)"; exit 1; fi
	$(call run_check,$(PI_OUT)/run.log,$(CHECK_PIN) $(PI_REPORT) --tables $(IR_TABLES) --output $(PI_RECORD))

# One TopMetal2 segment of VDD carries a thousand times its current in a copy of the tables.
power-integrity-selftest:
	$(call need_files,$(PI_INPUTS))
	@mkdir -p $(PI_OUT)/selftest
	ln -sf $(abspath $(IR_TABLES))/VSS.current.csv $(abspath $(IR_TABLES))/VDD.voltage.csv \
	  $(abspath $(IR_TABLES))/VSS.voltage.csv $(PI_OUT)/selftest/
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = $$7 * 1000; done = 1 } \
	  { print }' $(IR_TABLES)/VDD.current.csv > $(PI_OUT)/selftest/VDD.current.csv
	$(call expect_failure,$(PI_OUT)/selftest/run.log,\
	  $(CHECK_PIN) $(PI_REPORT) --tables $(PI_OUT)/selftest --output $(PI_OUT)/selftest/power_integrity.rst,^OVER VDD TopMetal2)
