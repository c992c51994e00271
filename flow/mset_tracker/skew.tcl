# =============================================================================
# skew.tcl : clock offsets at the correlators' clock gates
# =============================================================================

# tracker-r19b signed off at -1.116 ns on the paths from the operand
# registers through a 16 x 8 multiplier into the second correlator's product
# registers, 24 gates at 0.25 to 0.5 ns each at the slow corner. The stages
# on either side of that one have room: on tracker-r19b's routing and its
# slow-corner extraction the capture flops reach the operand registers with
# 2.7 ns to spare, the products reach the pair sums with 0.63 ns (second
# correlator) and 1.32 ns (first), and the pair sums reach the accumulators
# with 0.98 and 1.03 ns. Each of those register groups has a clock gate of
# its own, so the time moves to the multiplier by clocking the gates apart:
#
#   operand gate       earlier by SKEW_OPERAND_EARLY (a feed of its own from
#                      the first branching net of the tree)
#   product gates      later by SKEW_PRODUCT_LATE (delay cells ahead of the
#                      gate's clock pin)
#   pair-sum gates     later by SKEW_SUM_LATE
#
# Each offset is the change of the mean clock arrival at the registers behind
# the gate, at the slow corner, trimmed to within 0.04 ns where delay cells
# can reach it. The accumulators and everything after them keep the tree's
# arrival. Hold repair after the tree pays for the shorter paths into the
# product registers.
#
# Sourced by clock.tcl after the early SRAM branch, before repair.

if {[info procs add_clock_cell] eq ""} {
  source $::env(FLOW_COMMON)/early_clock.tcl
}

set ::skew_tolerance 0.04

# Registers behind a clock gate: the clock pins reached from its output
# through the tree's buffers.
proc skew_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 611 "no registers behind [$gate getName]"
  }
  return $sinks
}

# Mean clock arrival at the given pins, ns, slow corner
proc skew_mean {clock pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $pins {
    set vertex  [lindex [[sta::find_pin $name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A delay cell between the net that feeds a pin and the pin
proc skew_insert_delay {iterm master name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set source [$iterm getNet]
  set owner  [$iterm getInst]
  set loc    [$owner getLocation]
  set inst [add_clock_cell $master $name [expr {[lindex $loc 0] / double($dbu)}] \
    [expr {[lindex $loc 1] / double($dbu)}]]
  set out  [add_clock_net ${name}_out]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $out
  return $inst
}

# Takes the last delay cell ahead of a pin out again
proc skew_remove_delay {inst} {
  set source [[$inst findITerm A] getNet]
  set out    [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Delay cells ahead of the pin until the registers' mean arrival lies
# target ns after start (target > 0). A cell that overshoots is taken out and
# the next faster one tried; the table of cell delays learns from each
# measurement, as in early_clock.tcl.
proc skew_trim {clock iterm pins start target prefix} {
  set table $::trim_delay
  set cells {}
  set tries 0
  while {1} {
    set now   [skew_mean $clock $pins]
    set moved [expr {$now - $start}]
    set rest  [expr {$target - $moved}]
    if {abs($rest) <= $::skew_tolerance} break
    if {[incr tries] > 30} {
      utl::warn FLW 612 [format "%s: offset %.3f ns, %.3f ns wanted, left after 30 trims" $prefix $moved $target]
      break
    }
    if {$rest > 0} {
      set master [trim_cell_from $table $rest]
      if {$master eq ""} break
      set before $now
      set inst [skew_insert_delay $iterm $master ${prefix}_$tries]
      set iterm [$inst findITerm A]
      lappend cells [list $inst $master $before]
      detailed_placement
      global_connect
    } elseif {[llength $cells]} {
      # The last cell overshoots what was left: it comes out, and drops
      # out of the choice.
      lassign [lindex $cells end] inst master before
      set iterm ""
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set iterm $load
        }
      }
      skew_remove_delay $inst
      set cells [lrange $cells 0 end-1]
      dict unset table $master
      detailed_placement
      global_connect
      if {![dict size $table]} break
    } else {
      break
    }
  }
  return [expr {[skew_mean $clock $pins] - $start}]
}

# The slowest cell of the table within 0.04 ns of the excess, or none
proc trim_cell_from {table excess} {
  set choice ""
  set best 0
  dict for {master delay} $table {
    if {$delay <= $excess + $::skew_tolerance && $delay > $best} {
      set choice $master
      set best $delay
    }
  }
  return $choice
}

# The first net of the tree that branches: the root buffer's output, behind
# any single-fanout cells between it and the clock port. The early SRAM
# branch hangs on the port net too and is not followed.
proc skew_tree_root_net {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match u_sram_clock_* [[$iterm getInst] getName]]} continue
      lappend loads $iterm
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set out  [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} break
    set net [$out getNet]
  }
  return $net
}

# -----------------------------------------------------------------------------
# Offsets
# -----------------------------------------------------------------------------

proc build_correlator_skew {clock_port} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set early  $::env(SKEW_OPERAND_EARLY)
  set late   $::env(SKEW_PRODUCT_LATE)
  set sum    $::env(SKEW_SUM_LATE)

  # Operand registers: a buffer beside the gate, fed from the tree's first
  # branching net, then delay cells ahead of that buffer until the offset
  # is met.
  set gate [$block findInst u_window_ctrl.u_operand_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 613 "no operand clock gate"
  }
  set pins  [skew_sinks $gate]
  set start [skew_mean $clock_port $pins]
  set root  [skew_tree_root_net $clock_port]
  set loc   [$gate getLocation]
  set feed  [add_clock_cell sg13g2_buf_16 u_skew_operand_feed \
    [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu) + 4.0}]]
  set feed_net [add_clock_net skew_operand_clk]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed_net
  [$feed findITerm X] connect $feed_net
  [$feed findITerm A] connect $root
  detailed_placement
  global_connect
  set reached [expr {[skew_mean $clock_port $pins] - $start}]
  utl::info FLW 614 [format "operand registers: %d, mean arrival %.3f ns, %.3f ns with the feed from %s" \
    [llength $pins] $start [expr {$start + $reached}] [$root getName]]
  if {-$reached > $early + $::skew_tolerance} {
    set moved [skew_trim $clock_port [$feed findITerm A] $pins [expr {$start + $reached}] \
      [expr {-$reached - $early}] u_skew_operand_delay]
    set reached [expr {$reached + $moved}]
  }
  utl::info FLW 615 [format "operand registers %.3f ns earlier (%.3f wanted)" [expr {-$reached}] $early]

  # Product and pair-sum registers of each correlator
  foreach {pattern target} [list u_product_gate $late u_sum_gate $sum] {
    if {$target <= 0} continue
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "g_cmac*.u_cmac.$pattern.u_cell" $name]} continue
      set pins  [skew_sinks $inst]
      set start [skew_mean $clock_port $pins]
      set prefix u_skew_[string map {. _ [ _ ] _} [join [lrange [split $name .] 0 1] _]]_$pattern
      set moved [skew_trim $clock_port [$inst findITerm CLK] $pins $start $target $prefix]
      utl::info FLW 616 [format "%s: %d registers, mean arrival %.3f ns, %.3f ns later (%.3f wanted)" \
        $name [llength $pins] $start $moved $target]
    }
  }

  # The offsets stay as built: repair leaves these nets alone, and the
  # release before detailed routing frees them with the SRAM branch.
  foreach net [$block getNets] {
    if {[regexp {^(skew_|u_skew_)} [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
