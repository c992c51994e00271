# =============================================================================
# global_route.tcl : top level global routing that may leave overflow
# =============================================================================

# The stock step reroutes incrementally after its power recovery without
# -allow_congestion, and stops there on the overflow that the first pass
# was allowed to leave (GRT-0116). This stage is the stock one without that
# step and without its timing repairs, which the top skips anyway.
#
# Antennas are repaired here as well as after detailed routing. Left to the
# routed top, 257 diodes went in after 41 iterations and the detailed router
# started again from 14,250 violations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PROJECT_ROOT)/flow/mset_top/route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

repair_antennas -iterations 5

# The repair legalizes its diodes against the rows only, and two of them
# stood under the spine's Metal2 straps (DPL-0010, blocked layers). The
# detailed placer moves what is illegal and leaves the rest in place, and
# the moved cells' nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
