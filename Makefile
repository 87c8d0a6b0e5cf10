# Irvine-TVSR build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
FLOW_THREADS ?= 8

include flow/flow.mk
include scripts/own/own.mk

.PHONY: all ci lock model cases bench bench-top bench-tile early early-tile early-top help signoff

all: ci

help:
	@echo "make ci        checks that run on every landing (the project's test command)"
	@echo "make model     reference model self-test"
	@echo "make cases     regenerate tests/cases and fail if they differ from the committed files"
	@echo "make bench     signoff lock, design and bench at both levels"
	@echo "make early     signoff --early at both levels"
	@echo "make signoff   every level to GDS, signoff at each, the own checks and the hand-off views (hours)"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

# Locked limits
lock:
	$(SIGNOFF) lock

# Reference model
model:
	$(PYTHON) model/test_model.py

# Vectors must equal what their generator writes
cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --output build/cases
	diff -r --exclude=README.rst --exclude=faults build/cases tests/cases
	@echo "cases: tests/cases equals the generator's output"

# Testbench on the RTL
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/tvsr_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_bench_top

bench-tile:
	$(SIGNOFF) run signoff/tvsr_tile.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_bench_tile

# Constraints and taps before routing
early: early-tile early-top

early-tile: tile-place
	$(SIGNOFF) run signoff/tvsr_tile.toml -j $(JOBS) --early build/flow_tile/results/3_place.odb --out build/signoff_early_tile

early-top: top-synth
	$(SIGNOFF) run signoff/tvsr_top.toml -j $(JOBS) --early build/flow_top/results/1_2_yosys.v --out build/signoff_early_top

# Checks on every landing
ci: lock model cases formal own-reset bench tile-place tile-check tile-supplies early-tile
	$(MAKE) --no-print-directory early-top TILE_VIEW_SOURCE=3_place
	@echo "ci: every check passed"

# Every level to GDS, with sign-off of each, the own checks and the hand-off views
# Each step runs to its verdict, and the target fails if any of them fails. The tile's sign-off runs beside
# the top's flow, which saves about an hour.
signoff:
	@failed=""; \
	if $(MAKE) --no-print-directory tile-final tile-views tile-export; then \
		$(MAKE) --no-print-directory signoff-tile-built & tile_signoff=$$!; \
		$(MAKE) --no-print-directory top-final || failed="$$failed top-final"; \
		wait $$tile_signoff || failed="$$failed signoff-tile"; \
	else \
		failed="$$failed tile-final"; \
	fi; \
	for target in top-export signoff-top own-checks handoff; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

# Configuration copy proof
.PHONY: formal
formal:
	rm -rf build/formal && mkdir -p build/formal
	cd formal/cfg && sby -f -d ../../build/formal/prove copy_window.sby prove
	cd formal/cfg && sby -f -d ../../build/formal/cover copy_window.sby cover
	@echo "formal: copy window proved and covered"

# Layout picture for the README (needs Xvfb)
.PHONY: picture
PICTURE_DB ?= build/flow_top/results/3_place.odb
picture:
	command -v xvfb-run >/dev/null || (apt-get update -q && apt-get install -y -q xvfb xauth)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(abspath runs/tvsr_top_layout.png) xvfb-run -a openroad -no_splash scripts/layout_picture.tcl
	test -s runs/tvsr_top_layout.png
	@echo "picture: runs/tvsr_top_layout.png from $(PICTURE_DB)"

# Supply connections of the placed tile
.PHONY: tile-supplies
tile-supplies: tile-place
	openroad -python -exit scripts/check_supplies.py -- --odb build/flow_tile/results/3_place.odb
