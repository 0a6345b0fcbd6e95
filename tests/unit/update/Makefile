# Unit tests of the update array and the bank interface
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/update
RTL := $(ROOT)/rtl
CELLS := $(ROOT)/tests/unit/cells
MODELS := $(ROOT)/tb/models
SEED ?= 1
PYTHON ?= python3
FMA_MODEL ?= $(ROOT)/tests/fma/fma_model.py
FMA_SOURCES ?= $(filter-out $(RTL)/marg_fma.sv,$(wildcard $(RTL)/marg_fma_*.sv)) $(RTL)/marg_fma.sv
HAZARD_RTL ?= $(RTL)/marg_hazard.sv
TRI_ADDR_RTL ?= $(RTL)/marg_tri_addr.sv
UPDATE_RTL ?= $(RTL)/marg_update.sv
BANK_IF_RTL ?= $(RTL)/marg_bank_if.sv

WRAPPERS := $(RTL)/marg_icg.sv $(CELLS)/ICGx1_ASAP7_75t_R.sv $(RTL)/marg_sram_sp.sv $(RTL)/marg_sram_rf.sv \
  $(MODELS)/fakeram_256x128.v $(MODELS)/fakeregfile_64x64.v
UNIT := $(RTL)/marg_tri_addr.sv $(RTL)/marg_update_fifo.sv $(RTL)/marg_lane.sv $(UPDATE_RTL) \
  $(RTL)/marg_hazard.sv $(BANK_IF_RTL)
SOURCES := $(RTL)/marg_pkg.sv $(WRAPPERS) $(FMA_SOURCES) $(UNIT)
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-MULTIDRIVEN -Wno-lint -Wno-style -Wno-INITIALDLY --x-assign unique --x-initial unique

.PHONY: all hazard tri_addr lanes4 lanes2 lint mutants clean

all: hazard tri_addr lanes4 lanes2

$(BUILD)/case/jobs.txt: gen_update_case.py $(FMA_MODEL)
	$(PYTHON) gen_update_case.py --out $(BUILD)/case --seed $(SEED) --passes 3,2 --fma-model $(FMA_MODEL)

hazard: $(BUILD)/hazard/Vtb_hazard
	$(BUILD)/hazard/Vtb_hazard +seed=$(SEED)

tri_addr: $(BUILD)/tri_addr/Vtb_tri_addr
	$(BUILD)/tri_addr/Vtb_tri_addr +seed=$(SEED)

lanes4: $(BUILD)/lanes4/Vtb_update $(BUILD)/case/jobs.txt
	$(BUILD)/lanes4/Vtb_update +case=$(BUILD)/case +seed=$(SEED)

lanes2: $(BUILD)/lanes2/Vtb_update $(BUILD)/case/jobs.txt
	$(BUILD)/lanes2/Vtb_update +case=$(BUILD)/case +seed=$(SEED)

$(BUILD)/hazard/Vtb_hazard: tb_hazard.sv $(HAZARD_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/hazard --top-module tb_hazard $(HAZARD_RTL) tb_hazard.sv

$(BUILD)/tri_addr/Vtb_tri_addr: tb_tri_addr.sv $(TRI_ADDR_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/tri_addr --top-module tb_tri_addr $(TRI_ADDR_RTL) tb_tri_addr.sv

$(BUILD)/lanes4/Vtb_update: tb_update.sv $(SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/lanes4 --top-module tb_update -GLANES=4 $(SOURCES) tb_update.sv

$(BUILD)/lanes2/Vtb_update: tb_update.sv $(SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/lanes2 --top-module tb_update -GLANES=2 $(SOURCES) tb_update.sv

# The package's unused constants are waived in lint.vlt.
lint:
	verilator --lint-only -Wall lint.vlt $(RTL)/marg_pkg.sv $(RTL)/marg_hazard.sv $(RTL)/marg_bank_if.sv --top-module marg_bank_if
	verilator --lint-only -Wall lint.vlt $(RTL)/marg_pkg.sv $(RTL)/marg_icg.sv $(CELLS)/ICGx1_ASAP7_75t_R.sv $(FMA_SOURCES) $(RTL)/marg_tri_addr.sv \
	  $(RTL)/marg_update_fifo.sv $(RTL)/marg_lane.sv $(RTL)/marg_update.sv --top-module marg_update -GLANES=4
	verilator --lint-only -Wall lint.vlt $(RTL)/marg_pkg.sv $(RTL)/marg_icg.sv $(CELLS)/ICGx1_ASAP7_75t_R.sv $(FMA_SOURCES) $(RTL)/marg_tri_addr.sv \
	  $(RTL)/marg_update_fifo.sv $(RTL)/marg_lane.sv $(RTL)/marg_update.sv --top-module marg_update -GLANES=2

# Every mutant in mutants.py must make its unit test fail.
mutants:
	$(PYTHON) mutants.py

clean:
	rm -rf $(BUILD)/hazard $(BUILD)/tri_addr $(BUILD)/lanes4 $(BUILD)/lanes2 $(BUILD)/case
