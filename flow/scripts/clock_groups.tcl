# Clock arrival by branch of the top's tree

set corner $::env(GROUP_CORNER)
set stage $::env(GROUP_STAGE)
set report_path $::env(REPORTS_DIR)/clock_groups_${stage}_$corner.txt

# Load one corner alone
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/scripts/pre_cts.tcl
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$stage.sdc
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

# Find the branch of a clock pin
# Walking up through buffers and inverters, a branch is named by the first clock gate that it meets, and the
# ungated register tree by the clock port.
set block [ord::get_db_block]
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "$master [$inst getName]"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  return port
}

# Arrival of the active edge, midway between early and late, as the port budgets count it
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return {}
  }
  return [sta::time_sta_ui [lindex [dict get $times clk] 1]]
}

# Collect arrivals by branch
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
  if {$master eq "tvsr_tile"} {
    set group tile_pins
  } elseif {$master eq "fakeregfile_128x64"} {
    set group register_files
  } else {
    set group [branch_of $iterm]
  }
  set time [arrival $pin]
  if {$time ne {}} {
    dict lappend arrivals $group [list $time [get_full_name $pin]]
  }
}

# Port registers, as the port skew counts them
# Scan enable, test mode and the resets reach every register and are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode rst_n presetn}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_registers [lsort -unique $port_registers]

# Summarize each branch, then the port registers against the registers' mean
set channel [open $report_path w]
proc say {channel text} {
  puts $text
  puts $channel $text
}
set mean [mean_clock_arrival clk]
say $channel [format "clock groups at %s on %s: registers' mean %.1f ps" $corner $stage $mean]
set all_times {}
foreach group [lsort [dict keys $arrivals]] {
  set times {}
  foreach item [dict get $arrivals $group] {
    lappend times [lindex $item 0]
  }
  lappend all_times {*}$times
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say $channel [format "%-48s %6d sinks  %7.1f %7.1f %7.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times]]
}
set port_times {}
set port_over 0
foreach name $port_registers {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    set time [arrival $pin]
    if {$time eq {}} {
      continue
    }
    lappend port_times $time
    if {abs($time - $mean) > 50.0} {
      incr port_over
    }
  }
}
if {[llength $port_times] > 0} {
  say $channel [format "port registers %d: %.1f to %.1f ps, %d beyond 50 ps of the mean" [llength $port_times] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $port_over]
}
close $channel
