# ============================================================================
# global_route.tcl : global route and antenna repair
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $cts_dont_use
unset_dont_use $hold_cells

# Signals on M2 to M7, the clock on M5 to M7
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build_dir/global_route_congestion.rpt \
  -verbose

# ASAP7's technology file has no antenna rules, so this repair finds
# nothing; it stays for a kit update
repair_antennas
check_antennas

write_db $build_dir/global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

utl::redirectFileBegin $build_dir/global_route_timing.rpt
report_units
report_tns -digits 1
foreach corner $cts_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

puts "global_route: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
