# =============================================================================
# place_repair_post.tcl : hold repair of the placement in every mode
# =============================================================================

# The stock repair before this ran in functional mode (place_repair_pre.tcl
# holds the scan controls), so hold is repaired once more with them free.
source $::env(FLOW_COMMON)/repair_modes.tcl
repair_hold_free
report_rebuffer_runs "placement repair"
detailed_placement
estimate_parasitics -placement
report_setup_held "placement repair"
