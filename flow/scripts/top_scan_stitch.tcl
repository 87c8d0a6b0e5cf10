# Top scan chain stitching

set block [ord::get_db_block]

# Tiles of the core chains
# Chains 0 to 15 each run from their input port through core registers of the top, through one chain of
# a tile and back through core registers to their output port. Chain 16 holds the APB registers alone.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsr_tile" && [regexp {gen_stage\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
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

# Order flops along a serpentine of 5 um bands, from the south or from the north
proc serpentine {insts {from south}} {
  set band [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$from eq "north"} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split flops into strips of equal count from west to east
proc strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    lappend found [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
  return $found
}

# Thread flops from a net, returning the last output
proc thread {head flops} {
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Link a chain from its head through the flops and a port buffer to its output port
# The last flop's output also feeds its own logic, and a port that switches needs a buffer of its own.
proc link_chain {block head flops output} {
  set previous [thread $head $flops]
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

# Core chains in strips, west to east in ring order of their tiles
# Each strip's west half runs from the north edge, where the scan ports are, down to the tile, and its
# east half runs from the tile back up to the north edge. Every port and every tile pin then has a
# register near it or a whole cycle to reach it, in both modes.
set chain 0
foreach strip [strips $core_flops 16] {
  set tile [dict get $tiles [expr {$chain / 2}]]
  set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set tile_output [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  lassign [strips $strip 2] down up

  # Run down from the input port to the tile
  set port_net [$tile_input getNet]
  $tile_input disconnect
  $tile_input connect [thread $port_net [serpentine $down north]]

  # Run up from the tile to the output port
  if {[$tile_output getNet] eq "NULL"} {
    $tile_output connect [odb::dbNet_create $block "scan_chain_$chain"]
  }
  link_chain $block [$tile_output getNet] [serpentine $up south] "scan_out\[$chain\]"
  puts "scan: chain $chain through [llength $down] core flops, tile [expr {$chain / 2}] and [llength $up] core flops"
  incr chain
}

# APB chain
set apb_flops [serpentine $apb_flops]
link_chain $block [[$block findBTerm "scan_in\[16\]"] getNet] $apb_flops "scan_out\[16\]"
puts "scan: chain 16 through [llength $apb_flops] APB flops"
