# Tile clock gate feed

# Drive each clock gate straight from the clock port
# The tree builder takes a clock gate for a macro and buffers its clock on a tree of its own (about 60 ps at the
# slow corner), then delays the free branch to match. Both only add insertion delay. With the configuration
# gate beside the pipeline gate the feeds share their upper buffers, so each gate's clock pin joins the port's
# net, and the buffers left driving nothing are taken out.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set feed_buffers {}
foreach gate $gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $port_net
}

# Remove the buffers that now drive nothing
set removed_any 1
while {$removed_any} {
  set removed_any 0
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend feed_buffers [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed_any 1
    }
  }
}
puts "cts: [llength $gates] clock gates on the clock port, [llength $feed_buffers] feed buffers removed: $feed_buffers"
estimate_parasitics -placement

# Registers behind each gate and their mean late clock arrival, in ps
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
      } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay a smaller gate to the pipeline gate's registers
# The configuration gate's tree is a level shallower than the pipeline gate's, so its registers came about
# 57 ps earlier (run 044). A delay buffer ahead of its clock pin moves them by about one level.
set main [lindex [lsort -command {apply {{a b} {
  expr {[llength [gate_registers $b]] - [llength [gate_registers $a]]}
}}} $gates] 0]
set main_arrival [mean_arrival [gate_registers $main]]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach gate $gates {
  if {$gate eq $main} {
    continue
  }
  set pins [gate_registers $gate]
  for {set step 0} {$step < 4} {incr step} {
    set error [expr {[mean_arrival $pins] - $main_arrival}]
    if {$error > -10.0} {
      break
    }
    set pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $delay_master "gate_delaybuf_$count"]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "gate_delaynet_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    incr count
    estimate_parasitics -placement
    puts [format "cts: %s at %+.1f ps against %s, gate_delaybuf_%d put on" [$gate getName] $error [$main getName] [expr {$count - 1}]]
  }
  puts [format "cts: %s registers at %+.1f ps against %s" [$gate getName] [expr {[mean_arrival $pins] - $main_arrival}] [$main getName]]
}

# Take delay buffers off the free branch while its registers come late
# The builder delayed the free branch to match the gates' feeds, which are gone. Its buffers are taken off one
# at a time, from the port down, while the branch's registers stay more than 10 ps behind the pipeline gate's.
proc free_branch {port_net} {
  set pins {}
  set delay_buffers {}
  set nets [list $port_net]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[$load isOutputSignal] || [string match ICG* $master]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
      } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
        if {[string match delaybuf_* [$inst getName]]} {
          lappend delay_buffers $inst
        }
        lappend nets [$output getNet]
      }
    }
  }
  return [list $pins $delay_buffers]
}

set taken {}
while {1} {
  lassign [free_branch $port_net] pins delay_buffers
  set error [expr {[mean_arrival $pins] - $main_arrival}]
  if {$error <= 10.0 || $delay_buffers eq {}} {
    break
  }
  set inst [lindex $delay_buffers 0]
  lappend taken [$inst getName]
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
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers taken off the free branch (%s), its registers at %+.1f ps against %s" \
  [llength $taken] [join $taken " "] $error [$main getName]]

# Port budgets and repair
source $::env(FLOW_DIR)/scripts/post_cts.tcl
