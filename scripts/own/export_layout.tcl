# Netlist and parasitics of a layout

set database $::env(OWN_DATABASE)
set folder $::env(OWN_EXPORT)
puts "export: reading $database"
read_db $database
set block [ord::get_db_block]

# Leave out cells with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
file mkdir $folder/layout $folder/parasitics
write_verilog -remove_cells $physical $folder/layout/final.v
puts "export: wrote $folder/layout/final.v"

# Count routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Extract with the kit's rules, or estimate from placement where asked
# Estimated parasitics give estimates only, so an unrouted layout is refused unless OWN_ESTIMATE is 1.
set spef $folder/parasitics/SS.spef
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  puts "export: wrote $spef, extracted from $routed routed nets"
} elseif {[info exists ::env(OWN_ESTIMATE)] && $::env(OWN_ESTIMATE) == 1} {
  foreach library $::env(OWN_LIBERTY) {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "export: wrote $spef, estimated from placement"
} else {
  puts "export: $database has no routed net; set OWN_ESTIMATE=1 for parasitics estimated from placement"
  exit 1
}

# Link the fast corner's file, under sign-off's names
# The kit has one set of extraction rules for every corner.
file delete -force $folder/parasitics/FF.spef
file link -symbolic $folder/parasitics/FF.spef SS.spef
