# Equivalence proofs of sign-off's equivalent mutant survivors:
# make -C tests/equiv (about six minutes)
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/equiv
PYTHON ?= python3

.PHONY: all proofs selftest

all: proofs selftest

# each survivor that is called equivalent must be proved so
proofs:
	$(PYTHON) equiv.py --mutant pivot-beat-bit2 --expect equivalent --out $(BUILD)
	$(PYTHON) equiv.py --mutant fma-shift-bit0 --expect equivalent --out $(BUILD)

# the bad inputs: a near mutant of each must give a counterexample
selftest:
	$(PYTHON) equiv.py --mutant pivot-beat-bit0 --expect differs --out $(BUILD)
	$(PYTHON) equiv.py --mutant fma-shift-bit1 --expect differs --out $(BUILD)
