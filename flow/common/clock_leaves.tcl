# =============================================================================
# clock_leaves.tcl : a leaf buffer beside registers that the tree fed from afar
# =============================================================================

# tracker-r19b signed off with 8 register clock pins over the 150 ps clock
# slew limit at typical, up to 204.8 ps on u_bist_collar.macro_expect[2]. Its
# leaf net clknet_3_2_0_u_bist_collar.macro_clk ran from the tree's buffer at
# (1245.6, 680.4) um, in the loop band, to four registers in the middle band
# at x = 1026 to 1056 um, y = 934 to 945 um, across the near macro row: the
# routed wire went round the row, and the pins read 250 ps at the slow
# corner against 28 ps on the placement estimate behind the tree. A
# register leaf whose driver stands farther than CLOCK_LEAF_REACH from the
# registers' centre gets a buffer of the tree's cell at that centre, which
# then drives every register of the net (split_clock_leaves).
#
# Sourced by clock.tcl after the tree, ahead of repair.

source $::env(FLOW_COMMON)/eco_procs.tcl

proc far_clock_leaves {reach} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend by_net [$net getName] $iterm
  }
  set over {}
  set worst 0.0
  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set n [llength $iterms]
    set distance [expr {abs($sx / $n - $dx) + abs($sy / $n - $dy)}]
    if {$distance > $reach} {
      set worst [expr {max($worst, $distance)}]
      set first [lindex $iterms 0]
      lappend over [list "[[$first getInst] getName]/[[$first getMTerm] getName]" $distance]
    }
  }
  utl::info FLW 669 [format "%d register clock leaves driven from over %.0f um away (farthest %.0f um)" \
    [llength $over] $reach $worst]
  return $over
}
