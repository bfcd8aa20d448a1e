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
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $inst [[$pin getNet] getName]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# SRAM clock pins onto the register tree
foreach {inst clock_net} $sram_clock_pins {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set register [$block findInst ${wrapper}read_issued_reg]
  set leaf_net [[$register findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf_net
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
