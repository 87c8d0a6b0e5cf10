# Port budgets on the built tree

# Read the constraints again, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
