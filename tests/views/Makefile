# Tests of the hand-off views' checks (flow/views_lib.py, flow/views_lef.py)
# on the small inputs of tests/cases/views: make -C tests/views (seconds)
ROOT := $(abspath ../..)
CASES := $(ROOT)/tests/cases/views
BUILD := $(ROOT)/build/views-test
PYTHON ?= python3
LIB := $(PYTHON) $(ROOT)/flow/views_lib.py
LEF := $(PYTHON) $(ROOT)/flow/views_lef.py

.PHONY: all good bad
, := ,

all: good bad

# Pass only when the command fails and its log holds the expected reason.
define expect_failure
	@mkdir -p $(BUILD)
	@if $(2) > $(BUILD)/$(1).log 2>&1; then \
	  echo "$(1): the check passed on its bad input, see $(BUILD)/$(1).log"; exit 1; \
	elif grep -q -- "$(3)" $(BUILD)/$(1).log; then \
	  echo "$(1): rejected as expected ($(3))"; \
	else \
	  echo "$(1): failed without '$(3)', see $(BUILD)/$(1).log"; tail -3 $(BUILD)/$(1).log; exit 1; \
	fi
endef

# the finished views of a good pair pass, as does the good abstract
good:
	@mkdir -p $(BUILD)
	$(LIB) finish $(CASES)/slow_raw.lib $(BUILD)/slow.lib --die 7 4.5
	$(LIB) finish $(CASES)/fast_raw.lib $(BUILD)/fast.lib --die 7 4.5
	$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef
	$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef --arcs-on=q --arcs-on='d[1]'
	$(LEF) $(CASES)/good.lef

bad: good
	$(LIB) finish $(CASES)/fast_with_slow_delays_raw.lib $(BUILD)/fast_with_slow_delays.lib --die 7 4.5
	$(call expect_failure,unfinished,$(LIB) check --slow $(CASES)/slow_raw.lib --fast $(CASES)/fast_raw.lib --lef $(CASES)/good.lef,simple attribute 'area' does not end with a semicolon)
	$(call expect_failure,slow-delays,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast_with_slow_delays.lib --lef $(CASES)/good.lef,delay and transition values of the fast view are not below the slow view's)
	$(call expect_failure,swapped,$(LIB) check --slow $(BUILD)/fast.lib --fast $(BUILD)/slow.lib --lef $(CASES)/good.lef,nominal voltage 0.63 V is not above)
	$(call expect_failure,pins,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/bad.lef,pins differ from the abstract's: 1 only here)
	$(LIB) finish $(CASES)/slow_raw.lib $(BUILD)/slow_7x5.lib --die 7 5
	$(call expect_failure,footprint,$(LIB) check --slow $(BUILD)/slow_7x5.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef,cell area 35.000 um2$(,) the abstract's footprint is 7.0 x 4.5)
	$(call expect_failure,no-arc,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef --arcs-on=d[,have no timing arc$(,) first d)
	$(call expect_failure,lef-supply,$(LEF) $(CASES)/bad.lef,PIN VDD has shapes on \['M8'\])
	$(call expect_failure,lef-obstruction,$(LEF) $(CASES)/bad.lef,does not cover the 7.0 x 4.5 outline on M4)
