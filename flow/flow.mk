# Physical design targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
PYTHON_EXE ?= python3

FLOW_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(FLOW_SOURCE)..)
TILE_WORK := $(FLOW_ROOT)/build/flow_tile
TOP_WORK := $(FLOW_ROOT)/build/flow_top
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so the flops are mapped to DFFHQN and swapped to SDFH after the floorplan. Clock
# gates stay usable, so that repair can size the gate that each pipeline enable drives.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
	REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Write a stamp when the hash of its inputs changes
# A stage's stamp hashes its own scripts and settings with the stamp of the stage before it, so a stage
# reruns when the content of anything that it depends on changes, and not for a new timestamp alone.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@echo '$(FLOW_DONT_USE) $(3)' | sha256sum >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

FLOW_COMMON := $(FLOW_ROOT)/flow/common.mk
TILE_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/tvsr_tile*.sv)) $(FLOW_ROOT)/rtl/tvsr_icg.sv
TOP_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
TILE_CONFIG := $(FLOW_ROOT)/flow/tile/config.mk
TOP_CONFIG := $(FLOW_ROOT)/flow/top/config.mk
FLOORPLAN_SCRIPT := $(FLOW_ROOT)/flow/floorplan/tvsr_floorplan.py

.PHONY: flow-stamps-force
flow-stamps-force:

# Refinement tile

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-views tile-triage tile-check

tile-synth: $(TILE_WORK)/done/synth
tile-floorplan: $(TILE_WORK)/done/floorplan
tile-place: $(TILE_WORK)/done/place
tile-cts: $(TILE_WORK)/done/cts
tile-views: $(TILE_WORK)/done/views

$(TILE_WORK)/stamps/synth: flow-stamps-force
	$(call stamp,$@,$(TILE_RTL) $(TILE_CONFIG) $(FLOW_COMMON) $(FLOW_ROOT)/constraints/tvsr_tile.sdc)

$(TILE_WORK)/done/synth: $(TILE_WORK)/stamps/synth
	$(call orfs,tile,$(TILE_WORK)) clean_synth
	$(call orfs,tile,$(TILE_WORK)) synth
	@mkdir -p $(@D) && touch $@

$(TILE_WORK)/stamps/floorplan: flow-stamps-force $(TILE_WORK)/stamps/synth
	$(call stamp,$@,$(TILE_WORK)/stamps/synth $(FLOORPLAN_SCRIPT) $(addprefix $(FLOW_ROOT)/flow/scripts/,tile_pins.tcl scan_swap.tcl tile_pdn.tcl))

$(TILE_WORK)/done/floorplan: $(TILE_WORK)/stamps/floorplan $(TILE_WORK)/done/synth
	$(PYTHON_EXE) $(FLOORPLAN_SCRIPT) tile --stat $(TILE_WORK)/reports/synth_stat.txt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --out $(TILE_WORK)/plan
	$(call orfs,tile,$(TILE_WORK)) do-floorplan
	@touch $@

$(TILE_WORK)/stamps/place: flow-stamps-force $(TILE_WORK)/stamps/floorplan
	$(call stamp,$@,$(TILE_WORK)/stamps/floorplan $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl)

$(TILE_WORK)/done/place: $(TILE_WORK)/stamps/place $(TILE_WORK)/done/floorplan
	$(call orfs,tile,$(TILE_WORK)) do-place
	@touch $@

$(TILE_WORK)/stamps/cts: flow-stamps-force $(TILE_WORK)/stamps/place
	$(call stamp,$@,$(TILE_WORK)/stamps/place $(addprefix $(FLOW_ROOT)/flow/scripts/,pre_cts.tcl post_cts.tcl))

$(TILE_WORK)/done/cts: $(TILE_WORK)/stamps/cts $(TILE_WORK)/done/place
	$(call orfs,tile,$(TILE_WORK)) do-cts
	@touch $@

# Tile views for the top, one corner a session, from the tile with its clock tree
TILE_VIEW_SOURCE ?= 4_cts

$(TILE_WORK)/stamps/views: flow-stamps-force $(TILE_WORK)/stamps/cts
	$(call stamp,$@,$(TILE_WORK)/stamps/cts $(FLOW_ROOT)/flow/scripts/tile_views.tcl,$(TILE_VIEW_SOURCE))

$(TILE_WORK)/done/views: $(TILE_WORK)/stamps/views $(TILE_WORK)/done/cts
	$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_views.tcl \
		VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=slow CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_views.tcl \
		VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=fast CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_views.tcl \
		VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=typical CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	@touch $@

# Timing triage at the slow corner, after placement or with TRIAGE_STAGE=4_cts after the tree
TRIAGE_STAGE ?= 3_place

tile-triage: $(TILE_WORK)/done/place
	$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/triage.py \
		TRIAGE_STAGE=$(TRIAGE_STAGE) CORNERS=slow RUN_LOG_NAME_STEM=triage_$(TRIAGE_STAGE)

tile-check: $(TILE_WORK)/done/place
	openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $(TILE_WORK)/results/3_place.odb --plan $(TILE_WORK)/plan/plan.json --config $(TILE_CONFIG)

# Top level on the tile's views

.PHONY: top-synth top-floorplan top-place top-triage top-check

top-synth: $(TOP_WORK)/done/synth
top-floorplan: $(TOP_WORK)/done/floorplan
top-place: $(TOP_WORK)/done/place

$(TOP_WORK)/stamps/synth: flow-stamps-force $(TILE_WORK)/stamps/views
	$(call stamp,$@,$(TOP_RTL) $(TOP_CONFIG) $(FLOW_COMMON) $(FLOW_ROOT)/constraints/tvsr_top.sdc $(TILE_WORK)/stamps/views)

$(TOP_WORK)/done/synth: $(TOP_WORK)/stamps/synth $(TILE_WORK)/done/views
	$(call orfs,top,$(TOP_WORK)) clean_synth
	$(call orfs,top,$(TOP_WORK)) synth
	@mkdir -p $(@D) && touch $@

$(TOP_WORK)/stamps/floorplan: flow-stamps-force $(TOP_WORK)/stamps/synth
	$(call stamp,$@,$(TOP_WORK)/stamps/synth $(FLOORPLAN_SCRIPT) $(addprefix $(FLOW_ROOT)/flow/scripts/,top_floorplan.tcl scan_swap.tcl top_pdn.tcl))

$(TOP_WORK)/done/floorplan: $(TOP_WORK)/stamps/floorplan $(TOP_WORK)/done/synth
	$(PYTHON_EXE) $(FLOORPLAN_SCRIPT) top --lef $(TILE_WORK)/views/tvsr_tile.lef \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $(TOP_WORK)/plan
	$(call orfs,top,$(TOP_WORK)) do-floorplan
	@touch $@

$(TOP_WORK)/stamps/place: flow-stamps-force $(TOP_WORK)/stamps/floorplan
	$(call stamp,$@,$(TOP_WORK)/stamps/floorplan $(FLOW_ROOT)/flow/scripts/top_scan_stitch.tcl)

$(TOP_WORK)/done/place: $(TOP_WORK)/stamps/place $(TOP_WORK)/done/floorplan
	$(call orfs,top,$(TOP_WORK)) do-place
	@touch $@

top-triage: $(TOP_WORK)/done/place
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/triage.py \
		TRIAGE_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=triage_3_place

top-check: $(TOP_WORK)/done/place
	openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $(TOP_WORK)/results/3_place.odb --plan $(TOP_WORK)/plan/plan.json --config $(TOP_CONFIG)
