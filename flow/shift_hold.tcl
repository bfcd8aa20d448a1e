# ============================================================================
# shift_hold.tcl : hold repair of the scan paths in shift mode
# ============================================================================

# The functional SDC holds scan_en at 0, so the scan paths get their hold
# repair here, in a session of their own with the shift constraints. Hold
# does not depend on the period, and the shift clocks leave setup ample room.
source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/cts_tree.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $cts_dont_use
unset_dont_use $hold_cells

estimate_parasitics -placement
add_hold_margins constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
set_cell_padding
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

puts "shift_hold: worst shift hold slack [format %.1f [sta::worst_slack -min]] ps"
