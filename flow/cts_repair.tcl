# ============================================================================
# cts_repair.tcl : functional timing repair on the built tree
# ============================================================================

# The repair runs in a session of its own. In the tree's session, with the
# pass-through branches rebuilt and a buffer put ahead of one of their
# gates, repair_design stopped with ORD-2018 (Pin is not ITerm or BTerm or
# modITerm) in three trials. On the same database read afresh it runs
# through.
source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/cts_built.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $cts_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

estimate_parasitics -placement
report_clock_skew -setup -digits 1

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
add_hold_margins constraints/func.sdc
repair_timing -hold -hold_margin $hold_margin

set_cell_padding
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts_tree.odb
