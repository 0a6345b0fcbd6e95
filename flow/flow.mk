# marg physical flow; include from the top-level Makefile
# Each stage reruns only when the content of its inputs changes (flow/stage.sh).

FLOW_STAGE = flow/stage.sh

.PHONY: synth floorplan place cts route eco final ci-place ci-floorplan-check ci-floorplan-check-bad bumps ir-early

synth:
	$(FLOW_STAGE) synth

floorplan: synth
	$(FLOW_STAGE) floorplan

place: floorplan
	$(FLOW_STAGE) place

cts: place
	$(FLOW_STAGE) cts

route: cts
	$(FLOW_STAGE) route

eco: route
	$(FLOW_STAGE) eco

final: eco
	$(FLOW_STAGE) final

signoff/marg_sources.toml: flow/bumps.tcl build/flow/floorplan.odb
	MARG_BUMPS_DB=build/flow/floorplan.odb MARG_BUMPS_TOML=$@ MARG_BUMPS_DIR=build/flow/bumps \
	  openroad -no_init -exit flow/bumps.tcl

build/flow/floorplan.odb: floorplan

bumps: signoff/marg_sources.toml

ir-early: place bumps
	flow/ir_early.sh

ci-place:
	flow/ci_place.sh

ci-floorplan-check: place
	flow/floorplan_check.sh build/flow/placed.odb

# The check must reject a placed design whose floorplan breaks its rules.
ci-floorplan-check-bad: place
	flow/floorplan_check.sh --expect-failure tests/cases/floorplan_bad.tcl
