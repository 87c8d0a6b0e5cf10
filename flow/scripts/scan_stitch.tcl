# Scan chain stitching

set block [ord::get_db_block]

# Chains, one for each scan input port
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}

# Order the scan flops along a serpentine of 5 um bands
set band [ord::microns_to_dbu 5.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
puts "scan: [llength $flops] flops in $chain_count chains of up to $length"

# Link each chain from its input port through the flops to its output port
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # Give the input port a buffer beside its pin
  # The flow buffers ports before the chains exist, so the scan input would otherwise drive the wire to its
  # first flop straight from the pin (run 025).
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$input getNet]
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm Y] connect $previous
  set pin [$input getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Replace the output's tie cell by a buffer after the last flop
  # The last flop's output also feeds its own logic, and a port that switches needs a buffer of its own.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $output connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members end 2] getLocation]
  $buffer setPlacementStatus PLACED
  if {[llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
}
