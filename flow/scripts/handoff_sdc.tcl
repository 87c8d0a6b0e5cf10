# Constraints of one mode at one corner

# Load the routed level at one corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Resolve the budgets on the built tree
# The sources count each port budget from the register nearest the mean clock arrival at the loaded corner,
# so each corner gets a file of its own.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
