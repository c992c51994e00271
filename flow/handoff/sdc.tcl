# =============================================================================
# sdc.tcl : constraints of one mode, as timed on the routed layout
# =============================================================================

# The project's SDC files are Tcl: they source each other and measure the
# port budgets against the layout's clock arrival. write_sdc leaves plain
# commands with those figures in place.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
