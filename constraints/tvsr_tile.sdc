# Refinement tile constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Sign-off holds the enable low in functional mode and high in shift mode. The flow reads no mode and leaves
# the enable free, so that the chains get hold repair, and drops its setup paths, since the enable is static
# and changes only while both clocks are stopped.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Every input is driven by a BUFx4. A data input also carries up to 36 fF of the top's wire, which brings
# its edge to 148 ps at SS, and the clock pin's own load gives its edge 57 ps there, within the boundary
# budgets of 150 ps and 60 ps in the specification's timing split. The views are measured across those
# slews from bare ports, since a driving cell would be counted into every arc.
if {[info exists ::env(TIMING_MODEL_VIEW)]} {
  set_input_transition 60 [get_ports clk]
  set_input_transition 150 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load -max 36 [all_inputs -no_clocks]
  set_load 5 [all_outputs]
}

# Port budgets
# Every port has a register right behind it, so a port path gets 400 ps inside the tile
# (uncertainty included) and leaves 600 ps to the top for its wires to the macro field. In shift
# mode each side gets a quarter of the 10 ns period. The views measure their arcs from zero port
# delays, so they skip the budgets.
if {$mode eq "shift"} {
  set budget 2500
} else {
  set budget 600
}
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
