# =============================================================================
# global_place_pre.tcl : before global placement (PRE_GLOBAL_PLACE_TCL)
# =============================================================================

source $::env(PROJECT_ROOT)/flow/mset_tracker/bands.tcl
bands_create
if {$::env(CORRELATOR_FENCE)} {
  correlator_create
}

# The operand registers' select lines (pre half, post half, post inside)
# each drive one mux input of every bit of every operand copy, 64 to 96
# loads spread over the correlators' fence. Timing-driven global placement's
# virtual repair stopped on the first of them with RSZ-2008 ("wire step
# options empty", tracker-r21 and tracker-r24). With 2.7 ns to spare they
# need no timing-driven buffering; they stay out of that repair and
# placement repair buffers them after global placement
# (global_place_post.tcl releases them).
set ::operand_select_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![bands_match [$inst getName] {u_window_ctrl.operand_pre_high$* u_window_ctrl.operand_post_high$* u_window_ctrl.operand_post_inside$*}]} continue
  set net [[$inst findITerm Q] getNet]
  $net setDoNotTouch 1
  lappend ::operand_select_nets $net
}
if {[llength $::operand_select_nets] != 3} {
  utl::error FLW 540 "[llength $::operand_select_nets] operand select lines found, 3 expected"
}
