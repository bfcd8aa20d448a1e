# ============================================================================
# detail_route.tcl : detailed route
# ============================================================================

source flow/settings.tcl
set_thread_count $route_thread_count

read_db $build_dir/global_route.odb
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

detailed_route \
  -output_drc $build_dir/detail_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -save_guide_updates \
  -verbose 1

write_db $build_dir/detail_route.odb

set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations"
