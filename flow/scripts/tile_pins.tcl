# Tile pins on the east edge

package require json
set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set block [ord::get_db_block]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set pin_length 0.24

# Spread each group in bit order over its stretch of the edge
foreach group [dict get $plan pins] {
  set names {}
  foreach stem [dict get $group ports] {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${stem}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  lassign [dict get $group range] low high
  set pitch [expr {($high - $low) / [llength $names]}]
  set layer [dict get $group layer]
  puts "pins: [dict get $group group], [llength $names] ports on $layer from $low to $high um"

  # Snap each pin to an M4 track
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_right - $pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024]
    incr index
  }
}
