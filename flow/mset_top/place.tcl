# =============================================================================
# place.tcl : top level global placement hooks
# =============================================================================

# The flow sources this file before and after global placement, in one
# session. The placer's fences count every placement blockage as full, even
# outside themselves, so the channels and margins are kept free another way:
# their rows are withheld while the placer runs, and restored for the
# repeaters and the legalizer.

set block [ord::get_db_block]

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# After global placement
# -----------------------------------------------------------------------------

if {[info exists ::withheld_rows]} {
  foreach row $::withheld_rows {
    lassign $row name site x y orient direction sites spacing
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
  utl::info FLW 621 "[llength $::withheld_rows] rows restored outside the spine"
  unset ::withheld_rows

  # Input buffers at their pins. Global placement put them beside their
  # loads, up to 1.4 mm from the pin, and the pin's wire to the buffer's
  # gate broke the antenna ratio on 105 inputs of top-r7 (1,843 against 200
  # on haddr). From the pin, the long wire hangs on the buffer's output,
  # whose drain discharges it. The clocks are left to the tree.
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [pin_centre $bterm] x y
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![string match *_buf_* [[$inst getMaster] getName]]} continue
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      incr moved
    }
  }
  utl::info FLW 622 "$moved input buffers moved to their pins"

  source $::env(FLOW_COMMON)/scan_stitch.tcl
  return
}

# -----------------------------------------------------------------------------
# Before global placement
# -----------------------------------------------------------------------------

# The spine lies between the partition rows
set south_edges {}
set north_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mset_tracker"} {
    if {[$inst getOrient] eq "MX"} {
      lappend south_edges [[$inst getBBox] yMax]
    } else {
      lappend north_edges [[$inst getBBox] yMin]
    }
  }
}
set spine_bottom [tcl::mathfunc::max {*}$south_edges]
set spine_top    [tcl::mathfunc::min {*}$north_edges]

set ::withheld_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} {
    lappend ::withheld_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] \
      [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
utl::info FLW 620 "[llength $::withheld_rows] rows withheld outside the spine"
