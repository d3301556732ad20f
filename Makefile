# ----------------------------------------------------------------------
# Makefile
# Top-level targets of the Velvetleaf-LSC repository
# ----------------------------------------------------------------------

THREADS ?= 8
SIGNOFF  = signoff run signoff/velvetleaf_lsc.toml
PLACED   = build/flow/place/velvetleaf_lsc.odb

.PHONY: test model-test bench-check flow-place floorplan-check early script-tests scan-flush xcheck place clean

# ======================================================================
# Continuous integration
# ======================================================================

test: model-test bench-check flow-place floorplan-check early script-tests

model-test:
	python3 -m pytest -q -m "not slow" tests

bench-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

flow-place:
	$(MAKE) -C flow place THREADS=$(THREADS)

floorplan-check: flow-place
	$(MAKE) -C flow check-floorplan THREADS=$(THREADS)

early: flow-place
	$(SIGNOFF) --early $(PLACED) --out build/signoff_early

# Scan flush and four-state check, each also shown to fail on a bad input
script-tests: flow-place
	python3 -m pytest -q -m slow tests/test_project_scripts.py

# ======================================================================
# Project checks
# ======================================================================

scan-flush: flow-place
	python3 scripts/scan_flush.py $(PLACED) --threads 4

xcheck:
	python3 scripts/xcheck.py
	python3 scripts/xcheck.py --netlist build/flow/synth/velvetleaf_lsc.v

# ======================================================================
# Flow
# ======================================================================

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

clean:
	$(MAKE) -C flow clean
