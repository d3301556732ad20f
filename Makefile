# ----------------------------------------------------------------------
# Makefile
# Top-level targets of the Velvetleaf-LSC repository
# ----------------------------------------------------------------------

THREADS ?= 8
SIGNOFF  = signoff run signoff/velvetleaf_lsc.toml
PLACED   = build/flow/place/velvetleaf_lsc.odb

.PHONY: test model-test bench-check flow-place floorplan-check early place clean

# ======================================================================
# Continuous integration
# ======================================================================

test: model-test bench-check flow-place floorplan-check early

model-test:
	python3 -m pytest -q tests

bench-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

flow-place:
	$(MAKE) -C flow place THREADS=$(THREADS)

floorplan-check: flow-place
	$(MAKE) -C flow check-floorplan THREADS=$(THREADS)

early: flow-place
	$(SIGNOFF) --early $(PLACED) --out build/signoff_early

# ======================================================================
# Flow
# ======================================================================

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

clean:
	$(MAKE) -C flow clean
