# Port buffers beside their pins

# Move each port's buffer next to its pin before repair
# Global placement pulls a port buffer toward its loads, and the port's driver then sees the long wire.
# Beside the pin, the buffer drives that wire itself, and repair buffers it further where needed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set strengthened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved

  # Give an input's buffer the drive for the wire that it now starts
  # A BUFx2 beside the west edge drove 130 um of wire to two APB buffers, which saw 363 ps at SS after
  # routing against the 320 ps limit, where the placement estimate had kept it inside (run 027).
  set master [[$inst getMaster] getName]
  if {[$bterm getIoType] eq "INPUT" && [regsub {^BUFx2_} $master {BUFx4f_} stronger]} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr strengthened
  }
}
puts "ports: $moved port buffers moved beside their pins, $strengthened input buffers made BUFx4f"
