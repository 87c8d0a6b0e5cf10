# Top clock tree after the builder

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/scripts/clock_budget.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as the builder left it
report_clock_budget built

# Put each register file's read clock on the net of its write clock
# The builder takes the two pins as separate sinks and put a read clock on a neighbour's net in run 034, 17 ps
# apart at SS. The pins lie 1 um apart on one edge of the macro, and the trim below moves a register file as one
# unit.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set read [$inst findITerm rclk]
  set write_net [[$inst findITerm wclk] getNet]
  if {[$read getNet] ne $write_net} {
    set old_net [$read getNet]
    $read disconnect
    $read connect $write_net
    puts "cts: [$inst getName] read clock moved from [$old_net getName] to [$write_net getName]"
    incr joined
  }
}
puts "cts: $joined read clocks joined to their write clock"

# Trim the balance of the built tree
# The builder balances every branch with whole delay buffers (about 27 ps at SS) by its own estimate, and
# ended up to 40 ps off at SS (record 033). Each unit of the tree, which is a tile, a register file, a gated
# tree or the ungated register tree, is moved toward its target on the chain of buffers that clocks it alone.
# A unit is moved by at most one delay buffer taken off or put on and three buffers swapped to another
# threshold voltage, and every change is logged.
set ::lead $::env(REGISTER_FILE_LEAD)
lassign [tile_tree slow] tile_earliest tile_latest
set ::tile_middle [expr {1.05 * ($tile_earliest + $tile_latest) / 2}]
set ::delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Take a buffer out of its chain
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# Put a delay buffer ahead of pins on one net, beside the first pin's instance
proc insert_buffer {iterms name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $::delay_master $name]
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  return $buffer
}

# Move every unit toward the middle of all units, three times
set units [tree_units]
set changes 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach unit $units {
    dict set arrivals [lindex $unit 0] [unit_arrival $unit]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "cts: trim round %d, units from %.1f to %.1f ps at SS, target %.1f ps" $round \
    [lindex $sorted 0] [lindex $sorted end] $target]
  foreach unit $units {
    lassign $unit name iterm kind members
    set error [expr {[dict get $arrivals $name] - $target}]
    set chain [private_chain $iterm $members]
    foreach count {taken put swapped} {
      if {![info exists moves($name,$count)]} {
        set moves($name,$count) 0
      }
    }
    set change ""
    if {$error > 14.0 && $moves($name,taken) + $moves($name,put) == 0} {
      foreach inst $chain {
        if {[string match *delaybuf* [$inst getName]]} {
          set change "[$inst getName] taken off"
          remove_buffer $inst
          incr moves($name,taken)
          break
        }
      }

      # Move a late gate or tile up one level where it has no delay buffer of its own
      # The builder fed three delay-line gates from leaves 40 ps later than their neighbours' in run 041, and no
      # buffer clocked them alone. The unit's top pin then joins the input net of the buffer that drives it.
      if {$change eq "" && $error > 20.0 && $kind in {gated tile}} {
        set top [expr {$chain ne {} ? [[lindex $chain end] findITerm A] : $iterm}]
        set driver [[$top getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set parent [[[$driver getInst] findITerm A] getNet]
          $top disconnect
          $top connect $parent
          set change "moved from [[$driver getInst] getName] to [$parent getName]"
          incr moves($name,taken)
        }
      }
    } elseif {$error < -14.0 && $moves($name,taken) + $moves($name,put) == 0} {
      set pins [list $iterm]
      if {$chain ne {}} {
        set pins [list [[lindex $chain end] findITerm A]]
      } elseif {$kind eq "register_file"} {
        set pins {}
        foreach member $members {
          lappend pins [[$block findInst $member] findITerm wclk] [[$block findInst $member] findITerm rclk]
        }
      }
      set buffer [insert_buffer $pins "trim_delaybuf_$changes"]
      set change "[$buffer getName] put on"
      incr moves($name,put)
    }
    if {$change eq "" && abs($error) > 4.0 && $moves($name,swapped) < 3} {
      set flavor [expr {$error > 0 ? "SL" : "R"}]
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavor" twin] && [get_lib_cells -quiet */$twin] ne ""} {
          replace_cell [get_cells [$inst getName]] $twin
          set change "[$inst getName] made $twin"
          incr moves($name,swapped)
          break
        }
      }
    }
    if {$change ne ""} {
      puts [format "cts: trim %s at %+.1f ps, %s" $name $error $change]
      incr changes
    }
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set spread {}
foreach unit $units {
  dict lappend spread [lindex $unit 2] [unit_arrival $unit]
}
dict for {kind times} $spread {
  puts [format "cts: trimmed %-14s %3d units from %.1f to %.1f ps at SS" $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts "cts: $changes trim changes"

# Trim the leaves of the ungated register tree
# The tree's upper levels leave its leaves about 60 ps apart at SS (record 033). A leaf more than 12 ps
# early against the middle of the tree is made RVT, which adds about 8 ps at SS, and one more than 12 ps late
# is made SLVT.
set ungated_registers {}
foreach register [registers_behind [[$block findInst clkbuf_regs_0_clk] findITerm A]] {
  set leaf [[[$register getNet] getFirstOutput] getInst]
  set pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
  dict lappend ungated_registers [$leaf getName] [slow_arrival $pin]
}
set all_times [concat {*}[dict values $ungated_registers]]
set middle [expr {([tcl::mathfunc::min {*}$all_times] + [tcl::mathfunc::max {*}$all_times]) / 2}]
set leaves_trimmed 0
dict for {name times} $ungated_registers {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set flavor [expr {$mean < $middle - 12.0 ? "R" : ($mean > $middle + 12.0 ? "SL" : "")}]
  set master [[[$block findInst $name] getMaster] getName]
  if {$flavor eq "" || ![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavor" twin]} {
    continue
  }
  replace_cell [get_cells $name] $twin
  puts [format "cts: trim leaf %s at %+.1f ps, made %s" $name [expr {$mean - $middle}] $twin]
  incr leaves_trimmed
}
estimate_parasitics -placement
puts "cts: $leaves_trimmed leaves of the ungated tree trimmed"
report_clock_budget trimmed

# Make the drivers of register file inputs RVT
set macro_inputs {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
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

# Report the tree that routing starts from
report_clock_budget final
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsr_tile"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "cts: %s clock pin with %.1f ps of slew" [$inst getName] [get_property $pin slew_max]]
  }
}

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
