# =============================================================================
# global_place_post.tcl : after global placement (POST_GLOBAL_PLACE_TCL)
# =============================================================================

# The middle band's fence served global placement only. The operand
# registers then go to their multipliers and the product registers to the
# multipliers' outputs, and the scan chains are stitched in the placement
# order.
source $::env(PROJECT_ROOT)/flow/mset_tracker/bands.tcl
bands_release
foreach net $::operand_select_nets {
  $net setDoNotTouch 0
}
if {$::env(CORRELATOR_FENCE)} {
  correlator_pull_buffers
  correlator_release
}
place_at_loads {u_window_ctrl.w_op_post* u_window_ctrl.w_op_pre*}
place_at_drivers {g_cmac*.u_cmac.product_a[cd]* g_cmac*.u_cmac.product_b[cd]*}
source $::env(FLOW_COMMON)/scan_stitch.tcl
