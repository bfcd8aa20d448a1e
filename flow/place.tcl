# ============================================================================
# place.tcl : electrical repair, legal placement and timing at SS
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_timing_views $place_flavours $place_corner
read_db $build_dir/global_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Port buffers, a tie cell for each tied pin, and electrical repair.
# buffer_ports and repair_design leave nets under case analysis alone, so
# scan_en and test_mode are freed for this step to get their buffer trees,
# then held again as func.sdc holds them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 */[join $tie_low_cell /]
repair_tie_fanout -separation 1.0 */[join $tie_high_cell /]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

# Legal placement
set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
write_def $build_dir/place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

utl::redirectFileBegin $build_dir/place_timing.rpt
report_units
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
utl::redirectFileEnd

puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps (ideal clocks)"
puts "place: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations,\
  [llength [[ord::get_db_block] getInsts]] instances"
