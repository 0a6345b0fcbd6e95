# Top-level testbench in Verilator: make -f tests/bench.mk bench (from the project's root)

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_TESTS ?= keyframe landmarks backpressure errors pivots fullrange padding apb resets power_virus
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v

# The clock gate wrapper instantiates a kit cell, whose model is read from the kit
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design.json gives the RTL list once it exists; the package goes first otherwise
BENCH_RTL ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else echo rtl/marg_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/marg_pkg.sv$$'); fi)

BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Itb

# A run passes when its last line is BENCH PASS and nothing failed on the way.
# Verilator's own closing lines start with '- ' and are skipped.
define bench_judge
	if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $(1); \
	then echo "PASS $(2)"; else echo "FAIL $(2) ($(1))"; exit 1; fi
endef

.PHONY: bench bench-build bench-lanes2 bench-lint

bench-build: $(BENCH_DIR)/obj/Vmarg_tb

$(BENCH_DIR)/obj/Vmarg_tb: tb/marg_tb.sv tb/marg_tb_body.svh tb/marg_tb_tests.svh $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module marg_tb -Mdir $(BENCH_DIR)/obj -o Vmarg_tb \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/marg_tb.sv > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Every run, timed; the summary ends with the total
bench: $(BENCH_DIR)/obj/Vmarg_tb
	@failed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/$$test.log; \
		begin=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vmarg_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; \
		then printf 'PASS %-14s %6.2f s\n' $$test $$seconds; \
		else printf 'FAIL %-14s %6.2f s  %s\n' $$test $$seconds "$$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' $$log)"; failed=1; fi; \
	done; \
	printf 'total %0.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-run-%: $(BENCH_DIR)/obj/Vmarg_tb
	$(BENCH_DIR)/obj/Vmarg_tb +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	$(call bench_judge,$(BENCH_DIR)/$*.log,$*)

# The keyframe job on a two-lane build
$(BENCH_DIR)/lanes2/Vmarg_tb_lanes2: tests/lanes2/marg_tb_lanes2.sv tb/marg_tb_body.svh tb/marg_tb_tests.svh $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module marg_tb_lanes2 -Mdir $(BENCH_DIR)/lanes2 -o Vmarg_tb_lanes2 \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tests/lanes2/marg_tb_lanes2.sv > $(BENCH_DIR)/lanes2.build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/lanes2.build.log; exit 1; }

bench-lanes2: $(BENCH_DIR)/lanes2/Vmarg_tb_lanes2
	$(BENCH_DIR)/lanes2/Vmarg_tb_lanes2 +test=keyframe +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/lanes2.log 2>&1; \
	grep -E '^(FIGURE|PERF_PASS|CONFIG)' $(BENCH_DIR)/lanes2.log; \
	$(call bench_judge,$(BENCH_DIR)/lanes2.log,lanes2 keyframe)

bench-lint:
	verilator --lint-only --timing --timescale 1ns/1ps -Itb --top-module marg_tb $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/marg_tb.sv
