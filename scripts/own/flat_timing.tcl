# Slacks across the tile boundary

source [file join [file dirname [info script]] load_timing.tcl]

# Print the worst slack of the design and the ends of its path
proc worst_slack {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return none
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts "timing: worst $delay path [format %.2f $slack] ps: $start -> $end"
  return [format %.2f $slack]
}

# Return the worst slack of a set of pins, or none where no path is timed
proc pins_slack {pins delay} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# Return what an iterator holds
proc iterated {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Print the reference register of each clock's port budgets
# at_mean_arrival keeps its choice in ::clock_arrival::chosen. Both views must count the port delays from the
# same register, or no port path compares.
if {[array size ::clock_arrival::chosen] == 0} {
  error "the constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  set pin [get_pins $name]
  puts "REFERENCE $view $corner $clock $name [format %.2f [get_property $pin arrival_max_rise]]"
}

# Report the worst slacks
foreach {check delay} {setup max hold min} {
  puts "SLACK $view $corner $check all [worst_slack $delay]"
}

# Collect the tile pins that carry data
# In the model view a tile pin is a pin of the view, where paths into the tile end at its checks and paths out
# start at its clock-to-output arcs. In the flat view it is a hierarchical pin with no timing node, so the paths
# through it are those through the loads on its side of the boundary: the tile's own loads of an input, and
# the loads outside the tile of an output.
set boundary {}
foreach tile $tiles {
  set prefix [get_full_name $tile]/
  foreach pin [get_pins -of_objects $tile] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in {clk VDD VSS} || $direction ni {input output}} {
      continue
    }
    if {$view eq "model"} {
      dict set boundary [get_full_name $pin] [list $direction $pin]
      continue
    }
    set loads {}
    if {$direction eq "input"} {
      foreach load [iterated [[[$pin term] net] pin_iterator]] {
        if {[$load is_load]} {
          lappend loads $load
        }
      }
    } else {
      foreach load [iterated [$pin connected_pin_iterator]] {
        if {[$load is_load] && ![$load is_hierarchical] && [string first $prefix [get_full_name $load]] != 0} {
          lappend loads $load
        }
      }
    }
    dict set boundary [get_full_name $pin] [list $direction {*}$loads]
  }
}
set inputs [llength [dict filter $boundary script {name pins} {expr {[lindex $pins 0] eq "input"}}]]
puts "timing: $inputs tile input pins and [expr {[dict size $boundary] - $inputs}] output pins"
if {$inputs == 0 || $inputs == [dict size $boundary]} {
  error "no tile pins found"
}

# Print the worst slack through each tile pin and each data port
# OpenSTA's pin slack applies the clock reconvergence credit of one path to every path through the pin, and read
# 55.6 ps high on a hold path of run 037's layouts. Turn the credit off, so that a pin slack is that of its worst
# path. Both views leave it out alike.
set ::sta_crpr_enabled 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach {check delay} {setup max hold min} {
  dict for {name pins} $boundary {
    puts "PIN $view $corner $check boundary $name [pins_slack [lrange $pins 1 end] $delay]"
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni $clock_ports} {
      puts "PIN $view $corner $check port [get_full_name $port] [pins_slack [list $port] $delay]"
    }
  }
}

# Count slew and capacitance limits broken
# The views carry no limits on the tile's pins, so the top's nets into a tile are checked only here, against
# the limits of the cells inside it.
puts "DRV $view $corner slew [sta::max_slew_violation_count]"
puts "DRV $view $corner capacitance [sta::max_capacitance_violation_count]"
if {$view eq "flat"} {
  report_check_types -max_slew -max_capacitance -digits 1
}
puts "END $view $corner"
