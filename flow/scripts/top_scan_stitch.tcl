# Top scan chain stitching

set block [ord::get_db_block]

# Chain heads: each tile's scan outputs, then the APB chain's own input
# Chains 0 to 15 run through a tile and on through the core registers of the top; chain 16 holds the
# APB registers alone.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsr_tile" && [regexp {gen_stage\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set heads {}
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [dict get $tiles [expr {$chain / 2}]]
  set pin [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "scan_chain_$chain"]
  }
  lappend heads [$pin getNet]
}

# Split the scan flops by clock
set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend apb_flops $inst
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $apb_flops $inst] < 0} {
    lappend core_flops $inst
  }
}

# Order flops along a serpentine of 5 um bands
proc serpentine {insts} {
  set band [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Link a chain from its head through the flops and a port buffer to its output port
# The last flop's output also feeds its own logic, and a port that switches needs a buffer of its own.
proc link_chain {block head flops output} {
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm $output]
  set tie_net [$port getNet]
  $port disconnect
  regsub -all {\W} $output _ stem
  set port_net [odb::dbNet_create $block "${stem}port"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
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
}

# Core chains in ring order of their tiles
set core_flops [serpentine $core_flops]
set length [expr {([llength $core_flops] + 15) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  link_chain $block [lindex $heads $chain] $members "scan_out\[$chain\]"
  puts "scan: chain $chain through tile [expr {$chain / 2}] and [llength $members] core flops"
}

# APB chain
set apb_flops [serpentine $apb_flops]
link_chain $block [[$block findBTerm "scan_in\[16\]"] getNet] $apb_flops "scan_out\[16\]"
puts "scan: chain 16 through [llength $apb_flops] APB flops"
