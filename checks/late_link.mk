# LATE-LINK SWEEP
# The sweep "link enabled as an event ends" of the bench's test spi times its late header from
# the core period (tb/test_program_pkg.sv, derive_late_header_cycle). These targets run outside
# sign-off.
#
# late-link-sweep: test spi on the RTL at both grades' periods and at 7.0 ns, a period of
# neither grade, with the timing assertion of tb/late_link_check.sv bound into the bench. Each run
# must end BENCH PASS and LATE LINK CHECK PASS. The assertion reads names inside the design, so it
# runs on the RTL alone.
# late-link-sweep-selftest: the same run fails
#   - with release 2.0's fixed header (hit clock cycle 381) at 6.666 ns, on the assertion and on
#     DROP_COUNT;
#   - on a copy of the RTL that never drops a started event, at both grades, in the bench alone;
#   - on copies with sign-off's mutants 107 and 109, at both grades, in the bench alone.
# late-link-program: at 7.407 ns the sweep's part of the program of test spi equals the end of
# release 2.0's program, which tests/programs/spi_release_2_0.hex holds (made by
# late-link-reference). The steps before the sweep have changed since, REVISION among them.
LATE_LINK_OUT = $(CHECK_OUT)/late_link
LATE_LINK_PERIODS = 6.666 7.0 7.407
LATE_LINK_CHECKER = tb/late_link_check.sv
LATE_LINK_REFERENCE = tests/programs/spi_release_2_0.hex
LATE_LINK_REFERENCE_COMMIT = 5bd4337
PROGRAM_DUMP = checks/program_dump.sv

# RTL files of a folder, packages first: $(1) folder
# (listed by the shell when the run starts, since the copies are made by the same recipe)
late_link_rtl = $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$')

# One run of test spi: $(1) log, $(2) bench sources, $(3) RTL files, $(4) period
define late_link_run
$(CHECK_PIN) $(call SIM_SOURCES,$(2) -f tb/models.f $(3),$(BENCH_TOP),+test=spi +period_ns=$(4)) > $(1) 2>&1
endef

.PHONY: late-link-sweep late-link-sweep-selftest late-link-program late-link-program-selftest late-link-reference \
  late-link-netlists

late-link-sweep:
	@mkdir -p $(LATE_LINK_OUT)
	@failed=""; \
	for period in $(LATE_LINK_PERIODS); do \
	  log=$(LATE_LINK_OUT)/spi_$$period.log; \
	  $(call late_link_run,$$log,-f tb/bench.f $(LATE_LINK_CHECKER),$(RTL_FILES),$$period); status=$$?; \
	  grep -E "^LATE LINK TRIAL (0|1|16|17) |^BENCH|^LATE LINK CHECK" $$log | sed "s/^/$$period ns: /"; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log \
	     || [ "$$(grep -c '^LATE LINK TRIAL' $$log)" != 18 ] || ! tail -1 $$log | grep -q "^LATE LINK CHECK PASS"; then \
	    failed="$$failed $$period"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL late-link sweep at$$failed ns, see $(LATE_LINK_OUT)"; exit 1; fi; \
	echo "PASS late-link sweep at $(LATE_LINK_PERIODS) ns"

# A bad copy must fail: $(1) name, $(2) bench sources, $(3) RTL files, $(4) period, $(5) pattern
define late_link_bad
	@log=$(LATE_LINK_OUT)/selftest/$(1)_$(4).log; \
	$(call late_link_run,$$log,$(2),$(3),$(4)); \
	if grep -qx "BENCH PASS" $$log && ! grep -q "FAIL" $$log; then \
	  echo "late-link-sweep-selftest: $(1) at $(4) ns passed, see $$log"; exit 1; fi; \
	if ! grep -q "$(5)" $$log; then \
	  echo "late-link-sweep-selftest: $(1) at $(4) ns failed without '$(5)', see $$log"; exit 1; fi; \
	grep -m 1 "$(5)" $$log | sed "s/^/$(1), $(4) ns: /"
endef

LATE_LINK_SELF = $(LATE_LINK_OUT)/selftest
# release 2.0's fixed header
FIXED_HEADER_BENCH = $(LATE_LINK_SELF)/fixed_header/test_program_pkg.sv
FIXED_HEADER_FILES = tb/bench_pkg.sv $(FIXED_HEADER_BENCH) $(filter-out tb/bench_pkg.sv tb/test_program_pkg.sv,$(shell cat tb/bench.f))
# no drop of a started event: the header rule overtakes only halves that have not started
NEVER_DROP_RTL = $(LATE_LINK_SELF)/never_drop/rtl
# mutant 109: busy[0] stuck at 1 in busy[drop_half], in the logic of convert
M109_RTL = $(LATE_LINK_SELF)/mutant_109/rtl
# mutant 107: cluster_open stuck at 1 in strip_extends, in x0's clusterer alone
M107_RTL = $(LATE_LINK_SELF)/mutant_107/rtl

late-link-sweep-selftest:
	@rm -rf $(LATE_LINK_SELF); mkdir -p $(dir $(FIXED_HEADER_BENCH)) $(NEVER_DROP_RTL) $(M109_RTL) $(M107_RTL)
	sed 's/late_header_cycle = derive_late_header_cycle(link_cycles\[0\]);/late_header_cycle = 381;/' \
	  tb/test_program_pkg.sv > $(FIXED_HEADER_BENCH)
	! cmp -s tb/test_program_pkg.sv $(FIXED_HEADER_BENCH)
	cp rtl/*.sv $(NEVER_DROP_RTL)/
	sed -i 's/overtaken\[h\] = busy\[h\] \&\& !done/overtaken[h] = busy[h] \&\& !started[h] \&\& !done/' \
	  $(NEVER_DROP_RTL)/event_builder.sv
	! cmp -s rtl/event_builder.sv $(NEVER_DROP_RTL)/event_builder.sv
	cp rtl/*.sv $(M109_RTL)/
	sed -i 's/assign convert = drop_request != 2'"'"'b00 \&\& busy\[drop_half\];/assign convert = drop_request != 2'"'"'b00 \&\& (drop_half ? busy[1] : 1'"'"'b1);/' \
	  $(M109_RTL)/event_builder.sv
	! cmp -s rtl/event_builder.sv $(M109_RTL)/event_builder.sv
	cp rtl/*.sv $(M107_RTL)/
	sed -e 's/^module clusterer\b/module clusterer_x0/' \
	  -e 's/assign strip_extends = cluster_open \&\& /assign strip_extends = 1'"'"'b1 \&\& /' rtl/clusterer.sv > $(M107_RTL)/clusterer_x0.sv
	grep -qF "assign strip_extends = 1'b1 && " $(M107_RTL)/clusterer_x0.sv
	grep -q "^module clusterer_x0" $(M107_RTL)/clusterer_x0.sv
	python3 -c "import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  new, count = re.subn(r'\bclusterer(\s*(#\([^;]*?\))?\s*u_clus_x0\b)', r'clusterer_x0\1', text, flags=re.S); \
	  sys.exit('no u_clus_x0 instance of clusterer') if count != 1 else open(sys.argv[1], 'w').write(new)" \
	  $(M107_RTL)/bluff_tst_core.sv
	$(call late_link_bad,fixed_header,$(FIXED_HEADER_FILES) $(LATE_LINK_CHECKER),$(RTL_FILES),6.666,^LATE LINK CHECK FAIL: trial 16)
	$(call late_link_bad,fixed_header_bench,$(FIXED_HEADER_FILES),$(RTL_FILES),6.666,register 0b reads 0000$(comma) expected 0002)
	$(call late_link_bad,never_drop,-f tb/bench.f,$(call late_link_rtl,$(NEVER_DROP_RTL)),6.666,register 0b reads 0000$(comma) expected 0002)
	$(call late_link_bad,mutant_109,-f tb/bench.f,$(call late_link_rtl,$(M109_RTL)),6.666,BENCH FAIL link enabled as an event ends)
	$(call late_link_bad,mutant_107,-f tb/bench.f,$(call late_link_rtl,$(M107_RTL)),6.666,^BENCH FAIL)
	$(call late_link_bad,never_drop,-f tb/bench.f,$(call late_link_rtl,$(NEVER_DROP_RTL)),7.407,register 0b reads 0000$(comma) expected 0002)
	$(call late_link_bad,mutant_109,-f tb/bench.f,$(call late_link_rtl,$(M109_RTL)),7.407,BENCH FAIL link enabled as an event ends)
	$(call late_link_bad,mutant_107,-f tb/bench.f,$(call late_link_rtl,$(M107_RTL)),7.407,^BENCH FAIL)
	@echo "late-link-sweep-selftest: every bad input failed as expected"

# The reference's end, as many commands as the sweep has: $(1) sweep, $(2) output
define late_link_reference_end
	@test -s $(1)
	@grep -v '^//' $(LATE_LINK_REFERENCE) | tail -n $$(wc -l < $(1)) > $(2)
	@test -s $(2)
endef

late-link-program:
	@mkdir -p $(LATE_LINK_OUT)
	$(CHECK_PIN) $(call SIM_SOURCES,tb/bench_pkg.sv tb/test_program_pkg.sv $(PROGRAM_DUMP),program_dump,+period_ns=7.407 +sweep +out=$(LATE_LINK_OUT)/spi_7.407.hex) \
	  > $(LATE_LINK_OUT)/program.log 2>&1
	@tail -1 $(LATE_LINK_OUT)/program.log | grep "^PASS"
	$(call late_link_reference_end,$(LATE_LINK_OUT)/spi_7.407.hex,$(LATE_LINK_OUT)/reference.hex)
	@if cmp $(LATE_LINK_OUT)/spi_7.407.hex $(LATE_LINK_OUT)/reference.hex; then \
	  echo "PASS the sweep of test spi at 7.407 ns gives release 2.0's program ($$(wc -l < $(LATE_LINK_OUT)/reference.hex) commands)"; \
	else echo "FAIL the sweep of test spi at 7.407 ns differs from release 2.0's program"; exit 1; fi

# At 6.666 ns the program differs from release 2.0's in the late header's idle counts alone.
late-link-program-selftest:
	@mkdir -p $(LATE_LINK_OUT)
	$(CHECK_PIN) $(call SIM_SOURCES,tb/bench_pkg.sv tb/test_program_pkg.sv $(PROGRAM_DUMP),program_dump,+period_ns=6.666 +sweep +out=$(LATE_LINK_OUT)/spi_6.666.hex) \
	  > $(LATE_LINK_OUT)/program_6.666.log 2>&1
	@tail -1 $(LATE_LINK_OUT)/program_6.666.log | grep "^PASS"
	$(call late_link_reference_end,$(LATE_LINK_OUT)/spi_6.666.hex,$(LATE_LINK_OUT)/reference_6.666.hex)
	@if cmp -s $(LATE_LINK_OUT)/spi_6.666.hex $(LATE_LINK_OUT)/reference_6.666.hex; then \
	  echo "late-link-program-selftest: the sweep at 6.666 ns equals release 2.0's"; exit 1; fi
	@diff $(LATE_LINK_OUT)/spi_6.666.hex $(LATE_LINK_OUT)/reference_6.666.hex | grep '^[<>]' | cut -c3-6 | sort | uniq -c
	@echo "late-link-program-selftest: the sweep at 6.666 ns differs, as expected"

# Release 2.0's program, from the bench of its last commit (needs the repository's history)
late-link-reference:
	@mkdir -p $(LATE_LINK_OUT)/reference $(dir $(LATE_LINK_REFERENCE))
	git show $(LATE_LINK_REFERENCE_COMMIT):tb/test_program_pkg.sv > $(LATE_LINK_OUT)/reference/test_program_pkg.sv
	git show $(LATE_LINK_REFERENCE_COMMIT):tb/bench_pkg.sv > $(LATE_LINK_OUT)/reference/bench_pkg.sv
	$(CHECK_PIN) $(call SIM_SOURCES,$(LATE_LINK_OUT)/reference/bench_pkg.sv $(LATE_LINK_OUT)/reference/test_program_pkg.sv \
	  +define+NO_PERIOD $(PROGRAM_DUMP),program_dump,+out=$(LATE_LINK_OUT)/reference/spi.hex) > $(LATE_LINK_OUT)/reference/dump.log 2>&1
	@tail -1 $(LATE_LINK_OUT)/reference/dump.log | grep "^PASS"
	{ echo "// Generated by make late-link-reference: the commands of test spi in the bench of commit $(LATE_LINK_REFERENCE_COMMIT) (release 2.0), whose program did not depend on the period"; \
	  cat $(LATE_LINK_OUT)/reference/spi.hex; } > $(LATE_LINK_REFERENCE)

# Readings on both netlists: test spi at each of LATE_LINK_PERIODS, with the derived header and with
# release 2.0's fixed one (cycle 381). The netlists have no names for the assertion, so each run is
# judged by the bench alone. Prints the verdict of each run and its first failing line; fails if a
# run with the derived header fails. Runs the two netlists side by side (2 x CHECK_THREADS cores).
LATE_LINK_NETLISTS = synth:$(NETLIST) final:$(FINAL_NETLIST)

late-link-netlists: $(NETLIST_FILES)
	$(call need_files,$(NETLIST) $(FINAL_NETLIST))
	@mkdir -p $(LATE_LINK_OUT)/netlists $(dir $(FIXED_HEADER_BENCH))
	@sed 's/late_header_cycle = derive_late_header_cycle(link_cycles\[0\]);/late_header_cycle = 381;/' \
	  tb/test_program_pkg.sv > $(FIXED_HEADER_BENCH)
	@! cmp -s tb/test_program_pkg.sv $(FIXED_HEADER_BENCH)
	@for entry in $(LATE_LINK_NETLISTS); do \
	  name=$${entry%%:*}; netlist=$${entry#*:}; \
	  ( for period in $(LATE_LINK_PERIODS); do \
	      $(CHECK_PIN) $(call SIM_SOURCES,-f tb/bench.f -f $(NETLIST_FILES) $$netlist,$(BENCH_TOP),+test=spi +period_ns=$$period) \
	        > $(LATE_LINK_OUT)/netlists/$${name}_derived_$$period.log 2>&1; \
	      $(CHECK_PIN) $(call SIM_SOURCES,$(FIXED_HEADER_FILES) -f $(NETLIST_FILES) $$netlist,$(BENCH_TOP),+test=spi +period_ns=$$period) \
	        > $(LATE_LINK_OUT)/netlists/$${name}_fixed_$$period.log 2>&1; \
	    done ) & \
	done; wait
	@failed=""; \
	for entry in $(LATE_LINK_NETLISTS); do name=$${entry%%:*}; \
	  for period in $(LATE_LINK_PERIODS); do for header in derived fixed; do \
	    log=$(LATE_LINK_OUT)/netlists/$${name}_$${header}_$$period.log; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict="BENCH PASS"; \
	    else verdict="$$(grep -m 1 'BENCH FAIL\|rror' $$log || echo 'no verdict')"; \
	      if [ $$header = derived ]; then failed="$$failed $$name/$$period"; fi; fi; \
	    echo "$$name netlist, $$period ns, $$header header: $$verdict"; \
	  done; done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL the derived header failed on$$failed"; exit 1; fi; \
	echo "PASS the derived header passes on both netlists at $(LATE_LINK_PERIODS) ns"
