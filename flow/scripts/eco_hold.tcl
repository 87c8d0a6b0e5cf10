# Hold repair on the routed database

set eco_database 5_3_fillcell.odb
source [file join [file dirname [info script]] eco_common.tcl]
file delete -force $results/5_4_eco_rerouted
set swap_list {}

extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Speed up drivers whose output slope comes near the limit
# Routed wires can take a slope a few ps past what repair left at placement. The faster twin has the same
# layout, so the swap keeps every wire. A swapped cell's nets lose their parasitics in this session (setup
# read -2.9 ns), so the wires are extracted again after each round of swaps.
set slope_limit $::env(ECO_SLOPE_LIMIT)
set faster [faster_twins $slope_limit]
set sped 0
dict for {name swap} $faster {
  lassign $swap slope master twin
  if {$twin eq ""} {
    puts "eco: $name ($master) drives a $slope ps slope and has no faster twin"
    continue
  }
  replace_cell [get_cells $name] $twin
  lappend swap_list [list $name $twin]
  puts "eco: $name ($master) drives a $slope ps slope, now $twin"
  incr sped
}
puts "eco: $sped drivers over $slope_limit ps of slope made faster"
if {$sped > 0} {
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}

# Slow down the data cells of each path short of the hold margin
# An RVT cell has the same layout as its LVT and SLVT twins, so a swap keeps every wire. A cell is swapped
# only where its worst setup slack leaves room for the slower twin.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_room $::env(ECO_SETUP_ROOM)
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -from [all_registers] -slack_max $hold_margin \
    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    break
  }

  # Collect the output pins first, since a timing query or a swap invalidates the paths found
  set outputs {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set launched 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set launched 1
      }
      if {$launched && [get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }

  # Swap the cells whose setup slack leaves room
  set swaps 0
  foreach name [dict keys $outputs] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $faster [get_full_name $cell]] || [string match ICG* $master]
        || ![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin]} {
      continue
    }
    if {[get_lib_cells -quiet */$twin] eq "" || [get_property $pin slack_max] < $setup_room} {
      continue
    }
    replace_cell $cell $twin
    lappend swap_list [list [get_full_name $cell] $twin]
    incr swaps
  }
  puts "eco: round $round, [llength $paths] endpoints short of the margin, $swaps cells made RVT"
  incr swapped $swaps
  if {$swaps == 0} {
    break
  }
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}
puts "eco: $swapped cells made RVT"
report_worst_slack -min

# Keep the swaps for a session of their own
# Extraction drops the router's patches from this session's database, so the swaps are applied again to the
# routed database as read (flow/scripts/eco_apply.tcl), unless this session routes again.
set channel [open $results/5_4_eco_swaps.tcl w]
foreach swap $swap_list {
  puts $channel "replace_cell \[get_cells {[lindex $swap 0]}\] [lindex $swap 1]"
}
close $channel
puts "eco: [llength $swap_list] swaps written to $results/5_4_eco_swaps.tcl"

# Buffer what the swaps left short of zero between registers, and route again
# Paths from input ports are left to sign-off, because their budgets follow the mean clock arrival of one
# corner, which this session of two corners does not give (run 014: -4.15 ps here, met at sign-off).
# The router lays new wires over kept ones on this database (over 300,000 markers in its first pass), so
# the signal wires are all removed and routed again from the updated guides.
set worst 0
set worst_path [find_timing_paths -path_delay min -from [all_registers] -group_path_count 1]
if {[llength $worst_path] > 0} {
  set worst [get_property [lindex $worst_path 0] slack]
}
if {$worst < 0} {
  puts "eco: hold slack still [format %.2f $worst] ps, inserting buffers"
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
  detailed_placement
  check_placement -verbose
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$arguments -verbose 1
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Write the database before extraction drops the new patches
  write_db $results/5_route.odb
  close [open $results/5_4_eco_rerouted w]
  puts "eco: wrote $results/5_route.odb"
}

# Timing after the repair
extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -format end
