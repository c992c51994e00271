# =============================================================================
# eco_antenna.tcl : diodes at the gates of the antenna nets that the routed
#                   repair left, in the router's own session
# =============================================================================

# The routed repair (eco_post.tcl) ends with up to three rounds of
# repair_antennas. On tracker-r37 and tracker-r39 one net was left after
# them, the scan-enable net of seven clock gates (sign-off: Metal3 at
# u_quality.u_exponent_gate's SCE, ratio 273.5 against 200). This stage
# reads the repair's database, routes it again from its guides in its own
# session (a router started in a new session routes every net that has a
# guide), puts a diode beside every gate of each net that the antenna check
# still reports, and routes the changed nets in that session. It writes
# 5_6_eco_antenna.odb; with no antenna net left it changes nothing but the
# routing from the guides.

source $::env(SCRIPTS_DIR)/load.tcl
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
load_design 5_5_eco_post.odb 5_4_eco_none.sdc
source $::env(FLOW_COMMON)/repair_modes.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

set block [ord::get_db_block]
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_antenna_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_6_eco_antenna_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

set nets [antenna_nets $::env(REPORTS_DIR)/5_6_eco_antenna_before.log]
utl::info FLW 702 "[llength $nets] antenna nets after routing from the guides: $nets"
if {[llength $nets]} {
  diodes_at_net_inputs $nets $route_args
}
set left [antenna_nets $::env(REPORTS_DIR)/5_6_eco_antenna_antennas.log]
utl::info FLW 703 "[llength $left] antenna nets left: $left"
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before the extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_antenna.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_antenna.sdc
extract_corners 5_6_eco_antenna_after
report_state "after the diodes at the antenna nets' gates"
set over [report_clock_sinks "after the diodes at the antenna nets' gates" typ $::env(ECO_CLOCK_SLEW_TARGET)]
