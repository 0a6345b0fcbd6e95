# Top-level testbench in Verilator, run from the project's root (make -f tests/bench.mk bench)

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_TESTS ?= keyframe landmarks backpressure errors pivots fullrange padding apb resets power_virus exact corners
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v
BENCH_SOURCES := tb/marg_tb_body.svh tb/marg_tb_tests.svh

# The clock gate wrapper instantiates a kit cell, whose model is read from the kit
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design.json gives the RTL list once it exists; the package goes first otherwise
BENCH_RTL ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else echo rtl/marg_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/marg_pkg.sv$$'); fi)

BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Itb

# A run passes when its last line is BENCH PASS and nothing failed on the
# way. Verilator's own closing lines start with "- " and are skipped.
BENCH_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|%Fatal' $(1)

.PHONY: bench bench-build bench-lanes2 bench-lint bench-random

bench-build: $(BENCH_DIR)/obj/Vmarg_tb

$(BENCH_DIR)/obj/Vmarg_tb: tb/marg_tb.sv $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module marg_tb -Mdir $(BENCH_DIR)/obj -o Vmarg_tb \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/marg_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Every run with its wall time, then the total; fails if any run failed
bench: $(BENCH_DIR)/obj/Vmarg_tb
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/$$test.log; \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/Vmarg_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$((total + ms)); \
		if $(call BENCH_JUDGE,$$log); then \
			printf 'PASS %-14s %6d ms\n' $$test $$ms; \
		else \
			printf 'FAIL %-14s %6d ms  %s\n' $$test $$ms "$$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' $$log)"; \
			failed=1; \
		fi; \
	done; \
	printf 'total %d ms\n' $$total; \
	exit $$failed

bench-run-%: $(BENCH_DIR)/obj/Vmarg_tb
	@$(BENCH_DIR)/obj/Vmarg_tb +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	if $(call BENCH_JUDGE,$(BENCH_DIR)/$*.log); then echo "PASS $*"; else echo "FAIL $* (see $(BENCH_DIR)/$*.log)"; exit 1; fi

# Every run again from a random start state: registers and memories without a
# reset value start at random bits (Verilator's unique X values), for three
# seeds. No assertion may fire before or after the reset.
BENCH_SEEDS ?= 1 2 3
$(BENCH_DIR)/random/Vmarg_tb: tb/marg_tb.sv $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/random
	$(BENCH_VERILATOR) --x-assign unique --x-initial unique --top-module marg_tb -Mdir $(BENCH_DIR)/random -o Vmarg_tb \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/marg_tb.sv > $(BENCH_DIR)/random.build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/random.build.log; exit 1; }

bench-random: $(BENCH_DIR)/random/Vmarg_tb
	@failed=0; \
	for seed in $(BENCH_SEEDS); do for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/random/$$test.$$seed.log; \
		$(BENCH_DIR)/random/Vmarg_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if $(call BENCH_JUDGE,$$log); then printf 'PASS %-14s seed %s\n' $$test $$seed; \
		else printf 'FAIL %-14s seed %s  %s\n' $$test $$seed "$$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' $$log)"; failed=1; fi; \
	done; done; exit $$failed

# The keyframe job on a two-lane build, outside sign-off
$(BENCH_DIR)/lanes2/Vmarg_tb_lanes2: tests/lanes2/marg_tb_lanes2.sv $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module marg_tb_lanes2 -Mdir $(BENCH_DIR)/lanes2 -o Vmarg_tb_lanes2 \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tests/lanes2/marg_tb_lanes2.sv > $(BENCH_DIR)/lanes2.build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/lanes2.build.log; exit 1; }

bench-lanes2: $(BENCH_DIR)/lanes2/Vmarg_tb_lanes2
	@$(BENCH_DIR)/lanes2/Vmarg_tb_lanes2 +test=keyframe +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/lanes2.log 2>&1; \
	grep -E '^(CONFIG|FIGURE|BENCH)' $(BENCH_DIR)/lanes2.log; \
	if $(call BENCH_JUDGE,$(BENCH_DIR)/lanes2.log); then echo "PASS lanes2"; else echo "FAIL lanes2 (see $(BENCH_DIR)/lanes2.log)"; exit 1; fi

bench-lint:
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module marg_tb \
		$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/marg_tb.sv
