# ----------------------------------------------------------------------
# Makefile
# Top-level targets of the Velvetleaf-LSC repository
# ----------------------------------------------------------------------

THREADS ?= 7

# Base level and single-port derivative
SIGNOFF    = signoff run signoff/velvetleaf_lsc.toml
SIGNOFF_1P = signoff run signoff/velvetleaf_lsc_1p.toml
DESIGN_1P  = designs/velvetleaf_lsc_1p.json
PLACED     = build/flow/place/velvetleaf_lsc.odb

.PHONY: test model-test bench-check bench-check-1p tag-fault flow-place floorplan-check early script-tests \
        scan-flush enable-slack xcheck place views signoff release clean

# ======================================================================
# Continuous integration
# ======================================================================

test: model-test bench-check bench-check-1p tag-fault flow-place floorplan-check early script-tests

# Model, project scripts' quick tests, the derivative's line-buffer
# assertions and unit test, and its cycle-by-cycle comparison with the base
model-test:
	python3 -m pytest -q -m "not slow and not views" --ignore=tests/fault tests

bench-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

bench-check-1p:
	$(SIGNOFF_1P) --only lock,design,bench,coverage,mutants --out build/signoff_ci_1p

# Tag bits flipped in the line-buffer SRAM model
tag-fault:
	python3 -m pytest -q tests/fault

flow-place:
	$(MAKE) -C flow place THREADS=$(THREADS)

floorplan-check: flow-place
	$(MAKE) -C flow check-floorplan THREADS=$(THREADS)

early: flow-place
	$(SIGNOFF) --early $(PLACED) --out build/signoff_early

# Project scripts, each also shown to fail on a bad input
script-tests: flow-place
	python3 -m pytest -q -m slow tests/test_project_scripts.py

# ======================================================================
# Project checks
# ======================================================================

scan-flush: flow-place
	python3 scripts/scan_flush.py $(PLACED) --threads 4

enable-slack: flow-place
	python3 scripts/enable_slack.py $(PLACED) --threads 4 --report build/scripts/enable_slack/placed.rpt

xcheck:
	python3 scripts/xcheck.py
	python3 scripts/xcheck.py --netlist build/flow/synth/velvetleaf_lsc.v
	python3 scripts/xcheck.py --design $(DESIGN_1P) --out build/scripts/xcheck_1p

# ======================================================================
# Sign-off
# ======================================================================

# Every stage to GDS and the hand-off views, then the sign-off command,
# which writes its figures to runs/signoff.csv, and the project's own
# checks on the final database. Each step runs even when an earlier one
# fails, and the target fails if any did.
FINAL     = build/flow/finish/velvetleaf_lsc.odb
VIEWS     = build/flow/views

views:
	$(MAKE) -C flow views THREADS=$(THREADS)

signoff: views
	@status=0; \
	$(SIGNOFF) -j $(THREADS) --record || status=1; \
	python3 scripts/scan_flush.py $(FINAL) --threads 4 --out build/scripts/scan_flush_final || status=1; \
	python3 scripts/xcheck.py --netlist build/flow/synth/velvetleaf_lsc.v --out build/scripts/xcheck_synth || status=1; \
	python3 scripts/xcheck.py --netlist $(VIEWS)/velvetleaf_lsc.v --out build/scripts/xcheck_final || status=1; \
	python3 scripts/enable_slack.py $(FINAL) --spef-slow $(VIEWS)/velvetleaf_lsc_slow.spef \
	    --spef-fast $(VIEWS)/velvetleaf_lsc_fast.spef --report build/scripts/enable_slack.rpt || status=1; \
	$(MAKE) -C flow check-floorplan THREADS=$(THREADS) || status=1; \
	python3 scripts/port_timing.py $(VIEWS) --out build/scripts/port_timing \
	    --report build/scripts/port_timing.rpt || status=1; \
	PORT_TIMING_VIEWS=$(abspath $(VIEWS)) python3 -m pytest -q -m views tests/test_project_scripts.py || status=1; \
	exit $$status

# The release bars on the same build: nothing may be open. On a block of
# over 10,000 cells they leave out the kit's extra DRC rules.
release: views
	$(SIGNOFF) -j $(THREADS) --release --out build/signoff_release

# ======================================================================
# Flow
# ======================================================================

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

clean:
	$(MAKE) -C flow clean
