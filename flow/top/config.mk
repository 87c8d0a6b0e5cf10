# Upscaler top flow settings

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = tvsr_top
export DESIGN_NICKNAME = tvsr_top
export VERILOG_FILES = $(filter-out $(PROJECT_DIR)/rtl/tvsr_tile%.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/tvsr_top.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Register files and the hardened tile
# The tile is a black box here, timed by the views written from its own routed database.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/flow_tile/views
# The register file's view is the flow's own copy without clock-pin energy (flow/scripts/strip_clock_power.py).
# The clock tree stage reads copies of both views with the insertion delay that the tree builder is to balance
# (flow/scripts/cts_liberty.py), and every other stage the views themselves.
REGISTER_FILE_LIB = $(WORK_HOME)/lib/fakeregfile_128x64.lib
TILE_LIB_DIR = $(TILE_VIEWS)
TILE_LAYOUT ?= $(PROJECT_DIR)/build/flow_tile/results/6_final.gds
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/tvsr_tile.lef
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIB) $(TILE_LIB_DIR)/tvsr_tile_slow.lib
export ADDITIONAL_SLOW_LIBS = $(REGISTER_FILE_LIB) $(TILE_LIB_DIR)/tvsr_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(REGISTER_FILE_LIB) $(TILE_LIB_DIR)/tvsr_tile_fast.lib
export ADDITIONAL_TYPICAL_LIBS = $(REGISTER_FILE_LIB) $(TILE_LIB_DIR)/tvsr_tile_typical.lib
export ADDITIONAL_GDS = $(TILE_LAYOUT)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Die, tiles, register files and pins come from flow/floorplan/tvsr_floorplan.py.
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/plan.json
-include $(WORK_HOME)/plan/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
# Repair aims 10% inside every slew limit, since routed wires came out a few ps slower than the estimate
# (run 016), and the tiles' data pins allow 150 ps, half the library's limit.
export SLEW_MARGIN = 10

# Clock tree
# The tree builder balances each tile at the midpoint of its flops' insertion delays, and clocks each register
# file ahead of the flops by the lead below, which the clock tree stage's copy of the register file's view
# states as its insertion delay (specification, clock tree and power).
export REGISTER_FILE_LEAD = 45
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_post_cts.tcl
# The top keeps the common 10 ps of hold margin. With 15, over 15,000 endpoints needed repair and the hold
# buffers passed the resizer's cap (run 012). What routing takes from hold is repaired on the routed database.

# Routing
# Plain fillers of each flavor, since a gap takes the filler of its neighbors' implant. The decap cells carry
# M1 shapes that a routed wire can run beside, and the override keeps the platform from appending them.
override export FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/upper_layers_rc.tcl

# Hold repair on the routed database
# Routing takes a few ps of hold from scan hops and register file inputs at the fast corner. The repair
# reads the extracted wires of each corner, as sign-off does, and aims at 8 ps, so that 5 ps remain on flat
# timing. It swaps data cells to RVT where setup keeps 40 ps, then buffers what is still below the margin and
# routes again. The margin covers the 2.4 ps that the new route took from one path (run 026) and the 1 ps
# by which flat timing read a boundary path below the views (runs 026 and 027).
export ECO_HOLD_MARGIN = 8
# After the reroute a second pass buffers each endpoint below 8 ps on the views. Flat timing read the paths
# out of the tiles up to 1.1 ps below the views (run 032: +3.6 and +2.9 ps; run 034: +5.77 and +4.75 ps),
# and that pass's own reroute took 0.2 ps (run 034: floor 6, result +5.77 ps).
export ECO_HOLD_FLOOR = 8
# Liberty allows 320 ps of slope, and drivers above 300 ps get their faster twin. The tile's views allow
# 150 ps at its data pins, and their drivers get the twin above 140 ps.
export ECO_SLOPE_LIMIT = 300
export ECO_TILE_SLOPE_LIMIT = 140
export ECO_SETUP_ROOM = 40
# The hold repair keeps 30 ps of setup on every path. With no setup margin it put a buffer on the input stream's
# s_axis_tvalid ahead of every load, for the hold of one register, and the worst setup fell from +44.1 to
# +3.0 ps (run 034).
export ECO_HOLD_SETUP_MARGIN = 30
export ECO_BUFFER_PERCENT = 5
