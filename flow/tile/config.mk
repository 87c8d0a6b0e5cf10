# Refinement tile flow settings

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = tvsr_tile
export DESIGN_NICKNAME = tvsr_tile
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/tvsr_tile*.sv)) $(PROJECT_DIR)/rtl/tvsr_icg.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/tvsr_tile.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Synthesis
# Modules keep their names, so that timing reports point at the RTL stage.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The outline comes from the scan netlist's area (flow/floorplan/tvsr_floorplan.py).
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/plan.json
-include $(WORK_HOME)/plan/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The placer pads each cell by a site on each side, which brings the tile to about 69% of its free area.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/tile_post_cts.tcl
# Hold inside the tile read 4 to 6 ps worse in flat timing than alone, so the tile keeps 5 ps more.
export HOLD_SLACK_MARGIN = 15
# The tile keeps 10 ps of setup at SS by sign-off. Repair at no margin left 9.3 ps on rst_n into the valid
# bits with both clock gates balanced, and at 15 ps sign-off read +36.4 ps (run 045).
export SETUP_SLACK_MARGIN = 15

# Routing
# Plain fillers of each flavor, since a gap takes the filler of its neighbors' implant. The decap cells carry
# M1 shapes that a routed wire can run beside, and the override keeps the platform from appending them.
override export FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
