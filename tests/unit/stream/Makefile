# Unit tests of the stream front end
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/stream
RTL := $(ROOT)/rtl
CELLS := $(ROOT)/tests/unit/cells
SEED ?= 1

COMMON := $(RTL)/marg_pkg.sv $(RTL)/marg_icg.sv $(CELLS)/ICGx1_ASAP7_75t_R.sv
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal --Mdir

.PHONY: all in out lint clean

all: in out

in: $(BUILD)/in/Vtb_stream_in
	$(BUILD)/in/Vtb_stream_in +seed=$(SEED)

out: $(BUILD)/out/Vtb_stream_out
	$(BUILD)/out/Vtb_stream_out +seed=$(SEED)

$(BUILD)/in/Vtb_stream_in: tb_stream_in.sv $(RTL)/marg_stream_in.sv $(COMMON)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(BUILD)/in --top-module tb_stream_in $(COMMON) $(RTL)/marg_stream_in.sv tb_stream_in.sv

$(BUILD)/out/Vtb_stream_out: tb_stream_out.sv $(RTL)/marg_stream_out.sv $(RTL)/marg_tri_addr.sv $(COMMON)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(BUILD)/out --top-module tb_stream_out $(COMMON) $(RTL)/marg_tri_addr.sv $(RTL)/marg_stream_out.sv tb_stream_out.sv

# The package's unused constants are waived in lint.vlt.
lint:
	verilator --lint-only -Wall lint.vlt $(COMMON) $(RTL)/marg_stream_in.sv --top-module marg_stream_in
	verilator --lint-only -Wall lint.vlt $(COMMON) $(RTL)/marg_tri_addr.sv $(RTL)/marg_stream_out.sv --top-module marg_stream_out

clean:
	rm -rf $(BUILD)/in $(BUILD)/out
