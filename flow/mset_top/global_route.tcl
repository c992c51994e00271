# =============================================================================
# global_route.tcl : top level global routing that may leave overflow
# =============================================================================

# The stock step reroutes incrementally after its power recovery without
# -allow_congestion, and stops there on the overflow that the first pass
# was allowed to leave (GRT-0116). This stage is the stock one without that
# step and without its repairs, which the top skips anyway. Antennas are
# repaired after detailed routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PROJECT_ROOT)/flow/mset_top/route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
