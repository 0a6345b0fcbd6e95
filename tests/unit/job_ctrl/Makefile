# Unit test of the job-control performance counters
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/job_ctrl
RTL := $(ROOT)/rtl
PYTHON ?= python3
JOB_CTRL_RTL ?= $(RTL)/marg_job_ctrl.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all test mutants clean

all: test

test: $(BUILD)/obj/Vtb_job_ctrl
	$(BUILD)/obj/Vtb_job_ctrl

$(BUILD)/obj/Vtb_job_ctrl: tb_job_ctrl.sv $(RTL)/marg_pkg.sv $(JOB_CTRL_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_job_ctrl $(RTL)/marg_pkg.sv $(JOB_CTRL_RTL) tb_job_ctrl.sv

# Every mutant in mutants.py must make the test fail.
mutants:
	$(PYTHON) mutants.py

clean:
	rm -rf $(BUILD)/obj
