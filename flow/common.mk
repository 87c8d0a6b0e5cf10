# Flow settings shared by both levels

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# Threshold voltages
# The first flavor named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# Synthesis
# The stock adder map and ABC's pass inside synth give slow multipliers at this clock.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export SKIP_REPORT_METRICS = 1

# Placement
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Repair slew and load with 10% in hand, because routed wires come out longer than their estimate.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
