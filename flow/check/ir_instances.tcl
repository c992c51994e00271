# =============================================================================
# ir_instances.tcl : static IR drop of each partition instance
# =============================================================================

# ir_instances.sh runs one stage (IR_STAGE) a session.

set stage   $::env(IR_STAGE)
set out_dir $::env(IR_OUT)
set supply  $::env(IR_SUPPLY)
set rails   {VDD VSS}

# -----------------------------------------------------------------------------
# Shared procedures
# -----------------------------------------------------------------------------

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  if {[llength $lines]} {
    puts $channel ""
  }
  close $channel
}

proc read_records {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set records {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend records $line
    }
  }
  close $channel
  return $records
}

# One database with its typical Liberty, func constraints and parasitics
proc load_level {odb spef sdc} {
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  } else {
    # Wire RC from the platform, but no layer RC: psm would take layer RC in
    # place of the technology LEF's resistances.
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $channel] \n] {
      if {[string match "set_wire_rc *" $line]} {
        eval $line
      }
    }
    close $channel
    estimate_parasitics -placement
    puts "IR NOTE: no SPEF, wire parasitics estimated from placement"
  }
}

# Activity of one scope of the virus run, and a bar on its coverage
proc read_activity {scope} {
  sta::redirect_string_begin
  read_saif -scope $scope $::env(IR_SAIF)
  set text [sta::redirect_string_end]
  if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
    fail "read_saif on $scope printed no annotation count"
  }
  set pins 0
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "internal"} {
        incr pins
      }
    }
  }
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "IR NOTE: %s annotates %d of %d pins (%.1f%%)" $scope $annotated $pins $share]
  if {$share < 95.0} {
    fail "$scope annotates only [format %.1f $share]% of the pins"
  }
}

# Power of every leaf instance as {db_inst watts}
proc instance_powers {} {
  set scene [sta::cmd_scene]
  set powers {}
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    lappend powers $db_inst [lindex [sta::instance_power $inst $scene] 3]
  }
  return $powers
}

# The SAIF reader takes no '/' in a name, so the activity file spells the
# top's hierarchical names with '.' and the instances are renamed to match.
proc rename_hierarchical {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] >= 0} {
      set renamed [string map {/ .} $name]
      if {[$block findInst $renamed] ne "NULL"} {
        fail "renaming $name collides with $renamed"
      }
      $inst rename $renamed
    }
  }
}

# Partition coordinates from top coordinates and back, in dbu; the
# partition's outline starts at its origin
proc orientation_signs {inst} {
  switch [$inst getOrient] {
    R0      { return {1 1} }
    MX      { return {1 -1} }
    MY      { return {-1 1} }
    R180    { return {-1 -1} }
    default { fail "[$inst getName] is placed [$inst getOrient], which this check does not map" }
  }
}

proc to_partition {inst x y} {
  set box [$inst getBBox]
  lassign [orientation_signs $inst] sign_x sign_y
  set local_x [expr {$sign_x > 0 ? $x - [$box xMin] : [$box xMax] - $x}]
  set local_y [expr {$sign_y > 0 ? $y - [$box yMin] : [$box yMax] - $y}]
  return [list $local_x $local_y]
}

proc to_top {inst x y} {
  set box [$inst getBBox]
  lassign [orientation_signs $inst] sign_x sign_y
  set top_x [expr {$sign_x > 0 ? [$box xMin] + $x : [$box xMax] - $x}]
  set top_y [expr {$sign_y > 0 ? [$box yMin] + $y : [$box yMax] - $y}]
  return [list $top_x $top_y]
}

proc macro_names {} {
  return {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
}

# Full duty less the lowest virus power of any instance of the macro
proc macro_adders {} {
  set lowest {}
  foreach file [glob -nocomplain $::env(IR_OUT)/power/*.macros] {
    foreach record [read_records $file] {
      lassign $record master inst watts
      if {![dict exists $lowest $master] || $watts < [dict get $lowest $master]} {
        dict set lowest $master $watts
      }
    }
  }
  set adders {}
  foreach {master full_mw} $::env(IR_MACRO_FULL_MW) {
    if {![dict exists $lowest $master]} {
      fail "no virus power recorded for $master"
    }
    set adder [expr {$full_mw * 1e-3 - [dict get $lowest $master]}]
    if {$adder < 0} {
      fail "$master runs above its full-duty power in the virus"
    }
    dict set adders $master $adder
  }
  return $adders
}

proc set_macro_adders {adders} {
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $adders $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $adders $master]
      set added [expr {$added + [dict get $adders $master]}]
    }
  }
  return $added
}

# Terminal voltages from psm as {x y volts} of the cells on one rail
proc terminal_voltages {file} {
  set voltages {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lappend voltages [lrange $fields end-3 end]
  }
  close $channel
  if {![llength $voltages]} {
    fail "$file lists no terminal"
  }
  return $voltages
}

proc drop {rail volts} {
  if {$rail eq "VSS"} {
    return $volts
  }
  return [expr {$::supply - $volts}]
}

# -----------------------------------------------------------------------------
# Maps
# -----------------------------------------------------------------------------

# Drop in volts to a colour from blue through green and yellow to red at the
# limit; magenta above it
proc colour {value limit} {
  if {$value > $limit} {
    return [binary format ccc -1 0 -1]
  }
  set t [expr {max(0.0, $value / $limit) * 4.0}]
  set stops {{0 0 160} {0 160 255} {0 200 80} {240 220 0} {230 0 0}}
  set index [expr {min(3, int($t))}]
  set fraction [expr {$t - $index}]
  set colour ""
  foreach low [lindex $stops $index] high [lindex $stops [expr {$index + 1}]] {
    set level [expr {round($low + ($high - $low) * $fraction)}]
    append colour [binary format c [expr {$level > 127 ? $level - 256 : $level}]]
  }
  return $colour
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

# points: {x y value} in um; each tile shows the largest value inside it
proc write_map {file points x0 y0 x1 y1 tile limit} {
  set width  [expr {int(ceil(($x1 - $x0) / $tile))}]
  set height [expr {int(ceil(($y1 - $y0) / $tile))}]
  set tiles {}
  foreach point $points {
    lassign $point x y value
    set column [expr {int(($x - $x0) / $tile)}]
    set row [expr {$height - 1 - int(($y - $y0) / $tile)}]
    if {$column < 0 || $column >= $width || $row < 0 || $row >= $height} {
      continue
    }
    set key "$row,$column"
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $value} {
      dict set tiles $key $value
    }
  }
  set empty [binary format ccc -36 -36 -36]
  set raw ""
  for {set row 0} {$row < $height} {incr row} {
    append raw \x00
    for {set column 0} {$column < $width} {incr column} {
      if {[dict exists $tiles "$row,$column"]} {
        append raw [colour [dict get $tiles "$row,$column"] $limit]
      } else {
        append raw $empty
      }
    }
  }
  set channel [open $file wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}

# -----------------------------------------------------------------------------
# Nearest source
# -----------------------------------------------------------------------------

set bucket_um 100.0

proc bucket_sources {sources} {
  set buckets {}
  foreach source $sources {
    lassign $source id x y
    dict lappend buckets "[expr {int(floor($x / $::bucket_um))}],[expr {int(floor($y / $::bucket_um))}]" $source
  }
  return $buckets
}

# Searches rings of buckets outward, one ring past the first hit
proc nearest_source {buckets x y} {
  set column [expr {int(floor($x / $::bucket_um))}]
  set row [expr {int(floor($y / $::bucket_um))}]
  set best ""
  set best_distance Inf
  set found_ring -1
  for {set ring 0} {$ring < 60} {incr ring} {
    if {$found_ring >= 0 && $ring > $found_ring + 1} {
      break
    }
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set key "[expr {$column + $i}],[expr {$row + $j}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach source [dict get $buckets $key] {
          lassign $source id sx sy
          set distance [expr {hypot($sx - $x, $sy - $y)}]
          if {$distance < $best_distance} {
            set best $id
            set best_distance $distance
            if {$found_ring < 0} {
              set found_ring $ring
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no supply source near ($x, $y)"
  }
  return $best
}

# =============================================================================
# Stage geometry: taps and the partitions' supply vias, from the top
# =============================================================================

if {$stage eq "geometry"} {
  read_db $::env(IR_TOP_ODB)
  set block [ord::get_db_block]
  file mkdir $out_dir/geometry

  # Supply taps: the four die corners and the middle of the south edge, on
  # each net's TopMetal2 ring sides, as the top's grid script places them
  set die_x1 [um [[$block getDieArea] xMax]]
  foreach rail $rails {
    set sides {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
            && [um [$box getDX]] > $die_x1 / 2} {
          lappend sides [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
    if {[llength $sides] < 2} {
      fail "$rail has [llength $sides] TopMetal2 ring sides, two expected"
    }
    set sides [lsort -real -index 1 $sides]
    lassign [lindex $sides 0] sx0 sy0 sx1 sy1
    lassign [lindex $sides end] nx0 ny0 nx1 ny1
    set south [expr {($sy0 + $sy1) / 2}]
    set north [expr {($ny0 + $ny1) / 2}]
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set taps {}
    foreach {x y} [list [expr {$sx0 + 5}] $south [expr {$die_x1 / 2}] $south \
                      [expr {$sx1 - 5}] $south [expr {$nx0 + 5}] $north [expr {$nx1 - 5}] $north] {
      lappend taps [format "%.3f,%.3f,10.0,%.3f" $x $y $volts]
    }
    write_lines $out_dir/geometry/taps_$rail.csv $taps
    puts "IR NOTE: $rail taps $taps"
  }

  # TopMetal1 to TopMetal2 vias on each partition's supply pins, in top and
  # partition coordinates; these feed the partition in its placement. Vias of
  # the top's own straps inside the partition's outline are left out.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mset_tracker"} {
      continue
    }
    set name [$inst getName]
    foreach rail $rails {
      set pins {}
      foreach mpin [[[$inst findITerm $rail] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [to_top $inst [$shape xMin] [$shape yMin]] x0 y0
          lassign [to_top $inst [$shape xMax] [$shape yMax]] x1 y1
          lappend pins [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      }
      set points {}
      set id 0
      foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set on_pin 0
          foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              set on_pin 1
              break
            }
          }
          if {!$on_pin} {
            continue
          }
          lassign [to_partition $inst $x $y] local_x local_y
          lappend points [format "%d %.3f %.3f %.3f %.3f" $id [um $x] [um $y] [um $local_x] [um $local_y]]
          incr id
        }
      }
      if {![llength $points]} {
        fail "no TopMetal1 to TopMetal2 via feeds $rail of $name"
      }
      write_lines $out_dir/geometry/${name}_$rail.vias $points
      puts "IR NOTE: $name $rail fed by [llength $points] vias"
    }
  }
  exit 0
}

# =============================================================================
# Stage power: virus power of every instance and macro, no grid
# =============================================================================

if {$stage eq "power"} {
  load_level $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_SDC)
  rename_hierarchical
  file mkdir $out_dir/power
  foreach scope $::env(IR_SCOPES) {
    read_activity $scope
    set total 0.0
    set macros {}
    foreach {inst watts} [instance_powers] {
      set master [[$inst getMaster] getName]
      if {$master eq "mset_tracker"} {
        continue
      }
      set total [expr {$total + $watts}]
      if {$master in [macro_names]} {
        lappend macros [list $master [$inst getName] $watts]
      }
    }
    set label [lindex [split $scope /] end]
    write_lines $out_dir/power/$label.macros $macros
    write_lines $out_dir/power/$label.total [list $total]
    puts [format "IR POWER %-10s %8.2f mW, macros %s" $label [expr {$total * 1e3}] \
      [lmap macro $macros {format "%s %.3f mW" [lindex $macro 1] [expr {[lindex $macro 2] * 1e3}]}]]
  }
  exit 0
}

# =============================================================================
# Stage partition: one instance, fed at the top's vias over it
# =============================================================================

if {$stage eq "partition"} {
  set name $::env(IR_INSTANCE)
  load_level $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_SDC)
  set block [ord::get_db_block]
  read_activity $::env(IR_SCOPE)
  file mkdir $out_dir/$name

  # Virus power, with each macro raised to full duty
  set powers [instance_powers]
  set cells 0.0
  foreach {inst watts} $powers {
    set cells [expr {$cells + $watts}]
  }
  set adders [macro_adders]
  set added [set_macro_adders $adders]
  set total [expr {$cells + $added}]
  puts [format "IR NOTE: %s virus power %.2f mW, macro adders %.2f mW, total %.2f mW" \
    $name [expr {$cells * 1e3}] [expr {$added * 1e3}] [expr {$total * 1e3}]]
  if {$cells <= 0.0} {
    fail "$name has no power"
  }

  set results [list "power $total"]
  foreach rail $rails {
    # Sources at the vias, in partition coordinates. Each must land on one
    # of this database's TopMetal1 straps, or the top was built on another
    # view of the partition.
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
    set sources {}
    set vsrc {}
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    foreach record [read_records $out_dir/geometry/${name}_$rail.vias] {
      lassign $record id top_x top_y x y
      set landed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        fail "the top's via at ($top_x, $top_y) misses every $rail strap of $name"
      }
      lappend sources [list $id $x $y]
      lappend vsrc [format "%.3f,%.3f,2.0,%.3f" $x $y $volts]
    }
    write_lines $out_dir/$name/sources_$rail.csv $vsrc
    analyze_power_grid -net $rail -vsrc $out_dir/$name/sources_$rail.csv \
      -voltage_file $out_dir/$name/voltage_$rail.csv

    # Worst drop at a cell's supply pin
    set worst 0.0
    set worst_at ""
    set points {}
    foreach terminal [terminal_voltages $out_dir/$name/voltage_$rail.csv] {
      lassign $terminal layer x y volts
      set value [drop $rail $volts]
      lappend points [list $x $y $value]
      if {$value > $worst} {
        set worst $value
        set worst_at "($x, $y)"
      }
    }
    if {$worst <= 0.0} {
      fail "$name $rail shows no drop"
    }
    lappend results "drop_$rail $worst" "at_$rail $worst_at"
    puts [format "IR NOTE: %s %s own worst drop %.2f mV at %s at the virus power" \
      $name $rail [expr {$worst * 1e3}] $worst_at]

    # Each cell's power goes to its nearest via, a large macro's to the
    # vias over it; the top draws these currents
    set buckets [bucket_sources $sources]
    set loads {}
    foreach {inst watts} $powers {
      set master [[$inst getMaster] getName]
      if {[dict exists $adders $master]} {
        set watts [expr {$watts + [dict get $adders $master]}]
      }
      set box [$inst getBBox]
      set over {}
      if {[um [$box getDX]] > 50} {
        foreach source $sources {
          lassign $source id x y
          if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
            lappend over $id
          }
        }
      }
      if {![llength $over]} {
        set over [nearest_source $buckets [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      foreach id $over {
        if {![dict exists $loads $id]} {
          dict set loads $id 0.0
        }
        dict set loads $id [expr {[dict get $loads $id] + $watts / [llength $over]}]
      }
    }
    write_lines $out_dir/$name/loads_$rail.txt [lmap {id watts} $loads {list $id $watts}]

    # Cell drops with their nearest via, for the map
    set mapped {}
    foreach point $points {
      lassign $point x y value
      lappend mapped [list $x $y $value [nearest_source $buckets $x $y]]
    }
    write_lines $out_dir/$name/map_$rail.txt $mapped
  }
  write_lines $out_dir/$name/result.txt $results
  exit 0
}

# =============================================================================
# Stage top: the top grid from its five taps, then the sums
# =============================================================================

if {$stage eq "top"} {
  load_level $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_SDC)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  rename_hierarchical
  read_activity $::env(IR_SCOPE)

  set powers [instance_powers]
  set cells 0.0
  foreach {inst watts} $powers {
    if {[[$inst getMaster] getName] ne "mset_tracker"} {
      set cells [expr {$cells + $watts}]
    }
  }
  set adders [macro_adders]
  set added [set_macro_adders $adders]

  # The partitions leave the grid as instances: psm would join all pins of
  # one instance through a single node, which shorts the partition's
  # TopMetal1 straps together. Their straps stay as wires, and their currents
  # enter at the vias that feed them.

  # The loads are read as a LEF library, so that the timer learns their
  # masters as it does any other.
  set lef {}
  lappend lef "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;"
  foreach rail $rails {
    lappend lef "MACRO ir_load_$rail" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  SIZE 1 BY 1 ;" \
      "  PIN $rail" "    DIRECTION INOUT ;" "    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;" \
      "    PORT" "      LAYER TopMetal1 ;" "        RECT 0 0 1 1 ;" "    END" "  END $rail" \
      "END ir_load_$rail"
  }
  lappend lef "END LIBRARY"
  file mkdir $out_dir/top
  write_lines $out_dir/top/ir_loads.lef $lef
  read_lef -library $out_dir/top/ir_loads.lef
  foreach rail $rails {
    set master [$db findMaster ir_load_$rail]
    if {$master eq "NULL"} {
      fail "the load master for $rail does not read"
    }
    dict set load_masters $rail $master
  }

  set partition_total 0.0
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mset_tracker"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partition instances, four expected"
  }
  foreach inst $partitions {
    set name [$inst getName]
    foreach rail $rails {
      set net [$block findNet $rail]
      set iterm [$inst findITerm $rail]
      if {$iterm eq "NULL"} {
        fail "$name has no $rail pin"
      }
      set vias {}
      foreach record [read_records $out_dir/geometry/${name}_$rail.vias] {
        lassign $record id x y
        dict set vias $id [list $x $y]
      }

      # Straps that a via reaches; one that none reaches would float
      $iterm disconnect
      set swire [odb::dbSWire_create $net ROUTED]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [to_top $inst [$shape xMin] [$shape yMin]] x0 y0
          lassign [to_top $inst [$shape xMax] [$shape yMax]] x1 y1
          set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          set reached 0
          dict for {id point} $vias {
            lassign $point x y
            set x [expr {$x * $dbu}]
            set y [expr {$y * $dbu}]
            if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
              set reached 1
              break
            }
          }
          if {$reached} {
            odb::dbSBox_create $swire [$shape getTechLayer] {*}$box STRIPE
          }
        }
      }
      # A load at every via, idle where no cell is nearest to it
      set loads {}
      foreach record [read_records $out_dir/$name/loads_$rail.txt] {
        dict set loads {*}$record
      }
      set drawn 0.0
      dict for {id point} $vias {
        lassign $point x y
        set watts [expr {[dict exists $loads $id] ? [dict get $loads $id] : 0.0}]
        set load [odb::dbInst_create $block [dict get $load_masters $rail] ir_load_${name}_${rail}_$id]
        $load setLocation [expr {round($x * $dbu) - $dbu / 2}] [expr {round($y * $dbu) - $dbu / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $rail] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power $watts
        set drawn [expr {$drawn + $watts}]
      }
      dict set partition_power $name $rail $drawn
    }
    set partition_total [expr {$partition_total + [dict get $partition_power $name VDD]}]
  }
  set total [expr {$cells + $added + $partition_total}]
  puts [format "IR NOTE: top cells %.2f mW, macro adders %.2f mW, partitions %.2f mW, die %.2f mW" \
    [expr {$cells * 1e3}] [expr {$added * 1e3}] [expr {$partition_total * 1e3}] [expr {$total * 1e3}]]

  # Top grid from the taps
  file mkdir $out_dir/top
  set scale $::env(IR_SCALE)
  set limit [expr {$::env(IR_LIMIT_PCT) / 100.0 * $supply}]
  foreach rail $rails {
    analyze_power_grid -net $rail -vsrc $out_dir/geometry/taps_$rail.csv \
      -voltage_file $out_dir/top/voltage_$rail.csv
    set top_points {}
    set top_worst 0.0
    foreach terminal [terminal_voltages $out_dir/top/voltage_$rail.csv] {
      lassign $terminal layer x y volts
      set value [drop $rail $volts]
      lappend top_points [list $x $y [expr {$value * $scale}]]
      set top_worst [expr {max($top_worst, $value)}]
    }
    if {$top_worst <= 0.0} {
      fail "the top shows no drop on $rail"
    }
    dict set top_drop $rail $top_worst
    write_map $out_dir/top/ir_top_$rail.png $top_points 0 0 [um [[$block getDieArea] xMax]] \
      [um [[$block getDieArea] yMax]] 8.0 $limit

    # Drop at each feeding via, from the load instances there
    set channel [open $out_dir/top/voltage_$rail.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set inst_name [lindex $fields 0]
      if {[regexp "^ir_load_(.*)_${rail}_(\[0-9\]+)\$" $inst_name -> name id]} {
        dict set via_drop $name $rail $id [drop $rail [lindex $fields end]]
      }
    }
    close $channel
  }

  # ---------------------------------------------------------------------------
  # Sums per instance and rail
  # ---------------------------------------------------------------------------

  set failed 0
  set table {}
  foreach inst $partitions {
    set name [$inst getName]
    set result [read_records $out_dir/$name/result.txt]
    foreach rail $rails {
      if {![dict exists $via_drop $name $rail]} {
        fail "no drop recorded at the vias of $name $rail"
      }
      set pin_worst 0.0
      dict for {id value} [dict get $via_drop $name $rail] {
        set pin_worst [expr {max($pin_worst, $value)}]
      }
      set own [lindex [lsearch -inline -index 0 $result drop_$rail] 1]
      if {$pin_worst <= 0.0 || $own eq "" || $own <= 0.0} {
        fail "$name $rail has no drop from the top or no drop of its own"
      }
      set sum [expr {($pin_worst + $own) * $scale}]
      set verdict [expr {$sum <= $limit ? "pass" : "FAIL"}]
      if {$sum > $limit} {
        set failed 1
      }

      # Map of each cell's own drop plus the top's drop at its via, drawn in
      # the instance's placement
      set points {}
      set cell_worst 0.0
      foreach record [read_records $out_dir/$name/map_$rail.txt] {
        lassign $record x y value id
        lassign [to_top $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] top_x top_y
        set value [expr {($value + [dict get $via_drop $name $rail $id]) * $scale}]
        set cell_worst [expr {max($cell_worst, $value)}]
        lappend points [list [um $top_x] [um $top_y] $value]
      }
      set bbox [$inst getBBox]
      write_map $out_dir/top/ir_${name}_$rail.png $points [um [$bbox xMin]] [um [$bbox yMin]] \
        [um [$bbox xMax]] [um [$bbox yMax]] 4.0 $limit
      lappend table [format "%-11s %-4s %9.2f %9.2f %9.2f %9.2f %9.3f %9.2f  %s" $name $rail \
        [expr {$pin_worst * $scale * 1e3}] [expr {$own * $scale * 1e3}] [expr {$sum * 1e3}] \
        [expr {$limit * 1e3}] [expr {100.0 * $sum / $supply}] [expr {$cell_worst * 1e3}] $verdict]
    }
  }

  puts ""
  puts "Static IR drop at [format %.2f $scale] times the virus power, typical corner, limit [format %.1f $::env(IR_LIMIT_PCT)]% of [format %.2f $supply] V"
  puts [format "%-11s %-4s %9s %9s %9s %9s %9s %9s  %s" instance rail "top (mV)" "own (mV)" "sum (mV)" \
    "lim (mV)" "sum (%)" "cell (mV)" verdict]
  foreach line $table {
    puts $line
  }
  foreach rail $rails {
    puts [format "top level %s worst %.2f mV at %.2f times the virus power" $rail \
      [expr {[dict get $top_drop $rail] * $scale * 1e3}] $scale]
  }
  write_lines $out_dir/summary.txt $table
  if {$failed} {
    puts "IR FAIL: an instance exceeds the limit"
    exit 1
  }
  puts "IR PASS"
  exit 0
}

fail "unknown stage $stage"
