# =============================================================================
# flat_timing.tcl : setup and hold across the partitions and the top
# =============================================================================

# Run by flat_timing.sh, one corner and one mode a session.

set corner    $::env(FT_CORNER)
set mode      $::env(FT_MODE)
set instances $::env(FT_INSTANCES)
set dry_run   [expr {$::env(FT_TOP_SPEF) eq ""}]

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# Standard cells from the flow's platform, which sign-off also reads
switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set srams slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set srams fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
read_liberty $::env(FT_CELL_LIBS)/$cells.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}

# -----------------------------------------------------------------------------
# Netlists, linked flat
# -----------------------------------------------------------------------------

# The partition's netlist comes first so that mset_tracker is a module, never
# a black box.
# With FT_VIEW_LIB the partitions are timed by their Liberty view instead,
# as the top's sign-off and flow time them: a comparison, never a flat
# result (flat_timing.sh --view-lib).
set by_view [expr {[info exists ::env(FT_VIEW_LIB)] && $::env(FT_VIEW_LIB) ne ""}]
if {$by_view} {
  read_liberty $::env(FT_VIEW_LIB)
} else {
  read_verilog $::env(FT_TRACKER_NETLIST)
}
read_verilog $::env(FT_TOP_NETLIST)
if {![link_design -no_black_boxes mset_top]} {
  fail "mset_top does not link"
}
foreach name $instances {
  set inst [get_cells -quiet $name]
  if {![llength $inst] || [get_property $inst ref_name] ne "mset_tracker"
      || [get_property $inst is_hierarchical] == $by_view} {
    fail "$name is not a linked mset_tracker"
  }
}
if {[llength [get_cells -hierarchical -filter "ref_name == mset_tracker"]] != [llength $instances]} {
  fail "the netlist holds another count of mset_tracker than $instances"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$dry_run} {
  puts "FLAT NOTE: DRY RUN, no parasitics read; wires count as ideal"
} else {
  # A SPEF object that the netlist lacks means the two come from different
  # layouts, or a netlist without its diodes.
  set reads [list [list "" $::env(FT_TOP_SPEF)]]
  if {!$by_view} {
    foreach name $instances {
      lappend reads [list $name $::env(FT_TRACKER_SPEF)]
    }
  }
  foreach read $reads {
    lassign $read path spef
    sta::redirect_string_begin
    set status [catch {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    } result]
    set text [sta::redirect_string_end]
    set missing [regexp -all -line {not found} $text]
    if {$status || !$result || $missing} {
      puts [join [lrange [split $text \n] 0 9] \n]
      fail "$spef does not read cleanly[expr {$path eq "" ? "" : " for $path"}]: $missing objects not found"
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
    fail "the parasitic annotation report gives no count"
  }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report gives no count of partly annotated drivers"
  }
  if {$partial} {
    puts [string range $annotation [string first "partially unannotated" $annotation] end]
    fail "$partial drivers have partly annotated nets"
  }

  # A driver whose net reaches no load has no wire to extract (unused
  # inputs, clock-tree dummy loads); any other counts as a failure.
  set unannotated {}
  set skipped 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is not found"
    }
    set loads 0
    if {$net ni {{} NULL}} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr skipped
    }
  }
  puts "FLAT NOTE: $listed unannotated drivers, $skipped of them with no load, $partial partly annotated"
  if {[llength $unannotated]} {
    fail "[llength $unannotated] nets with loads carry no parasitics: [lrange $unannotated 0 9]"
  }
}

# -----------------------------------------------------------------------------
# Constraints of the mode
# -----------------------------------------------------------------------------

# The top's SDC as sign-off reads it: scan controls held, and the SRAM clock
# offset taken from the tree, not from the ideal latency that stands in for it
# before the tree is built.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $::env(FT_CORNER_NAME) SIGNOFF_ROLE $corner] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built [expr {$::env(FT_CLOCKS) eq "propagated"}]

# The port budgets refer to the register nearest the mean clock arrival
# (at_mean_arrival of the sign-off's SDC library). At the top's sign-off the
# partitions are black boxes, so that mean is over the top's own registers.
# Read flat, the partitions' registers would take the mean to theirs (the
# reference moved from a top register to one inside u_tracker1, 0.9 ns
# earlier, and every boundary budget with it: hold -0.351 ns on s_iq_tdata
# where the top's sign-off passes). The SDC is therefore read with the
# reference taken over the registers outside the partition instances.
proc in_partition {name} {
  foreach inst $::instances {
    if {[string match "$inst/*" $name]} {
      return 1
    }
  }
  return 0
}

proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set times {}
  set top_pins {}
  dict for {pin corners} $pins {
    if {[in_partition [sta::get_full_name $pin]]} continue
    lappend top_pins $pin
    dict for {corner_key time} $corners {
      dict lappend times $corner_key $time
    }
  }
  if {![llength $top_pins]} {
    fail "no register of the top is clocked by $name"
  }
  set top_means [dict map {corner_key values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  foreach pin $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner_key time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner_key]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "$name reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "FLAT NOTE: $name budgets refer to $label (top registers' mean arrival)"
  return [list -clock $name -reference_pin $pin]
}

set sdc_dir $::env(FT_OUT)/sdc_$mode.$corner
file mkdir $sdc_dir
foreach file [list constraints/mset_top.$mode.sdc constraints/mset_top.common.sdc] {
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {\[at_mean_arrival ([a-z]+)\]} $text {[top_mean_arrival \1]} text]
  set count [expr {$count + [regsub -all {source constraints/mset_top.common.sdc} $text \
    "source $sdc_dir/mset_top.common.sdc" text]}]
  if {$count == 0} {
    fail "$file: no reference to rewrite"
  }
  set out [open $sdc_dir/[file tail $file] w]
  puts -nonewline $out $text
  close $out
}
read_sdc $sdc_dir/mset_top.$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Ideal clocks: the partitions' macros get the offset that their own SDC
  # gives them before the tree exists.
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
  set_clock_latency -0.9 [get_pins -of_objects $srams -filter "lib_pin_name =~ *CLK"]
  puts "FLAT NOTE: ideal clocks, SRAM clock pins at -0.9 ns"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set title "Flat timing, mode $mode, corner $corner"
if {$by_view} {
  set title "Timing with the partitions by their view $::env(FT_VIEW_LIB), mode $mode, corner $corner; not flat"
}
if {$dry_run} {
  append title ", DRY RUN without parasitics"
}
puts "\n$title\n"
check_setup -verbose

# Summary, then the worst path of each group and the worst endpoints
set failed 0
set lines {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend lines [format "FLAT %-5s %-4s %-5s WNS %9.3f ns  TNS %10.3f ns" $mode $corner $check \
    [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  if {$worst < 0} {
    set failed 1
  }
}
puts [join $lines \n]
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -digits 3 -fields {slew cap fanout} \
    -format full_clock_expanded
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end
}
puts [join $lines \n]

# Hold endpoints within 0.3 ns, with their startpoints, for
# flow/check/view_vs_flat.py
if {[info exists ::env(FT_DUMP)] && $::env(FT_DUMP) ne ""} {
  set dump [open $::env(FT_DUMP) w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.3 -sort_by_slack] {
    puts $dump [format "%s %.4f %s" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  }
  close $dump
}
if {$by_view} {
  puts "FLAT NOT FLAT: mode $mode, corner $corner, partitions timed by their view"
  exit 3
}

if {$failed} {
  puts "FLAT FAIL: negative slack in mode $mode at the $corner corner"
  exit 1
}
if {$dry_run} {
  puts "FLAT DRY RUN: mode $mode, corner $corner, no negative slack without parasitics"
  exit 0
}
puts "FLAT PASS: mode $mode, corner $corner"
exit 0
