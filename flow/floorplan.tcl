# ============================================================================
# floorplan.tcl : outline, rows and tracks from the netlist
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# Views
read_lef $tech_lef
foreach flavour {L R SL} {
  read_lef [cell_lef $flavour]
}
foreach lef $macro_lef {
  read_lef $lef
}

# Netlist. Timing views come in later stages, so masters without a Liberty
# cell are expected here.
suppress_message ORD 2011
read_verilog $build_dir/synth.v
link_design $design_name

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area, with each flop counted as the scan flop that replaces it
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0
set macro_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double($cell_area) / $dbu / $dbu}]
set macro_area [expr {double($macro_area) / $dbu / $dbu}]

# Core at the planned utilization and aspect
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]
set core_height [expr {round($core_height / $core_grid_y) * $core_grid_y}]
set core_width [expr {round($core_width / $core_grid_x) * $core_grid_x}]
puts [format "Outline: core at the planned utilization %.3f x %.3f um" $core_width $core_height]
lassign $core_frozen core_width core_height

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

puts [format "Outline: cells %.1f um2 (%d flops as %s), macros %.1f um2" \
  $cell_area $flop_count $scan_flop_cell $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin \
    [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# Routing tracks of the platform
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan_work.odb
