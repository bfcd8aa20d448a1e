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

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports {scan_en test_mode}]

puts "eco: before, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Repair, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

global_connect
detailed_route \
  -output_drc $build_dir/eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

write_db $build_dir/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: after, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps,\
  [detailed_route_num_drvs] routing violations"
