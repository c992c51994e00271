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
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The level above times its own drivers, so the ports are driven ideally.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
