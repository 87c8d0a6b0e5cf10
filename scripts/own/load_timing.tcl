# Timing session on both levels

# Read the corner's cells
# OWN_VIEW flat reads the tile's netlist and parasitics under every instance, and model its Liberty view.
set corner $::env(OWN_CORNER)
set view $::env(OWN_VIEW)
puts "timing: $view view at the $corner corner"
foreach library $::env(OWN_LIBERTY) {
  read_liberty $library
}

# Read the netlists
if {$view eq "flat"} {
  read_verilog $::env(OWN_TILE_NETLIST)
} elseif {$view eq "model"} {
  read_liberty $::env(OWN_TILE_VIEW)
} else {
  error "OWN_VIEW is $view, not flat or model"
}
read_verilog $::env(OWN_TOP_NETLIST)
link_design tvsr_top
set tiles [get_cells -filter "ref_name == tvsr_tile"]
if {[llength $tiles] != 8} {
  error "the top holds [llength $tiles] tiles, not 8"
}

# Read the parasitics of each level
read_spef $::env(OWN_TOP_SPEF)
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(OWN_TILE_SPEF)
  }
}
puts "timing: parasitics read for the top[expr {$view eq "flat" ? " and 8 tiles" : ""}]"

# Stop at unannotated nets that have loads
# Unused macro outputs, spare inputs and the tree's dummy loads drive nothing and have no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
    if {$missing <= 5} {
      puts "timing: no parasitics on the net of $name"
    }
  }
}
if {$missing > 0} {
  error "$missing driven nets have no parasitics"
}

# Find the register clock pins of the tiles and register files
set block_clock_pins {}
set tile_prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set in_block [expr {[get_property [get_cells -of_objects $pin] ref_name] in {tvsr_tile fakeregfile_128x64}}]
  foreach prefix $tile_prefixes {
    if {[string first $prefix $name] == 0} {
      set in_block 1
    }
  }
  if {$in_block} {
    lappend block_clock_pins $pin
  }
}
puts "timing: [llength $block_clock_pins] register clock pins in the tiles and register files"

# Constrain the functional mode with the tree built
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival). Sign-off takes
# that mean over the top's own registers, because the tiles and register files are blocks in its layout.
# Hold their clock pins at 0 while the constraints are read, so that both views take the same reference
# register as sign-off. On flat timing the tiles' flops would otherwise join the mean and move it later.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set_case_analysis 0 $block_clock_pins
read_sdc $::env(OWN_SDC)
unset_case_analysis $block_clock_pins
set_propagated_clock [all_clocks]
