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

set_cell_padding
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches against the free tree
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates as sinks of their own and their
# gated groups only coarsely against the free registers. A gate whose group
# arrives early gets buffers ahead of its clock pin, so that its group, the
# pass-through stages among them, meets the mean arrival of the registers.
proc gate_of {block iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc balance_gates {block corner buffer step} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  set count 0
  set groups {}
  dict for {pin corners} $arrivals {
    set time [expr {1e12 * [dict get $corners $corner]}]
    set total [expr {$total + $time}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_of $block $iterm]
    if {$gate ne {}} {
      dict lappend groups [$gate getName] $time
    }
  }
  set mean [expr {$total / $count}]
  set inserted 0
  dict for {name times} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set buffers [expr {int(floor(($mean - $group_mean) / $step + 0.5))}]
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $buffers} {incr index} {
      set clock_net [[$gate findITerm CLK] getNet]
      insert_buffer -buffer_cell $buffer -net [$clock_net getName] -load_pins [list $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name gate_delay_$inserted -net_name gate_delay_net_$inserted
      incr inserted
    }
    puts [format "cts: gate %s, %d registers at %.1f ps against %.1f ps, %d buffers" \
      $name [llength $times] $group_mean $mean $buffers]
  }
  return $inserted
}

set gate_buffers [balance_gates $block SS $gate_delay_cell $gate_delay_step]
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -digits 1
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
add_hold_margins constraints/func.sdc
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts_tree.odb
