# Tests of the hand-off views' checks (flow/views_lib.py, flow/views_lef.py)
# on the small inputs of tests/cases/views: make -C tests/views (seconds)
ROOT := $(abspath ../..)
CASES := $(ROOT)/tests/cases/views
BUILD := $(ROOT)/build/views-test
PYTHON ?= python3
LIB := $(PYTHON) $(ROOT)/flow/views_lib.py
LEF := $(PYTHON) $(ROOT)/flow/views_lef.py
# the test block's keep-out, in its northeast corner
KEEPOUT := --keep-out 5.5 3.5 7 4.5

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
	$(LEF) cut $(CASES)/good.lef $(BUILD)/good_cut.lef $(KEEPOUT)
	$(LEF) check $(BUILD)/good_cut.lef $(KEEPOUT)
	$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(BUILD)/good_cut.lef

bad: good
	$(LIB) finish $(CASES)/fast_with_slow_delays_raw.lib $(BUILD)/fast_with_slow_delays.lib --die 7 4.5
	$(call expect_failure,unfinished,$(LIB) check --slow $(CASES)/slow_raw.lib --fast $(CASES)/fast_raw.lib --lef $(CASES)/good.lef,simple attribute 'area' does not end with a semicolon)
	$(call expect_failure,slow-delays,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast_with_slow_delays.lib --lef $(CASES)/good.lef,delay and transition values of the fast view are not below the slow view's)
	$(call expect_failure,swapped,$(LIB) check --slow $(BUILD)/fast.lib --fast $(BUILD)/slow.lib --lef $(CASES)/good.lef,nominal voltage 0.63 V is not above)
	$(call expect_failure,pins,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/bad.lef,pins differ from the abstract's: 1 only here)
	$(LIB) finish $(CASES)/slow_raw.lib $(BUILD)/slow_7x5.lib --die 7 5
	$(call expect_failure,footprint,$(LIB) check --slow $(BUILD)/slow_7x5.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef,cell area 35.000 um2$(,) the abstract's footprint is 7.0 x 4.5)
	$(call expect_failure,no-arc,$(LIB) check --slow $(BUILD)/slow.lib --fast $(BUILD)/fast.lib --lef $(CASES)/good.lef --arcs-on=d[,have no timing arc$(,) first d)
	$(LEF) cut $(CASES)/bad.lef $(BUILD)/bad_cut.lef $(KEEPOUT)
	$(call expect_failure,lef-supply,$(LEF) check $(BUILD)/bad_cut.lef $(KEEPOUT),PIN VDD has shapes on \['M8'\])
	$(call expect_failure,lef-obstruction,$(LEF) check $(BUILD)/bad_cut.lef $(KEEPOUT),does not cover the 7.0 x 4.5 outline less the keep-out on M4)
	$(call expect_failure,lef-uncut,$(LEF) check $(CASES)/good.lef $(KEEPOUT),9 shapes reach into the keep-out$(,) first OBS on M1)
	$(LEF) cut $(CASES)/pin_in_keepout.lef $(BUILD)/pin_in_keepout_cut.lef $(KEEPOUT)
	$(call expect_failure,lef-pin,$(LEF) check $(BUILD)/pin_in_keepout_cut.lef $(KEEPOUT),1 shapes reach into the keep-out$(,) first PIN q on M4)
	$(call expect_failure,lef-keepout-outside,$(LEF) check $(BUILD)/good_cut.lef --keep-out 5.5 3.5 8 4.5,is not inside the 7.0 x 4.5 outline)
