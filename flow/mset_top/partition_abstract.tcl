# =============================================================================
# partition_abstract.tcl : take the routed top onto the partition's abstract
# =============================================================================

# The top's database holds the partition abstract that it was placed and
# routed with. When the partition is routed again, its abstract can differ
# in the obstructions along its sides and in one supply pin segment, and
# sign-off holds the layout to the abstract that it is given. The routed
# top is therefore written as DEF and read back with the abstract in
# TRACKER_VIEWS. Run with ABSTRACT_STEP=write, then ABSTRACT_STEP=read.
# partition_vias.tcl then takes out the grid vias that miss the new pins.

set def $::env(RESULTS_DIR)/5_route_abstract.def

if {$::env(ABSTRACT_STEP) eq "write"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_route.odb 5_route.sdc
  write_def $def
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def

  # DEF keeps the grid's wires but not the cells' supply connections, and
  # the global connection rules live in the database that was left behind
  source $::env(PROJECT_ROOT)/flow/mset_top/supplies.tcl

  set count 0
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mset_tracker"} {
      incr count
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    utl::error FLW 672 "$loose supply pins on no net after reading $def"
  }
  if {$count != 4} {
    utl::error FLW 670 "$count partitions read back from $def"
  }
  utl::info FLW 671 "routed top read back on [lindex $::env(ADDITIONAL_LEFS) end]"
  write_db $::env(RESULTS_DIR)/5_route.odb
}
