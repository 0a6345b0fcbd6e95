# Alshain-MARG build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-function model-test unit-test unit-mutants unit-equiv views-test bench-signoff signoff views drc-windows help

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

# the unit tests' own mutants: each must make its unit test fail (about
# three minutes); they stand for the survivors of sign-off's mutant draws
# that cannot show at the block's ports
unit-mutants:
	for unit in sequencer update pivot job_ctrl; do \
	  $(MAKE) -C tests/unit/$$unit mutants || exit 1; \
	done

# the proofs that the equivalent mutant survivors change no output, and
# their bad inputs, which must give counterexamples (about six minutes)
unit-equiv:
	$(MAKE) -C tests/equiv

# the hand-off views' checks on small good and bad inputs (seconds)
views-test:
	$(MAKE) -C tests/views

# sign-off groups that need only the sources; coverage joined at RTL freeze
bench-signoff:
	$(SIGNOFF) run signoff/marg.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

-include flow/flow.mk
-include tests/bench.mk
-include scripts/ownchecks.mk
-include tests/yosys_bench.mk

ci-function: model-test unit-test unit-mutants unit-equiv views-test bench-signoff bench-random yosys-bench

# The flow through placement runs beside the other checks, since neither
# needs the other's results, and its log follows theirs.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-place > build/ci/ci-place.log 2>&1 & place=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-function || status=1; \
	wait $$place || { status=1; echo "ci: FAIL ci-place"; }; \
	cat build/ci/ci-place.log; \
	exit $$status

# hand-off views of the routed block
views: final
	flow/views.sh

# the whole level from a clean checkout to GDS, then sign-off and the own
# scripts; takes hours, so it stays out of CI
signoff: final
	status=0; \
	$(SIGNOFF) run signoff/marg.toml --out build/signoff/marg || status=1; \
	$(MAKE) own-signoff || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# sign-off's drc group on more samples of the die's windows (--seed N), and
# the tiles of the die that the samples, with the full run's, cover together
# (scripts/drc_windows.py). A seed's run is kept while the GDS that it read
# is unchanged; each new one takes about 8 minutes on eight cores.
DRC_SEEDS ?= $(shell seq 2 60)
DRC_GDS = build/flow/results/asap7/marg/base/6_final.gds
PYTHON_EXE ?= python3
drc-windows:
	digest=$$(sha256sum $(DRC_GDS) | cut -d' ' -f1) || exit 1; \
	for seed in $(DRC_SEEDS); do \
	  out=build/signoff/drc-seed$$seed; \
	  grep -q "$$digest" $$out/report.json 2>/dev/null || \
	    $(SIGNOFF) run signoff/marg.toml --only drc --seed $$seed --out $$out -j 8 || exit 1; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py --list --gds $(DRC_GDS) build/signoff/marg $(addprefix build/signoff/drc-seed,$(DRC_SEEDS))
