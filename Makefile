# ----------------------------------------------------------------------
# Makefile
# Top-level targets of the Velvetleaf-LSC repository
# ----------------------------------------------------------------------

THREADS ?= 7
SIGNOFF  = signoff run signoff/velvetleaf_lsc.toml
SIGNOFF_ECO1 = signoff run signoff/velvetleaf_lsc_eco1.toml
PLACED   = build/flow/place/velvetleaf_lsc.odb

.PHONY: test model-test bench-check eco1-bench-check flow-place floorplan-check early script-tests scan-flush \
        enable-slack xcheck place views eco1-src eco1-tag-fault eco1-views signoff signoff-base signoff-eco1 \
        release release-base release-eco1 clean

# ======================================================================
# Continuous integration
# ======================================================================

test: model-test bench-check eco1-bench-check eco1-tag-fault flow-place floorplan-check early script-tests

# The tag fault tests need release 1.1's RTL and run from their own target
model-test:
	python3 -m pytest -q -m "not slow" --ignore=tests/fault tests

bench-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# Release 1.1's patched RTL and bench, in a copy under build/eco1/src
eco1-bench-check: eco1-src
	$(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out build/signoff_ci_eco1

# Tag bits flipped in the line-buffer SRAM model, on release 1.1's RTL
eco1-tag-fault: eco1-src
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

# ======================================================================
# Sign-off
# ======================================================================

# Every stage to GDS and the hand-off views of release 1.0, then the ECO
# of release 1.1 on its final database, then the sign-off command on both
# levels, which writes their figures to runs/signoff.csv, and the
# project's own checks on both final databases. The two levels are judged
# side by side (THREADS each), each with its output kept together. Each
# step runs even when an earlier one fails, and the target fails if any did.
FINAL        = build/flow/finish/velvetleaf_lsc.odb
VIEWS        = build/flow/views
ECO1_FINAL   = build/eco1/flow/finish/velvetleaf_lsc.odb
ECO1_VIEWS   = build/eco1/flow/views
FLOORPLAN    = build/flow/floorplan/velvetleaf_lsc.odb

views:
	$(MAKE) -C flow views THREADS=$(THREADS)

eco1-src:
	$(MAKE) -C eco src

eco1-views: views
	$(MAKE) -C eco views THREADS=$(THREADS)

signoff: views eco1-views
	$(MAKE) -k -j2 --output-sync=target signoff-base signoff-eco1 THREADS=$(THREADS)

signoff-base:
	@status=0; \
	$(SIGNOFF) -j $(THREADS) --record || status=1; \
	python3 scripts/scan_flush.py $(FINAL) --threads 4 --out build/scripts/scan_flush_final || status=1; \
	python3 scripts/xcheck.py --netlist build/flow/synth/velvetleaf_lsc.v --out build/scripts/xcheck_synth || status=1; \
	python3 scripts/xcheck.py --netlist $(VIEWS)/velvetleaf_lsc.v --out build/scripts/xcheck_final || status=1; \
	python3 scripts/enable_slack.py $(FINAL) --spef-slow $(VIEWS)/velvetleaf_lsc_slow.spef \
	    --spef-fast $(VIEWS)/velvetleaf_lsc_fast.spef --report build/scripts/enable_slack.rpt || status=1; \
	$(MAKE) -C flow check-floorplan THREADS=$(THREADS) || status=1; \
	exit $$status

signoff-eco1:
	@status=0; \
	$(SIGNOFF_ECO1) -j $(THREADS) --record || status=1; \
	python3 scripts/scan_flush.py $(ECO1_FINAL) --threads 4 --out build/scripts/scan_flush_eco1 || status=1; \
	python3 scripts/xcheck.py --netlist build/eco1/flow/synth/velvetleaf_lsc.v --out build/scripts/xcheck_eco1_synth \
	    || status=1; \
	python3 scripts/xcheck.py --netlist $(ECO1_VIEWS)/velvetleaf_lsc.v --out build/scripts/xcheck_eco1_final || status=1; \
	python3 scripts/enable_slack.py $(ECO1_FINAL) --spef-slow $(ECO1_VIEWS)/velvetleaf_lsc_slow.spef \
	    --spef-fast $(ECO1_VIEWS)/velvetleaf_lsc_fast.spef --report build/scripts/enable_slack_eco1.rpt \
	    --out build/scripts/enable_slack_eco1 || status=1; \
	openroad -no_splash -exit -python scripts/check_floorplan.py --floorplan $(FLOORPLAN) --placed $(ECO1_FINAL) \
	    || status=1; \
	exit $$status

# The release bars on the same builds: nothing may be open. On a block of
# over 10,000 cells they leave out the kit's extra DRC rules.
release: views eco1-views
	$(MAKE) -k -j2 --output-sync=target release-base release-eco1 THREADS=$(THREADS)

release-base:
	$(SIGNOFF) -j $(THREADS) --release --out build/signoff_release

release-eco1:
	$(SIGNOFF_ECO1) -j $(THREADS) --release --out build/signoff_release_eco1

# ======================================================================
# Flow
# ======================================================================

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

clean:
	$(MAKE) -C flow clean
