# Project checks beside sign-off

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OWN_SCRIPTS := $(OWN_ROOT)/scripts/own
OWN_BUILD ?= $(OWN_ROOT)/build/own
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Databases, views and sign-off outputs
# Each sign-off output folder holds layout/final.v and parasitics/SS.spef and FF.spef after a whole run. Before that,
# make own-export writes the same files from the databases, and OWN_TILE_LAYOUT and OWN_TOP_LAYOUT can point there.
OWN_TILE_ODB ?= $(OWN_ROOT)/build/flow_tile/results/6_final.odb
OWN_TOP_ODB ?= $(OWN_ROOT)/build/flow_top/results/6_final.odb
OWN_TILE_LAYOUT ?= $(OWN_ROOT)/build/flow_tile/signoff_full
OWN_TOP_LAYOUT ?= $(OWN_ROOT)/build/flow_top/signoff_full
OWN_TILE_VIEWS ?= $(OWN_ROOT)/build/flow_tile/views
OWN_SDC ?= $(OWN_ROOT)/constraints/tvsr_top.sdc
OWN_CASE ?= $(OWN_ROOT)/tests/cases/basic/
OWN_RTL ?= $(OWN_ROOT)/rtl
OWN_JOBS ?= 2
OWN_ESTIMATE ?= 0

# Kit's Liberty by corner
OWN_KIT := $(FLOW_HOME)/platforms/asap7
own_liberty = $(foreach vt,LVT RVT SLVT,\
	$(OWN_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(OWN_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(OWN_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(OWN_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(OWN_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
OWN_REGISTER_FILE_LIB := $(OWN_KIT)/lib/NLDM/fakeregfile_128x64.lib
OWN_LIBERTY_slow := $(strip $(call own_liberty,SS) $(OWN_REGISTER_FILE_LIB))
OWN_LIBERTY_fast := $(strip $(call own_liberty,FF) $(OWN_REGISTER_FILE_LIB))

# Fail with a FAIL line where a file is missing
own_need = for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

OWN_CHECKS := own-reset own-scan-tile own-scan-top own-clock-tree own-flat-timing own-threshold own-floorplan top-check

.PHONY: own-checks own-export $(OWN_CHECKS)
$(OWN_CHECKS) own-export: SHELL := /bin/bash

# Every check, each run to its verdict
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# Netlists and parasitics from the databases, for use before a whole sign-off run
own-export:
	@$(call own_need,own-export,$(OWN_TILE_ODB) $(OWN_TOP_ODB))
	@mkdir -p $(OWN_BUILD)
	@echo "own-export: tile from $(OWN_TILE_ODB)"
	@OWN_DATABASE=$(OWN_TILE_ODB) OWN_EXPORT=$(OWN_BUILD)/layout/tvsr_tile OWN_ESTIMATE=$(OWN_ESTIMATE) \
		openroad -no_splash -threads 3 -exit $(OWN_SCRIPTS)/export_layout.tcl > $(OWN_BUILD)/export_tile.log 2>&1 \
		|| { tail -3 $(OWN_BUILD)/export_tile.log; echo "FAIL own-export: tile"; exit 1; }
	@echo "own-export: top from $(OWN_TOP_ODB)"
	@OWN_DATABASE=$(OWN_TOP_ODB) OWN_EXPORT=$(OWN_BUILD)/layout/tvsr_top OWN_LIBERTY="$(OWN_LIBERTY_slow)" OWN_ESTIMATE=$(OWN_ESTIMATE) \
		openroad -no_splash -threads 3 -exit $(OWN_SCRIPTS)/export_layout.tcl > $(OWN_BUILD)/export_top.log 2>&1 \
		|| { tail -3 $(OWN_BUILD)/export_top.log; echo "FAIL own-export: top"; exit 1; }
	@echo "own-export: use OWN_TILE_LAYOUT=$(OWN_BUILD)/layout/tvsr_tile OWN_TOP_LAYOUT=$(OWN_BUILD)/layout/tvsr_top"

# Four-state simulation of the RTL from power-up
own-reset:
	@mkdir -p $(OWN_BUILD)/reset
	@echo "own-reset: compiling the RTL with Icarus"
	@iverilog -g2012 -gsupported-assertions -o $(OWN_BUILD)/reset/reset_bench.vvp -s reset_bench \
		$(OWN_RTL)/*.sv $(OWN_ROOT)/tb/macros/fakeregfile_128x64.v \
		$(OWN_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(OWN_SCRIPTS)/reset_bench.sv \
		> $(OWN_BUILD)/reset/compile.log 2>&1 \
		|| { grep -v "sorry:" $(OWN_BUILD)/reset/compile.log; echo "FAIL own-reset: the RTL did not compile"; exit 1; }
	@echo "own-reset: running the bench on $(OWN_CASE)"
	@set -o pipefail; vvp -n $(OWN_BUILD)/reset/reset_bench.vvp +cases=$(OWN_CASE) 2>&1 | tee $(OWN_BUILD)/reset/run.log
	@grep -q "^PASS reset bench" $(OWN_BUILD)/reset/run.log || { echo "FAIL own-reset: no PASS line"; exit 1; }

# Scan shift through every chain
own-scan-tile:
	@$(call own_need,own-scan-tile,$(OWN_TILE_LAYOUT)/layout/final.v)
	@mkdir -p $(OWN_BUILD)
	@set -o pipefail; $(PYTHON) -B $(OWN_SCRIPTS)/scan_chains.py --netlist $(OWN_TILE_LAYOUT)/layout/final.v \
		--work $(OWN_BUILD)/scan/tvsr_tile --bench $(OWN_SCRIPTS)/scan_bench.sv \
		$(addprefix --liberty ,$(call own_liberty,TT)) 2>&1 | tee $(OWN_BUILD)/scan_tile.log \
		|| { echo "FAIL own-scan-tile: see $(OWN_BUILD)/scan_tile.log"; exit 1; }

own-scan-top:
	@$(call own_need,own-scan-top,$(OWN_TILE_LAYOUT)/layout/final.v $(OWN_TOP_LAYOUT)/layout/final.v)
	@mkdir -p $(OWN_BUILD)
	@set -o pipefail; $(PYTHON) -B $(OWN_SCRIPTS)/scan_chains.py --netlist $(OWN_TOP_LAYOUT)/layout/final.v \
		--block tvsr_tile=$(OWN_TILE_LAYOUT)/layout/final.v --model $(OWN_ROOT)/tb/macros/fakeregfile_128x64.v \
		--work $(OWN_BUILD)/scan/tvsr_top --bench $(OWN_SCRIPTS)/scan_bench.sv \
		$(addprefix --liberty ,$(call own_liberty,TT)) 2>&1 | tee $(OWN_BUILD)/scan_top.log \
		|| { echo "FAIL own-scan-top: see $(OWN_BUILD)/scan_top.log"; exit 1; }

# Clock arrival at every flop and register file from the clk port, one corner a session
own-clock-tree:
	@$(call own_need,own-clock-tree,$(OWN_TILE_LAYOUT)/layout/final.v $(OWN_TOP_LAYOUT)/layout/final.v \
		$(foreach corner,SS FF,$(OWN_TILE_LAYOUT)/parasitics/$(corner).spef $(OWN_TOP_LAYOUT)/parasitics/$(corner).spef))
	@mkdir -p $(OWN_BUILD)/clock_tree
	@status=0; \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libraries="$(OWN_LIBERTY_slow)"; spef=SS; else libraries="$(OWN_LIBERTY_fast)"; spef=FF; fi; \
		echo "own-clock-tree: flat timing at the $$corner corner"; \
		OWN_VIEW=flat OWN_CORNER=$$corner OWN_LIBERTY="$$libraries" OWN_SDC=$(OWN_SDC) \
		OWN_TILE_NETLIST=$(OWN_TILE_LAYOUT)/layout/final.v OWN_TOP_NETLIST=$(OWN_TOP_LAYOUT)/layout/final.v \
		OWN_TILE_SPEF=$(OWN_TILE_LAYOUT)/parasitics/$$spef.spef OWN_TOP_SPEF=$(OWN_TOP_LAYOUT)/parasitics/$$spef.spef \
		sta -no_splash -exit $(OWN_SCRIPTS)/clock_tree.tcl > $(OWN_BUILD)/clock_tree/$$corner.log 2>&1; \
		result=$$?; \
		grep -E "^(timing|clock|FIGURE|PASS|FAIL|Error)" $(OWN_BUILD)/clock_tree/$$corner.log; \
		if [ $$result -ne 0 ]; then echo "FAIL own-clock-tree at $$corner: see $(OWN_BUILD)/clock_tree/$$corner.log"; status=1; fi; \
	done; \
	exit $$status

# Flat timing against the top on the tile's views
own-flat-timing:
	@mkdir -p $(OWN_BUILD)
	@$(call own_need,own-flat-timing,$(OWN_TILE_LAYOUT)/layout/final.v $(OWN_TOP_LAYOUT)/layout/final.v \
		$(OWN_TILE_VIEWS)/tvsr_tile_slow.lib $(OWN_TILE_VIEWS)/tvsr_tile_fast.lib \
		$(foreach corner,SS FF,$(OWN_TILE_LAYOUT)/parasitics/$(corner).spef $(OWN_TOP_LAYOUT)/parasitics/$(corner).spef))
	@set -o pipefail; $(PYTHON) -B $(OWN_SCRIPTS)/flat_timing.py --work $(OWN_BUILD)/flat_timing --jobs $(OWN_JOBS) \
		--liberty-slow "$(OWN_LIBERTY_slow)" --liberty-fast "$(OWN_LIBERTY_fast)" \
		--tile-view "$(OWN_TILE_VIEWS)/tvsr_tile_{corner}.lib" --sdc $(OWN_SDC) \
		--tile-netlist $(OWN_TILE_LAYOUT)/layout/final.v --top-netlist $(OWN_TOP_LAYOUT)/layout/final.v \
		--tile-spef "$(OWN_TILE_LAYOUT)/parasitics/{kit_corner}.spef" --top-spef "$(OWN_TOP_LAYOUT)/parasitics/{kit_corner}.spef" \
		2>&1 | tee $(OWN_BUILD)/flat_timing.log \
		|| { echo "FAIL own-flat-timing: see $(OWN_BUILD)/flat_timing.log"; exit 1; }

# SLVT share of each level and of the design
own-threshold:
	@$(call own_need,own-threshold,$(OWN_TILE_LAYOUT)/layout/final.v $(OWN_TOP_LAYOUT)/layout/final.v)
	@mkdir -p $(OWN_BUILD)
	@set -o pipefail; $(PYTHON) -B $(OWN_SCRIPTS)/threshold_share.py --tile $(OWN_TILE_LAYOUT)/layout/final.v \
		--top $(OWN_TOP_LAYOUT)/layout/final.v 2>&1 | tee $(OWN_BUILD)/threshold.log \
		|| { echo "FAIL own-threshold: see $(OWN_BUILD)/threshold.log"; exit 1; }

# Tile utilization, channels between tiles and die shapes
own-floorplan:
	@$(call own_need,own-floorplan,$(OWN_TILE_ODB) $(OWN_TOP_ODB))
	@mkdir -p $(OWN_BUILD)
	@set -o pipefail; openroad -python -exit $(OWN_SCRIPTS)/floorplan_figures.py --tile $(OWN_TILE_ODB) \
		--top $(OWN_TOP_ODB) 2>&1 | tee $(OWN_BUILD)/floorplan.log | grep -E "^(floorplan|FIGURE|PASS|FAIL|Traceback)" \
		|| { echo "FAIL own-floorplan: see $(OWN_BUILD)/floorplan.log"; exit 1; }
