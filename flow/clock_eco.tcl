# ============================================================================
# clock_eco.tcl : clock pin slew repair on the routed database
# ============================================================================

# The tree builder can hang a lone register on an upper-level net of its
# tree far from the other sinks (run 19: a copy of u_apb.request_word[0]
# 123 um from its driver, 74.8 ps at TT). Such a pin gets a buffer of its
# own at the register, and only the nets that it splits are routed again.

source flow/settings.tcl
set_thread_count $route_thread_count

read_corner_views $cts_flavours TT
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/detail_route.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock pins at or over the margin, grouped by net and distance
set groups {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_eco: no slew at [get_full_name $pin]: $slew"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew < $clock_eco_slew} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts [format "clock_eco: %s %.1f ps on %s at (%.1f, %.1f) um" [get_full_name $pin] $slew \
    [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set placed 0
  set index 0
  foreach group $groups {
    lassign $group group_net group_x group_y members
    if {$group_net eq [$net getName] &&
        abs($group_x - $x) + abs($group_y - $y) <= $clock_eco_reach * $dbu} {
      lset groups $index 3 [concat $members [list [get_full_name $pin]]]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    lappend groups [list [$net getName] $x $y [list [get_full_name $pin]]]
  }
}
puts [format "clock_eco: worst register clock slew %.1f ps at TT, %d buffers to add" $worst [llength $groups]]

if {[llength $groups] > 0} {
  # Every cell but the new buffers stays where it is
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set index 0
  foreach group $groups {
    lassign $group net_name x y members
    set name clock_eco_$index
    set old_net [$block findNet $net_name]
    odb::dbWire_destroy [$old_net getWire]
    insert_buffer -buffer_cell $clock_eco_buffer -net [get_nets $net_name] \
      -load_pins [get_pins $members] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the names that it is given
    set new_net [[sta::sta_to_db_pin [lindex [get_pins $members] 0]] getNet]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    puts [format "clock_eco: %s (%s) drives %s, %d pins" [$buffer getName] \
      [[$buffer getMaster] getName] [$new_net getName] [llength $members]]
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
  detailed_route \
    -output_drc $build_dir/clock_eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "clock_eco: $violations violations after the route"
  if {$violations > 0} {
    error "clock_eco: $violations router violations"
  }
}

write_db $build_dir/clock_eco.odb
