# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $cts_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl), read once for each corner
foreach corner $cts_corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}
puts "eco: before, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Setup and slew
# ----------------------------------------------------------------------------

# A cell's layout without its threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set masters [dict create]
set footprints [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set masters [$inst getName] $master
  dict set footprints [$inst getName] [footprint $master]
}

# With routing again, repair may buffer and resize, and the changed cells'
# nets are routed below. Without it, only swaps between flavours stay, since
# they keep every pin shape and so the wires as routed.
if {$eco_reroute} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
} else {
  repair_timing -setup -setup_margin 0 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
set swapped 0
set resized 0
set restored 0
set database [ord::get_db]
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    continue
  }
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[footprint $before] eq [footprint $after]} {
    incr swapped
  } elseif {$eco_reroute} {
    incr resized
  } else {
    $inst swapMaster [$database findMaster $before]
    incr restored
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $swapped threshold swaps, $resized resizes, $added cells added, $restored resizes taken back"
puts "eco: after setup repair, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set setup_changes [expr {$resized + $added}]

# ----------------------------------------------------------------------------
# Hold buffers and the router's last violations
# ----------------------------------------------------------------------------

# Signal nets that the detailed router's report names in a violation. Their
# wires are removed and routed again with the hold buffers' nets.
proc marker_nets {block report} {
  if {![file exists $report]} {
    error "eco: the detailed router's report $report is missing"
  }
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

set marker_nets [marker_nets $block $build_dir/detail_route_drc.rpt]
set hold_repair [expr {$eco_reroute && [sta::worst_slack -min] < 0}]
puts "eco: [llength $marker_nets] nets in the router's violations, hold repair $hold_repair,\
  routing again $eco_reroute"
if {!$eco_reroute} {
  set marker_nets {}
}

if {$hold_repair || $setup_changes > 0 || [llength $marker_nets] > 0} {
  if {$hold_repair} {
    repair_timing -hold -hold_margin 0 -skip_buffer_removal
  }

  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  if {[llength $changed] > 0} {
    set_cell_padding
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new or resized cell, and every net in a violation, is
  # routed again. A pin of each is joined again so that the incremental
  # global route takes the net up.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $marker_nets {
    dict set nets $name [$block findNet $name]
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco: [llength $changed] cells added or resized, $destroyed wires removed"

  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  global_connect

  # The router can stop with DRT-1231 on a pin of an untouched net next to
  # the new cells. The wires of every net on that pin's cell are removed too
  # and the route is run once more.
  set routed 0
  for {set attempt 1} {$attempt <= $eco_route_attempts && !$routed} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $build_dir/eco_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    } message]} {
      set routed 1
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      set log [open $build_dir/eco.log]
      set text [read $log]
      close $log
      if {![regexp {.*Pin (\S+) does not have access point} $text -> pin]} {
        error "eco: detailed route stopped: $message"
      }
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route stopped on $pin, which has no net"
    }
    set names {}
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
      }
    }
    puts "eco: route attempt $attempt stopped on $pin, wires of [join $names {, }] removed"
  }
  if {!$routed} {
    error "eco: detailed route stopped in each of $eco_route_attempts attempts"
  }
  puts "eco: [detailed_route_num_drvs] routing violations"
} elseif {$eco_reroute} {
  global_route -end_incremental
}

write_db $build_dir/eco.odb

# With wires routed again the parasitics read above are stale: the finish
# stage reports the extracted timing of the result
if {$hold_repair || $setup_changes > 0 || [llength $marker_nets] > 0} {
  puts "eco: after, timing on the finish stage's extraction"
} else {
  puts "eco: after, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}
