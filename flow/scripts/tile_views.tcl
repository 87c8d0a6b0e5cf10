# Tile views for one corner

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(WORK_HOME)/views
file mkdir $views

# Libraries of this corner alone
# With several corners loaded, a fast view would get the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed tile before the constraints
set routed [string match 6_* $stage]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Read the extracted wires back
  # The timer sees no extracted wire until a SPEF is read, and views written without one missed the tile's
  # clock latency by about 45 ps at the slow corner (run 015).
  write_spef $views/tvsr_tile_$corner.spef
  read_spef $views/tvsr_tile_$corner.spef
}

# Constraints without port budgets
set ::env(TIMING_MODEL_VIEW) 1
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}

# Boundary budgets, from the constraints' slews
set clock_port [get_ports clk]
set data_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {VDD VSS}} {
    continue
  }
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts "views: [get_full_name $port] drives nothing and gets no check"
    continue
  }
  lappend data_ports $port
}
set output_ports [all_outputs]
set clock_budget [get_property $clock_port slew_max]
set data_budget [get_property [lindex $data_ports 0] slew_max]
puts [format "views: clock slew budget %.1f ps, data slew budget %.1f ps" $clock_budget $data_budget]

# Table points
# The slews span the budgets with room for a top that is not yet repaired, and the loads are the stock
# model's.
set clock_slews {10 25 50 100}
set data_slews {10 50 150 300}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Measure from zero port delays and no uncertainty
# A check is the period less the setup slack, or the hold slack negated, with the derates of sign-off in
# place. The top applies no derate to a check arc, so the tile's own clock and data paths are derated here.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $data_ports
set arcs [open $views/tvsr_tile_${corner}_arcs.txt w]
puts $arcs "corner $corner"
puts $arcs "budget clock $clock_budget"
puts $arcs "budget data $data_budget"
puts $arcs "index clock $clock_slews"
puts $arcs "index data $data_slews"
puts $arcs "index load $loads"

# Measure setup and hold of every data input
foreach port $data_ports {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set table($port,$check,$edge) {}
    }
  }
}
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $data_ports {
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        lappend table($port,setup,$edge) [expr {$slack > 1e20 ? "none" : $period - $slack}]
        set slack [get_property $port slack_min_$edge]
        lappend table($port,hold,$edge) [expr {$slack > 1e20 ? "none" : -$slack}]
      }
    }
  }
  puts "views: checks measured at $data_slew ps of data slew"
}
foreach port $data_ports {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      puts $arcs "check [get_full_name $port] $check $edge $table($port,$check,$edge)"
    }
  }
}

# Measure clock to output without derates
# The top derates a delay arc as a whole, and flat timing derates every cell and wire on it by the same
# factor, so the arc is measured without them. The late arc serves setup and the early arc hold.
# A port's first load reads a few fF high in this timer and holds as a floor for later ones, so a zero
# load goes first.
unset_timing_derate
set_output_delay 0 -clock clk $output_ports
set_load 0 $output_ports
get_property [lindex $output_ports 0] slew_max
foreach port $output_ports {
  foreach kind {late early} {
    foreach edge {rise fall} {
      set delay($port,$kind,$edge) {}
      set slew($port,$kind,$edge) {}
    }
  }
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach load $loads {
    set_load $load $output_ports
    foreach port $output_ports {
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        lappend delay($port,late,$edge) [expr {$slack > 1e20 ? "none" : $period - $slack}]
        lappend slew($port,late,$edge) [get_property $port slew_max_$edge]
        set slack [get_property $port slack_min_$edge]
        lappend delay($port,early,$edge) [expr {$slack > 1e20 ? "none" : $slack}]
        lappend slew($port,early,$edge) [get_property $port slew_min_$edge]
      }
    }
  }
  puts "views: clock to output measured at $clock_slew ps of clock slew"
}
foreach port $output_ports {
  foreach kind {late early} {
    foreach edge {rise fall} {
      puts $arcs "delay [get_full_name $port] $kind $edge $delay($port,$kind,$edge)"
      puts $arcs "slew [get_full_name $port] $kind $edge $slew($port,$kind,$edge)"
    }
  }
}
close $arcs

# Stock model for pins, capacitances, area and insertion delay
# The measured arcs replace its check and clock-to-output arcs (flow/scripts/tile_liberty.py). The top's
# tree builder balances the tiles by the insertion delay, so that is stated at the 21 to 23 ps of slew that
# the top's buffer beside each clock pin gives at SS (run 025), not at the 60 ps budget.
set_input_transition 22 $clock_port
set_input_transition $data_budget $data_ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tvsr_tile_$corner -cell_name tvsr_tile $views/tvsr_tile_${corner}_stock.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tvsr_tile.lef
}
puts "views: measured arcs and stock model of $corner written from $stage"
