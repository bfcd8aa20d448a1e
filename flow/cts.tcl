# ============================================================================
# cts.tcl : clock tree, SRAM clock pins and timing repair
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $cts_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which it balances
# coarsely against the registers. Each SRAM clock pin is left out here and
# joined afterwards to the leaf net of its wrapper's read register.
set sram_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend sram_macros $inst
  [$inst findITerm clk] disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clock pins onto the register tree, each on the leaf net whose buffer
# stands nearest its pin. The leaves are balanced, and a short wire keeps
# the macro's arrival at the registers'.
proc nearest_leaf_net {block x y} {
  set best_net {}
  set best_distance {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  return $best_net
}

foreach inst $sram_macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf_net [nearest_leaf_net $block $pin_x $pin_y]
  $pin connect $leaf_net
  puts "cts: [$inst getName] clocked from [$leaf_net getName]"
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

report_clock_skew -setup -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts_tree.odb
