# ----------------------------------------------------------------------
# Makefile
# Top-level targets of the Velvetleaf-LSC repository
# ----------------------------------------------------------------------

THREADS ?= 7

# Base level and single-port derivative
SIGNOFF    = signoff run signoff/velvetleaf_lsc.toml
SIGNOFF_1P = signoff run signoff/velvetleaf_lsc_1p.toml
FLOW_1P    = CONFIG=config_1p.mk BUILD=build/flow_1p
DESIGN_1P  = designs/velvetleaf_lsc_1p.json
PLACED     = build/flow/place/velvetleaf_lsc.odb
PLACED_1P  = build/flow_1p/place/velvetleaf_lsc.odb

.PHONY: test model-test bench-check bench-check-1p tag-fault flow-place flow-place-1p floorplan-check \
        floorplan-check-1p early early-1p script-tests scan-flush scan-flush-1p enable-slack xcheck \
        place views views-1p both-views signoff signoff-chain-base signoff-chain-1p signoff-base \
        signoff-1p release release-chain-base release-chain-1p clean

# ======================================================================
# Continuous integration
# ======================================================================

test: model-test bench-check bench-check-1p tag-fault flow-place floorplan-check early flow-place-1p \
      floorplan-check-1p early-1p script-tests

# Model, project scripts' quick tests, the derivative's line-buffer
# assertions and its cycle-by-cycle comparison with the base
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

flow-place-1p:
	$(MAKE) -C flow place $(FLOW_1P) THREADS=$(THREADS)

floorplan-check-1p: flow-place-1p
	$(MAKE) -C flow check-floorplan $(FLOW_1P) THREADS=$(THREADS)

early-1p: flow-place-1p
	$(SIGNOFF_1P) --early $(PLACED_1P) --out build/signoff_early_1p

# Project scripts, each also shown to fail on a bad input
script-tests: flow-place flow-place-1p
	python3 -m pytest -q -m slow tests/test_project_scripts.py

# ======================================================================
# Project checks
# ======================================================================

scan-flush: flow-place
	python3 scripts/scan_flush.py $(PLACED) --threads 4

scan-flush-1p: flow-place-1p
	python3 scripts/scan_flush.py $(PLACED_1P) --design $(DESIGN_1P) --threads 4 --out build/scripts/scan_flush_1p

enable-slack: flow-place
	python3 scripts/enable_slack.py $(PLACED) --threads 4 --report build/scripts/enable_slack/placed.rpt

xcheck:
	python3 scripts/xcheck.py
	python3 scripts/xcheck.py --netlist build/flow/synth/velvetleaf_lsc.v
	python3 scripts/xcheck.py --design $(DESIGN_1P) --out build/scripts/xcheck_1p
	python3 scripts/xcheck.py --design $(DESIGN_1P) --netlist build/flow_1p/synth/velvetleaf_lsc.v \
	    --out build/scripts/xcheck_1p_gates

# ======================================================================
# Sign-off
# ======================================================================

# Every stage to GDS and the hand-off views of both levels, built side by
# side, then the sign-off command of each, which writes its figures to
# runs/signoff.csv, and the project's own checks on each final database.
# Each level's chain runs on its own (make -k), so a stage that stops in
# one level stops only that level's sign-off. Each check runs even when an
# earlier one fails, and the target fails if any step did.
FINAL     = build/flow/finish/velvetleaf_lsc.odb
VIEWS     = build/flow/views
FINAL_1P  = build/flow_1p/finish/velvetleaf_lsc.odb
VIEWS_1P  = build/flow_1p/views

# Each level's stages run one at a time with THREADS threads
views:
	$(MAKE) -j 1 -C flow views THREADS=$(THREADS)

views-1p:
	$(MAKE) -j 1 -C flow views $(FLOW_1P) THREADS=$(THREADS)

both-views:
	$(MAKE) -k -j 2 views views-1p

signoff:
	$(MAKE) -k -j 2 signoff-chain-base signoff-chain-1p

signoff-chain-base: views
	$(MAKE) signoff-base

signoff-chain-1p: views-1p
	$(MAKE) signoff-1p

signoff-base:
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

signoff-1p:
	@status=0; \
	$(SIGNOFF_1P) -j $(THREADS) --record || status=1; \
	python3 scripts/scan_flush.py $(FINAL_1P) --design $(DESIGN_1P) --threads 4 \
	    --out build/scripts/scan_flush_final_1p || status=1; \
	python3 scripts/xcheck.py --design $(DESIGN_1P) --netlist build/flow_1p/synth/velvetleaf_lsc.v \
	    --out build/scripts/xcheck_synth_1p || status=1; \
	python3 scripts/xcheck.py --design $(DESIGN_1P) --netlist $(VIEWS_1P)/velvetleaf_lsc.v \
	    --out build/scripts/xcheck_final_1p || status=1; \
	python3 scripts/enable_slack.py $(FINAL_1P) --config flow/config_1p.mk --design $(DESIGN_1P) --spef-slow $(VIEWS_1P)/velvetleaf_lsc_slow.spef \
	    --spef-fast $(VIEWS_1P)/velvetleaf_lsc_fast.spef --report build/scripts/enable_slack_1p.rpt || status=1; \
	$(MAKE) -C flow check-floorplan $(FLOW_1P) THREADS=$(THREADS) || status=1; \
	python3 scripts/port_timing.py $(VIEWS_1P) --config flow/config_1p.mk --out build/scripts/port_timing_1p \
	    --report build/scripts/port_timing_1p.rpt || status=1; \
	PORT_TIMING_VIEWS=$(abspath $(VIEWS_1P)) PORT_TIMING_CONFIG=$(abspath flow/config_1p.mk) python3 -m pytest -q -m views tests/test_project_scripts.py || status=1; \
	exit $$status

# The release bars on the same build: nothing may be open. On a block of
# over 10,000 cells they leave out the kit's extra DRC rules. As for
# sign-off, each level's chain runs on its own.
release:
	$(MAKE) -k -j 2 release-chain-base release-chain-1p

release-chain-base: views
	$(SIGNOFF) -j $(THREADS) --release --out build/signoff_release

release-chain-1p: views-1p
	$(SIGNOFF_1P) -j $(THREADS) --release --out build/signoff_release_1p

# ======================================================================
# Flow
# ======================================================================

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

clean:
	$(MAKE) -C flow clean
