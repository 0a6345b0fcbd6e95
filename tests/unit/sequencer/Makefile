# marg_sequencer unit test (Icarus)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/seq
SEEDS := 1 2 3

SOURCES := \
	$(ROOT)/rtl/marg_pkg.sv \
	$(ROOT)/rtl/marg_sync.sv \
	$(ROOT)/rtl/marg_reset_sync.sv \
	$(ROOT)/rtl/marg_icg.sv \
	$(ROOT)/rtl/marg_apb.sv \
	$(ROOT)/rtl/marg_reg_xfer.sv \
	$(ROOT)/rtl/marg_event_xfer.sv \
	$(ROOT)/rtl/marg_job_ctrl.sv \
	$(ROOT)/rtl/marg_bist.sv \
	$(ROOT)/rtl/marg_sequencer.sv \
	$(ROOT)/rtl/marg_sram_sp.sv \
	$(ROOT)/rtl/marg_sram_rf.sv \
	$(ROOT)/tb/models/fakeram_256x128.v \
	$(ROOT)/tb/models/fakeregfile_64x64.v \
	$(ROOT)/tests/unit/cells/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/tests/unit/sequencer/tb_marg_sequencer.sv

.PHONY: all test mutants clean

all: test

# Each seed gives other clock phases and other phase lengths. A run passes
# only if its closing line reports no failure.
test: $(BUILD)/tb.vvp
	@status=0; \
	for seed in $(SEEDS); do \
	  vvp -n $(BUILD)/tb.vvp +seed=$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  echo "seed $$seed: $$(grep '^sequencer:' $(BUILD)/seed$$seed.log || echo 'no result line')"; \
	  grep -q '^sequencer: [0-9]* passed, 0 failed$$' $(BUILD)/seed$$seed.log || { grep FAIL $(BUILD)/seed$$seed.log | head -20; status=1; }; \
	done; \
	exit $$status

$(BUILD)/tb.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array -o $@ -s tb_marg_sequencer $(SOURCES)

clean:
	rm -rf $(BUILD)/tb.vvp $(BUILD)/seed*.log

# Every mutant of the RTL must make the testbench fail.
mutants:
	python3 $(ROOT)/tests/unit/sequencer/mutants.py
