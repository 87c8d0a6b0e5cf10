# Tile clock gate feed

# Drive each clock gate straight from the clock port
# The tree builder takes the pipeline's clock gate for a macro and buffers its clock on a tree of its own
# (about 60 ps at the slow corner), then delays the free branch to match. Both only add insertion delay.
set block [ord::get_db_block]
set feed_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![[$buffer getMaster] isCoreAutoPlaceable] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend feed_buffers [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
}
puts "cts: [llength $feed_buffers] buffers feed the clock gates: $feed_buffers"

# Take as many delay buffers off the free branch, so that both branches stay level
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
set delay_buffers [lrange [lsort -dictionary $delay_buffers] 0 [expr {[llength $feed_buffers] - 1}]]
puts "cts: [llength $delay_buffers] delay buffers removed: $delay_buffers"

# Remove both sets
# remove_buffers with no argument strips every buffer, the clock tree too, so it runs only on a list.
set removed [concat $feed_buffers $delay_buffers]
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
estimate_parasitics -placement

# Port budgets and repair
source $::env(FLOW_DIR)/scripts/post_cts.tcl
