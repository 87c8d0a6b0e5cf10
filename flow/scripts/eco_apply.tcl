# Threshold swaps on the routed database

# Apply a list of swaps to a routed database as read, with the router's patches
# The hold swaps go on the routed database, unless the hold repair routed again and wrote its own.
set results $::env(RESULTS_DIR)
set source $::env(ECO_SOURCE)
if {$source eq "5_3_fillcell.odb" && [file exists $results/5_4_eco_rerouted]} {
  puts "eco: the repair routed the database again and wrote it"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $source 5_1_grt.sdc
set channel [open $results/$::env(ECO_SWAPS)]
set swaps [regexp -all -line {^replace_cell } [read $channel]]
close $channel
source $results/$::env(ECO_SWAPS)
write_db $results/5_route.odb
puts "eco: $swaps swaps of $::env(ECO_SWAPS) applied to $source, wrote $results/5_route.odb"
