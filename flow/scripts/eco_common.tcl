# Routed database, constraints and extracted wires of an ECO session

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_database 5_1_grt.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Cells and layers as in the flow
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires and give each corner the same parasitics
# With one read the fast corner's hold came out a few ps off sign-off's, so each corner reads the file.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Drivers whose output slope passes a limit, or whose tile pins' slope passes the tile's, each with its
# slope, its master and its faster twin
# The twin is empty where no faster flavor exists. Tie cells hold the tiles' unused inputs, which have no
# limit in the views.
# A long wire takes the slope at its far loads past the slope at its driver (run 027: 363 ps at two buffer
# inputs behind a port buffer whose own pin stayed under the limit), so every load pin is read.
proc faster_twins {limit tile_limit} {
  set slow_drivers {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slope [get_property $pin slew_max]
    if {[string is double -strict $slope] && $slope > $limit} {
      dict set slow_drivers [get_full_name $pin] $slope
    }
  }
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set slope [get_property $pin slew_max]
    if {![string is double -strict $slope] || $slope <= $limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name $driver]
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      if {![dict exists $slow_drivers $name] || [dict get $slow_drivers $name] < $slope} {
        dict set slow_drivers $name $slope
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tvsr_tile"] -filter "direction == input"] {
    set slope [get_property $pin slew_max]
    if {![string is double -strict $slope] || $slope <= $tile_limit || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      if {![dict exists $slow_drivers [get_full_name $driver]]} {
        dict set slow_drivers [get_full_name $driver] $slope
      }
    }
  }
  set twins {}
  dict for {name slope} $slow_drivers {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      set twin ""
    }
    if {$twin ne "" && [get_lib_cells -quiet */$twin] eq ""} {
      set twin ""
    }
    dict set twins [get_full_name $cell] [list [format %.1f $slope] $master $twin]
  }
  return $twins
}
