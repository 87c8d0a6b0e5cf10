# Register file clocks on the register tree

set block [ord::get_db_block]
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the branch of a clock pin
# Walking up through buffers, a branch is named by the first clock gate that it meets, and the ungated
# register tree by the clock port.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![string match BUF* $master]} {
      return other
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# Latest arrival of the ungated and the gated registers at the slow corner
proc latest_arrivals {} {
  sta::worst_slack_cmd max
  set latest [dict create ungated 0.0 gated 0.0 other 0.0]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "tvsr_tile"} {
      continue
    }
    set branch [clock_branch [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $times clk slow]]
    dict set latest $branch [expr {max([dict get $latest $branch], $time)}]
  }
  return $latest
}

# Trim the delay buffers ahead of the ungated register tree
# The tree builder delays the ungated tree to match the tiles' flops by its own estimate, which came out
# about 100 ps late at the slow corner (run 017). Delay buffers are taken off its root while its latest
# register is later than the latest gated one.
set ungated_root [[[$block findNet clk_regs] getFirstOutput] getInst]
while 1 {
  set latest [latest_arrivals]
  puts [format "cts: latest ungated register at %.1f ps, gated at %.1f ps at the slow corner" \
    [dict get $latest ungated] [dict get $latest gated]]
  set input [$ungated_root findITerm A]
  set delay_net [$input getNet]
  set delay_buffer [[$delay_net getFirstOutput] getInst]
  if {![string match delaybuf* [$delay_buffer getName]] || [dict get $latest ungated] <= [dict get $latest gated]} {
    break
  }
  puts "cts: [$delay_buffer getName] taken off the ungated register tree"
  set upstream [[$delay_buffer findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $delay_net
  estimate_parasitics -placement
}

# Clock lead of the register files at the fast corner
# The register files need 50 ps of hold on every input, and 10 ps of uncertainty comes on top. An RVT
# driver gives about 40 ps of clock-to-output at the fast corner, so a lead of 30 ps there covers the hold
# with about 10 ps in hand and leaves the rest to hold buffers. The lead grows by half at the slow corner,
# where 40 ps made the register files the earliest sinks and widened the spread to 97 ps (record 019).
set lead 30.0
set ::buffer_delay 15.0
set ::reach [ord::microns_to_dbu 200.0]

# Make the drivers of register file inputs RVT
set macro_inputs {}
dict for {name clocks} $::register_file_clocks {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin name] ni {rclk wclk}} {
      lappend macro_inputs $pin
    }
  }
}
set swapped 0
foreach start [get_fanin -to $macro_inputs -startpoints_only -flat] {
  if {![get_property $start is_register_clock]} {
    continue
  }
  set cell [get_cells -of_objects $start]
  set master [get_property $cell ref_name]
  if {[regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} rvt] && [get_lib_cells -quiet */$rvt] ne ""} {
    replace_cell $cell $rvt
    incr swapped
  }
}
puts "cts: $swapped register file drivers made RVT"

# Nets of the free register tree
# A tap is a tree buffer that the clock port reaches through buffers alone, so no clock gate is behind it,
# and whose loads are flops, buffers of the same kind, and the tree's dummy loads.
estimate_parasitics -placement
proc register_tree_net {net} {
  global register_tree_memo
  set name [$net getName]
  if {[info exists register_tree_memo($name)]} {
    return $register_tree_memo($name)
  }
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      if {![register_tree_net [$output getNet]]} {
        set only_registers 0
      }
    } elseif {![$master isSequential] || [string match ICG* [$master getName]]} {
      set only_registers 0
    }
  }
  set register_tree_memo($name) $only_registers
  return $only_registers
}
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    if {[register_tree_net $output]} {
      lappend taps $inst
    }
  }
}
puts "cts: [llength $taps] taps on the register tree"

# Arrival of the core clock at the fast corner, from the signoff constraints' own measure
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc fast_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $times clk fast]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times clk fast]]
}
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk fast]
set target [expr {$register_mean - $lead}]
puts [format "cts: registers at %.1f ps at the fast corner, register file clocks planned at %.1f ps" $register_mean $target]

# Give each register file a clock buffer of its own beside its clock pins, and a launch buffer
# The launch buffer stands beside the tap that feeds the register file and drives the long wire, so that
# the tap carries one more input and not up to 200 um of wire. Run 017 hung the wires on the taps, which
# made the whole ungated tree about 90 ps later at the slow corner.
set offset [ord::microns_to_dbu 4.0]
set index 0
dict for {name clocks} $::register_file_clocks {
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm [lindex $clocks 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$macro getBBox]
  set buffer_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $offset : [$box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $clock_buffer "register_file_clkbuf_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "register_file_clk_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach clock $clocks {
    [$macro findITerm [lindex $clock 0]] connect $clock_net
  }
  set launch [odb::dbInst_create $block $clock_buffer "register_file_launch_$index"]
  $launch setLocation $buffer_x $pin_y
  $launch setPlacementStatus PLACED
  set launch_net [odb::dbNet_create $block "register_file_launch_clk_$index"]
  $launch_net setSigType CLOCK
  [$launch findITerm Y] connect $launch_net
  [$buffer findITerm A] connect $launch_net
  dict set register_file_buffers $name $launch
  dict set ::register_file_sites $name [list $buffer_x $pin_y]
  incr index
}
global_connect

# Hang a register file's buffer on a tap of the register tree
# Taps within reach are tried in the order of their estimated arrival at the macro (tap, wire and buffer),
# and the first whose measured arrival lands within the tolerance of the plan is kept, else the closest.
proc hang_register_file {name buffer taps target} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [dict get $::register_file_sites $name] buffer_x buffer_y
  set ranked {}
  foreach tap $taps {
    lassign [$tap getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    set arrival [fast_arrival [get_pins [$tap getName]/Y]]
    if {$distance > $::reach || $arrival eq {}} {
      continue
    }
    set estimate [expr {$arrival + 2 * $::buffer_delay + $::wire_delay * [ord::dbu_to_microns $distance]}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tap]
  }
  if {$ranked eq {}} {
    error "cts: no register tree buffer within reach of $name"
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set tap [lindex $candidate 1]
    $buffer setLocation {*}[$tap getLocation]
    $input connect [[$tap findITerm Y] getNet]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set miss [expr {abs([fast_arrival [get_pins $name/rclk]] - $target)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $tap]
    }
    if {$miss <= $::tolerance} {
      return
    }
    $input disconnect
  }
  $buffer setLocation {*}[[lindex $best 1] getLocation]
  $input connect [[[lindex $best 1] findITerm Y] getNet]
}

# Hang every register file, then once more those that later taps pushed off the plan
set ::wire_delay 0.15
set ::tolerance 8.0
dict for {name buffer} $register_file_buffers {
  hang_register_file $name $buffer $taps $target
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {name buffer} $register_file_buffers {
  if {abs([fast_arrival [get_pins $name/rclk]] - $target) > $::tolerance} {
    hang_register_file $name $buffer $taps $target
  }
}
global_connect
estimate_parasitics -placement

# Report where each register file is clocked
sta::worst_slack_cmd max
dict for {name clocks} $::register_file_clocks {
  puts [format "cts: %s clocked at %.1f ps at the fast corner" $name [fast_arrival [get_pins $name/rclk]]]
}

# Give each tile a clock buffer beside its clock pin
# The tree's leaves reached the tiles' clock pins over up to 125 um of wire, with 150 to 190 ps of slew
# against the 60 ps that the tile is timed at. The tile's ungated tree then started late against its gated
# trees and missed hold inside tile 3 in flat timing (record 023).
set tile_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tvsr_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set buffer_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $offset - [$tile_buffer getWidth] : [$box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $tile_buffer "tile_clkbuf_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set tile_net [odb::dbNet_create $block "tile_clk_$index"]
  $tile_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $tile_net
  $pin connect $tile_net
  incr index
}
global_connect
estimate_parasitics -placement
puts "cts: $index tiles clocked through a buffer beside their clock pin"

# Report each tile's clock pin
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsr_tile"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "cts: %s clock pin at %.1f ps at the fast corner, %.1f ps of slew at the slow corner" \
      [$inst getName] [fast_arrival $pin] [get_property $pin slew_max]]
  }
}

# Split clock leaves whose registers lie far from their buffer
# The tree builder clusters sinks within 50 um, yet in run 026 a pclk leaf beside the APB pins also drove two
# registers 75 um to its east, whose clock pins saw 64.3 ps of slew at TT against the limit of 60 ps. A copy
# of the leaf buffer, fed from the leaf's own input net, is placed among the far registers and takes them
# over, so their latency stays close to that of the leaf.
set reach [ord::microns_to_dbu 60.0]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
    lappend leaf_nets $net
  }
}
set split 0
foreach net $leaf_nets {
  set leaf [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$far eq {}} {
    continue
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] "clock_split_$split"]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block "clock_split_net_$split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "cts: [llength $far] registers of [$net getName] moved to a copy of [$leaf getName]"
  incr split
}
global_connect
estimate_parasitics -placement
puts "cts: $split clock leaves split"

# Port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against those budgets
# The delay lines and scan hops take about 9,000 hold buffers, close to the resizer's default cap of 20% of
# the instances, which stopped run 012. The top allows 30%.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
