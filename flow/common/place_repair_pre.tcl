# =============================================================================
# place_repair_pre.tcl : placement repair in functional mode
# =============================================================================

source $::env(FLOW_COMMON)/repair_modes.tcl
scan_controls_held 1
