# =============================================================================
# break_scan_link.tcl : database copy with one scan link cut
# =============================================================================

# Reads BREAK_IN and writes BREAK_OUT with the SCD pin of one scan flop left
# unconnected. The flop is the first by name whose link comes through a hold
# delay cell, so the cut lies where the check has to follow repair cells.

read_db $::env(BREAK_IN)
set block [ord::get_db_block]

set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
  foreach iterm [[$scd getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set victim $inst
      set driver [$iterm getInst]
    }
  }
  if {$victim ne ""} break
}
if {$victim eq ""} {
  puts "no scan link through a delay cell in $::env(BREAK_IN)"
  exit 1
}

puts "cut [$victim getName]/SCD from [[[$victim findITerm SCD] getNet] getName] (driven by [$driver getName], [[$driver getMaster] getName])"
[$victim findITerm SCD] disconnect
write_db $::env(BREAK_OUT)
