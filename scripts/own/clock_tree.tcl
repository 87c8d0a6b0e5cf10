# Clock insertion delay and spread on flat timing

source [file join [file dirname [info script]] load_timing.tcl]
set insertion_limit 600.0
set spread_limit 100.0

# Collect the sinks of clk: flop clock pins and register file clock pins
# Clock gates are part of the tree, not sinks. Every register that pclk alone reaches belongs to the APB
# domain, and every other one is a sink of clk, so a register that no clock reaches counts as unclocked.
# Arrivals are late (max) arrivals of the rising edge from the clk port, with the constraints' 5% derate, so
# the spread is that of one analysis.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"pclk" in $clocks && "clk" ni $clocks} {
    continue
  }
  lappend sinks $pin
}
set flop_count [llength $sinks]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach name {rclk wclk} {
    lappend sinks [get_pins [get_full_name $macro]/$name]
  }
}
set macro_pins [expr {[llength $sinks] - $flop_count}]
puts "clock: $flop_count flop clock pins and $macro_pins register file clock pins on clk"
if {$flop_count == 0 || $macro_pins != 36} {
  error "expected flops and 36 register file clock pins on clk"
}

# Measure every sink
set unclocked 0
set latest 0.0
set earliest 1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock: [get_full_name $pin] is not reached by clk"
    }
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
puts "FIGURE clock_unclocked_sinks_$corner $unclocked"
if {$unclocked == [llength $sinks]} {
  error "no sink has a clock arrival"
}
set spread [expr {$latest - $earliest}]
puts "clock: latest $latest_pin at [format %.1f $latest] ps"
puts "clock: earliest $earliest_pin at [format %.1f $earliest] ps"
puts "FIGURE clock_insertion_${corner}_ps [format %.1f $latest]"
puts "FIGURE clock_earliest_${corner}_ps [format %.1f $earliest]"
puts "FIGURE clock_spread_${corner}_ps [format %.1f $spread]"

# Clock-tree slew, where the constraints limit it
# The constraints set no set_max_transition -clock_path, which this check confirms from the file.
set channel [open $::env(OWN_SDC)]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $constraints]} {
  puts "clock: the constraints limit clock-path slew, which this script does not measure yet"
  puts "FAIL clock tree at $corner"
  exit 1
}
puts "clock: the constraints set no clock-path slew limit"

# Verdict
if {$unclocked > 0 || $latest > $insertion_limit || $spread > $spread_limit} {
  puts "clock: limits are $insertion_limit ps of insertion delay and $spread_limit ps of spread, and every sink clocked"
  puts "FAIL clock tree at $corner"
  exit 1
}
puts "PASS clock tree at $corner"
