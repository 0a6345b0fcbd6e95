# Alshain-MARG build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model-test unit-test bench-signoff signoff-early help

all: ci

# model and its own tests
model-test:
	$(PYTHON) -m pytest -q model/tests

# unit tests of the RTL units
unit-test:
	$(MAKE) -C tests/fma
	for unit in tests/unit/*/; do \
	  if [ -f $$unit/Makefile ] && [ "$$unit" != "tests/unit/cells/" ]; then $(MAKE) -C $$unit || exit 1; fi; \
	done

# sign-off groups that need only the sources
bench-signoff:
	$(SIGNOFF) run signoff/marg.toml --only lock,design,bench,mutants --out build/signoff/ci-function

-include flow/flow.mk
-include tests/bench.mk
-include scripts/ownchecks.mk
-include tests/yosys_bench.mk

ci: model-test unit-test bench-signoff yosys-bench ci-place
