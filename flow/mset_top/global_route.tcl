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

# Repair on global-route parasitics
#
# The spine's nets into the partitions and across the strain buffer detour
# round the SRAMs and the fences. On top-r6 the placement's estimate missed
# them, and sign-off read 1.2 pF on a queue register's output and 2.7 pF on
# the configuration words, unbuffered.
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

# Setup is repaired in functional mode. With scan_en free, 2,834 shift
# paths into the scan inputs read as setup misses at the functional period
# and took the repair's time; shift runs at 25 MHz. Hold is repaired with
# the scan controls free, so that shift paths are covered.
estimate_parasitics -global_routing
repair_setup_held $::env(GRT_SETUP_MARGIN)
repair_setup_test_mode $::env(GRT_SETUP_MARGIN)
report_rebuffer_runs "global route repair"

# Hold buffers are placed on the placement's parasitics and routed at the
# end of the window. On global-route parasitics each one rerouted the dirty
# nets through the spine's overflow, and repair had not finished its first
# endpoint after five minutes.
global_route -start_incremental
estimate_parasitics -placement
repair_hold_free $::env(GRT_HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -allow_congestion

# Antennas. On top-r7, antenna repair here rerouted 203 nets through the
# spine's overflow for over 30 minutes. The input buffers now stand at their
# pins (place.tcl), which leaves the spine's own long nets to the diodes.
source $::env(FLOW_COMMON)/release_clock_branch.tcl
repair_antennas -iterations 3

# Two of top-r9's diodes stood on sites whose layers are blocked
# (DPL-0010), so the diodes are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_setup_held "after global route repair"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
