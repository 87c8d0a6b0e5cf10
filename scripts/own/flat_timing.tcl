# Worst slacks across the tile boundary

source [file join [file dirname [info script]] load_timing.tcl]

# Return the worst slack of the paths selected, or none, and name the worst path's ends
proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ends "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {$worst ne ""} {
    puts "timing: worst $delay path [format %.2f $worst] ps: $ends"
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# Split the tile pins by direction
# In the flat view these are hierarchical pins that paths run through. In the model view a path into
# the tile ends at its input pin, where the view's setup and hold checks stand.
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
}
puts "timing: [llength $inputs] tile input pins and [llength $outputs] output pins"
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "no tile pins found"
}

# Report the worst slacks
set into [expr {$view eq "flat" ? "-through" : "-to"}]
foreach {check delay} {setup max hold min} {
  puts "SLACK $view $corner $check all [worst_slack $delay]"
  puts "SLACK $view $corner $check into_tiles [worst_slack $delay $into $inputs]"
  puts "SLACK $view $corner $check out_of_tiles [worst_slack $delay -through $outputs]"
}

# Count slew and capacitance limits broken
# The views carry no limits on the tile's pins, so the top's nets into a tile are checked only here, against
# the limits of the cells inside it.
puts "DRV $view $corner slew [sta::max_slew_violation_count]"
puts "DRV $view $corner capacitance [sta::max_capacitance_violation_count]"
if {$view eq "flat"} {
  report_check_types -max_slew -max_capacitance -digits 1
}
