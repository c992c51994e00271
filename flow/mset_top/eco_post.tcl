# =============================================================================
# eco_post.tcl : top level repair after detailed routing, in the router's
#                own session
# =============================================================================

# The top's counterpart of the partition's stage of the same name. The older
# stage (eco.tcl) repaired once on the extraction of the stock routing and
# routed every net again in a new session; its diodes went in on the loaded
# routes, and top-r12 came out with 26 nets over the antenna ratio and two
# SRAM outputs over their capacitance limit on the new routing. Here the
# loaded database is first routed from its guides, and each round repairs on
# the extraction of the routing as it stands, routes only the changed nets in
# this session, and repairs antennas on those detailed routes before it is
# extracted again.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of top-r12).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
set input [expr {[info exists ::env(ECO_POST_INPUT)] ? $::env(ECO_POST_INPUT) : "5_3_fillcell"}]
load_design $input.odb 5_4_eco_none.sdc
source $::env(FLOW_COMMON)/repair_modes.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
# Global routing capacity as in the top's routing (route.tcl, whose diodes
# at the partitions are already in the database)
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
set_routing_layers -signal Metal2-TopMetal1
destroy_signal_wires
source $::env(FLOW_COMMON)/release_clock_branch.tcl
set route_args [route_arguments 5_5_eco_post]
detailed_route {*}$route_args

extract_corners_apart 5_5_eco_post_before
report_state "routed again"
set clock_target $::env(ECO_CLOCK_SLEW_TARGET)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# -----------------------------------------------------------------------------
# Rounds: repair on the extraction, changed nets routed in this session
# -----------------------------------------------------------------------------

# Rounds stop when the top meets setup (functional and capture mode), hold,
# slew and capacitance on the extraction, with no antenna net left, or
# after ECO_ROUNDS.
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set before [net_pins $block]
  set locations [cell_locations]

  global_route -start_incremental
  set over [report_clock_sinks "round $round" typ $clock_target]
  utl::info FLW 664 "[split_clock_leaves $over] clock leaf nets split"
  # The kit's fanout limit is 8, on clock buffers too
  utl::info FLW 697 "[split_clock_fanout 8] clock buffers cloned over a fanout of 8"
  # Electrical repair goes by the extraction alone (strengthen_drivers).
  # repair_design here has no parasitics of its own for the changed nets and
  # falls back on wire-load models (EST-0027): in top-r13's first attempt it
  # found 25 capacitance and 4 fanout violations where the extraction found
  # one, put 6 buffers in, and the round after it read -1.126 ns of setup.
  strengthen_drivers [electrical_violators]
  repair_setup_held $::env(ECO_SETUP_MARGIN)
  repair_setup_test_mode $::env(ECO_SETUP_MARGIN)
  repair_hold_free $::env(ECO_HOLD_MARGIN)
  report_rebuffer_runs "round $round"

  legalise_changed $locations
  check_placement -verbose
  global_connect

  set after [net_pins $block]
  set changed 0
  dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 690 "round $round: $changed nets changed, routed again in this session"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    legal_antenna_round $route_args
    incr antenna_rounds
  }

  extract_corners_apart 5_5_eco_post_round$round
  report_state "after round $round"
  # The timer's slacks are in seconds
  scan_controls_held 1
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set_case_analysis 1 [get_ports test_mode]
  set capture [expr {1e9 * [sta::worst_slack_cmd max]}]
  scan_controls_held 0
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  utl::info FLW 695 [format "after round %d: capture-mode setup %.3f ns" $round $capture]
  # Hold must reach ECO_HOLD_STOP, as in the partition's stage: sign-off's
  # extraction read the partition's worst hold endpoint 15 ps below the
  # stage's own (tracker-r37).
  set hold_stop [expr {[info exists ::env(ECO_HOLD_STOP)] ? $::env(ECO_HOLD_STOP) : 0.02}]
  if {$setup >= 0 && $capture >= 0 && $hold >= $hold_stop && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0 && [check_antennas] == 0} {
    break
  }
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  legal_antenna_round $route_args
  incr rounds
}

# Gate pins still over after those rounds get a repeater beside them, as in
# the partition's stage. On top-r17 the BIST address net of the seed SRAM
# and the two west partitions stayed over at a slew repeater's input
# (Metal3 at 228.7 against 200) with 12 diodes on the net, every one joined
# above the long Metal3 run.
set report $::env(REPORTS_DIR)/5_5_eco_post_antennas_left.log
check_antennas -report_file $report
set left [antenna_violated_pins $report]
if {[llength $left] > 0} {
  set before [net_pins $block]
  set locations [cell_locations]
  global_route -start_incremental
  utl::info FLW 704 "[buffer_antenna_gates $left sg13g2_buf_8] repeaters at gate pins over the antenna ratio"
  legalise_changed $locations
  check_placement -verbose
  global_connect
  set after [net_pins $block]
  set changed 0
  dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 705 "antenna repeaters: $changed nets changed, routed again in this session"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    legal_antenna_round $route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_post_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patches: top-r12's first sign-off found 9,920 minimum-area markers on a
# database written after it.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_post.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_post.sdc
extract_corners 5_5_eco_post_after
report_state "after the repair in the router's session"
set over [report_clock_sinks "after the repair in the router's session" typ $clock_target]
