# Pivot-unit test: make -C tests/unit/pivot
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/pivot
PYTHON ?= python3
PIVOT_RTL ?= $(ROOT)/rtl/marg_pivot.sv

SOURCES := \
  $(ROOT)/rtl/marg_pkg.sv \
  $(ROOT)/rtl/marg_icg.sv \
  $(ROOT)/rtl/marg_sram_sp.sv \
  $(wildcard $(ROOT)/rtl/marg_fma*.sv) \
  $(ROOT)/rtl/marg_recip_seed.sv \
  $(PIVOT_RTL) \
  $(ROOT)/tb/models/fakeram_256x128.v \
  $(ROOT)/tests/unit/cells/ICGx1_ASAP7_75t_R.sv \
  tb_marg_pivot.sv

.PHONY: all run selftest lint gates mutants clean

all: run selftest

$(BUILD)/jobs.txt: gen_pivot_jobs.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_pivot_jobs.py $@

$(BUILD)/jobs_bad.txt: gen_pivot_jobs.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_pivot_jobs.py --corrupt $@

$(BUILD)/obj/Vtb_marg_pivot: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_marg_pivot --Mdir $(BUILD)/obj $(SOURCES)

run: $(BUILD)/obj/Vtb_marg_pivot $(BUILD)/jobs.txt
	$(BUILD)/obj/Vtb_marg_pivot +jobs=$(BUILD)/jobs.txt

LINT_SOURCES := \
  $(ROOT)/rtl/marg_pkg.sv \
  $(ROOT)/rtl/marg_icg.sv \
  $(ROOT)/rtl/marg_pivot.sv \
  $(ROOT)/tests/unit/cells/ICGx1_ASAP7_75t_R.sv \
  lint_stubs.sv

lint:
	verilator --lint-only -Wall lint.vlt $(LINT_SOURCES) --top-module marg_pivot

# The bench must reject a spoiled expectation, and for the right reason.
selftest: $(BUILD)/obj/Vtb_marg_pivot $(BUILD)/jobs_bad.txt
	if $(BUILD)/obj/Vtb_marg_pivot +jobs=$(BUILD)/jobs_bad.txt > $(BUILD)/selftest.log 2>&1; then \
	  echo "selftest: the bench passed a spoiled expectation"; exit 1; fi
	grep -q "ERROR: scal word" $(BUILD)/selftest.log
	grep -q "ERROR: job 0 steps" $(BUILD)/selftest.log
	@echo "selftest: spoiled step mask and scal word caught"

# The same bench on the Yosys netlist of the unit, with the real FMA, seed and
# clock-gate models around it.
$(BUILD)/gates/marg_pivot_net.v: $(ROOT)/rtl/marg_pkg.sv $(ROOT)/rtl/marg_icg.sv $(ROOT)/rtl/marg_pivot.sv synth_stubs.sv
	mkdir -p $(BUILD)/gates
	yosys -q -l $(BUILD)/gates/yosys.log -p "read_slang $(ROOT)/rtl/marg_pkg.sv synth_stubs.sv $(ROOT)/rtl/marg_icg.sv $(ROOT)/rtl/marg_pivot.sv --top marg_pivot; synth -top marg_pivot -flatten; chformal -remove; opt_clean; rename marg_pivot marg_pivot_net; write_verilog -noattr $@"

GATE_SOURCES := $(filter-out $(PIVOT_RTL),$(SOURCES)) $(BUILD)/gates/marg_pivot_net.v netlist_wrapper.sv

$(BUILD)/gates/obj/Vtb_marg_pivot: $(GATE_SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_marg_pivot --Mdir $(BUILD)/gates/obj $(GATE_SOURCES)

gates: $(BUILD)/gates/obj/Vtb_marg_pivot $(BUILD)/jobs.txt
	$(BUILD)/gates/obj/Vtb_marg_pivot +jobs=$(BUILD)/jobs.txt

# Every mutant in mutants.py must make the test fail.
mutants:
	$(PYTHON) mutants.py

clean:
	rm -rf $(BUILD)/gates $(BUILD)/obj $(BUILD)/jobs.txt $(BUILD)/jobs_bad.txt $(BUILD)/selftest.log
