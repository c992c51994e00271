# =============================================================================
# eco_post.tcl : repair after detailed routing, in the router's own session
# =============================================================================

# The routed repair stage (eco.tcl) routes every net again, and the router
# takes other paths in the correlators' crowded gcells than the first
# routing did: after it, the product path's xnor2_1 drove 105 fF and the
# partition read -1.648 ns. Repair therefore runs once more on the
# extraction of that routing. A router started in a new session routes every
# net with a guide again, so this stage first routes the loaded database
# from its guides (the same guides, placement and thread count give the
# same wires), then repairs, and routes only the changed nets in the same
# session, where the router keeps the other wires.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of the top's stage).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
# The routed database: eco.tcl's result by default, or the flow's routed
# database itself (ECO_POST_INPUT = 5_3_fillcell).
set input [expr {[info exists ::env(ECO_POST_INPUT)] ? $::env(ECO_POST_INPUT) : "5_4_eco"}]
load_design $input.odb 5_4_eco_none.sdc
source $::env(FLOW_COMMON)/repair_modes.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]

remove_fillers
set ::eco_session 1
source $::env(PROJECT_ROOT)/flow/mset_tracker/route.tcl
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(PROJECT_ROOT)/flow/common/release_clock_branch.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_post_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_5_eco_post_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

extract_corners_apart 5_5_eco_post_before
report_state "routed again"

# -----------------------------------------------------------------------------
# Repair on the extraction, changed nets routed in this session
# -----------------------------------------------------------------------------

# Each round repairs on the extraction of the routing as it stands, and
# routes the changed nets in this session; a net routed again can take
# another path than before, so the next round reads the new extraction.
# Rounds stop when the partition meets setup, hold, slew and capacitance on
# the extraction, or after ECO_ROUNDS. The antenna rounds after the loop then
# find nothing to do, or repair what the last round left.
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set before [net_pins $block]
  set locations [cell_locations]

  global_route -start_incremental
  set over [report_clock_sinks "round $round" typ $::env(ECO_CLOCK_SLEW_TARGET)]
  utl::info FLW 664 "[split_clock_leaves $over] clock leaf nets split"
  # The kit's fanout limit is 8, on clock buffers too
  utl::info FLW 697 "[split_clock_fanout 8] clock buffers cloned over a fanout of 8"
  strengthen_drivers [electrical_violators]
  repair_setup_held $::env(ECO_SETUP_MARGIN)
  repair_hold_free $::env(ECO_HOLD_MARGIN)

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

  # Diodes go in within the round, so that its extraction counts their
  # load: on tracker-r32e they went in after the last round, and sign-off
  # found 2 capacitance and 4 slew pins over that the rounds had cleared.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr antenna_rounds
  }

  extract_corners_apart 5_5_eco_post_round$round
  report_state "after round $round"
  # Hold counts too, with the scan controls free as hold repair reads it:
  # tracker-r37's first round ended at +0.232 ns of setup and -0.017 ns of
  # hold, and a loop that looked at setup alone stopped there. Hold must
  # reach ECO_HOLD_STOP: a round's hold repair cannot see the clock nets
  # that the same round split or cloned, and sign-off read tracker-r37's
  # worst hold endpoint 15 ps below this stage's extraction (-0.032 ns
  # against -0.017 ns); tracker-r38's first round ended at +0.003 ns.
  # (tracker-r39 compared the hold in seconds with this bound in ns and ran
  # all three rounds.)
  set hold_stop [expr {[info exists ::env(ECO_HOLD_STOP)] ? $::env(ECO_HOLD_STOP) : 0.02}]
  # The timer's slacks are in seconds
  scan_controls_held 1
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  scan_controls_held 0
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  if {$setup >= 0 && $hold >= $hold_stop && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    break
  }
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}

# Gate pins still over after those rounds get a repeater beside them
# (buffer_antenna_gates); the changed nets are routed in this session, and
# the antenna rounds run once more on the new routing.
set report $::env(REPORTS_DIR)/5_5_eco_post_antennas_left.log
check_antennas -report_file $report
set left [antenna_violated_pins $report]
if {[llength $left] > 0} {
  set before [net_pins $block]
  set locations [cell_locations]
  global_route -start_incremental
  set cell [expr {[info exists ::env(ECO_ANTENNA_BUFFER)] ? $::env(ECO_ANTENNA_BUFFER) : "sg13g2_buf_8"}]
  utl::info FLW 704 "[buffer_antenna_gates $left $cell] repeaters at gate pins over the antenna ratio"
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
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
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
report_clock_sinks "after the repair in the router's session" typ $::env(ECO_CLOCK_SLEW_TARGET)

