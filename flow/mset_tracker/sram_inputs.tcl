# =============================================================================
# sram_inputs.tcl : a buffer beside each SRAM's far-driven inputs
# =============================================================================

# tracker-r19b signed off with 151 SRAM input pins over the macros' slew
# limit of 0.595 ns at the slow corner, up to 1.271 ns on u_pre_lo's
# A_ADDR[2]. Those pins are the far row's write port and BIST inputs, whose
# drivers stand in the loop band or the middle band 340 to 370 um away
# (place18206, a buf_2, drove A_ADDR[2] from 360 um), with the near macro row
# between them. Placement repair met the limit on the estimate, and the
# routed wire round the row read twice the slew. A buffer beside the macro's
# pin edge drives only the pins of that macro on the net, so the macro sees
# the slew of a short wire, and the long wire ends at a standard-cell input,
# whose limit is 2.5 ns.
#
# Sourced by clock.tcl after the tree, ahead of repair, which then sizes the
# new buffers and their drivers with the rest.

# Input pins of one macro on one net, by net, with the pins' centre
proc sram_input_groups {inst} {
  set block  [ord::get_db_block]
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    dict lappend groups [$net getName] $iterm
  }
  return $groups
}

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_sram_inputs {distance master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  $::env(MACRO_HALO)
  set added 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict for {name iterms} [sram_input_groups $inst] {
      set net    [$block findNet $name]
      set driver [sram_driver $net]
      # Tied inputs and ports stay as they are
      if {$driver eq ""} continue
      if {[string match *tie* [[[$driver getInst] getMaster] getName]]} continue

      set xs {}
      set ys {}
      foreach iterm $iterms {
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      }
      set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set cell [[$driver getInst] getBBox]
      set drv_x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
      set drv_y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
      set reach [expr {abs($pin_x - $drv_x) + abs($pin_y - $drv_y)}]
      if {$reach <= $distance} continue
      set farthest [expr {max($farthest, $reach)}]

      # Outside the halo, on the side of the macro where its pins are
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top    [expr {[$box yMax] / double($dbu)}]
      set y [expr {$pin_y - $bottom < $top - $pin_y ? $bottom - $halo - 3.0 : $top + $halo + 3.0}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_sram_input_$added]
      $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block u_sram_input_${added}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      incr added
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 620 [format "%d SRAM input nets buffered at the macro (drivers over %.0f um away, farthest %.0f um)" \
    $added $distance $farthest]
}
