# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_timing_views $place_flavours $place_corner
read_db $build_dir/floorplan.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Pins and macros are fixed by the floorplan
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left $place_pad_global \
  -pad_right $place_pad_global

# Buffers from the timing-driven passes take their supplies
global_connect

write_db $build_dir/global_place.odb
