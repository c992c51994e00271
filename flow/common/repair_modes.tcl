# =============================================================================
# repair_modes.tcl : timing repair in the modes that sign-off times
# =============================================================================

# The flow's SDC leaves scan_en and test_mode free (SCAN_CONTROLS_FREE).
# Setup is repaired with both held at 0, as in func and mbist: left free,
# every scan hop reads as a setup path at the functional period, although
# shift runs at 25 MHz, and repair buffers the hops' side loads. Hold is
# repaired with both free, which covers func, mbist and shift.

proc scan_controls_held {held} {
  foreach port {scan_en test_mode} {
    if {$held} {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

# Repair keeps any pass that betters the worst slack by however little, up to
# its pass limit on one endpoint. On an endpoint that it could not close
# (the strain buffer's arbiter, the partition's operand registers) each pass
# put one more rebuffer cell in front of the last, 41 buf_1 in a row after
# 1,325 passes. REPAIR_SETUP_ARGS bounds the passes.
proc repair_setup_held {margin} {
  scan_controls_held 1
  set barred [expr {[info exists ::env(REPAIR_SETUP_DONT_USE)] ? $::env(REPAIR_SETUP_DONT_USE) : {}}]
  if {[llength $barred]} {
    set_dont_use $barred
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$::env(REPAIR_SETUP_ARGS) -verbose
  if {[llength $barred]} {
    unset_dont_use $barred
  }
  scan_controls_held 0
}

# Setup with test_mode at 1 and scan_en at 0, as in the capture cycles of
# scan test: the reset synchronizers are bypassed, so the reset ports reach
# every register's reset pin within their bound. Left to the functional
# repair alone, top-r10 missed that bound by 1.50 ns in shift mode on the
# AHB reset's buffer tree.
proc repair_setup_test_mode {margin} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$::env(REPAIR_SETUP_ARGS) -verbose
  scan_controls_held 0
}

proc repair_hold_free {{margin ""}} {
  if {$margin eq ""} {
    set margin $::env(HOLD_MARGIN)
  }
  scan_controls_held 0
  repair_timing -hold -hold_margin $margin -verbose
}

# Electrical repair with the margins of the flow's settings and a bound on
# unbuffered wire length, since the estimate reads long detours short.
proc repair_electrical {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH) -verbose
}

# Setup figure in functional mode, for the log
proc report_setup_held {label} {
  scan_controls_held 1
  utl::info FLW 675 [format "%s: setup %.3f ns, TNS %.2f ns in functional mode" $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  scan_controls_held 0
  utl::info FLW 676 [format "%s: hold %.3f ns with the scan controls free" $label \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
}

# Longest run of rebuffer cells that drive one another, for the log
proc report_rebuffer_runs {label} {
  set block [ord::get_db_block]
  set pattern {(^|/)rebuffer[0-9]+$}
  set longest 0
  set chained 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp $pattern [[$driver getInst] getName]]} continue
    set run 1
    set current $inst
    while 1 {
      set next ""
      foreach load [[[$current findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && [regexp $pattern [[$load getInst] getName]]} {
          set next [$load getInst]
        }
      }
      if {$next eq ""} break
      incr run
      set current $next
    }
    if {$run > 1} {
      incr chained $run
    }
    set longest [expr {max($longest, $run)}]
  }
  utl::info FLW 677 "$label: $chained rebuffer cells in runs, longest run $longest"
}
