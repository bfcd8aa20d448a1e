# ============================================================================
# cts.tcl : clock tree, SRAM clock pins and gated branches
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

# Arrivals from here on as the port budgets count them
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches against the free tree
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates as sinks of their own and their
# gated groups only coarsely against the free registers. A gate whose group
# arrives early gets buffers ahead of its clock pin, so that its group meets
# the mean arrival of the registers. The pass-through gates get their own
# branches below.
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
    if {$gate ne {} && ![string match $::branch_gates [$gate getName]]} {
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

# ----------------------------------------------------------------------------
# Pass-through branches
# ----------------------------------------------------------------------------

# The tree builder gives each gated net a tree of its own over the bounding
# box of its registers. In run 14 the stage 2 registers lay along the whole
# bus path, one net of that tree spanned 260 um with eight loads (77 ps of
# clock-pin slew at TT in run 15), and the group arrived up to 60 ps early at
# SS. The branches below the pass-through gates are therefore built again:
# short leaves of bounded fanout at their registers, a trunk of four-way
# splits from the gate, and delay buffers ahead of the gate and of each early
# leaf up to the mean register arrival.

# Registers and tree cells below a gate's output
proc branch_below {net} {
  set sinks {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        error "branch_below: [$inst getName] ([$master getName]) on [$net getName]"
      }
    }
  }
  return [list $sinks $cells]
}

# Points {x y item} split at the median of the wider side until each part
# holds at most count points within a half perimeter of span (um)
proc split_points {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_points [lrange $sorted $half end] $count $span]]
}

proc centroid {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc place_buffer {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  if {$input ne {}} {
    [$inst findITerm A] connect $input
  }
  return $output
}

# Trunk from net down to the leaves {x y leaf_input}, four ways a level
proc build_trunk {block prefix leaves net} {
  if {[llength $leaves] <= $::branch_trunk_fanout} {
    foreach leaf $leaves {
      [lindex $leaf 2] connect $net
    }
    return
  }
  set quarters {}
  foreach half [split_points $leaves [expr {([llength $leaves] + 1) / 2}] 1e9] {
    lappend quarters {*}[split_points $half [expr {([llength $half] + 1) / 2}] 1e9]
  }
  foreach quarter $quarters {
    if {[llength $quarter] == 1} {
      [lindex $quarter 0 2] connect $net
      continue
    }
    lassign [centroid $quarter] x y
    set name ${prefix}_trunk_[incr ::branch_trunk_count]
    build_trunk $block $prefix $quarter [place_buffer $block $::branch_trunk_buffer $name $x $y $net]
  }
}

# One gate's branch; returns its leaf buffers
proc build_branch {block gate prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_inst [$block findInst $gate]
  set gated_net [[$gate_inst findITerm GCLK] getNet]
  lassign [branch_below $gated_net] sinks cells

  # Tree builder's cells below the gate
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # Leaves at their registers
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  set leaves {}
  set fanouts {}
  set longest 0.0
  foreach part [split_points $points $::branch_leaf_fanout $::branch_leaf_span] {
    lassign [centroid $part] x y
    set name ${prefix}_leaf_[expr {[llength $leaves] + 1}]
    set net [place_buffer $block $::branch_leaf_buffer $name $x $y {}]
    set leaf [$block findInst $name]
    foreach point $part {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $net
    }
    lappend leaves [list $x $y [$leaf findITerm A]]
    lappend fanouts [llength $part]
    set longest [expr {max($longest, [half_perimeter [concat $part [list [list $x $y]]]])}]
  }

  # Gate and root buffer amid the registers, trunk below
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $gate_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set root [place_buffer $block $::branch_trunk_buffer ${prefix}_root $x $y $gated_net]
  set ::branch_trunk_count 0
  build_trunk $block $prefix $leaves $root

  puts [format "cts: branch %s at (%.1f, %.1f) um, %d registers in %d leaves of %d to %d,\
    longest leaf %.1f um, %d trunk buffers, %d cells of the tree builder removed" \
    $gate $x $y [llength $sinks] [llength $leaves] [tcl::mathfunc::min {*}$fanouts] \
    [tcl::mathfunc::max {*}$fanouts] $longest [expr {$::branch_trunk_count + 1}] [llength $cells]]
  return [lmap leaf $leaves { [lindex $leaf 2] getInst }]
}

# Mean register arrival of the clock (ps) at one corner, and the arrivals
# of each leaf's registers
proc leaf_arrivals {leaves corner} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  set register {}
  dict for {pin corners} $arrivals {
    set time [expr {1e12 * [dict get $corners $corner]}]
    set total [expr {$total + $time}]
    dict set register [sta::sta_to_db_pin $pin] $time
  }
  set found {}
  foreach leaf $leaves {
    set times {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend times [dict get $register $iterm]
      }
    }
    dict set found [$leaf getName] $times
  }
  return [list [expr {$total / [dict size $arrivals]}] $found]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_ahead {block inst_name pin_name name} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm $pin_name] getNet]
  insert_buffer -buffer_cell $::gate_delay_cell -net [$net getName] -load_pins [list $inst_name/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

# Branches
set branch_leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $branch_gates $name]} {
    regexp {u_(\w+)_gate} $name -> label
    dict set branch_leaves $name [build_branch $block $name pass_$label]
  }
}
if {[dict size $branch_leaves] == 0} {
  error "no clock gate matches $branch_gates"
}
set_cell_padding
detailed_placement
estimate_parasitics -placement

# Delay ahead of each gate, one buffer at a time while its latest leaf is
# early by more than half a buffer. A buffer at the gate adds 22 to 32 ps at
# SS, depending on the wire ahead of it.
dict for {gate leaves} $branch_leaves {
  regexp {u_(\w+)_gate} $gate -> label
  set count 0
  while 1 {
    lassign [leaf_arrivals $leaves SS] clock_mean times
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { mean [dict get $times [$leaf getName]] }]]
    if {$clock_mean - $latest < $gate_delay_step / 2 || $count == $branch_gate_delays} {
      break
    }
    delay_ahead $block $gate CLK pass_${label}_gate_delay_[incr count]
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: branch %s, %d buffers ahead of the gate, latest leaf at %.1f ps against %.1f ps" \
    $gate $count $latest $clock_mean]
}

# Delay ahead of each early leaf. A buffer adds about one step at SS, but
# less in a long chain, so the leaves are measured again after each round.
set all_leaves [concat {*}[dict values $branch_leaves]]
for {set round 1} {$round <= 3} {incr round} {
  lassign [leaf_arrivals $all_leaves SS] clock_mean times
  set added 0
  dict for {leaf values} $times {
    set count [expr {int(floor(($clock_mean - [mean $values]) / $gate_delay_step + 0.5))}]
    for {set index 1} {$index <= $count} {incr index} {
      delay_ahead $block $leaf A ${leaf}_delay_${round}_$index
      incr added
    }
  }
  puts "cts: branch balance, round $round, $added leaf delay buffers"
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

lassign [leaf_arrivals $all_leaves SS] clock_mean times
dict for {gate leaves} $branch_leaves {
  set offsets {}
  foreach leaf $leaves {
    foreach time [dict get $times [$leaf getName]] {
      lappend offsets [expr {$time - $clock_mean}]
    }
  }
  puts [format "cts: branch %s at SS, registers %+.1f to %+.1f ps (mean %+.1f) from the mean %.1f ps" \
    $gate [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets] $clock_mean]
}

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------

# The tree builder can hang a lone register on an upper net of its tree,
# far from that net's other loads. Such a register gets a buffer of its own
# beside it, ahead of the repair session. Clock gates keep their place in
# the balance above.
set dbu [$block getDbUnitsPerMicron]
set far_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sink [$inst getLocation]
    set source [[$driver getInst] getLocation]
    set distance [expr {(abs([lindex $sink 0] - [lindex $source 0]) + abs([lindex $sink 1] - [lindex $source 1])) / double($dbu)}]
    if {$distance > $clock_sink_reach} {
      lappend far_sinks [list $inst $iterm $distance]
    }
  }
}

set index 0
foreach far $far_sinks {
  lassign $far inst iterm distance
  set net [$iterm getNet]
  set location [$inst getLocation]
  insert_buffer -buffer_cell $clock_sink_buffer -net [$net getName] \
    -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name far_sink_$index -net_name far_sink_${index}_net
  [$iterm getNet] setSigType CLOCK
  puts [format "cts: %s %.1f um from its driver on %s, buffer %s" [$inst getName] $distance [$net getName] \
    [[[[$iterm getNet] getFirstOutput] getInst] getName]]
  incr index
}
puts "cts: [llength $far_sinks] registers farther than $clock_sink_reach um from their clock driver"

set_cell_padding
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts_built.odb
