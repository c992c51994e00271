# =============================================================================
# release_clock_branch.tcl : let antenna repair reach the SRAM clock branch
# =============================================================================

# The early SRAM clock branch is dont_touch so that timing repair leaves it
# as built. Antenna repair must still be able to hang a diode on it
# (ODB-0373 otherwise), and no timing repair follows.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [regexp {^(sram_clock_|u_sram_clock_|u_tree_clock_delay_|skew_|u_skew_)} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
