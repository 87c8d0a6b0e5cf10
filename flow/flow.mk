# Physical design targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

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

# Hash the settings of the config files that come before a stage's heading
# The configs list their settings by stage, so a stage's stamp hashes everything above the next stage's
# heading, and a changed route setting reruns routing and what follows it alone.
settings_before = $(foreach config,$(1),$(shell awk '/^\# $(2)( |$$)/ {exit} {print}' $(config) | sha256sum | cut -c1-16))

FLOW_COMMON := $(FLOW_ROOT)/flow/common.mk
TILE_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/tvsr_tile*.sv)) $(FLOW_ROOT)/rtl/tvsr_icg.sv
TOP_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
TILE_CONFIG := $(FLOW_ROOT)/flow/tile/config.mk
TOP_CONFIG := $(FLOW_ROOT)/flow/top/config.mk
TILE_SETTINGS := $(FLOW_COMMON) $(TILE_CONFIG)
TOP_SETTINGS := $(FLOW_COMMON) $(TOP_CONFIG)
FLOORPLAN_SCRIPT := $(FLOW_ROOT)/flow/floorplan/tvsr_floorplan.py
SCRIPTS := $(FLOW_ROOT)/flow/scripts

.PHONY: flow-stamps-force
flow-stamps-force:

# Refinement tile

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-triage tile-check

tile-synth: $(TILE_WORK)/done/synth
tile-floorplan: $(TILE_WORK)/done/floorplan
tile-place: $(TILE_WORK)/done/place
tile-cts: $(TILE_WORK)/done/cts
tile-route: $(TILE_WORK)/done/route
tile-final: $(TILE_WORK)/done/final
tile-views: $(TILE_WORK)/done/views

$(TILE_WORK)/stamps/synth: flow-stamps-force
	$(call stamp,$@,$(TILE_RTL) $(FLOW_ROOT)/constraints/tvsr_tile.sdc,$(call settings_before,$(TILE_SETTINGS),Floorplan))

$(TILE_WORK)/done/synth: $(TILE_WORK)/stamps/synth
	$(call orfs,tile,$(TILE_WORK)) clean_synth
	$(call orfs,tile,$(TILE_WORK)) synth
	@mkdir -p $(@D) && touch $@

$(TILE_WORK)/stamps/floorplan: flow-stamps-force $(TILE_WORK)/stamps/synth
	$(call stamp,$@,$(TILE_WORK)/stamps/synth $(FLOORPLAN_SCRIPT) $(addprefix $(SCRIPTS)/,tile_pins.tcl scan_swap.tcl tile_pdn.tcl),$(call settings_before,$(TILE_SETTINGS),Placement))

$(TILE_WORK)/done/floorplan: $(TILE_WORK)/stamps/floorplan $(TILE_WORK)/done/synth
	$(PYTHON_EXE) $(FLOORPLAN_SCRIPT) tile --stat $(TILE_WORK)/reports/synth_stat.txt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --out $(TILE_WORK)/plan
	$(call orfs,tile,$(TILE_WORK)) do-floorplan
	@touch $@

$(TILE_WORK)/stamps/place: flow-stamps-force $(TILE_WORK)/stamps/floorplan
	$(call stamp,$@,$(TILE_WORK)/stamps/floorplan $(SCRIPTS)/scan_stitch.tcl,$(call settings_before,$(TILE_SETTINGS),Clock tree))

$(TILE_WORK)/done/place: $(TILE_WORK)/stamps/place $(TILE_WORK)/done/floorplan
	$(call orfs,tile,$(TILE_WORK)) do-place
	@touch $@

$(TILE_WORK)/stamps/cts: flow-stamps-force $(TILE_WORK)/stamps/place
	$(call stamp,$@,$(TILE_WORK)/stamps/place $(addprefix $(SCRIPTS)/,pre_cts.tcl post_cts.tcl tile_post_cts.tcl),$(call settings_before,$(TILE_SETTINGS),Routing))

$(TILE_WORK)/done/cts: $(TILE_WORK)/stamps/cts $(TILE_WORK)/done/place
	$(call orfs,tile,$(TILE_WORK)) do-cts
	@touch $@

$(TILE_WORK)/stamps/route: flow-stamps-force $(TILE_WORK)/stamps/cts
	$(call stamp,$@,$(TILE_WORK)/stamps/cts,$(call settings_before,$(TILE_SETTINGS),Final))

$(TILE_WORK)/done/route: $(TILE_WORK)/stamps/route $(TILE_WORK)/done/cts
	$(call orfs,tile,$(TILE_WORK)) do-route
	@touch $@

$(TILE_WORK)/stamps/final: flow-stamps-force $(TILE_WORK)/stamps/route
	$(call stamp,$@,$(TILE_WORK)/stamps/route $(TILE_SETTINGS))

$(TILE_WORK)/done/final: $(TILE_WORK)/stamps/final $(TILE_WORK)/done/route
	$(call orfs,tile,$(TILE_WORK)) do-finish
	$(call orfs,tile,$(TILE_WORK)) do-gds
	@touch $@

# Tile views for the top, one corner a session
# They come from the routed tile. CI takes them from the placed tile, because the top's synthesis and its
# early check read the tile as a black box and need only its pins.
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_STAGE := $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),final,place)

$(TILE_WORK)/stamps/views: flow-stamps-force $(TILE_WORK)/stamps/$(TILE_VIEW_STAGE)
	$(call stamp,$@,$(TILE_WORK)/stamps/$(TILE_VIEW_STAGE) $(SCRIPTS)/tile_views.tcl $(SCRIPTS)/tile_liberty.py,$(TILE_VIEW_SOURCE))

# Measure each corner's boundary arcs and write its Liberty view from them
$(TILE_WORK)/done/views: $(TILE_WORK)/stamps/views $(TILE_WORK)/done/$(TILE_VIEW_STAGE)
	for corner in slow fast typical; do \
		$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(SCRIPTS)/tile_views.tcl \
			VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=$$corner CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
		$(PYTHON_EXE) $(SCRIPTS)/tile_liberty.py $(TILE_WORK)/views/tvsr_tile_$${corner}_stock.lib \
			$(TILE_WORK)/views/tvsr_tile_$${corner}_arcs.txt $(TILE_WORK)/views/tvsr_tile_$$corner.lib || exit 1; \
	done
	@touch $@

# Timing triage at one corner of one stage (3_place, 4_cts, 5_1_grt or 6_final)
TRIAGE_STAGE ?= 3_place
TRIAGE_CORNER ?= slow

tile-triage:
	$(call orfs,tile,$(TILE_WORK)) run RUN_SCRIPT=$(SCRIPTS)/triage.py TRIAGE_STAGE=$(TRIAGE_STAGE) \
		TRIAGE_CORNER=$(TRIAGE_CORNER) CORNERS=$(TRIAGE_CORNER) RUN_LOG_NAME_STEM=triage_$(TRIAGE_STAGE)_$(TRIAGE_CORNER)

tile-check: $(TILE_WORK)/done/place
	openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $(TILE_WORK)/results/3_place.odb --plan $(TILE_WORK)/plan/plan.json --config $(TILE_CONFIG)

# Top level on the tile's views

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-triage top-clock-groups top-check

top-synth: $(TOP_WORK)/done/synth
top-floorplan: $(TOP_WORK)/done/floorplan
top-place: $(TOP_WORK)/done/place
top-cts: $(TOP_WORK)/done/cts
top-route: $(TOP_WORK)/done/route
top-eco: $(TOP_WORK)/done/eco
top-final: $(TOP_WORK)/done/final

# Register file view without its clock-pin energy
# The kit's view charges about 5.4 mW at 1 GHz through the clock pins, on top of the 2.0 mW that the power
# check adds for each macro, so the top reads a copy without that energy.
REGISTER_FILE_POWER_LIB := $(TOP_WORK)/lib/fakeregfile_128x64.lib

$(REGISTER_FILE_POWER_LIB): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SCRIPTS)/strip_clock_power.py
	$(PYTHON_EXE) $(SCRIPTS)/strip_clock_power.py $< $@

$(TOP_WORK)/stamps/synth: flow-stamps-force $(TILE_WORK)/stamps/views $(REGISTER_FILE_POWER_LIB)
	$(call stamp,$@,$(TOP_RTL) $(FLOW_ROOT)/constraints/tvsr_top.sdc $(TILE_WORK)/stamps/views $(REGISTER_FILE_POWER_LIB),$(call settings_before,$(TOP_SETTINGS),Floorplan))

$(TOP_WORK)/done/synth: $(TOP_WORK)/stamps/synth $(TILE_WORK)/done/views
	$(call orfs,top,$(TOP_WORK)) clean_synth
	$(call orfs,top,$(TOP_WORK)) synth
	@mkdir -p $(@D) && touch $@

$(TOP_WORK)/stamps/floorplan: flow-stamps-force $(TOP_WORK)/stamps/synth
	$(call stamp,$@,$(TOP_WORK)/stamps/synth $(FLOORPLAN_SCRIPT) $(addprefix $(SCRIPTS)/,top_floorplan.tcl scan_swap.tcl top_pdn.tcl),$(call settings_before,$(TOP_SETTINGS),Placement))

$(TOP_WORK)/done/floorplan: $(TOP_WORK)/stamps/floorplan $(TOP_WORK)/done/synth
	$(PYTHON_EXE) $(FLOORPLAN_SCRIPT) top --lef $(TILE_WORK)/views/tvsr_tile.lef \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $(TOP_WORK)/plan
	$(call orfs,top,$(TOP_WORK)) do-floorplan
	@touch $@

$(TOP_WORK)/stamps/place: flow-stamps-force $(TOP_WORK)/stamps/floorplan
	$(call stamp,$@,$(TOP_WORK)/stamps/floorplan $(SCRIPTS)/top_scan_stitch.tcl $(SCRIPTS)/port_buffers.tcl,$(call settings_before,$(TOP_SETTINGS),Clock tree))

$(TOP_WORK)/done/place: $(TOP_WORK)/stamps/place $(TOP_WORK)/done/floorplan
	$(call orfs,top,$(TOP_WORK)) do-place
	@touch $@

$(TOP_WORK)/stamps/cts: flow-stamps-force $(TOP_WORK)/stamps/place
	$(call stamp,$@,$(TOP_WORK)/stamps/place $(addprefix $(SCRIPTS)/,pre_cts.tcl post_cts.tcl top_pre_cts.tcl top_post_cts.tcl clock_budget.tcl cts_liberty.py),$(call settings_before,$(TOP_SETTINGS),Routing))

# Views that the tree builder balances
# The tile's copies state the midpoint of its flops' insertion delays, and the register file's the lead.
CTS_LIBS := $(TOP_WORK)/lib/cts
REGISTER_FILE_LEAD = $(shell awk '$$2 == "REGISTER_FILE_LEAD" {print $$4}' $(TOP_CONFIG))

$(TOP_WORK)/done/cts: $(TOP_WORK)/stamps/cts $(TOP_WORK)/done/place
	rm -rf $(CTS_LIBS) && mkdir -p $(CTS_LIBS)
	$(PYTHON_EXE) $(SCRIPTS)/cts_liberty.py $(REGISTER_FILE_POWER_LIB) $(CTS_LIBS)/fakeregfile_128x64.lib \
		--pins rclk,wclk --insertion $(REGISTER_FILE_LEAD)
	for corner in slow fast typical; do \
		$(PYTHON_EXE) $(SCRIPTS)/cts_liberty.py $(TILE_WORK)/views/tvsr_tile_$$corner.lib \
			$(CTS_LIBS)/tvsr_tile_$$corner.lib --pins clk --midpoint || exit 1; \
	done
	$(call orfs,top,$(TOP_WORK)) do-cts REGISTER_FILE_LIB=$(CTS_LIBS)/fakeregfile_128x64.lib TILE_LIB_DIR=$(CTS_LIBS)
	@touch $@

$(TOP_WORK)/stamps/route: flow-stamps-force $(TOP_WORK)/stamps/cts
	$(call stamp,$@,$(TOP_WORK)/stamps/cts,$(call settings_before,$(TOP_SETTINGS),Final))

$(TOP_WORK)/done/route: $(TOP_WORK)/stamps/route $(TOP_WORK)/done/cts
	$(call orfs,top,$(TOP_WORK)) do-route
	@touch $@

# Hold repair on the routed database, as an ECO stage
$(TOP_WORK)/stamps/eco: flow-stamps-force $(TOP_WORK)/stamps/route
	$(call stamp,$@,$(TOP_WORK)/stamps/route $(addprefix $(SCRIPTS)/,eco_common.tcl eco_hold.tcl eco_apply.tcl eco_slopes.tcl clock_budget.tcl) $(TOP_SETTINGS))

$(TOP_WORK)/done/eco: $(TOP_WORK)/stamps/eco $(TOP_WORK)/done/route
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/eco_apply.tcl ECO_SOURCE=5_3_fillcell.odb \
		ECO_SWAPS=5_4_eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/eco_slopes.tcl RUN_LOG_NAME_STEM=5_6_eco_slopes
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/eco_apply.tcl ECO_SOURCE=5_route.odb \
		ECO_SWAPS=5_6_eco_slope_swaps.tcl RUN_LOG_NAME_STEM=5_7_eco_apply
	@touch $@

$(TOP_WORK)/stamps/final: flow-stamps-force $(TOP_WORK)/stamps/eco $(TILE_WORK)/stamps/final
	$(call stamp,$@,$(TOP_WORK)/stamps/eco $(TILE_WORK)/stamps/final $(TOP_SETTINGS) $(SCRIPTS)/upper_layers_rc.tcl)

# The supply feed points under the bump pads follow the grid, for power.sources in signoff/tvsr_top.toml.
$(TOP_WORK)/done/final: $(TOP_WORK)/stamps/final $(TOP_WORK)/done/eco $(TILE_WORK)/done/final
	$(call orfs,top,$(TOP_WORK)) do-finish
	$(call orfs,top,$(TOP_WORK)) do-gds
	openroad -python -exit $(SCRIPTS)/power_sources.py --odb $(TOP_WORK)/results/6_final.odb \
		--out $(TOP_WORK)/power_sources.toml
	@touch $@

top-triage:
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/triage.py TRIAGE_STAGE=$(TRIAGE_STAGE) \
		TRIAGE_CORNER=$(TRIAGE_CORNER) CORNERS=$(TRIAGE_CORNER) RUN_LOG_NAME_STEM=triage_$(TRIAGE_STAGE)_$(TRIAGE_CORNER)

# Clock arrival by branch of the top's tree, at one corner of one stage (4_cts, 5_1_grt or 6_final)
top-clock-groups:
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/clock_groups.tcl GROUP_STAGE=$(TRIAGE_STAGE) \
		GROUP_CORNER=$(TRIAGE_CORNER) CORNERS=$(TRIAGE_CORNER) RUN_LOG_NAME_STEM=clock_groups_$(TRIAGE_STAGE)_$(TRIAGE_CORNER)

# The top's placed design against its plan
# make signoff runs it among the own checks, on the build as it stands, so it names no stage to build first.
top-check:
	@for file in $(TOP_WORK)/results/3_place.odb $(TOP_WORK)/plan/plan.json; do \
		test -s $$file || { echo "check: FAIL ($$file is missing)"; exit 1; }; done
	openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $(TOP_WORK)/results/3_place.odb --plan $(TOP_WORK)/plan/plan.json --config $(TOP_CONFIG)

# Netlist and parasitics of each level's layout
# Sign-off writes the same files into its own output folder, which the copies that a release run makes for
# its [[fault]] entries leave out. The faults' own checks read these instead.
.PHONY: tile-export top-export
tile-export: $(TILE_WORK)/export/done
top-export: $(TOP_WORK)/export/done

$(TILE_WORK)/export/done $(TOP_WORK)/export/done: %/export/done: %/done/final
	rm -rf $*/export && mkdir -p $*/export
	FLOW_HOME=$(FLOW_HOME) OWN_DATABASE=$*/results/6_final.odb OWN_EXPORT=$*/export \
		openroad -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/own/export_layout.tcl > $*/export/export.log 2>&1 \
		|| { tail -3 $*/export/export.log; echo "FAIL export of $*"; exit 1; }
	touch $@

# Sign-off of each level, the tile first
.PHONY: signoff-tile signoff-top

# Release bars once nothing is pending
# With an empty pending list, sign-off runs every check with the release bars and plants each [[fault]] marked
# for release, so the run also shows each own check failing on its bad input.
SIGNOFF_RELEASE := $(if $(strip $(shell cat $(FLOW_ROOT)/signoff/pending 2>/dev/null)),,--release)

signoff-tile: tile-final tile-views
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/tvsr_tile.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out build/flow_tile/signoff_full

# Sign-off of the tile as built, with no stage checked first
# make signoff runs it beside the top's flow, and a second make checking the tile's stamps at the same time
# would race the first one on their files.
.PHONY: signoff-tile-built
signoff-tile-built:
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/tvsr_tile.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out build/flow_tile/signoff_full

signoff-top: top-final
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/tvsr_top.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out build/flow_top/signoff_full

# Hand-off views
# GDS, LEF, netlist, parasitics and constraints of both levels, and the tile's Liberty view of each corner,
# each written in a session with that corner alone. The kit has one set of extraction rules for every corner,
# so the parasitics of each corner are the same file. The constraints are written for each mode at each
# corner with every port budget resolved, since the sources compute the budgets with a procedure of the
# sign-off tool from the clock arrival at the loaded corner.
HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_TILE := $(HANDOFF)/tvsr_tile
HANDOFF_TOP := $(HANDOFF)/tvsr_top
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

# Write one level's constraints of one mode at one corner: level, view corner, kit corner, mode
define handoff_sdc
	@echo "handoff: $(1) $(4) constraints at $(3)"
	@HANDOFF_LIBERTY="$(call own_liberty,$(3)) $(if $(filter top,$(1)),$(OWN_REGISTER_FILE_LIB) $(TILE_WORK)/views/tvsr_tile_$(2).lib)" \
		HANDOFF_NETLIST=$(FLOW_ROOT)/build/flow_$(1)/export/layout/final.v HANDOFF_DESIGN=tvsr_$(1) \
		HANDOFF_SPEF=$(FLOW_ROOT)/build/flow_$(1)/export/parasitics/SS.spef HANDOFF_MODE=$(4) \
		HANDOFF_SDC=$(FLOW_ROOT)/constraints/tvsr_$(1).sdc HANDOFF_OUT=$(HANDOFF)/tvsr_$(1)/tvsr_$(1)_$(4)_$(3).sdc \
		sta -no_splash -exit $(SCRIPTS)/handoff_sdc.tcl > $(HANDOFF)/logs/tvsr_$(1)_$(4)_$(3).log 2>&1 \
		|| { tail -3 $(HANDOFF)/logs/tvsr_$(1)_$(4)_$(3).log; echo "FAIL handoff: $(1) $(4) constraints at $(3)"; exit 1; }

endef

.PHONY: handoff
handoff: tile-views top-final tile-export top-export
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF)/logs
	cp $(TILE_WORK)/results/6_final.gds $(HANDOFF_TILE)/tvsr_tile.gds
	cp $(TILE_WORK)/views/tvsr_tile.lef $(HANDOFF_TILE)/tvsr_tile.lef
	for corner in slow typical fast; do cp $(TILE_WORK)/views/tvsr_tile_$$corner.lib $(HANDOFF_TILE)/; done
	cp $(TILE_WORK)/results/6_final.v $(HANDOFF_TILE)/tvsr_tile.v
	cp $(TOP_WORK)/results/6_final.gds $(HANDOFF_TOP)/tvsr_top.gds
	$(call orfs,top,$(TOP_WORK)) run RUN_SCRIPT=$(SCRIPTS)/top_abstract.tcl \
		ABSTRACT_OUT=$(HANDOFF_TOP)/tvsr_top.lef RUN_LOG_NAME_STEM=handoff_abstract
	cp $(TOP_WORK)/results/6_final.v $(HANDOFF_TOP)/tvsr_top.v
	for corner in SS TT FF; do \
		cp $(TILE_WORK)/export/parasitics/SS.spef $(HANDOFF_TILE)/tvsr_tile_$$corner.spef; \
		cp $(TOP_WORK)/export/parasitics/SS.spef $(HANDOFF_TOP)/tvsr_top_$$corner.spef; \
	done
	$(foreach level,tile top,$(foreach pair,$(HANDOFF_CORNERS),$(foreach mode,func shift,\
		$(call handoff_sdc,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(mode)))))
	cd $(HANDOFF) && for file in tvsr_tile/* tvsr_top/*; do test -s $$file || { echo "FAIL handoff: $$file is empty"; exit 1; }; done
	@echo "handoff: views of both levels in $(HANDOFF)"

# Power by group, unit, clock branch and tile stage
# Reads both levels' sign-off power tables and the top's databases of the build, so it runs after make signoff.
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON_EXE) $(SCRIPTS)/power_breakdown.py --build $(FLOW_ROOT)/build --work $(FLOW_ROOT)/build/power_breakdown \
		> $(FLOW_ROOT)/build/power_breakdown.txt
	@echo "power-breakdown: tables in build/power_breakdown.txt"
