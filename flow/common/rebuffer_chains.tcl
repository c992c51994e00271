# =============================================================================
# rebuffer_chains.tcl : remove chained repair buffers and size again
# =============================================================================

# Setup repair can string a dozen or more rebuffer cells in a row on a side
# branch of a critical net and leave them there. On the partition's placement
# such a chain of 22 single-strength buffers held 2.0 ns of the worst path
# (w_op_post into the first correlator). Removing every rebuffer cell that
# drives or is driven by another, then sizing without new buffers, read
# -0.29 ns against -0.63 ns with the chains.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set pattern {(^|/)rebuffer[0-9]+$}
  set chained {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set linked [expr {$driver ne "NULL" && [regexp $pattern [[$driver getInst] getName]]}]
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [regexp $pattern [[$load getInst] getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  utl::info FLW 660 "[llength $chained] chained rebuffer cells removed"

  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

proc repair_without_chains {{parasitics -placement}} {
  remove_rebuffer_chains
  estimate_parasitics $parasitics
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $margin -repair_tns 100
}
