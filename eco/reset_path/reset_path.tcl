# =============================================================================
# reset_path.tcl : core reset buffers into the partitions sized up
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_post.odb 5_5_eco_post.sdc
source $::env(FLOW_COMMON)/eco_procs.tcl
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Buffers between the core reset gate and each partition's rst_n
set path_buffers {}
foreach index {0 1 2 3} {
  set net [[[$block findInst u_tracker$index] findITerm rst_n] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    if {[lsearch $path_buffers [$driver getName]] < 0} {
      lappend path_buffers [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
utl::info FLW 720 "reset path buffers: $path_buffers"

# Swap and legalise
remove_fillers
set before [net_pins $block]
set locations [cell_locations]
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental
set target [[ord::get_db] findMaster sg13g2_buf_4]
foreach name $path_buffers {
  [$block findInst $name] swapMaster $target
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalise_changed $locations
check_placement -verbose
global_connect

# Route again the nets of the swapped buffers and of any cell moved
set after [net_pins $block]
set changed 0
foreach name $path_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 721 "nets routed again: $changed"
global_route -end_incremental -allow_congestion
detailed_route {*}[route_arguments eco_reset_path]
filler_placement $::env(FILL_CELLS)
global_connect
write_db $out/top_eco.odb
write_verilog $out/top_eco.v

# Extraction as for the views
foreach layer {Via1 Via2 Via3 Via4} {
  [[ord::get_db_tech] findLayer $layer] setResistance 20.0
}
foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $out/top_eco_$corner.spef
}
