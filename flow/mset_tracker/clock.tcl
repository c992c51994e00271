# =============================================================================
# clock.tcl : tracker partition clock tree and early macro clock
# =============================================================================

# Every clock pin of the four macros (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK)
# must see its edge 0.9 ns (0.8 to 1.0) before the flops at the slow corner.
# Liberty windows at 0.11 ns clock slew and 0.06 ns data slew, relative to
# the macro's clock edge:
#
#   pin     slow setup  slow hold  fast setup  fast hold
#   ADDR    -0.635      0.892      -0.206      0.364
#   DIN     -0.840      1.019      -0.253      0.381
#   MEN      0.407      0.419       0.181      0.204
#
# A launching scan flop gives 0.37 ns (slow) and 0.16 ns (fast) of clock to
# output after the early derate, so hold needs an offset of 0.73 ns at the
# slow corner and 0.27 ns at the fast one. Buffer delay at the fast corner
# is about 0.47 of the slow one, so 0.9 ns slow gives 0.42 ns fast, 0.12 ns
# above need after 5% derates. The MEN inputs keep 6.3 ns of the period and
# the read path gains the offset.
#
# flow/common/early_clock.tcl builds that offset on a branch of its own.

# The flow sources this file before and after the tree, in one session.

source $::env(FLOW_COMMON)/early_clock.tcl

# -----------------------------------------------------------------------------
# Before the tree
# -----------------------------------------------------------------------------

if {![info exists ::parked_sram_clocks]} {
  park_sram_clocks clk {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
  return
}

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------

# The port budgets follow the tree, so the stock repair in the tree step is
# skipped and the SDC is read again here, as sign-off reads it.
# The SDC's ideal SRAM clock latency stays on the pins across read_sdc, and
# a latency set on a pin replaces the tree's arrival there. Left in place
# (up to tracker-r15 and top-r9) it timed every SRAM clock pin at -0.9 ns
# against the tree's 1.5 ns or so, from the tree to the final database.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
unset_clock_latency [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *CLK"]

set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]

build_sram_clock_branch clk

# Clock offsets at the correlators' gates (skew.tcl), with the SRAM branch
# in place, ahead of repair
if {$::env(CORRELATOR_SKEW)} {
  source $::env(PROJECT_ROOT)/flow/mset_tracker/skew.tcl
  build_correlator_skew clk
}

# Register clock leaves driven from afar get a buffer at their registers
# (clock_leaves.tcl)
if {$::env(CLOCK_LEAF_REACH) > 0} {
  source $::env(FLOW_COMMON)/clock_leaves.tcl
  set far [far_clock_leaves $::env(CLOCK_LEAF_REACH)]
  if {[llength $far]} {
    split_clock_leaves $far
    detailed_placement
    global_connect
  }
}

# Far-driven SRAM inputs get a buffer at the macro (sram_inputs.tcl)
if {$::env(SRAM_INPUT_DISTANCE) > 0} {
  source $::env(PROJECT_ROOT)/flow/mset_tracker/sram_inputs.tcl
  buffer_sram_inputs $::env(SRAM_INPUT_DISTANCE) sg13g2_buf_4
}

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

# Port budgets moved with the branch, so the SDC is read once more.
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The margin covers what placement parasitics still read short of the
# routed extraction.
source $::env(FLOW_COMMON)/repair_modes.tcl
report_setup_held "before repair"
repair_setup_held $::env(SETUP_SLACK_MARGIN)
repair_hold_free
report_rebuffer_runs "after repair"

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_setup_held "after repair"
