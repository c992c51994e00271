# =============================================================================
# global_place_post.tcl : after global placement (POST_GLOBAL_PLACE_TCL)
# =============================================================================

# The middle band's fence served global placement only. The operand
# registers then go to their multipliers, and the scan chains are stitched in
# the placement order.
source $::env(PROJECT_ROOT)/flow/mset_tracker/bands.tcl
bands_release
place_at_loads {u_window_ctrl.w_op_post* u_window_ctrl.w_op_pre*}
source $::env(FLOW_COMMON)/scan_stitch.tcl
