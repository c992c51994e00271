# =============================================================================
# arrivals.tcl : earliest and latest arrival at each output of the partition
# =============================================================================

# Run by flow/check/view_arcs.sh, one load and one clock slew a session. The
# partition netlist is timed as its views are written (flow/common/views.tcl):
# functional mode, propagated clocks, the SDC's driving cells skipped, no
# derates, on the views' own extraction. The load is set before the SPEF is
# read, since a load set after it is timed wrongly.
foreach lib $::env(VA_LIBS) { read_liberty $lib }
read_verilog $::env(VA_NETLIST)
link_design mset_tracker
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
rename set_driving_cell va_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VA_SDC)
rename set_driving_cell {}
rename va_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(VA_CLOCK_SLEW) ne "ideal"} {
  set_input_transition $::env(VA_CLOCK_SLEW) [get_ports clk]
}
set_load $::env(VA_LOAD) [all_outputs]
read_spef $::env(VA_SPEF)

set out [open $::env(VA_OUT) w]
foreach port [get_ports -filter "direction == output" *] {
  set row [list [get_full_name $port]]
  foreach side {min max} {
    foreach rf {rise fall} {
      set ends [find_timing_paths -path_delay $side -${rf}_to $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        lappend row [format %.4f [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]]
      } else {
        lappend row NA
      }
    }
  }
  puts $out [join $row " "]
}
close $out
