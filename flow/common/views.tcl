# =============================================================================
# views.tcl : block abstract and timing view at one corner
# =============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Views are timed in functional mode, with the scan controls held. Once the
# tree is built the clocks are propagated, and a routed database is read
# with its extracted parasitics.
set routed [string match *6_final.odb $::env(VIEW_ODB)]
set ::clock_tree_built [expr {$routed || [string match *4_cts.odb $::env(VIEW_ODB)]}]
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef [file rootname $::env(VIEW_ODB)].spef
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model would count the port driver into every arc. The level
# above times its own drivers, so the ports are driven ideally here.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
