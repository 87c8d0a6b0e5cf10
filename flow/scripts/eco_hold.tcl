# Hold repair on the routed database

set eco_database 5_3_fillcell.odb
source [file join [file dirname [info script]] eco_common.tcl]
file delete -force $results/5_4_eco_rerouted
set swap_list {}

extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef

# Count the port budgets from sign-off's reference registers
# Sign-off times one corner a session, so its port budgets count from the register nearest that corner's
# mean arrival. With both corners loaded the constraints take the register nearest the mean at both, which
# in run 026 clocked 7.2 ps after the fast mean, and a scan input hop read +4.4 ps here against -1.8 ps at
# sign-off. In run 027 the register came 11.7 ps before the slow mean, and an input stream path read +3.4 ps
# here and -8.3 ps at sign-off. Each budget is moved here by that difference where it is optimistic (the
# minimum by the fast corner's, the maximum by the slow corner's), so the repair below is only ever
# stricter than the constraints. The maximum budgets are those of the functional mode in the constraints.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set port_budgets [list \
  clk input {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser} 450 \
  clk input {m_axis_tready} 400 \
  clk input $core_scan_in 500 \
  clk output {s_axis_tready} 450 \
  clk output {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser} 400 \
  clk output $core_scan_out 500 \
  pclk input {psel penable pwrite paddr* pwdata*} 2000 \
  pclk input {scan_in[16]} 500 \
  pclk output {prdata* pready pslverr irq} 2000 \
  pclk output {scan_out[16]} 500]
sta::worst_slack_cmd max
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set key [lindex [array names ::clock_arrival::chosen $clock,*] 0]
  set reference $::clock_arrival::chosen($key)
  set times [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  foreach corner {fast slow} {
    set offset($clock,$corner) [sta::time_sta_ui [expr {[dict get $times $clock $corner] - [dict get $means $corner]}]]
  }
  puts [format "eco: %s budgets count from %s, %.1f ps from the fast mean and %.1f ps from the slow mean" \
    $clock [string range $key [string length $clock,] end] $offset($clock,fast) $offset($clock,slow)]
}
foreach {clock direction patterns budget} $port_budgets {
  set ports [get_ports $patterns]
  set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen $clock,*] 0])
  set early $offset($clock,fast)
  set late $offset($clock,slow)
  if {$direction eq "input"} {
    if {$early > 0} {
      set_input_delay -clock $clock -reference_pin $reference -min [expr {-$early}] -add_delay $ports
    }
    if {$late < 0} {
      set_input_delay -clock $clock -reference_pin $reference -max [expr {$budget - $late}] -add_delay $ports
    }
  } else {
    if {$early < 0} {
      set_output_delay -clock $clock -reference_pin $reference -min $early -add_delay $ports
    }
    if {$late > 0} {
      set_output_delay -clock $clock -reference_pin $reference -max [expr {$budget + $late}] -add_delay $ports
    }
  }
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Speed up drivers whose output slope comes near the limit
# Routed wires can take a slope a few ps past what repair left at placement. The faster twin has the same
# layout, so the swap keeps every wire. A swapped cell's nets lose their parasitics in this session (setup
# read -2.9 ns), so the wires are extracted again after each round of swaps.
set slope_limit $::env(ECO_SLOPE_LIMIT)
set tile_slope_limit $::env(ECO_TILE_SLOPE_LIMIT)
set faster [faster_twins $slope_limit $tile_slope_limit]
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

# Latest clock arrival at the slow corner, the tiles' flops included
# A tile's flops come the view's longest clock tree path after its clock pin, with the late derate that the
# constraints give every cell.
set tile_tree 0.0
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    set tile_tree [expr {max($tile_tree, $value)}]
  }
}
if {$tile_tree == 0.0} {
  error "eco: no clock tree path in the tile's slow view"
}
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "tvsr_tile"} {
    set arrival [expr {$arrival + 1.05 * $tile_tree}]
  }
  set latest [expr {max($latest, $arrival)}]
}
puts [format "eco: latest clock arrival %.1f ps at the slow corner" $latest]

# Units of the tree, as the clock tree stage names them
source $::env(FLOW_DIR)/scripts/clock_budget.tcl
set ::lead $::env(REGISTER_FILE_LEAD)
lassign [tile_tree slow] tile_earliest tile_latest
set ::tile_middle [expr {1.05 * ($tile_earliest + $tile_latest) / 2}]
set units [tree_units]

# Clock loads of a net, without the tree builder's dummy loads, whose outputs drive nothing
proc clock_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set output [[$load getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    lappend loads $load
  }
  return $loads
}

# Buffers that clock a unit alone, nearest the sink first
# Above the sink, a buffer counts while its net feeds only the unit's own pins or the buffer below it. Below a
# clock gate or the ungated tree's root, a buffer counts while it is the only load of its net. The clock tree
# stage's private_chain stops at the sink, so it misses the buffers below a gate.
proc unit_buffers {iterm members} {
  set buffers {}
  set own [concat $members [list [[$iterm getInst] getName]]]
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
    set others 0
    foreach load [clock_loads $net] {
      if {[[$load getInst] getName] ni $own} {
        incr others
      }
    }
    if {$others > 0} {
      break
    }
    lappend buffers $inst
    set own [list [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }

  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return $buffers
  }
  if {[string match BUF* $master]} {
    lappend buffers $inst
  }
  while {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
    set loads [clock_loads [[$inst getFirstOutput] getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend buffers $inst
  }
  return $buffers
}

# Clock pins and data inputs of the flops, register files and tiles behind a clock buffer
proc sinks_behind {inst} {
  set clock_pins {}
  set inputs {}
  set seen {}
  set pending [list $inst]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [clock_loads [$output getNet]] {
      set sink [$load getInst]
      set name [$sink getName]
      set master [[$sink getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend pending $sink
        continue
      }
      lappend clock_pins [get_pins $name/[[$load getMTerm] getName]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend inputs {*}[get_pins -of_objects [get_cells $name] \
        -filter "direction == input && is_clock == 0 && lib_pin_name != rclk && lib_pin_name != wclk"]
    }
  }
  return [list $clock_pins $inputs]
}

# Reason that a clock buffer may not move its sinks, or nothing where it may
# A later clock needs 5 ps of hold at FF into the sinks and 20 ps of setup at SS out of them, and an earlier one
# 20 ps of setup into them. The hold out of an earlier sink is left to the hold repair below.
proc clock_move_blocked {inst direction} {
  lassign [sinks_behind $inst] clock_pins inputs
  if {$direction eq "slower"} {
    if {$inputs ne {}} {
      set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 5.0} {
        return [format "%.1f ps of hold" [get_property [lindex $paths 0] slack]]
      }
    }
    if {$clock_pins ne {}} {
      set paths [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 20.0} {
        return [format "%.1f ps of setup out" [get_property [lindex $paths 0] slack]]
      }
    }
    return ""
  }
  if {$inputs ne {}} {
    set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 20.0} {
      return [format "%.1f ps of setup" [get_property [lindex $paths 0] slack]]
    }
  }
  return ""
}

# Twin of a clock buffer one threshold step slower (SLVT, LVT, RVT) or faster, where the library has one
proc threshold_twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Slow the clock of register files that arrive too far ahead at the slow corner
# The clock tree stage places the register files 45 ps ahead of the flops' middle at SS, which leaves them
# about 70 ps ahead of the latest flop, inside the spread budget of 90 ps (specification, clock tree and
# power). A unit of register files on one clock net whose earliest pin is more than 80 ps ahead has the buffers
# that clock it alone swapped to their RVT twins, nearest first, one for each 10 ps that it lies below that
# floor and at most two. A swap keeps every wire and adds about 8 ps at SS to an LVT buffer and up to 15 ps to
# an SLVT one (run 039). The margin of 10 ps covers the views, which placed the latest tile flop a few ps early
# against flat timing. A unit is slowed only where its inputs keep 5 ps of hold at FF, and the hold repair below
# mends the rest. Register files that share a net are one unit, since no buffer clocks one of them alone (in run
# 037 six of them were kept for that reason).
set spread_limit 90.0
set spread_margin 10.0
set guard_floor [expr {$latest - $spread_limit + $spread_margin}]
set slowed 0
set guard_swaps 0
foreach unit $units {
  lassign $unit name iterm kind members
  if {$kind ne "register_file"} {
    continue
  }
  set earliest 1e6
  set inputs {}
  foreach member $members {
    set earliest [expr {min($earliest, [get_property [get_pins $member/wclk] arrival_max_rise])}]
    lappend inputs {*}[get_pins -of_objects [get_cells $member] \
      -filter "direction == input && lib_pin_name != rclk && lib_pin_name != wclk"]
  }
  if {$earliest >= $guard_floor} {
    continue
  }
  set hold 1e6
  set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
  if {[llength $paths] > 0} {
    set hold [get_property [lindex $paths 0] slack]
  }
  if {$hold < 5.0} {
    puts [format "eco: %s clocked at %.1f ps, kept for %.1f ps of hold at its inputs" $name $earliest $hold]
    continue
  }
  set needed [expr {min(2, int(ceil(($guard_floor - $earliest) / 10.0)))}]
  set made {}
  set rvt {}
  foreach buffer [unit_buffers $iterm $members] {
    if {[llength $made] == $needed} {
      break
    }
    set master [[$buffer getMaster] getName]
    if {![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin] || [get_lib_cells -quiet */$twin] eq ""} {
      lappend rvt [$buffer getName]
      continue
    }
    replace_cell [get_cells [$buffer getName]] $twin
    lappend swap_list [list [$buffer getName] $twin]
    lappend made [$buffer getName]
  }
  if {$made eq {} && $rvt eq {}} {
    puts [format "eco: %s clocked at %.1f ps, kept since no buffer clocks it alone" $name $earliest]
    continue
  }
  if {$made eq {}} {
    puts [format "eco: %s clocked at %.1f ps, kept since its own clock buffers are RVT already (%s)" \
      $name $earliest [join $rvt {, }]]
    continue
  }
  puts [format "eco: %s clocked at %.1f ps with %.1f ps of hold, %s made RVT" \
    $name $earliest $hold [join $made {, }]]
  incr slowed
  incr guard_swaps [llength $made]
}
puts [format "eco: %d register file units clocked later by %d swaps, floor %.1f ps" \
  $slowed $guard_swaps $guard_floor]

# Extract again, since a swapped cell's wires lose their parasitics here
if {$sped > 0 || $slowed > 0} {
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}

# Slow the leaf buffers of the earliest registers at the slow corner
# In run 021 four leaves of the ungated tree clocked 54 registers at 443 to 447 ps, and the spread came out
# at 103.8 ps. The RVT twin of a BUFx24 leaf adds 8.5 ps at SS and 3.5 ps at FF and keeps every wire. A leaf
# is slowed only where its registers keep 5 ps of hold at FF and 20 ps of setup at SS on the paths that they
# launch. The register files were settled by clock net above.
set early_leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in {tvsr_tile fakeregfile_128x64} || [string match ICG* $master]} {
    continue
  }
  if {[get_property $pin arrival_max_rise] >= $guard_floor} {
    continue
  }
  set net [[[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]] getNet]
  set leaf [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    dict set early_leaves [$leaf getName] 1
  }
}
set leaves_slowed 0
foreach name [dict keys $early_leaves] {
  set leaf [$block findInst $name]
  set master [[$leaf getMaster] getName]
  if {![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin] || [get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  set registers {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [get_cells [[$iterm getInst] getName]]
    }
  }
  set hold 1e6
  set setup 1e6
  set hold_paths [find_timing_paths -path_delay min -to $registers -group_path_count 1]
  if {[llength $hold_paths] > 0} {
    set hold [get_property [lindex $hold_paths 0] slack]
  }
  set setup_paths [find_timing_paths -path_delay max -from $registers -group_path_count 1]
  if {[llength $setup_paths] > 0} {
    set setup [get_property [lindex $setup_paths 0] slack]
  }
  if {$hold < 5.0 || $setup < 20.0} {
    puts [format "eco: leaf %s kept for %.1f ps of hold and %.1f ps of setup" $name $hold $setup]
    continue
  }
  replace_cell [get_cells $name] $twin
  lappend swap_list [list $name $twin]
  puts [format "eco: leaf %s with %d registers made RVT (%.1f ps of hold, %.1f ps of setup)" \
    $name [llength $registers] $hold $setup]
  incr leaves_slowed
}
puts "eco: $leaves_slowed leaf buffers clocked later"

if {$leaves_slowed > 0} {
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}

# Trim the clock groups on the extracted wires
# The clock tree stage trims on placed wires, and the extracted wires moved the groups apart again (run 037:
# 73.1 ps of spread on placed wires, 99.7 ps extracted). Each unit of the tree is moved toward the median of all
# units by up to three swaps on the buffers that clock it alone, and each leaf of a register tree more than
# 12 ps off that median by one. A swap keeps every wire and moves a buffer one threshold step either way (SLVT,
# LVT, RVT), so a buffer that the clock tree stage or the guards above swapped can still move. The trim swaps no
# buffer twice. A register file unit is sped up only where its earliest pin lies more than 15 ps above the
# guard's floor, which covers one swap (up to 15.1 ps at SS in run 039), so the trim keeps what the guard set.
proc swap_clock_buffer {inst direction} {
  set master [[$inst getMaster] getName]
  set twin [threshold_twin $master $direction]
  if {$twin eq ""} {
    return [list "" "[$inst getName] is $master"]
  }
  set blocked [clock_move_blocked $inst $direction]
  if {$blocked ne ""} {
    return [list "" "[$inst getName] for $blocked"]
  }
  replace_cell [get_cells [$inst getName]] $twin
  lappend ::swap_list [list [$inst getName] $twin]
  dict set ::trim_swapped [$inst getName] 1
  return [list $twin ""]
}

set trim_swapped {}
set kept_units {}
set clock_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach unit $units {
    dict set arrivals [lindex $unit 0] [unit_arrival $unit]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "eco: clock trim round %d, units from %.1f to %.1f ps at SS, target %.1f ps" $round \
    [lindex $sorted 0] [lindex $sorted end] $target]
  set round_swaps 0
  foreach unit $units {
    lassign $unit name iterm kind members
    set error [expr {[dict get $arrivals $name] - $target}]
    if {![info exists unit_swaps($name)]} {
      set unit_swaps($name) 0
    }
    if {abs($error) <= 4.0 || $unit_swaps($name) >= 3} {
      continue
    }
    set direction [expr {$error > 0 ? "faster" : "slower"}]
    set reasons {}
    if {$kind eq "register_file" && $direction eq "faster"} {
      set earliest 1e6
      foreach member $members {
        set earliest [expr {min($earliest, [slow_arrival [get_pins $member/wclk]])}]
      }
      if {$earliest - 15.0 < $guard_floor} {
        lappend reasons [format "earliest pin at %.1f ps against the floor of %.1f ps" $earliest $guard_floor]
      }
    }
    set twin ""
    if {$reasons eq {}} {
      foreach inst [unit_buffers $iterm $members] {
        if {[dict exists $trim_swapped [$inst getName]]} {
          lappend reasons "[$inst getName] swapped already"
          continue
        }
        lassign [swap_clock_buffer $inst $direction] twin reason
        if {$twin ne ""} {
          puts [format "eco: clock trim %s at %+.1f ps, %s made %s" $name $error [$inst getName] $twin]
          incr unit_swaps($name)
          incr round_swaps
          break
        }
        lappend reasons $reason
      }
    }
    if {$twin eq "" && ![dict exists $kept_units $name]} {
      if {$reasons eq {}} {
        lappend reasons "no buffer clocks it alone"
      }
      puts [format "eco: clock trim %s at %+.1f ps kept, %s" $name $error [join $reasons {; }]]
      dict set kept_units $name 1
    }
  }
  incr clock_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}
set leaf_times {}
sta::worst_slack_cmd max
foreach unit $units {
  lassign $unit name iterm kind
  if {$kind ni {gated ungated}} {
    continue
  }
  foreach register [registers_behind $iterm] {
    set leaf [[[$register getNet] getFirstOutput] getInst]
    set pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
    dict lappend leaf_times [$leaf getName] [slow_arrival $pin]
  }
}
set leaf_swaps 0
set leaves_kept 0
dict for {name times} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaf [$block findInst $name]
  set direction [expr {$mean < $target - 12.0 ? "slower" : ($mean > $target + 12.0 ? "faster" : "")}]
  if {$direction eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [dict exists $trim_swapped $name]} {
    continue
  }
  lassign [swap_clock_buffer $leaf $direction] twin reason
  if {$twin eq ""} {
    incr leaves_kept
    continue
  }
  puts [format "eco: clock trim leaf %s at %+.1f ps, made %s" $name [expr {$mean - $target}] $twin]
  incr leaf_swaps
}
puts "eco: $clock_swaps unit swaps and $leaf_swaps leaf swaps in the clock trim, $leaves_kept leaves more than 12 ps off kept"
if {$leaf_swaps > 0} {
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}
report_clock_budget trimmed

# Slow down the data cells of each path short of the hold margin
# An RVT cell has the same layout as its LVT and SLVT twins, so a swap keeps every wire. A cell is swapped
# only where its worst setup slack leaves room for the slower twin.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_room $::env(ECO_SETUP_ROOM)
set swapped 0
set hold_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    break
  }

  # Collect each path's output pins first, since a timing query or a swap invalidates the paths found
  set path_outputs {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set launched 0
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set launched 1
      }
      if {$launched && [get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend path_outputs $outputs
  }

  # Swap one cell of each path, where its setup slack leaves room
  # A swapped cell's nets lose their parasitics until the next extraction, so the setup slack of the other
  # cells on its paths reads too high until then. Run 027 swapped several cells of one input path in a round,
  # and that path lost 65 ps of setup. A path that already holds a cell swapped in this round is left for the
  # next round.
  set swaps 0
  set round_cells {}
  foreach outputs $path_outputs {
    foreach name $outputs {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $round_cells $cell_name]} {
        break
      }
      set master [get_property $cell ref_name]
      if {[dict exists $faster $cell_name] || [string match ICG* $master]
          || ![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin]} {
        continue
      }
      if {[get_lib_cells -quiet */$twin] eq "" || [get_property $pin slack_max] < $setup_room} {
        continue
      }
      replace_cell $cell $twin
      lappend swap_list [list $cell_name $twin]
      dict set round_cells $cell_name 1
      dict set hold_swaps $cell_name $master
      incr swaps
      break
    }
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

# Undo the swaps on paths that they took below zero setup
# A cell's setup slack can be read through nets of cells swapped earlier in the same round, which have lost
# their parasitics, so it reads too much room. In run 028 an input stream path fell from +58.7 to -6.6 ps
# that way. Every swapped cell on a path below zero setup gets its master back, and the hold buffers below
# mend what that leaves.
report_worst_slack -max
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set undo {}
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell] || $cell eq ""} {
        continue
      }
      if {[dict exists $hold_swaps [get_full_name $cell]]} {
        dict set undo [get_full_name $cell] [dict get $hold_swaps [get_full_name $cell]]
      }
    }
  }
  if {[dict size $undo] == 0} {
    break
  }
  dict for {name master} $undo {
    replace_cell [get_cells $name] $master
    lappend swap_list [list $name $master]
    dict unset hold_swaps $name
  }
  puts "eco: round $round, [llength $paths] endpoints below zero setup, [dict size $undo] swaps undone"
  extract_corners $::env(RESULTS_DIR)/5_4_eco_swapped.spef
}
report_worst_slack -max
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

# Buffer what the swaps left short of the margin, and route again
# The router lays new wires over kept ones on this database (over 300,000 markers in its first pass), so
# the signal wires are all removed and routed again from the updated guides. The routed database is timed
# again, and a second pass follows where anything is left below the floor.
proc worst_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# Put a buffer on the pin of each endpoint below the floor
# After the first reroute, repair_timing read a path out of tile 3 at 5 ps though none of its buffers was on
# that path, and the rerouted database read +0.4 ps again (runs 026 to 029). A buffer on the endpoint's own
# pin adds its delay for certain (about 13 ps at FF).
proc insert_delay_buffers {floor setup_room} {
  set paths [find_timing_paths -path_delay min -slack_max $floor \
    -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints {}
  foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach {name slack} $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_room} {
      puts [format "eco: %s kept at %.2f ps of hold for its %.1f ps of setup" $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_delay_$index -net_name eco_delay_net_$index
    puts [format "eco: %s at %.2f ps of hold and %.1f ps of setup, buffer added" $name $slack $setup]
    incr index
  }
  puts "eco: $index delay buffers added"
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set worst [worst_hold]
  if {$worst >= ($pass == 1 ? $hold_margin : $::env(ECO_HOLD_FLOOR))} {
    break
  }
  puts "eco: pass $pass, hold slack [format %.2f $worst] ps, inserting buffers"
  remove_fillers
  global_route -start_incremental
  if {$pass == 1} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
      -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
  } else {
    insert_delay_buffers $::env(ECO_HOLD_FLOOR) $setup_room
  }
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
  puts "eco: pass $pass wrote $results/5_route.odb"
  extract_corners $::env(RESULTS_DIR)/5_4_eco_pass$pass.spef
  report_worst_slack -min
}

# Timing after the repair
extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -format end
