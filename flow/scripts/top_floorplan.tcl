# Top floorplan

package require json
set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set block [ord::get_db_block]

# Tiles and register files at their planned places, each with a halo
set entries [concat [dict get $plan tiles] [dict get $plan macros]]
set halo [ord::microns_to_dbu [dict get $plan halo]]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set entry {}
  foreach candidate $entries {
    if {[regexp [dict get $candidate instance] $name]} {
      set entry $candidate
      break
    }
  }
  if {$entry eq {}} {
    error "floorplan: $name has no place in the plan"
  }
  place_macro -macro_name $name -location [dict get $entry origin] -orientation [dict get $entry orient]
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr placed
}
if {$placed != [llength $entries]} {
  error "floorplan: placed $placed blocks of [llength $entries] planned"
}
puts "floorplan: placed $placed tiles and register files"

# Ports in bit order over their stretch of the die edge
set die [$block getDieArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set pin_length 0.24
foreach group [dict get $plan pins] {
  set names {}
  foreach stem [dict get $group ports] {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${stem}(\\\[\\d+\\\])?\$" $name] || ([string match *_ $stem] && [string match ${stem}* $name])} {
        lappend matches $name
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  lassign [dict get $group range] low high
  set side [dict get $group side]
  set layer [dict get $group layer]
  set pitch [expr {($high - $low) / [llength $names]}]
  puts "pins: [dict get $group group], [llength $names] ports on the $side edge ($layer) from $low to $high um"

  # Snap each pin to a track of its layer
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set along [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $side {
      south { set location [list $along [expr {[lindex $die_box 1] + $pin_length / 2}]] }
      north { set location [list $along [expr {[lindex $die_box 3] - $pin_length / 2}]] }
      west { set location [list [expr {[lindex $die_box 0] + $pin_length / 2}] $along] }
      east { set location [list [expr {[lindex $die_box 2] - $pin_length / 2}] $along] }
    }
    if {$side in {south north}} {
      set size [list 0.024 $pin_length]
    } else {
      set size [list $pin_length 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}
