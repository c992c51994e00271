# =============================================================================
# route.tcl : tracker partition global routing capacity
# =============================================================================

# Crowded Metal2 slows detailed routing most, so it keeps the largest
# reserve. These stand here rather than at the floorplan, where the placer
# would read them as congestion.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Signal routing stays inside the core on the west, east and north sides. The
# top routes its channels along the partition's die edge, and the
# partition's abstract blocks the bounding box of all its shapes: tracker-r32e
# routed 12 nets down the west and east die margins (x = 3.3 to 7.2 um and
# 1858.6 um), its abstract grew 6.2 um to the west, and top-r12's routing read
# onto it gave 84 shorts and spacing violations along the partition edges.
# The south margin holds the pins and stays open. The obstructions reach the
# core's edges, where tracker-r19b's abstract ended (x = 9.455 and
# 1,858.08 um).
proc block_die_margins {} {
  set block [ord::get_db_block]
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set gap  0
  set boxes [list \
    [list [$die xMin] [$die yMin] [expr {[$core xMin] - $gap}] [$die yMax]] \
    [list [expr {[$core xMax] + $gap}] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [expr {[$core yMax] + $gap}] [$die xMax] [$die yMax]]]
  set tech [ord::get_db_tech]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set present 0
      foreach obstruction [$block getObstructions] {
        set b [$obstruction getBBox]
        if {[$b getTechLayer] eq $layer && [$b xMin] == $x1 && [$b yMin] == $y1
            && [$b xMax] == $x2 && [$b yMax] == $y2} {
          set present 1
        }
      }
      if {!$present} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      }
    }
  }
}
# The routed repair (eco_post.tcl) sources this file for the layer settings
# and keeps the obstructions that its database already has.
if {![info exists ::eco_session]} {
  block_die_margins
}
