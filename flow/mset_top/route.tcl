# =============================================================================
# route.tcl : top level global routing capacity
# =============================================================================

# The spine carries the partitions' ports, the through bus and the buffers'
# wiring east and west on Metal3 and Metal5 alone, about 800 tracks at the
# partition reserve of 0.65 and 0.50, and global routing overflowed there
# and detoured across the partitions. The top's cells are sparse, so it
# keeps only a token reserve, and the detailed router settles what global
# routing leaves over (GLOBAL_ROUTE_ARGS). These stand here rather than at the
# floorplan, where the placer would read them as congestion.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
set_routing_layers -signal Metal2-TopMetal1

# -----------------------------------------------------------------------------
# Antenna diodes at the partitions and SRAMs
# -----------------------------------------------------------------------------

# The partition's abstract gives each input pin the gate area behind it,
# but not the partition's own wire to those gates, and no drain behind its
# outputs. A diode stands beside each partition input pin and beside each
# top gate that a partition output drives.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc place_diode {block diode name net x y} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mset_tracker"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2 * $dbu : [$box yMin] - 6 * $dbu}]
      place_diode $block $diode "partition_diode_[incr count]" $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $partition} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $block $diode "partition_diode_[incr count]" $net $x $y
      }
    }
  }
}
utl::info FLW 640 "$count antenna diodes at the partitions"

# Each SRAM input gets a diode too, below the pin edge (the SRAMs stand R0).
# The macro's own wire behind the pin adds to the ratio in the GDS beyond
# what its abstract gives the router's check.
set height [$diode getHeight]
set count  0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    place_diode $block $diode "sram_diode_[incr count]" $net $x [expr {[$box yMin] - $height - 2 * $dbu}]
  }
}
utl::info FLW 641 "$count antenna diodes at the SRAM inputs"
detailed_placement
global_connect
