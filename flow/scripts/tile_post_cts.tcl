# Tile clock gate feed

# Drive each clock gate straight from the clock port
# The tree builder takes the pipeline's clock gate for a macro and buffers its clock on a tree of its own
# (about 60 ps at the slow corner), then delays the free branch to match. Both only add insertion delay.
set block [ord::get_db_block]
set feed_buffers {}
set longest_feed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set feed 0
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![[$buffer getMaster] isCoreAutoPlaceable] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend feed_buffers [$buffer getName]
    incr feed
    set net [[$buffer findITerm A] getNet]
  }
  set longest_feed [expr {max($longest_feed, $feed)}]
}
puts "cts: [llength $feed_buffers] buffers feed the clock gates, at most $longest_feed a gate: $feed_buffers"

# Take as many delay buffers off the free branch as the longest feed held, so that the branches stay level
# The gates' feeds run in parallel, so the free branch lost only the longest one's delay. A delay buffer of a
# feed is not the free branch's.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [$inst getName] ni $feed_buffers} {
    lappend delay_buffers [$inst getName]
  }
}
set delay_buffers [lrange [lsort -dictionary $delay_buffers] 0 [expr {$longest_feed - 1}]]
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
