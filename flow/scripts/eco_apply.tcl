# Threshold swaps on the routed database

set results $::env(RESULTS_DIR)
if {[file exists $results/5_4_eco_rerouted]} {
  puts "eco: the repair routed the database again and wrote it"
  exit
}

# Apply the swaps to the routed database as read, with the router's patches
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set channel [open $results/5_4_eco_swaps.tcl]
set swaps [regexp -all -line {^replace_cell } [read $channel]]
close $channel
source $results/5_4_eco_swaps.tcl
write_db $results/5_route.odb
puts "eco: $swaps swaps applied, wrote $results/5_route.odb"
