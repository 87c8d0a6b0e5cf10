# Slopes on the repaired database

# Read the slopes on the database that the final stage takes
# A new route after hold buffering moves wires after the first slope check (run 016: place3545 drove
# 320.5 ps at sign-off, against 320), so the slopes are read again here. The swaps are written for a
# session of their own, since this session's extraction drops the router's patches.
set eco_database 5_route.odb
source [file join [file dirname [info script]] eco_common.tcl]
extract_corners $results/5_6_eco_slopes.spef
set slope_limit $::env(ECO_SLOPE_LIMIT)
set tile_slope_limit $::env(ECO_TILE_SLOPE_LIMIT)
set faster [faster_twins $slope_limit $tile_slope_limit]
set channel [open $results/5_6_eco_slope_swaps.tcl w]
dict for {name swap} $faster {
  lassign $swap slope master twin
  if {$twin eq ""} {
    puts "eco: $name ($master) drives a $slope ps slope and has no faster twin"
    continue
  }
  puts $channel "replace_cell \[get_cells {$name}\] $twin"
  puts "eco: $name ($master) drives a $slope ps slope, to become $twin"
}
close $channel
puts "eco: [dict size $faster] drivers over $slope_limit ps of slope, or over $tile_slope_limit ps at a tile pin, on the repaired database"
