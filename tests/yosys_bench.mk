# Top-level testbench on the design as Yosys reads it: make yosys-bench (from the project's root)

YOSYS_BENCH_DIR ?= build/yosys-bench
YOSYS_BENCH_THREADS ?= 4
YOSYS_BENCH_PERIOD_NS ?= 1.111
YOSYS_BENCH_SECONDS ?= 120
YOSYS_BENCH_TESTS ?= keyframe landmarks backpressure errors pivots fullrange padding apb resets power_virus exact corners
YOSYS_BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v
YOSYS_BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
YOSYS_BENCH_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
YOSYS_BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
YOSYS_BENCH_PACKAGE ?= rtl/marg_pkg.sv

YOSYS_BENCH_FLAT := $(YOSYS_BENCH_DIR)/marg_flat.v

.PHONY: yosys-bench yosys-bench-flat yosys-bench-build

# The slang front end, as in synthesis, with the immediate assertions kept.
# Without them a broken invariant only shows as a later symptom.
YOSYS_BENCH_SCRIPT = \
	read_verilog -sv -lib $(YOSYS_BENCH_MODELS); \
	read_liberty -lib $(YOSYS_BENCH_LIBERTY); \
	read_slang --top marg --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --unroll-limit 100000 $(YOSYS_BENCH_RTL); \
	hierarchy -check -top marg; \
	proc; \
	flatten; \
	opt_clean; \
	bwmuxmap; \
	demuxmap; \
	write_verilog -noattr $(YOSYS_BENCH_FLAT).tmp

$(YOSYS_BENCH_FLAT): design.json $(YOSYS_BENCH_RTL) $(YOSYS_BENCH_MODELS)
	@test -n "$(YOSYS_BENCH_RTL)" || { echo "no RTL files from design.json"; exit 1; }
	@test -f "$(YOSYS_BENCH_LIBERTY)" || { echo "missing $(YOSYS_BENCH_LIBERTY)"; exit 1; }
	mkdir -p $(YOSYS_BENCH_DIR)
	yosys -q -l $(YOSYS_BENCH_DIR)/yosys.log -p '$(YOSYS_BENCH_SCRIPT)' > /dev/null
	mv $@.tmp $@

yosys-bench-flat: $(YOSYS_BENCH_FLAT)

$(YOSYS_BENCH_DIR)/obj/Vmarg_tb: $(YOSYS_BENCH_FLAT) tb/marg_tb.sv tb/marg_tb_body.svh tb/marg_tb_tests.svh $(YOSYS_BENCH_PACKAGE)
	@test -f "$(YOSYS_BENCH_CELLS)" || { echo "missing $(YOSYS_BENCH_CELLS)"; exit 1; }
	verilator --binary --timing -j $(YOSYS_BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Itb \
		--top-module marg_tb -Mdir $(YOSYS_BENCH_DIR)/obj -o Vmarg_tb \
		$(YOSYS_BENCH_MODELS) $(YOSYS_BENCH_CELLS) $(YOSYS_BENCH_PACKAGE) $(YOSYS_BENCH_FLAT) tb/marg_tb.sv \
		> $(YOSYS_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(YOSYS_BENCH_DIR)/build.log; exit 1; }

yosys-bench-build: $(YOSYS_BENCH_DIR)/obj/Vmarg_tb

# Every run, with a time-out. A run passes only when its last line is
# BENCH PASS and nothing failed on the way.
yosys-bench: $(YOSYS_BENCH_DIR)/obj/Vmarg_tb
	@failed=0; \
	for test in $(YOSYS_BENCH_TESTS); do \
		log=$(YOSYS_BENCH_DIR)/$$test.log; \
		timeout $(YOSYS_BENCH_SECONDS) $(YOSYS_BENCH_DIR)/obj/Vmarg_tb +test=$$test +period_ns=$(YOSYS_BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; \
		then echo "PASS $$test"; \
		elif [ $$status -eq 124 ]; then echo "FAIL $$test  time-out after $(YOSYS_BENCH_SECONDS) s"; failed=1; \
		else echo "FAIL $$test  $$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log)"; failed=1; fi; \
	done; \
	exit $$failed
