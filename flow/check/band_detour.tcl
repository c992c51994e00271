# =============================================================================
# band_detour.tcl : routed length of the nets across the near macro row
# =============================================================================

# Reads DETOUR_ODB, a routed partition, and writes DETOUR_OUT. A net crosses when it has pins above
# the near macro row (middle band and far row) and below it (loop band).
# Each crossing net's routed length is set against its half perimeter.

read_db $::env(DETOUR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Near row: the lower of the two macro rows
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
if {[llength $rows] != 4} {
  utl::error FLW 690 "[llength $rows] macros, 4 expected"
}
set rows [lsort -integer -index 0 $rows]
lassign [lindex $rows 0] near_bottom near_top

set count  0
set routed 0.0
set hpwl   0.0
set crossing {}
set hpwls {}
set unrouted 0
set worst  {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 32} continue
  set above 0
  set below 0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys $y
    if {$y >= $near_top} { set above 1 }
    if {$y <= $near_bottom} { set below 1 }
  }
  if {!($above && $below)} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  set box_hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend crossing [$net getName]
  lappend hpwls [expr {double($box_hpwl) / $dbu}]
}
if {$unrouted} {
  utl::error FLW 692 "$unrouted crossing nets have no routed wire"
}
if {![llength $crossing]} {
  utl::error FLW 691 "no routed net crosses the near macro row"
}

# Routed lengths from the router's own report, matched by name without
# escapes. A name that the report leaves out fails the check.
set table [file join [file dirname $::env(DETOUR_OUT)] band_detour_wires.csv]
report_wire_length -net [lmap name $crossing { string map {\\ {}} $name }] -detailed_route -file $table
set stream [open $table]
gets $stream
set lengths [dict create]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields] < 3} continue
  dict set lengths [string map {\\ {}} [lindex $fields 1]] [lindex $fields 2]
}
close $stream
foreach name $crossing box_hpwl $hpwls {
  set key [string map {\\ {}} $name]
  if {![dict exists $lengths $key]} {
    utl::error FLW 693 "no routed length reported for $name"
  }
  set length [dict get $lengths $key]
  incr count
  set routed [expr {$routed + $length}]
  set hpwl   [expr {$hpwl + $box_hpwl}]
  lappend worst [list [expr {$length - $box_hpwl}] $name $length $box_hpwl]
}

set summary [format "band_detour: %d nets cross the near row, routed %.1f mm, half perimeter %.1f mm, ratio %.2f" \
  $count [expr {$routed / 1000.0}] [expr {$hpwl / 1000.0}] [expr {$routed / $hpwl}]]
set stream [open $::env(DETOUR_OUT) w]
puts $stream $summary
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
  lassign $entry extra name length box_hpwl
  puts $stream [format "band_detour: %-48s routed %7.1f um, half perimeter %7.1f um" $name $length $box_hpwl]
}
close $stream
puts $summary
