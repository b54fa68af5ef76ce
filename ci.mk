# Checks that run on every landing
SHELL := /bin/bash
CI_BUILD := build

# CI has the 15-core machine to itself. The flow takes the serial thread count,
# so its results equal those of a full run, and the steps beside it share the
# rest. The flow's checks change no result and take 2 threads each.
CI_THREADS := 14
CI_CHECK_THREADS := 2
CI_SIGNOFF_CORES := 4
# Every step calls the flow with the same settings, or its stages would run again.
CI_FLOW := $(MAKE) --no-print-directory BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) CHECK_THREADS=$(CI_CHECK_THREADS)

FLOW_CHECKS := ci-scan ci-early ci-floorplan ci-sdc-func ci-sdc-shift ci-revb ci-slvt ci-timing
STEPS := ci-cases ci-signoff ci-xcheck ci-unit ci-probe ci-place $(FLOW_CHECKS)
.PHONY: ci ci-steps $(STEPS)
ci: $(STEPS)
ci-steps:
	@echo $(STEPS)

# Start and time of each step, for the summary of .ci/run. A step that fails
# leaves no .passed file.
begin = mkdir -p $(CI_BUILD)/ci && date +%s > $(CI_BUILD)/ci/$@.start
pass = echo $$(( $$(date +%s) - $$(cat $(CI_BUILD)/ci/$@.start) )) > $(CI_BUILD)/ci/$@.passed

ci-cases:
	@$(begin)
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases
	@$(pass)

# The bench reads the cases, so it waits until they are written.
ci-signoff: ci-cases
	@$(begin)
	signoff run signoff/beam_search_decoder.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_CORES) --out $(CI_BUILD)/signoff-ci
	@$(pass)

ci-xcheck:
	@$(begin)
	$(MAKE) --no-print-directory xcheck BUILD=$(CI_BUILD)
	@$(pass)

ci-unit:
	@$(begin)
	$(MAKE) --no-print-directory unit BUILD=$(CI_BUILD)
	@$(pass)

ci-probe:
	@$(begin)
	$(MAKE) --no-print-directory reset-probe BUILD=$(CI_BUILD)
	@$(pass)

# The flow through detailed placement, once. Its checks follow side by side.
ci-place:
	@$(begin)
	$(CI_FLOW) place
	@$(pass)

$(FLOW_CHECKS): ci-place
	@$(begin)
	$(CI_FLOW) $@ SIGNOFF_OUT=$(CI_BUILD)/signoff-early EARLY_ARGS="-j $(CI_SIGNOFF_CORES)"
	@$(pass)
