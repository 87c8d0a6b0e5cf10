# Top clock tree settings

source $::env(FLOW_DIR)/scripts/pre_cts.tcl

# Give each tile a clock buffer beside its clock pin
# The tree's leaves reached the tiles' clock pins over up to 125 um of wire, with 150 to 190 ps of slew
# against the 60 ps that the tile is timed at (record 023). The buffers are placed before the tree is built,
# so the tree builder balances each tile through its buffer, by the insertion delay of the flow's copy of the
# tile's view.
set block [ord::get_db_block]
set tile_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set offset [ord::microns_to_dbu 4.0]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tvsr_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set buffer_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $offset - [$tile_buffer getWidth] : [$box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $tile_buffer "tile_clkbuf_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set tile_net [odb::dbNet_create $block "tile_clk_$index"]
  $tile_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $tile_net
  $pin connect $tile_net
  incr index
}
global_connect
puts "cts: $index tiles clocked through a buffer beside their clock pin"

# Give each tile scan output a buffer beside its pin
# A tile's scan output reaches the next chain's top flop over a long net, which the view's drive model and
# flat timing delayed 12.8 ps apart at FF (record 040). Beside the pin, the tile drives a few micrometres and
# the buffer drives the net on both sides alike.
set scan_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set scan_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tvsr_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match scan_out* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $offset - [$scan_buffer getWidth] : [$box xMax] + $offset}]
    set buffer [odb::dbInst_create $block $scan_buffer "tile_scan_buffer_$scan_index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "tile_scan_out_$scan_index"]
    $pin disconnect
    $pin connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    incr scan_index
  }
}
global_connect
puts "cts: $scan_index tile scan outputs buffered beside their pin"
