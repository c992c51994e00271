# =============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# =============================================================================

# Sourced after global placement, so the chains follow the cells' places and
# detailed placement legalizes the port buffers added here. The scan ports
# are declared in the RTL with their outputs tied low.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 520 "no scan flops to stitch"
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Port buffering may already stand between scan_en and the clock gates'
# enables. The flops then join the buffered net.
set enable [[$block findBTerm scan_en] getNet]
set loads  [$enable getITerms]
if {[llength $loads] == 1} {
  set load [[lindex $loads 0] getInst]
  if {[string match *_buf_* [[$load getMaster] getName]]} {
    set enable [[$load findITerm X] getNet]
  }
}
foreach flop $flops {
  [$flop findITerm SCE] connect $enable
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates. SCAN_DOMAINS lists each port
# with its number of chains, in chain order from SCAN_FIRST_CHAIN. Without
# it every flop shares the SCAN_CHAINS chains.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 522 "clock of [$flop getName] traces to no clock port"
}

if {[info exists ::env(SCAN_DOMAINS)]} {
  set domains $::env(SCAN_DOMAINS)
} else {
  set domains [list "" $chains]
}
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

set grouped [dict create]
foreach {port count} $domains { dict set grouped $port {} }
foreach flop $flops {
  set port [expr {[info exists ::env(SCAN_DOMAINS)] ? [clock_port $flop] : ""}]
  if {![dict exists $grouped $port]} {
    utl::error FLW 523 "[$flop getName] is clocked from $port, which has no scan chain"
  }
  dict lappend grouped $port $flop
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# scan_order.py cuts each domain's flops into regions of equal count, one a
# chain, and orders each region as a short open path (2-opt and Or-opt on the
# flops' places), so that a hop runs to a near flop.
proc order_chains {domains grouped} {
  set flops_file [file join $::env(OBJECTS_DIR) scan_flops.txt]
  set order_file [file join $::env(OBJECTS_DIR) scan_order.txt]
  set stream [open $flops_file w]
  foreach {port count} $domains {
    puts $stream "chains $count"
    foreach flop [dict get $grouped $port] {
      lassign [$flop getLocation] x y
      puts $stream "[$flop getName] $x $y"
    }
  }
  close $stream
  exec python3 $::env(FLOW_COMMON)/scan_order.py $flops_file $order_file
  set block [ord::get_db_block]
  set runs {}
  set stream [open $order_file]
  while {[gets $stream line] >= 0} {
    # Names hold backslashes, so the line is split, not read as a list.
    set run {}
    foreach name [lrange [split [string trim $line] " "] 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 526 "scan order names $name, which is not an instance"
      }
      lappend run $inst
    }
    lappend runs $run
  }
  close $stream
  return $runs
}

# A chain never ends on a synchronizer's first stage, whose input is
# asynchronous in functional mode. Such a flop trades places with the
# nearest flop before it in the chain.
proc safe_end {members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $members $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 524 "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set end [lindex $members $last]
    lset members $last [lindex $members $index]
    lset members $index $end
  }
  return $members
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Each chain runs from its scan_in port through a buffer to its first flop,
# and from its last flop through a buffer beside it to its scan_out port,
# which loses its tie. A hop longer than SCAN_HOP_BOUND from a flop whose
# output also has functional loads gets a buffer beside that flop, so that
# the long wire hangs on the scan path alone.
proc port_buffer {block buffer name location input output} {
  set inst [odb::dbInst_create $block $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set dbu        [$block getDbUnitsPerMicron]
set hop_bound  [expr {$::env(SCAN_HOP_BOUND) * $dbu}]
set longest    0
set over       0
set hop_buffers 0

set chain $first_chain
set runs  [order_chains $domains $grouped]
foreach {port count} $domains {
  for {set run 0} {$run < $count} {incr run} {
    set members [safe_end [lindex $runs 0]]
    set runs [lrange $runs 1 end]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    port_buffer $block $buffer "scan_in${chain}_buffer" [pin_location $scan_in] $in_net $previous

    set last ""
    foreach flop $members {
      if {$last ne ""} {
        set hop [expr {abs([lindex [$flop getLocation] 0] - [lindex [$last getLocation] 0]) \
                     + abs([lindex [$flop getLocation] 1] - [lindex [$last getLocation] 1])}]
        set longest [expr {max($longest, $hop)}]
        if {$hop > $hop_bound} {
          incr over
          if {[llength [$previous getITerms]] > 1} {
            set hop_net [odb::dbNet_create $block "scan_hop_[$last getName]"]
            port_buffer $block $buffer "scan_hop${hop_buffers}_buffer" [$last getLocation] $previous $hop_net
            set previous $hop_net
            incr hop_buffers
          }
        }
      }
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_q"]
        [$flop findITerm Q] connect $previous
      }
      set last $flop
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    port_buffer $block $buffer "scan_out${chain}_buffer" [$last getLocation] $previous $out_net

    utl::info FLW 521 "scan chain $chain: [llength $members] flops[expr {$port ne "" ? " on $port" : ""}]"
    incr chain
  }
}
utl::info FLW 525 [format "scan hops: longest %.1f um, %d over %s um, %d of them buffered beside a flop with functional loads" \
  [expr {double($longest) / $dbu}] $over $::env(SCAN_HOP_BOUND) $hop_buffers]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Buffers from the port buffering, the placer's repair and this script.
global_connect
