# =============================================================================
# rc_calibrate.tcl : per-layer wire RC fitted to sign-off's extraction
# =============================================================================

# Run by rc_calibrate.sh, which sets RC_ODB, RC_LEF, RC_LIBS, RC_SPEFS, RC_OUT
# and RC_WORK.

foreach name {RC_ODB RC_LEF RC_LIBS RC_SPEFS RC_OUT RC_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_calibrate: $name is not set"
  }
}
foreach {corner spef} $::env(RC_SPEFS) {
  if {![file exists $spef]} { error "rc_calibrate: no SPEF $spef for corner $corner" }
}

foreach lib $::env(RC_LIBS) { read_liberty $lib }
read_db $::env(RC_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set metals {}
set cuts   {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT     { if {[$layer getName] ne "Cont"} { lappend cuts [$layer getName] } }
  }
}

set layers [open $::env(RC_WORK)/layers.tsv w]
foreach name $metals { puts $layers "metal\t$name" }
foreach name $cuts   { puts $layers "cut\t$name" }
close $layers

# -----------------------------------------------------------------------------
# Routed length per layer
# -----------------------------------------------------------------------------

# Vias count 1/N for an array of N cuts, which is the share of one cut's
# resistance that the extractor gives them.
proc via_weight {via} {
  global via_weights
  set name [$via getName]
  if {![info exists via_weights($name)]} {
    set count 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} { incr count }
    }
    set cut ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set cut [$layer getName] }
    }
    set via_weights($name) [list $cut [expr {1.0 / max($count, 1)}]]
  }
  return $via_weights($name)
}

set routed [open $::env(RC_WORK)/routed.tsv w]
puts $routed [join [concat net class $metals $cuts] \t]
set decoder [odb::dbWireDecoder]
set count 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  foreach name [concat $metals $cuts] { set amount($name) 0.0 }
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last [$wire getCoord [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set amount($layer) [expr {$amount($layer) + double($step) / $dbu}]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lassign [via_weight [$decoder getTechVia]] cut weight
        set amount($cut) [expr {$amount($cut) + $weight}]
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_VIA {
        lassign [via_weight [$decoder getVia]] cut weight
        set amount($cut) [expr {$amount($cut) + $weight}]
        set layer [[$decoder getLayer] getName]
      }
  }

  set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set row [list [$net getName] $class]
  foreach name [concat $metals $cuts] { lappend row [format %.4f $amount($name)] }
  puts $routed [join $row \t]
  incr count
}
close $routed
puts "rc_calibrate: $count routed nets"

# -----------------------------------------------------------------------------
# Steiner length per net
# -----------------------------------------------------------------------------

# One ohm and one femtofarad per micron, so that the placement estimate's
# SPEF gives each net's Steiner length in both its totals.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock  -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $::env(RC_WORK)/steiner.spef

# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

set fit [list python3 [file dirname [info script]]/rc_fit.py \
  --work $::env(RC_WORK) --lef $::env(RC_LEF) --out $::env(RC_OUT) --design [$block getName] \
  --run [expr {[info exists ::env(RC_RUN)] ? $::env(RC_RUN) : "-"}]]
foreach {corner spef} $::env(RC_SPEFS) { lappend fit --spef $corner=$spef }
puts [exec {*}$fit 2>@ stderr]
