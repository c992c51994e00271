# =============================================================================
# route_fix.tcl : reroute the nets left in detailed-routing violations
# =============================================================================

# Runs in the top's flow settings (make run RUN_SCRIPT=...) on the detailed
# router's database, saved as 5_2_route_stopped.odb, and writes 5_2_route.odb
# for the finishing stages.
# Detailed routing of the top settles at a few shorts beside the spine SRAMs'
# pins after about 40 iterations, and its stubborn-tile iterations then take
# half an hour each without a change. Here the signal nets of the last
# violations lose their wires and are routed again alone, with the rest of
# the routing fixed around them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_stopped.odb 5_1_grt.sdc

# The layers and reserve of the top's global routing (route.tcl, which also
# places the partitions' diodes and is not sourced again here)
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
set_routing_layers -signal Metal2-TopMetal1

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# -----------------------------------------------------------------------------
# Nets in violations
# -----------------------------------------------------------------------------

if {![file exists $report]} {
  utl::error FLW 640 "no detailed-routing report $report"
}
set stream [open $report]
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
}
close $stream

# The report prints names without the escapes that flat names carry
# ('\/', '\[' and '\]'), so nets are looked up by their unescaped names.
array set unescaped {}
foreach net [$block getNets] {
  set unescaped([string map {\\ {}} [$net getName]]) $net
}
set nets {}
foreach name [lsort -unique $names] {
  if {![info exists unescaped($name)]} {
    utl::error FLW 641 "net $name of the violation report is not in the design"
  }
  set net $unescaped($name)
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
if {![llength $nets]} {
  utl::error FLW 642 "no signal net in $report"
}
utl::info FLW 643 "[llength $nets] nets to route again: [lmap net $nets {$net getName}]"

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------

global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt \
  -droute_end_iter $::env(ROUTE_FIX_ITERATIONS) -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
