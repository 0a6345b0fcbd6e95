# marg own sign-off scripts; include from the top-level Makefile

# routed design
OWN_RESULTS ?= build/flow/results/asap7/marg/base
OWN_DB ?= $(OWN_RESULTS)/6_final.odb
OWN_SPEF ?= $(OWN_RESULTS)/6_final.spef
OWN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt
OWN_IR ?= build/signoff/marg/ir
OWN_UTILIZATION_MAX ?=
OWN_BUILD ?= build/ownchecks

# bad inputs are made from the placed design
OWN_PLACED ?= build/flow/placed.odb
OWN_CASES = tests/cases/ownchecks
OWN_BAD = $(OWN_BUILD)/bad

OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_PYTHON ?= python3
OWN_OPENROAD = openroad -threads 4 -python -exit

.PHONY: own-signoff ownchecks-bad own-ir-solve \
  own-scan-flush own-xcheck own-xcheck-netlist own-utilization own-slvt-share own-clock-skew own-clock-slew \
  own-ir-clock-cells own-ir-maps own-shift-paths \
  own-bad-scan-cut own-bad-scan-swap own-bad-xcheck own-bad-utilization own-bad-slvt-share own-bad-clock-skew \
  own-bad-clock-slew own-bad-ir-clock-cells own-bad-ir-maps own-bad-shift-paths

OWN_CHECKS = own-scan-flush own-xcheck own-xcheck-netlist own-utilization own-slvt-share own-clock-skew \
  own-clock-slew own-ir-clock-cells own-ir-maps own-shift-paths
OWN_BAD_CHECKS = own-bad-scan-cut own-bad-scan-swap own-bad-xcheck own-bad-utilization own-bad-slvt-share \
  own-bad-clock-skew own-bad-clock-slew own-bad-ir-clock-cells own-bad-ir-maps own-bad-shift-paths

# Run every target of a list, then print one line per target and fail if any failed.
define run_all
	@mkdir -p $(OWN_BUILD); rm -f $(OWN_BUILD)/$(1).txt; \
	for target in $(2); do \
	  if $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target; then echo "pass $$target" >> $(OWN_BUILD)/$(1).txt; \
	  else echo "FAIL $$target" >> $(OWN_BUILD)/$(1).txt; fi; \
	done; \
	cat $(OWN_BUILD)/$(1).txt; \
	passed=$$(grep -c '^pass' $(OWN_BUILD)/$(1).txt); failed=$$(grep -c '^FAIL' $(OWN_BUILD)/$(1).txt); \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Pass only when the command fails and its log holds the expected reason.
define expect_failure
	@mkdir -p $(OWN_BAD)
	@if $(2) > $(OWN_BAD)/$(1).log 2>&1; then \
	  echo "$(1): the check passed on its bad input, see $(OWN_BAD)/$(1).log"; exit 1; \
	elif grep -q -- "$(3)" $(OWN_BAD)/$(1).log; then \
	  echo "$(1): rejected as expected ($(3))"; \
	else \
	  echo "$(1): failed without '$(3)', see $(OWN_BAD)/$(1).log"; tail -3 $(OWN_BAD)/$(1).log; exit 1; \
	fi
endef

own-signoff:
	$(call run_all,own-signoff,$(OWN_CHECKS))

ownchecks-bad:
	$(call run_all,ownchecks-bad,$(OWN_BAD_CHECKS))

# checks on the routed design
own-scan-flush:
	$(OWN_PYTHON) scripts/scan_flush.py --netlist $(OWN_DB) --chains $(OWN_CHAINS) --out $(OWN_BUILD)/scan_flush

own-xcheck:
	$(OWN_PYTHON) scripts/xcheck.py --out $(OWN_BUILD)/xcheck_rtl

own-xcheck-netlist:
	$(OWN_PYTHON) scripts/xcheck.py --netlist $(OWN_DB) --out $(OWN_BUILD)/xcheck_netlist

own-utilization:
	$(OWN_OPENROAD) scripts/utilization.py $(OWN_DB) $(if $(OWN_UTILIZATION_MAX),--max $(OWN_UTILIZATION_MAX))

own-slvt-share:
	$(OWN_OPENROAD) scripts/slvt_share.py $(OWN_DB)

own-clock-skew:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(OWN_OPENROAD) scripts/clock_skew.py --db $(OWN_DB) --spef $(OWN_SPEF) --mode $$mode --corner $$corner \
	    --out $(OWN_BUILD)/clock || status=1; \
	done; done; exit $$status

own-clock-slew:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(OWN_OPENROAD) scripts/clock_slew.py --db $(OWN_DB) --spef $(OWN_SPEF) --mode $$mode --corner $$corner \
	    --out $(OWN_BUILD)/clock || status=1; \
	done; done; exit $$status

# every scan port and SI pin timed in shift mode, at the slow corner
OWN_SLOW_LIBS = $$(make --no-print-directory -s -C "$(FLOW_HOME)" DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=base print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
own-shift-paths:
	MARG_CHECK_LIBS="$(OWN_SLOW_LIBS)" MARG_CHECK_DB=$(OWN_DB) MARG_ROOT=$(CURDIR) MARG_SDC=$(CURDIR)/constraints/shift.sdc \
	  openroad -no_init -threads 4 -exit scripts/shift_paths.tcl

# Signoff's own static IR solve, when no full run has left its ir folder.
own-ir-solve:
	signoff run signoff/marg.toml --only ir --out build/signoff-ownchecks

own-ir-clock-cells:
	$(OWN_OPENROAD) scripts/ir_clock_cells.py --ir $(OWN_IR) --db $(OWN_DB)

own-ir-maps:
	$(OWN_PYTHON) scripts/ir_maps.py --ir $(OWN_IR) --out $(OWN_BUILD)/ir_maps

# bad inputs
$(OWN_BAD)/placed_scan.v: $(OWN_PLACED)
	@mkdir -p $(OWN_BAD)
	printf 'read_db %s\nwrite_verilog %s\n' $(OWN_PLACED) $@ > $(OWN_BAD)/write_netlist.tcl
	openroad -no_init -exit $(OWN_BAD)/write_netlist.tcl > $(OWN_BAD)/write_netlist.log 2>&1

# The intact netlist's own traced order is the reference, so that the test
# does not depend on the flow's order file matching the placed database.
$(OWN_BAD)/placed_order.txt: $(OWN_BAD)/placed_scan.v
	$(OWN_PYTHON) scripts/scan_flush.py --netlist $< --write-order $@ --out $(OWN_BAD)/scan_trace

$(OWN_BAD)/chain_cut.v $(OWN_BAD)/chain_swap.v &: $(OWN_BAD)/placed_scan.v $(OWN_BAD)/placed_order.txt $(OWN_CASES)/break_chain.py
	$(OWN_PYTHON) $(OWN_CASES)/break_chain.py $< $(OWN_BAD)/placed_order.txt $(OWN_BAD)

$(OWN_BAD)/no_keepout.odb $(OWN_BAD)/slvt_heavy.odb: $(OWN_BAD)/%.odb: $(OWN_PLACED) $(OWN_CASES)/mutate_db.py
	@mkdir -p $(OWN_BAD)
	$(OWN_OPENROAD) $(OWN_CASES)/mutate_db.py $* $(OWN_PLACED) $@ > $(OWN_BAD)/mutate_$*.log 2>&1

$(OWN_BAD)/placed_estimate.spef: $(OWN_PLACED) $(OWN_CASES)/estimate_spef.tcl
	@mkdir -p $(OWN_BAD)
	MARG_TEST_DB=$(OWN_PLACED) MARG_TEST_SPEF=$@ openroad -no_init -threads 4 -exit $(OWN_CASES)/estimate_spef.tcl \
	  > $(OWN_BAD)/estimate_spef.log 2>&1

own-bad-scan-cut: $(OWN_BAD)/chain_cut.v
	$(call expect_failure,$@,$(OWN_PYTHON) scripts/scan_flush.py --netlist $< --chains $(OWN_BAD)/placed_order.txt --out $(OWN_BAD)/scan_cut,does not shift as stitched)

own-bad-scan-swap: $(OWN_BAD)/chain_swap.v
	$(call expect_failure,$@,$(OWN_PYTHON) scripts/scan_flush.py --netlist $< --chains $(OWN_BAD)/placed_order.txt --out $(OWN_BAD)/scan_swap,does not shift as stitched)

# The RTL copy loses the reset of the load stream's skid flag.
own-bad-xcheck:
	rm -rf $(OWN_BAD)/rtl_no_reset
	mkdir -p $(OWN_BAD)/rtl_no_reset
	cp -r design.json rtl tb $(OWN_BAD)/rtl_no_reset/
	patch -s -d $(OWN_BAD)/rtl_no_reset -p1 < $(OWN_CASES)/xcheck_no_reset.patch
	$(call expect_failure,$@,$(OWN_PYTHON) scripts/xcheck.py --root $(OWN_BAD)/rtl_no_reset --out $(OWN_BAD)/xcheck,control output is unknown after reset)

own-bad-utilization: $(OWN_BAD)/no_keepout.odb
	$(call expect_failure,$@,$(OWN_OPENROAD) scripts/utilization.py $<,placement blockage in the northeast corner)
	$(call expect_failure,$@-file,$(OWN_OPENROAD) scripts/utilization.py $(OWN_CASES)/not_a_database.odb,is not an OpenROAD database)

own-bad-slvt-share: $(OWN_BAD)/slvt_heavy.odb
	$(call expect_failure,$@,$(OWN_OPENROAD) scripts/slvt_share.py $<,over the limit of 28%)

own-bad-clock-skew:
	$(call expect_failure,$@,$(OWN_OPENROAD) scripts/clock_skew.py --db $(OWN_PLACED) --spef $(OWN_CASES)/no_clock_nets.spef --mode func --corner slow,clock nets unannotated)

own-bad-clock-slew: $(OWN_BAD)/placed_estimate.spef
	$(call expect_failure,$@,$(OWN_OPENROAD) scripts/clock_slew.py --db $(OWN_PLACED) --spef $< --sdc $(OWN_CASES)/clock_slew_tight.sdc --mode func --corner slow,clock pins are over the limit)

$(OWN_BAD)/ir_hot/VDD.voltage.csv: $(OWN_PLACED) $(OWN_CASES)/ir_hot.py
	$(OWN_OPENROAD) $(OWN_CASES)/ir_hot.py $(OWN_PLACED) $(OWN_BAD)/ir_hot > $(OWN_BAD)/ir_hot.log 2>&1

own-bad-ir-clock-cells: $(OWN_BAD)/ir_hot/VDD.voltage.csv
	$(call expect_failure,$@,$(OWN_OPENROAD) scripts/ir_clock_cells.py --ir $(OWN_BAD)/ir_hot --db $(OWN_PLACED),a clock cell is over 1.6%)

own-bad-ir-maps: $(OWN_BAD)/ir_hot/VDD.voltage.csv
	$(call expect_failure,$@,$(OWN_PYTHON) scripts/ir_maps.py --ir $(OWN_BAD)/ir_hot --out $(OWN_BAD)/ir_maps,a rail is over 2.4%)

own-bad-shift-paths:
	$(call expect_failure,$@,MARG_CHECK_LIBS="$(OWN_SLOW_LIBS)" MARG_CHECK_DB=$(OWN_DB) MARG_ROOT=$(CURDIR) \
	  MARG_SDC=$(CURDIR)/tests/cases/shift_port_case.sdc openroad -no_init -threads 4 -exit scripts/shift_paths.tcl,have no timed path)
