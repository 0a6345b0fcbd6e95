# FMA and reciprocal seed unit tests, run with `make fma-test`

SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/fma
CASES := $(ROOT)/tests/cases/fma
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

FMA_RTL := $(addprefix $(ROOT)/rtl/,marg_fma.sv marg_fma_booth.sv marg_fma_csa.sv marg_fma_adder.sv marg_fma_lzc.sv)
SEED_RTL := $(addprefix $(ROOT)/rtl/,marg_recip_seed.sv marg_fma_csa.sv marg_fma_adder.sv)
FMA_CASES := $(filter-out $(CASES)/recip_seed.hex,$(wildcard $(CASES)/*.hex))
SEED_CASES := $(CASES)/recip_seed.hex
VERILATOR_FLAGS := --binary -j $(THREADS) --Wno-lint --Wno-style

.PHONY: fma-test fma-lint fma-model fma-cases fma-cases-check fma-sim fma-seed fma-timing

fma-test: fma-lint fma-model fma-cases-check fma-sim fma-seed
	@echo "PASS fma-test"

fma-lint:
	$(VERILATOR) --lint-only -Wall -GSTAGES=6 --top-module marg_fma $(FMA_RTL)
	$(VERILATOR) --lint-only -Wall -GSTAGES=5 --top-module marg_fma $(FMA_RTL)
	$(VERILATOR) --lint-only -Wall --top-module marg_recip_seed $(SEED_RTL)

fma-model:
	cd $(ROOT)/tests/fma && $(PYTHON) check_model.py

fma-cases:
	cd $(ROOT)/tests/fma && $(PYTHON) gen_cases.py --out $(CASES)

# The committed vectors must be what the generator writes today.
fma-cases-check:
	rm -rf $(BUILD)/cases
	cd $(ROOT)/tests/fma && $(PYTHON) gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q $(BUILD)/cases $(CASES)

$(BUILD)/sim%/tb: $(FMA_RTL) tb_marg_fma.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_marg_fma -GSTAGES=$* -Mdir $(BUILD)/sim$* -o tb $(FMA_RTL) tb_marg_fma.sv > $(BUILD)/sim$*.log 2>&1 || { tail -20 $(BUILD)/sim$*.log; exit 1; }

$(BUILD)/seed/tb: $(SEED_RTL) tb_marg_recip_seed.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_marg_recip_seed -Mdir $(BUILD)/seed -o tb $(SEED_RTL) tb_marg_recip_seed.sv > $(BUILD)/seed.log 2>&1 || { tail -20 $(BUILD)/seed.log; exit 1; }

# Every case file runs at both pipeline depths, and any failing run fails the target.
fma-sim: $(BUILD)/sim6/tb $(BUILD)/sim5/tb
	@[ -n "$(FMA_CASES)" ] || { echo "FAIL no FMA case files in $(CASES)"; exit 1; }
	@status=0; \
	for stages in 6 5; do \
	  for cases in $(FMA_CASES); do \
	    $(BUILD)/sim$$stages/tb +cases=$$cases | grep -v '^- '; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

fma-seed: $(BUILD)/seed/tb
	@$(BUILD)/seed/tb +cases=$(SEED_CASES) | grep -v '^- '; exit $${PIPESTATUS[0]}

fma-timing:
	$(ROOT)/tests/fma/synth_timing.sh
