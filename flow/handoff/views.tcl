# =============================================================================
# views.tcl : timing view of the routed top at one corner
# =============================================================================

# One corner a session, as for the partition: with several loaded, every
# view would get the slow corner's clock to output.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# OpenSTA on the netlist rather than OpenROAD on the database: the top's
# net names hold '/', and OpenROAD finds about 2,000 of them nowhere in the
# extracted parasitics.
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Functional mode with the scan controls held, clocks propagated through
# the built tree
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
# The level above times its own drivers, so the ports are driven ideally.
# write_timing_model counts a port's driving cell into every arc, and
# set_drive 0 does not take one off, so the SDC's set_driving_cell is
# skipped in this session, as in the partition's views (flow/common/views.tcl).
rename set_driving_cell handoff_set_driving_cell
set ::handoff_driving_cells 0
proc set_driving_cell {args} {
  incr ::handoff_driving_cells
}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
if {$::handoff_driving_cells == 0} {
  error "$::env(HANDOFF_SDC) sets no driving cell; the view's port drive is not known"
}
puts "views: $::handoff_driving_cells set_driving_cell commands of the SDC skipped: ports driven ideally"
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
