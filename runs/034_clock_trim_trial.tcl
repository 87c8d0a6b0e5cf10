# Clock trim trial on a routed database
set eco_database $::env(TRIAL_DB)
source $::env(FLOW_DIR)/scripts/eco_common.tcl
extract_corners $::env(RESULTS_DIR)/trial_eco.spef
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/scripts/clock_budget.tcl
set f [open $::env(FLOW_DIR)/scripts/top_post_cts.tcl]; set text [read $f]; close $f
foreach p {slow_arrival tree_units registers_behind unit_arrival private_chain} {
  regexp "(proc $p \{.*?\n\})\n" $text -> body
  eval $body
}
set ::lead $::env(REGISTER_FILE_LEAD)
lassign [tile_tree slow] e l
set ::tile_middle [expr {1.05*($e+$l)/2}]
report_clock_budget routed
report_worst_slack -max
report_worst_slack -min
set units [tree_units]
set changes 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach unit $units { dict set arrivals [lindex $unit 0] [unit_arrival $unit] }
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "trial: round %d units %.1f to %.1f target %.1f" $round [lindex $sorted 0] [lindex $sorted end] $target]
  foreach unit $units {
    lassign $unit name iterm kind
    set error [expr {[dict get $arrivals $name] - $target}]
    if {abs($error) <= 4.0} continue
    if {![info exists sw($name)]} { set sw($name) 0 }
    if {$sw($name) >= 3} continue
    set flavor [expr {$error > 0 ? "SL" : "R"}]
    foreach inst [private_chain $iterm] {
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavor" twin] && [get_lib_cells -quiet */$twin] ne ""} {
        replace_cell [get_cells [$inst getName]] $twin
        puts [format "trial: %s at %+.1f, %s made %s" $name $error [$inst getName] $twin]
        incr sw($name); incr changes
        break
      }
    }
  }
  extract_corners $::env(RESULTS_DIR)/trial_eco.spef
}
# leaves of register trees
set leaf_times {}
sta::worst_slack_cmd max
foreach unit $units {
  lassign $unit name iterm kind
  if {$kind ni {gated ungated}} continue
  foreach register [registers_behind $iterm] {
    set leaf [[[$register getNet] getFirstOutput] getInst]
    set pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
    dict lappend leaf_times [$leaf getName] [slow_arrival $pin]
  }
}
set n 0
dict for {name times} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set flavor [expr {$mean < $target - 12.0 ? "R" : ($mean > $target + 12.0 ? "SL" : "")}]
  set leaf [$block findInst $name]
  if {$flavor eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![regsub {_ASAP7_75t_L$} [[$leaf getMaster] getName] "_ASAP7_75t_$flavor" twin]} continue
  replace_cell [get_cells $name] $twin
  incr n
}
puts "trial: $changes unit swaps, $n leaf swaps"
extract_corners $::env(RESULTS_DIR)/trial_eco.spef
report_clock_budget trimmed
report_worst_slack -max
report_worst_slack -min
