# =============================================================================
# global_route.tcl : partition global routing with repair on its parasitics
# =============================================================================

# The nets between the middle band and the loop band go round the near
# macro row, which repair before routing estimates straight across it. On
# tracker-r11's guides the flow read -1.49 ns, and repair here took that to
# -0.22 ns in under a minute, where sign-off of the routed partition had
# read -2.23 ns with slew and capacitance misses on those nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PROJECT_ROOT)/flow/mset_tracker/route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold is repaired behind the tree only. On tracker-r18 the 260 hold
# buffers put in here, and the routes of their nets, took the estimate from
# -0.10 to -2.75 ns on the second correlator's products.
source $::env(FLOW_COMMON)/repair_modes.tcl
report_setup_held "global route"
if {$::env(TRACKER_GRT_REPAIR)} {
  repair_electrical
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_setup_held $::env(GRT_SETUP_MARGIN)
  report_rebuffer_runs "global route repair"
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion
}

# Antennas are left to the repair after detailed routing. On tracker-r16,
# antenna repair here (190 diodes) left the router without routes
# (EST-0005) and the design was routed again from scratch; sign-off then
# read -2.86 ns on the second correlator's products, which the flow had
# read at -0.17 ns behind the tree.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_setup_held "after global route repair"
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
