# ============================================================================
# eco1_finish.tcl : ECO timing repair, second route, fill and views
# ============================================================================

source flow/settings.tcl
source flow/vt_swap.tcl
set ::eco_route_procs 1
source flow/eco1_route.tcl
set_thread_count $thread_count

set eco_dir ${build_dir}_eco1

# Run plainly, it repairs eco_route.odb and writes eco_repair.odb, routes
# that as eco1_route.tcl does, then runs this file again with
# ECO_FINISH_STEP=views for fill and the views.
set step repair
if {[info exists ::env(ECO_FINISH_STEP)]} {
  set step $::env(ECO_FINISH_STEP)
}

if {$step eq "views"} {
  read_corner_views $cts_flavours $cts_corners
  read_db $eco_dir/eco_repair_route.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Fill
  # --------------------------------------------------------------------------

  # Each threshold flavour in the database gets its own fill, as in finish.tcl
  set fill $filler_cells
  foreach inst [$block getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour eq ""} {
      continue
    }
    foreach cell $filler_cells {
      set name [vt_master $cell $flavour]
      if {[lsearch -exact $fill $name] < 0} {
        lappend fill $name
      }
    }
  }
  puts "eco1_finish: fill cells [join $fill {, }]"
  filler_placement $fill
  global_connect
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Database and views
  # --------------------------------------------------------------------------

  write_db $eco_dir/final.odb
  write_def $eco_dir/final.def
  write_verilog -remove_cells $physical_cells $eco_dir/final.v
  write_abstract_lef -bloat_occupied_layers $eco_dir/$design_name.lef
  write_sdc -no_timestamp $eco_dir/$design_name.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/$design_name.spef

  # --------------------------------------------------------------------------
  # Timing against 1.0
  # --------------------------------------------------------------------------

  eco_compare_timing $eco_dir/final.odb $eco_dir/$design_name.spef $eco_dir/final
  exit
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

read_corner_views $cts_flavours $cts_corners
read_db $eco_dir/eco_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
foreach corner $cts_corners {
  read_spef -corner $corner $eco_dir/eco_route.spef
}
set_dont_use $cts_dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair scope
# ----------------------------------------------------------------------------

# Repair may change only the patch's cells and the nets that the patch
# touched. Every other instance and net is dont_touch for the repair and
# free again before anything is written.
proc read_names {file_name} {
  set names [dict create]
  set file [open $file_name]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}
set eco_insts [read_names $eco_dir/eco_insts.txt]
set eco_nets [read_names $eco_dir/eco_nets.txt]

set frozen_insts {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $eco_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
puts "eco1_finish: [llength $frozen_insts] instances and [llength $frozen_nets] nets held for repair"

proc eco_report {when} {
  foreach corner $::cts_corners {
    puts [format "eco1_finish: %s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $when $corner \
      [eco_worst max $corner] [eco_worst min $corner]]
  }
}
eco_report "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The resizer stops repair_design with RSZ-3006 where it wants a buffer in
# front of a held 1.0 pin. That net is then held too, reported, and the
# repair runs again, at most eco_design_attempts times.
set eco_design_attempts 12
set skipped {}
for {set attempt 1} {$attempt <= $eco_design_attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_design -slew_margin $slew_margin} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Failed to insert buffer before loads for net (\S+)} $text -> held_net]} {
    error "eco1_finish: repair_design stopped: $message"
  }
  set net [$block findNet $held_net]
  $net setDoNotTouch 1
  lappend frozen_nets $net
  lappend skipped $held_net
  if {$attempt == $eco_design_attempts} {
    error "eco1_finish: repair_design still stopped after $eco_design_attempts attempts: $skipped"
  }
}
puts "eco1_finish: repair_design held [llength $skipped] nets with a held load: $skipped"

# Setup is repaired to 20 ps, because the route of the repaired nets cost
# up to 15.6 ps against the repair's own estimate (-12.4 ps extracted for
# +3.2 ps repaired). Hold keeps the flow's 2 ps. Gate cloning and buffer
# removal are left out: on a 1.0 path within the margin (the core reset
# fall to the unit reset registers) they connect a pin to a held 1.0 net
# and stop the repair with ODB-0373.
# Where the setup repair still wants a held 1.0 net (RSZ-3006, ODB-0373),
# that net is held for good and the repair runs again, as for repair_design.
set eco1_setup_margin 20.0
for {set attempt 1} {$attempt <= $eco_design_attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    repair_timing -setup -setup_margin $eco1_setup_margin -skip_gate_cloning -skip_buffer_removal
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Failed to insert buffer before loads for net (\S+)} $text -> held_net]
      && ![regexp {connect iterm to dont_touch net (\S+)} $text -> held_net]} {
    error "eco1_finish: repair_timing stopped: $message"
  }
  set net [$block findNet $held_net]
  if {[$net isDoNotTouch] && [lsearch -exact $skipped $held_net] >= 0} {
    error "eco1_finish: repair_timing stopped again on held net $held_net"
  }
  $net setDoNotTouch 1
  lappend frozen_nets $net
  lappend skipped $held_net
  puts "eco1_finish: repair_timing held $held_net"
  if {$attempt == $eco_design_attempts} {
    error "eco1_finish: repair_timing still stopped after $eco_design_attempts attempts: $skipped"
  }
}
repair_timing -hold -hold_margin $eco_hold_margin
eco_report "after repair"

foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# Cells that repair added or resized
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco1_finish: repair added $added cells and resized [expr {[llength $changed] - $added}]"

# Repair cells take the patch's prefix, so that the [frozen] table names
# every added cell with one pattern
set index 0
foreach inst $changed {
  if {![dict exists $masters [$inst getName]]} {
    incr index
    $inst rename "eco1_r$index"
  }
}

# ----------------------------------------------------------------------------
# Legal placement and route of the repair
# ----------------------------------------------------------------------------

# As in eco1_place.tcl, every other cell is locked around the legaliser
set movable [dict create]
foreach inst $changed {
  dict set movable [$inst getName] [$inst getLocation]
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $changed] > 0} {
  set_cell_padding
  detailed_placement
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set worst_distance 0
set worst_name ""
foreach inst $changed {
  lassign [dict get $movable [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_name [$inst getName]
  }
}
puts [format "eco1_finish: largest displacement of a repair cell %.3f um %s" \
  [expr {double($worst_distance) / [$block getDbUnitsPerMicron]}] $worst_name]
check_placement -verbose

set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/global_route_repair.rpt
puts "eco1_finish: [dict size $rerouted] nets of repaired cells to route again"

write_db $eco_dir/eco_repair.odb

# Route and views in sessions of their own, each after the last
if {[llength [eco_open_nets]] > 0} {
  exec env ECO_ROUTE_IN=eco_repair ECO_ROUTE_OUT=eco_repair_route ECO_ROUTE_TIMING=0 \
    openroad -no_init -no_splash -exit flow/eco1_route.tcl >@stdout 2>@stderr
} else {
  file copy -force $eco_dir/eco_repair.odb $eco_dir/eco_repair_route.odb
}
exec env ECO_FINISH_STEP=views openroad -no_init -no_splash -exit flow/eco1_finish.tcl >@stdout 2>@stderr
