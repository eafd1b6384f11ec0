# RECORD PIPELINE
# The event builder writes each cycle's drop-record change into its 256 records in the next
# cycle, and its header rules read the report's record through the pending change. The check
# runs it beside its same-cycle reference (checks/event_builder_direct.sv) on random traffic
# (checks/builder_pipeline_tb.sv) and compares every output in every cycle. Each run sets its
# seed, the size of the tag set, how far a link may run ahead, the timeout and the enabled links.
# builder-pipeline-selftest: copies of the event builder without one of the three reads through
# the pending change (a record made afresh, a join that passes the record on, a claim's order
# bit) must each fail.
PIPELINE_OUT = $(CHECK_OUT)/builder_pipeline
PIPELINE_BENCH = checks/event_builder_direct.sv checks/builder_pipeline_tb.sv
PIPELINE_CYCLES ?= 200000
# seed:tags:lead:timeout:enabled links
PIPELINE_RUNS = 1:12:3:2:ff 2:12:0:2:ff 3:12:8:0:ff 4:4:2:2:ff 5:12:3:2:ff 6:8:3:1:7f 7:24:16:0:ff 8:256:40:0:ff

# One run: $(1) log, $(2) event builder, $(3) seed:tags:lead:timeout:links, $(4) cycles
define pipeline_run
set -- $$(echo $(3) | tr ':' ' '); \
$(CHECK_PIN) $(call SIM_SOURCES,$(2) $(PIPELINE_BENCH),builder_pipeline_tb,+seed=$$1 +tags=$$2 +lead=$$3 +timeout=$$4 +enable=$$5 +cycles=$(4)) > $(1) 2>&1
endef

.PHONY: builder-pipeline builder-pipeline-selftest

builder-pipeline:
	@mkdir -p $(PIPELINE_OUT)
	@failed=""; \
	for run in $(PIPELINE_RUNS); do \
	  log=$(PIPELINE_OUT)/run_$$run.log; \
	  ( $(call pipeline_run,$$log,rtl/event_builder.sv,$$run,$(PIPELINE_CYCLES)) ); status=$$?; \
	  grep -E "^seed|^PASS|^FAIL|^MISMATCH" $$log | head -4; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q "^PASS"; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL record pipeline in runs$$failed, see $(PIPELINE_OUT)"; exit 1; fi; \
	echo "PASS record pipeline: every output equal to the same-cycle reference in $(words $(PIPELINE_RUNS)) runs"

# A copy without one read must fail: $(1) name, $(2) text of rtl/event_builder.sv, $(3) its replacement
define pipeline_bad
	@mkdir -p $(PIPELINE_OUT)/selftest/$(1)
	@python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  sys.exit('text of $(1) found ' + str(text.count(sys.argv[2])) + ' times') if text.count(sys.argv[2]) != 1 \
	  else open(sys.argv[3], 'w').write(text.replace(sys.argv[2], sys.argv[4]))" \
	  rtl/event_builder.sv "$(2)" $(PIPELINE_OUT)/selftest/$(1)/event_builder.sv "$(3)"
	@log=$(PIPELINE_OUT)/selftest/$(1)/run.log; \
	( $(call pipeline_run,$$log,$(PIPELINE_OUT)/selftest/$(1)/event_builder.sv,3:12:8:0:ff,100000) ); \
	if ! tail -1 $$log | grep -q "^FAIL [0-9]* cycles differ"; then \
	  echo "builder-pipeline-selftest: the copy without $(1) did not differ, see $$log"; exit 1; fi; \
	echo "$(1): $$(tail -1 $$log)"
endef

builder-pipeline-selftest:
	$(call pipeline_bad,made_record,if (change_make && change_here) begin,if (1'b0) begin)
	$(call pipeline_bad,join,record_hit = read_recorded && !read_passed && !(read_join && change_adds);,record_hit = read_recorded && !read_passed;)
	$(call pipeline_bad,claim_order,record_earlier = read_earlier & ~(change_claim ? 2'(1) << change_half : 2'b00);,record_earlier = read_earlier;)
	@echo "builder-pipeline-selftest: every copy without a read through the pending change failed, as expected"
