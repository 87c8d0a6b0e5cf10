# Tile views for one corner

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(WORK_HOME)/views
file mkdir $views

# Libraries of this corner alone
# With several corners loaded, a fast view would get the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed tile before the constraints, so that port budgets count from its real clock arrival
set routed [string match 6_* $stage]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Read the extracted wires back
  # The timer sees no extracted wire until a SPEF is read, and views written without one missed the tile's
  # clock latency by about 45 ps at the slow corner (run 015).
  write_spef $views/tvsr_tile_$corner.spef
  read_spef $views/tvsr_tile_$corner.spef
}

# Constraints without port drivers
# write_timing_model counts the clock port's driver into every arc, so the view is written without it.
set ::env(TIMING_MODEL_VIEW) 1
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)

# Leave the derates to the top, which applies them to the view's arcs
unset_timing_derate

# Estimate parasitics of an unrouted tile
if {!$routed} {
  estimate_parasitics -placement
}

# Timing model and abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tvsr_tile_$corner -cell_name tvsr_tile $views/tvsr_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tvsr_tile.lef
}
puts "views: wrote $views/tvsr_tile_$corner.lib from $stage"
