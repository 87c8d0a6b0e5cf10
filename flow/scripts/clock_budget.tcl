# Clock arrival of each group of sinks against the spread budget

# Late arrival of the rising edge of clk at a pin, by corner, in ps
# The late arrival with the constraints' derate is what the own clock tree check reads on flat timing.
proc late_arrivals {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set found $corner [sta::time_sta_ui $time]
    }
  }
  return $found
}

# Rising min and max clock tree paths of the tile's view of a corner, in ps
proc tile_tree {corner} {
  set channel [open $::env(TILE_VIEWS)/tvsr_tile_$corner.lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock budget: no $kind clock tree path in the tile's $corner view"
    }
    lappend paths $value
  }
  return $paths
}

# Group of a register's clock pin
# Walking up through buffers, a register is gated where it meets a clock gate, and ungated where it reaches the
# clock port.
proc clock_group {iterm} {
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

# Report each group at each corner, the register files' lead and the spread
# Tile flops count as the clock pin plus the view's tree, late by the 5% derate as on flat timing.
proc report_clock_budget {stage} {
  sta::worst_slack_cmd max
  set trees {}
  foreach corner {slow fast} {
    dict set trees $corner [tile_tree $corner]
  }
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {$master eq "tvsr_tile"} {
      set group tiles
    } elseif {$master eq "fakeregfile_128x64"} {
      set group register_files
    } else {
      set group [clock_group [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]]
    }
    dict for {corner time} [late_arrivals $pin] {
      if {$group eq "tiles"} {
        lassign [dict get $trees $corner] earliest latest
        dict lappend times [list $corner tile_flops] [expr {$time + 1.05 * $earliest}] [expr {$time + 1.05 * $latest}]
        dict lappend times [list $corner tile_pins] $time
      } else {
        dict lappend times [list $corner $group] $time
      }
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $times [list $corner register_files]]} {
      error "clock budget: no arrival of clk at a register file at the $corner corner"
    }
    set flops {}
    set all {}
    dict for {key values} $times {
      lassign $key time_corner group
      if {$time_corner ne $corner} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock budget: %s %s %-14s %6d  %7.1f %7.1f %7.1f" $stage $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
      if {$group ne "tile_pins"} {
        lappend all {*}$values
      }
      if {$group in {tile_flops gated ungated other}} {
        lappend flops {*}$values
      }
    }
    set registers [dict get $times [list $corner ungated]]
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set files [dict get $times [list $corner register_files]]
    set file_mean [expr {[tcl::mathop::+ {*}$files] / [llength $files]}]
    puts [format "clock budget: %s %s flops %.1f to %.1f, register files %.1f ps ahead of the ungated registers, spread %.1f ps" \
      $stage $corner [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [expr {$register_mean - $file_mean}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}

# Units of the tree and their arrivals
# A unit's arrival counts a tile's pin plus ::tile_middle and a register file's pin plus ::lead, which
# the caller sets.

# Late arrival at the slow corner of a pin, in ps
proc slow_arrival {pin} {
  set times [late_arrivals $pin]
  if {![dict exists $times slow]} {
    error "clock: no arrival of clk at [get_full_name $pin] at the slow corner"
  }
  return [dict get $times slow]
}

# Units of the tree: name, the pin where its private chain ends, how its arrival is read, and its instances
# Register files that share a clock net are one unit, since no buffer clocks one of them alone.
proc tree_units {} {
  set block [ord::get_db_block]
  set units {}
  set files {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "tvsr_tile"} {
      lappend units [list $name [$inst findITerm clk] tile [list $name]]
    } elseif {$master eq "fakeregfile_128x64"} {
      dict lappend files [[[$inst findITerm wclk] getNet] getName] $inst
    } elseif {[string match ICG* $master]} {
      lappend units [list $name [$inst findITerm CLK] gated [list $name]]
    }
  }
  dict for {net insts} $files {
    set names {}
    foreach inst $insts {
      lappend names [$inst getName]
    }
    lappend units [list [join $names " + "] [[lindex $insts 0] findITerm wclk] register_file $names]
  }
  lappend units [list ungated [[$block findInst clkbuf_regs_0_clk] findITerm A] ungated {}]
  return $units
}

# Registers behind a clock pin, through buffers and clock gates
proc registers_behind {iterm} {
  set found {}
  set inst [$iterm getInst]
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $load
    } else {
      lappend found {*}[registers_behind $load]
    }
  }
  return $found
}

# Arrival that a unit is trimmed on, at SS: a tile's pin plus the middle of its tree, a register file's pin
# plus its lead, and the middle of a tree's registers
proc unit_arrival {unit} {
  lassign $unit name iterm kind members
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  switch $kind {
    tile {
      return [expr {[slow_arrival $pin] + $::tile_middle}]
    }
    register_file {
      set times {}
      foreach member $members {
        lappend times [slow_arrival [get_pins $member/wclk]]
      }
      return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $::lead}]
    }
    default {
      set times {}
      foreach register [registers_behind $iterm] {
        set register_pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
        lappend times [slow_arrival $register_pin]
      }
      return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
  }
}

# Buffers that clock a unit alone, from the sink upward
# The tree builder's dummy loads, whose outputs drive nothing, and the unit's own instances do not count as
# other loads.
proc private_chain {iterm {members {}}} {
  set chain {}
  lappend members [[$iterm getInst] getName]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      set output [[$load getInst] getFirstOutput]
      set dummy [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
      if {![$load isOutputSignal] && [[$load getInst] getName] ni $members && !$dummy} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    lappend chain $inst
    lappend members [$inst getName]
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
  }
  return $chain
}
