# Alshain-MARG build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-function model-test unit-test unit-mutants unit-equiv views-test bench-signoff signoff views drc-windows \
  drc-whole-die drc-whole-die-reports drc-whole-die-bad drc-mode-compare drc-mode-compare-reports \
  drc-mode-compare-bad

all: ci

# model and its own tests
model-test:
	$(PYTHON) -m pytest -q model/tests

# unit tests of the RTL units
unit-test:
	$(MAKE) -j1 -C tests/fma
	for unit in tests/unit/*/; do \
	  if [ -f $$unit/Makefile ] && [ "$$unit" != "tests/unit/cells/" ]; then $(MAKE) -j1 -C $$unit || exit 1; fi; \
	done

# the unit tests' own mutants: each must make its unit test fail (about
# three minutes); they stand for the survivors of sign-off's mutant draws
# that cannot show at the block's ports
unit-mutants:
	for unit in sequencer update pivot job_ctrl; do \
	  $(MAKE) -j1 -C tests/unit/$$unit mutants || exit 1; \
	done

# the proofs that the equivalent mutant survivors change no output, and
# their bad inputs, which must give counterexamples (about eight minutes)
unit-equiv:
	$(MAKE) -j1 -C tests/equiv

# the hand-off views' checks on small good and bad inputs (seconds)
views-test:
	$(MAKE) -j1 -C tests/views

# sign-off groups that need only the sources; coverage joined at RTL freeze
bench-signoff:
	$(SIGNOFF) run signoff/marg.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

-include flow/flow.mk
-include tests/bench.mk
-include scripts/ownchecks.mk
-include tests/yosys_bench.mk

ci-function: model-test unit-test unit-mutants unit-equiv views-test bench-signoff bench-random yosys-bench

# The flow through placement runs beside the other checks, since neither
# needs the other's results, and its log follows theirs. The other checks
# run three at a time, since one after another they took longer than the
# flow (1,489 s against 1,117 s at commit 32f6d2b).
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-place > build/ci/ci-place.log 2>&1 & place=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=recurse ci-function || status=1; \
	wait $$place || { status=1; echo "ci: FAIL ci-place"; }; \
	cat build/ci/ci-place.log; \
	exit $$status

# hand-off views of the routed block
views: final
	flow/views.sh

# the whole level from a clean checkout to GDS, then sign-off, the own
# scripts and the kit's deck on the whole die (which takes its stock rules
# from sign-off's run); takes hours, so it stays out of CI
signoff: final
	status=0; \
	$(SIGNOFF) run signoff/marg.toml --out build/signoff/marg || status=1; \
	$(MAKE) own-signoff || status=1; \
	$(MAKE) drc-whole-die || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# sign-off's drc group on more samples of the die's windows (--seed N), and
# the tiles of the die that the samples, with the full run's, cover together
# (scripts/drc_windows.py). A seed's run is kept while the GDS that it read
# is unchanged; each new one takes about 8 minutes on eight cores.
DRC_SEEDS ?= $(shell seq 2 60)
DRC_GDS = build/flow/results/asap7/marg/base/6_final.gds
PYTHON_EXE ?= python3
drc-windows:
	digest=$$(sha256sum $(DRC_GDS) | cut -d' ' -f1) || exit 1; \
	for seed in $(DRC_SEEDS); do \
	  out=build/signoff/drc-seed$$seed; \
	  grep -q "$$digest" $$out/report.json 2>/dev/null || \
	    $(SIGNOFF) run signoff/marg.toml --only drc --seed $$seed --out $$out -j 8 || exit 1; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py --list --gds $(DRC_GDS) build/signoff/marg $(addprefix build/signoff/drc-seed,$(DRC_SEEDS))

# The flow's DRC deck on the whole die, for the windows that no sample of
# sign-off's drc group holds. The deck runs from a copy in build/ without its
# two latch-up statements (ACTIVE.LUP.1), whose 30 um growth of every
# transistor did not finish on the whole die; scripts/drc_latchup.drc checks
# the tap distance in their place.
# scripts/drc_whole_die.py then judges every marker against the rules that
# sign-off's full run lists as broken by stock blocks. Its bad inputs run
# first (drc-whole-die-bad). KLayout resolves a relative report path against
# the GDS's folder, and exits with 0 when it cannot write the report, so the
# paths are absolute and the judge fails on a missing report.
DRC_WHOLE = build/drc_whole_die
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_STOCK = build/signoff/marg
# windows in no sample of sign-off's drc group on flow 17 or 18, as
# scripts/drc_windows.py listed them (column,row from the south-west corner)
DRC_UNSAMPLED = 3,0 22,0 0,1 2,1 3,1 3,2 1,5 22,6 23,6 20,8 22,8 19,9 22,9 23,9 4,10 6,10 19,10 \
  22,10 23,10 4,11 6,11 19,11 20,11 21,11 0,12 1,12 6,13 20,13 23,13 1,14 5,14 19,14 21,14 23,14 \
  21,15 22,15 23,15 9,16 10,16 21,16 22,16 23,16 0,17 9,17 21,17 22,17 23,17
# The deck's rule statements run as DRC_PARTS copies side by side in KLayout's
# tiled flat mode (DRC_TILE um tiles read with a DRC_BORDER um margin,
# DRC_THREADS tiles at a time), and the statements that reach further than
# the margin in one more copy in the deck's own deep mode
# (scripts/drc_deck_split.py), beside the tap distance check. The runs take
# their key from the content of the GDS, the deck, the split script, these
# settings and the tap distance script, and are kept while the key is
# unchanged.
DRC_PARTS ?= 3
DRC_TILE ?= 30
DRC_BORDER ?= 3
DRC_THREADS ?= 4
DRC_PART_NUMBERS = $(shell seq 0 $(DRC_PARTS))
drc-whole-die-reports:
	@mkdir -p $(DRC_WHOLE)
	lines=$$(grep -c 'ACTIVE\.LUP\.1' $(DRC_DECK)) || exit 1; \
	if [ "$$lines" != 2 ]; then echo "drc whole die: FAIL $(DRC_DECK) holds $$lines latch-up lines, not 2"; exit 1; fi; \
	key=$$( (cat $(DRC_GDS) $(DRC_DECK) scripts/drc_deck_split.py scripts/drc_latchup.drc; \
	  echo $(DRC_PARTS) $(DRC_TILE) $(DRC_BORDER) $(DRC_THREADS)) \
	  | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(DRC_WHOLE)/key 2>/dev/null)" = "$$key" ]; then \
	  echo "drc whole die: reports of key $${key:0:12} kept"; exit 0; fi; \
	rm -f $(DRC_WHOLE)/key $(DRC_WHOLE)/*.lyrdb $(DRC_WHOLE)/part*.lydrc $(DRC_WHOLE)/part*.log; \
	grep -v 'ACTIVE\.LUP\.1' $(DRC_DECK) > $(DRC_WHOLE)/asap7_no_latchup.lydrc || exit 1; \
	$(PYTHON) scripts/drc_deck_split.py $(DRC_WHOLE)/asap7_no_latchup.lydrc $(DRC_PARTS) $(DRC_WHOLE)/part \
	  $(DRC_TILE) $(DRC_BORDER) $(DRC_THREADS) | tee $(DRC_WHOLE)/split.txt; \
	[ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	pids=""; \
	for k in $(DRC_PART_NUMBERS); do \
	  klayout -zz -rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_WHOLE))/part$$k.lyrdb \
	    -r $(DRC_WHOLE)/part$$k.lydrc > $(DRC_WHOLE)/part$$k.log 2>&1 & pids="$$pids $$!"; \
	done; \
	klayout -b -r scripts/drc_latchup.drc -rd in_gds=$(abspath $(DRC_GDS)) \
	  -rd report_file=$(abspath $(DRC_WHOLE))/latchup.lyrdb > $(DRC_WHOLE)/latchup.log 2>&1 & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then \
	  for log in $(DRC_WHOLE)/part*.log $(DRC_WHOLE)/latchup.log; do echo "== $$log"; tail -3 $$log; done; \
	  echo "drc whole die: FAIL a run stopped"; exit 1; fi; \
	echo $$key > $(DRC_WHOLE)/key

drc-whole-die: drc-whole-die-reports drc-whole-die-bad
	grep '^tap distance:' $(DRC_WHOLE)/latchup.log
	$(PYTHON_EXE) scripts/drc_whole_die.py --gds $(DRC_GDS) $(foreach k,$(DRC_PART_NUMBERS),--report $(DRC_WHOLE)/part$(k).lyrdb) \
	  --report $(DRC_WHOLE)/latchup.lyrdb $(DRC_STOCK) --windows $(DRC_UNSAMPLED) \
	  | tee $(DRC_WHOLE)/summary.txt; exit $${PIPESTATUS[0]}

# The tiled parts of drc-whole-die against the same statements in the deck's
# deep mode, on a clip of the routed GDS (DRC_CLIP, um) small enough for
# deep mode to finish (scripts/drc_mode_compare.py); the runs are kept while
# the content of the clip, the deck, the split script and the settings is
# unchanged. Its bad input first (drc-mode-compare-bad).
DRC_COMPARE = build/drc_mode_compare
DRC_CLIP ?= 30 30 90 90
DRC_COMPARE_PARTS = $(shell seq 0 $$(($(DRC_PARTS) - 1)))
drc-mode-compare-reports:
	@mkdir -p $(DRC_COMPARE)
	$(PYTHON_EXE) scripts/drc_mode_compare.py clip $(DRC_GDS) $(DRC_COMPARE)/clip.gds $(DRC_CLIP)
	key=$$( (cat $(DRC_COMPARE)/clip.gds $(DRC_DECK) scripts/drc_deck_split.py; \
	  echo $(DRC_PARTS) $(DRC_TILE) $(DRC_BORDER) $(DRC_THREADS)) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(DRC_COMPARE)/key 2>/dev/null)" = "$$key" ]; then \
	  echo "drc mode compare: reports of key $${key:0:12} kept"; exit 0; fi; \
	rm -f $(DRC_COMPARE)/key $(DRC_COMPARE)/*.lyrdb $(DRC_COMPARE)/*.lydrc $(DRC_COMPARE)/*.log; \
	grep -v 'ACTIVE\.LUP\.1' $(DRC_DECK) > $(DRC_COMPARE)/deck.lydrc || exit 1; \
	$(PYTHON) scripts/drc_deck_split.py $(DRC_COMPARE)/deck.lydrc $(DRC_PARTS) $(DRC_COMPARE)/tiled \
	  $(DRC_TILE) $(DRC_BORDER) $(DRC_THREADS) > $(DRC_COMPARE)/split.txt || exit 1; \
	$(PYTHON) scripts/drc_deck_split.py $(DRC_COMPARE)/deck.lydrc $(DRC_PARTS) $(DRC_COMPARE)/deep \
	  $(DRC_TILE) $(DRC_BORDER) $(DRC_THREADS) --all-deep >> $(DRC_COMPARE)/split.txt || exit 1; \
	pids=""; \
	for run in $(foreach k,$(DRC_COMPARE_PARTS),tiled$(k) deep$(k)); do \
	  klayout -zz -rd in_gds=$(abspath $(DRC_COMPARE))/clip.gds -rd report_file=$(abspath $(DRC_COMPARE))/$$run.lyrdb \
	    -r $(DRC_COMPARE)/$$run.lydrc > $(DRC_COMPARE)/$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then echo "drc mode compare: FAIL a run stopped"; exit 1; fi; \
	echo $$key > $(DRC_COMPARE)/key

drc-mode-compare: drc-mode-compare-reports drc-mode-compare-bad
	$(PYTHON_EXE) scripts/drc_mode_compare.py compare --gds $(DRC_COMPARE)/clip.gds \
	  --deep $(foreach k,$(DRC_COMPARE_PARTS),$(DRC_COMPARE)/deep$(k).lyrdb) \
	  --tiled $(foreach k,$(DRC_COMPARE_PARTS),$(DRC_COMPARE)/tiled$(k).lyrdb) \
	  | tee $(DRC_COMPARE)/summary.txt; exit $${PIPESTATUS[0]}

# The comparison with the markers of one rule taken out of the first tiled
# report must fail (seconds, once the reports exist).
drc-mode-compare-bad: drc-mode-compare-reports
	@mkdir -p $(DRC_COMPARE)/bad
	$(PYTHON_EXE) tests/cases/ownchecks/drc_drop_marker.py $(DRC_COMPARE)/tiled0.lyrdb $(DRC_COMPARE)/bad/tiled0.lyrdb
	$(call expect_failure,drc-mode-compare-bad,$(PYTHON_EXE) scripts/drc_mode_compare.py compare \
	  --gds $(DRC_COMPARE)/clip.gds --deep $(foreach k,$(DRC_COMPARE_PARTS),$(DRC_COMPARE)/deep$(k).lyrdb) \
	  --tiled $(DRC_COMPARE)/bad/tiled0.lyrdb $(foreach k,$(wordlist 2,99,$(DRC_COMPARE_PARTS)),$(DRC_COMPARE)/tiled$(k).lyrdb),below the deep run)

# The tap distance check on a clip with most taps taken out, the judge on a
# report without markers, and the judge on a report whose categories carry
# their rule only in the description, one of them not a stock rule: each
# must fail (seconds).
drc-whole-die-bad:
	@mkdir -p $(DRC_WHOLE)/bad
	$(PYTHON_EXE) tests/cases/ownchecks/no_taps.py $(DRC_GDS) $(DRC_WHOLE)/bad/no_taps.gds
	klayout -b -r scripts/drc_latchup.drc -rd in_gds=$(abspath $(DRC_WHOLE))/bad/no_taps.gds \
	  -rd report_file=$(abspath $(DRC_WHOLE))/bad/no_taps.lyrdb > $(DRC_WHOLE)/bad/no_taps.log 2>&1
	$(call expect_failure,drc-whole-die-bad-taps,$(PYTHON_EXE) scripts/drc_whole_die.py --gds $(DRC_GDS) \
	  --report $(DRC_WHOLE)/bad/no_taps.lyrdb $(DRC_STOCK),markers of rule LATCHUP.N)
	$(call expect_failure,drc-whole-die-bad-empty,$(PYTHON_EXE) scripts/drc_whole_die.py --gds $(DRC_GDS) \
	  --report tests/cases/ownchecks/drc_no_markers.lyrdb $(DRC_STOCK),holds no marker at all)
	$(call expect_failure,drc-whole-die-bad-blank,$(PYTHON_EXE) scripts/drc_whole_die.py --gds $(DRC_GDS) \
	  --report tests/cases/ownchecks/drc_blank_name.lyrdb $(DRC_STOCK),markers of rule M3.S.1)
