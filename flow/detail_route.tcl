# ============================================================================
# detail_route.tcl : filler cells and detailed route
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/global_route.odb

# Filler and decap cells go in before the router, so it sees their shapes
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc $build_dir/detail_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -droute_end_iter $route_end_iteration \
  -save_guide_updates \
  -verbose 1

write_db $build_dir/detail_route.odb

set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations"
