# Upscaler top constraints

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

# APB clock
if {$mode eq "shift"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
} else {
  create_clock -name pclk -period 5000 [get_ports pclk]
}
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Clock relation
# The two clocks come from unrelated sources. -allow_paths keeps every path between them timed, so the
# crossings stay under the bounds set below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks pclk]

# Scan enable
# Sign-off holds the enable low in functional mode and high in shift mode. The flow reads no mode and leaves
# the enable free, so that the chains get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # The enable is static and changes only while both clocks are stopped, and no sign-off mode times its
  # paths, so the flow drops them. Repairing their hold took over 9,000 buffers at the top.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file derate
# The macro has a typical view alone, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
if {$mode eq "shift"} {
  set input_stream 2500
  set output_stream 2500
  set apb 2500
  set other 2500
} else {
  set input_stream 450
  set output_stream 400
  set apb 2000
  set other 500
}

# Input stream
set_input_delay {*}$core_outside -max $input_stream [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core_outside -max $input_stream [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core_outside -max $output_stream [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $output_stream [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

# APB
set_input_delay {*}$apb_outside -max $apb [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb_outside -max $apb [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata* pready pslverr irq}]

# Scan
# Chain 16 runs on the APB clock, and the enable reaches registers of both clocks.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $other [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $other -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max $other $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$apb_outside -max $other [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max $other $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$apb_outside -max $other [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer. The bound keeps the
# core reset's assertion through the synchronizer's clear and the ready gate within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The release is left to the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# The APB reset's assertion is bounded to one APB cycle in the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# The release is left to the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports presetn]

# Clock crossings
proc crossing_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -hierarchical -filter "full_name =~ $pattern"]
    if {[llength $found] == 0} {
      error "no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}
set apb_synchronizers [crossing_cells {*u_apb*u_copy_req_sync*first_stage* *u_apb*u_error_sync*first_stage*}]
set core_synchronizers [crossing_cells {*u_cfg*u_ack_sync*first_stage* *u_cfg*u_commit_sync*first_stage*}]
set bundle_registers [crossing_cells {*u_cfg*stage_*}]

# The copy request and the error toggles enter the APB domain through two-flop synchronizers. A bound of one
# core cycle keeps each toggle behind the request and the events that it reports.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# The acknowledge and COMMIT enter the core through two-flop synchronizers, bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# The register bundle stands still from before the acknowledge rises until the request falls, and the core
# captures it one cycle after the synchronized acknowledge, at least two core cycles after the acknowledge
# reaches its synchronizer. A bound of one core cycle leaves a cycle of margin.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $bundle_registers
# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to $bundle_registers
