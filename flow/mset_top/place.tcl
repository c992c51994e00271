# =============================================================================
# place.tcl : top level global placement hooks
# =============================================================================

# The flow sources this file before and after global placement, in one
# session. The placer's fences count every placement blockage as full, even
# outside themselves, so the channels and margins are kept free another way:
# their rows are withheld while the placer runs, and restored for the
# repeaters and the legalizer.

set block [ord::get_db_block]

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
