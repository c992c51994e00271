# =============================================================================
# place_repair.tcl : setup repair of the placed top in functional mode
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The flow leaves scan_en and test_mode free for hold repair after the tree.
# Before the tree they would time the test-mode reset bypass and the shift
# enable at the functional period, and hold repair against the partitions'
# placement views runs out of buffers, so setup alone is repaired here, in
# functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
source $::env(FLOW_COMMON)/repair_modes.tcl
repair_setup_held $::env(SETUP_SLACK_MARGIN)
scan_controls_held 1
report_rebuffer_runs "placement repair"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
