# =============================================================================
# netlist.tcl : gate netlist of a final database
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Only cells without a signal pin are left out. The flow's own netlist also
# drops the antenna diodes, whose pins the extracted parasitics name.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "HANDOFF: left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
