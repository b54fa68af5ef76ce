# Checks that run on every landing
.PHONY: ci
ci:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases
	signoff run signoff/beam_search_decoder.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) xcheck BUILD=build
	$(MAKE) unit BUILD=build
	$(MAKE) ci-flow BUILD=build SIGNOFF_OUT=build/signoff-early
