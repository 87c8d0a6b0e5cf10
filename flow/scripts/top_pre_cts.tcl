# Top clock tree settings

source $::env(FLOW_DIR)/scripts/pre_cts.tcl

# Take the register files off the clock net
# The tree builder puts register files and tiles on one macro tree, which clocks a register file well
# ahead of its registers. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::register_file_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend ::register_file_clocks [$inst getName] [list $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [dict size $::register_file_clocks] register files taken off the clock net"
