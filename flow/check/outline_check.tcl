# =============================================================================
# outline_check.tcl : outline, utilization and channels of a final database
# =============================================================================

# Runs in openroad on the database in OUTLINE_ODB (outline_check.sh). The
# level follows from the block: mset_top gets its die and partition
# placement checked, mset_tracker its core and utilization.

read_db $::env(OUTLINE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Aspect ratios are held to within 2% of the target.
set aspect_tolerance 0.02
set passed 0
set failed 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_text {box} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc row {item figure limit result} {
  global passed failed
  puts [format "%-30s %-42s %-26s %s" $item $figure $limit $result]
  if {$result eq "PASS"} { incr passed }
  if {$result eq "FAIL"} { incr failed }
}

proc verdict {good} {
  return [expr {$good ? "PASS" : "FAIL"}]
}

proc aspect_row {item box target} {
  global aspect_tolerance
  set width  [um [$box dx]]
  set height [um [$box dy]]
  set aspect [expr {$width / $height}]
  set good   [expr {abs($aspect / $target - 1.0) <= $aspect_tolerance}]
  row $item [format "%.2f x %.2f um, %.3f:1" $width $height $aspect] \
    [format "%.2f:1 +- %.0f%%" $target [expr {100 * $aspect_tolerance}]] [verdict $good]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set level [$block getName]
if {$level ni {mset_top mset_tracker}} {
  puts "ERROR no outline targets for the block $level"
  puts FAIL
  exit 1
}
puts "Outline check of $level in $::env(OUTLINE_ODB)"
puts [format "%-30s %-42s %-26s %s" Item Figure Limit Result]

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

if {$level eq "mset_top"} {
  aspect_row "Die aspect" $die 1.4

  # Partitions by name, each inside the die
  set partitions {}
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_tracker$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mset_tracker"} {
      row u_tracker$index "missing" "mset_tracker instance" FAIL
      continue
    }
    lappend partitions $inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    row u_tracker$index [box_text $box] "inside the die" [verdict $inside]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mset_tracker"} { incr count }
  }
  row "Partition instances" $count 4 [verdict [expr {$count == 4}]]

  # Partitions against each other and against every other macro
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set overlaps {}
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach other $macros {
      if {$other eq $inst} continue
      if {$other in $partitions && [string compare [$other getName] [$inst getName]] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend overlaps "[$inst getName]/[$other getName]"
      }
    }
  }
  row "Overlaps" [expr {[llength $overlaps] ? [join $overlaps {, }] : "none"}] \
    "none among [llength $macros] macros" [verdict [expr {![llength $overlaps]}]]

  # Gaps between facing partitions. A gap that holds a macro or a fence is
  # the spine, and every other gap is a plain channel.
  set channel_limit 50.0
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [$region getName] $box }
  }
  set channels 0
  foreach inst $partitions {
    set a [$inst getBBox]
    foreach other $partitions {
      if {[string compare [$other getName] [$inst getName]] <= 0} continue
      set b [$other getBBox]
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$y0 < $y1 && $x0 >= $x1} {
        set direction west-east
        set gap [list $x1 $y0 $x0 $y1]
      } elseif {$x0 < $x1 && $y0 >= $y1} {
        set direction north-south
        set gap [list $x0 $y1 $x1 $y0]
      } else {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set width [um [expr {$direction eq "west-east" ? $gx1 - $gx0 : $gy1 - $gy0}]]
      set contents {}
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] < $gx1 && $gx0 < [$box xMax] && [$box yMin] < $gy1 && $gy0 < [$box yMax]} {
          lappend contents [$macro getName]
        }
      }
      foreach {name box} $fences {
        if {[$box xMin] < $gx1 && $gx0 < [$box xMax] && [$box yMin] < $gy1 && $gy0 < [$box yMax]} {
          lappend contents "fence $name"
        }
      }
      set pair "[$inst getName]/[$other getName]"
      set figure [format "%.2f um %s" $width $direction]
      if {[llength $contents]} {
        row "Spine $pair" $figure "spine, not a channel" info
        puts [format "%-30s %s" "" [join $contents {, }]]
      } else {
        incr channels
        row "Channel $pair" $figure [format "at most %.0f um" $channel_limit] \
          [verdict [expr {$width <= $channel_limit}]]
      }
    }
  }
  row "Plain channels" $channels "2, one in each row" [verdict [expr {$channels == 2}]]
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

if {$level eq "mset_tracker"} {
  aspect_row "Core aspect" $core 1.5
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  row "Die" [format "%.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $die_aspect] "" info

  # Utilization as in the plan: cells and macros over the core, with and
  # without the fillers (spacer cells, which include the decaps)
  set cell_area   0.0
  set filler_area 0.0
  set macro_area  0.0
  set fillers     0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $inst]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set filler_area [expr {$filler_area + [area $inst]}]
      incr fillers
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + [area $inst]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set with_fillers    [expr {100.0 * ($cell_area + $filler_area + $macro_area) / $core_area}]
  set without_fillers [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set plan    $::env(OUTLINE_UTILIZATION)
  set ceiling $::env(OUTLINE_UTILIZATION_MAX)

  row "Core area" [format "%.0f um2" $core_area] "" info
  row "Cells, macros, fillers" [format "%.0f, %.0f, %.0f um2" $cell_area $macro_area $filler_area] \
    "$fillers fillers" info
  row "Utilization with fillers" [format "%.1f%%" $with_fillers] "at most 100%" \
    [verdict [expr {$with_fillers <= 100.0 + 1e-6}]]

  # The plan's figure holds at the floorplan and only grows from there. The
  # settings' ceiling is a placement target, so it is shown but not held.
  row "Utilization without fillers" [format "%.1f%%" $without_fillers] \
    [format "at least %.0f%% (plan %s%%)" [expr {$plan - 1.0}] $plan] \
    [verdict [expr {$without_fillers >= $plan - 1.0}]]
  if {$without_fillers > $ceiling} {
    puts [format "%-30s above the placement ceiling of %s%%" "" $ceiling]
  }
}

puts "$passed passed, $failed failed"
if {$failed || !$passed} {
  puts FAIL
  exit 1
}
puts PASS
