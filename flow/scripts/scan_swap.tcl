# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of its drive, keeping name and nets
# The chains are stitched after global placement, so SI stays open until then.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}

# Read the constraints again
# An exception loses every endpoint on a replaced flop, and one left with none covers all paths from its start.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -hold -from [all_clocks]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -hold -from [all_inputs]
read_sdc $::env(FLOW_SDC_FILE)
