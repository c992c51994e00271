# =============================================================================
# eco.tcl : tracker partition repair on the routed database
# =============================================================================

# Repair with extracted parasitics on the routed partition, then detailed
# routing again. The stage reads 5_3_fillcell.odb and writes 5_4_eco.odb,
# which the finishing stages take as the routed result.
#
# Order of the round: extraction at each corner (as sign-off extracts),
# clock leaves whose sinks' slew is over the limit split, electrical repair
# (the SRAM input limits), setup with the scan controls held, hold with them
# free, legalisation of the new and resized cells only, global route of the
# changed nets, detailed route.
#
# Detailed routing in a new session does not keep the wires that it reads:
# on tracker-r12 it routed every net again on top of them (423,847
# violations in the first iteration). Every signal wire is therefore taken
# out and the router starts from the global-route guides, which are kept for
# the nets that did not change.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of the top's stage).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
load_design 5_3_fillcell.odb 5_4_eco_none.sdc
source $::env(PROJECT_ROOT)/flow/common/repair_modes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]

# Extraction at each corner as sign-off extracts, clock-pin slew, the
# drivers of nets over a limit, and the nets' pins: flow/common/eco_procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

# -----------------------------------------------------------------------------
# Before
# -----------------------------------------------------------------------------

extract_corners 5_4_eco_before
report_state "routed, before repair"
set clock_target $::env(ECO_CLOCK_SLEW_TARGET)
set over [report_clock_sinks "routed, before repair" typ $clock_target]

if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [net_pins $block]
set locations [cell_locations]

remove_fillers
source $::env(PROJECT_ROOT)/flow/mset_tracker/route.tcl
# The changed nets are routed through a design whose other nets already
# hold their tracks. With the first routing's reserve (Metal2 0.65, Metal3
# 0.50) the changed product nets of the fifth attempt took guides round the
# correlators' crowded gcells and detoured to 117 and 282 fF after detailed
# routing (-2.71 ns). The reserve is lowered here for the few changed nets.
foreach {layers adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set split [split_clock_leaves $over]
utl::info FLW 664 "$split clock leaf nets split"

strengthen_drivers [electrical_violators]
repair_electrical
repair_setup_held $::env(ECO_SETUP_MARGIN)
repair_hold_free $::env(ECO_HOLD_MARGIN)

legalise_changed $locations
check_placement -verbose
global_connect

set after [net_pins $block]
set changed 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  incr changed
}
utl::info FLW 665 "$changed nets changed"

# Every signal wire goes and the router starts from the guides, which stay
# as they were for the nets that did not change. A router started in a new
# session routes every net that has a guide on top of any wire it reads
# (tracker-r12: 423,847 violations); with the unchanged nets' guides
# cleared and their wires kept, it still began at 223,775 (sixth attempt).
destroy_signal_wires
global_route -end_incremental -allow_congestion

# Guides of the changed nets against their pins' half perimeter, for the log
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getViaLayer] ne "NULL"} continue
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}
set detours {}
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set hpwl [expr {[$box dx] + [$box dy]}]
  set length [guide_length $net]
  if {$length > 200 * $dbu && $length > 2 * $hpwl} {
    lappend detours [list $name [expr {$length / $dbu}] [expr {$hpwl / $dbu}]]
  }
}
utl::info FLW 668 "[llength $detours] changed nets with guides over twice their half perimeter and 200 um: [lrange [lsort -real -decreasing -index 1 $detours] 0 9]"

report_state "repaired, global-route guides"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/release_clock_branch.tcl
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# The diodes' global routes go through the port edge's few gcells over
# capacity, which the detailed router refuses (DRT-0352) unless antenna
# repair, like global routing, allows them.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# After
# -----------------------------------------------------------------------------

# The database is written before the extraction, which drops the router's
# patches: top-r12's first sign-off found 9,920 minimum-area markers on a
# database written after it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract_corners 5_4_eco_after
report_state "after routing"
report_clock_sinks "after routing" typ $clock_target

