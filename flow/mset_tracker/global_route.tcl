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

source $::env(FLOW_COMMON)/repair_modes.tcl
report_setup_held "global route"
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_held $::env(GRT_SETUP_MARGIN)
repair_hold_free
report_rebuffer_runs "global route repair"
detailed_placement
global_connect
global_route -end_incremental -allow_congestion

# Antennas, as in the stock step
source $::env(FLOW_COMMON)/release_clock_branch.tcl
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# On tracker-r16 the router held no routes after antenna repair (EST-0005
# at the next estimate), so the design is routed again from the final
# placement before the guides are written.
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 680 "no global routes after antenna repair ($message): routing again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
report_setup_held "after global route repair"
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
