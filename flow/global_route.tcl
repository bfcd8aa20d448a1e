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

# Rebuffer chains of the tree stage's repair
remove_buffer_chains

# Signals on M2 to M7, the clock on M5 to M7
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Layer assignment by wire resistance and slack. By default the router puts
# each segment on the lowest layer with room, and M7 carried 0.3% of its
# capacity because M3 and M5 never fill; this way long and critical nets
# rise to M6 and M7.
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build_dir/global_route_congestion.rpt \
  -resistance_aware \
  -verbose

puts "global_route: before repair, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps, [llength [[ord::get_db_block] getInsts]] instances"

# ----------------------------------------------------------------------------
# Repair on the global route's parasitics
# ----------------------------------------------------------------------------

# Nets that the global router takes round congestion come out longer than
# the placement estimate: in run 14 a detour gave one register input 900 ps
# of slew and its path -104 ps of setup, which the detailed route then kept
# (-44 ps extracted) with no way to buffer them short of routing again. The
# slew, setup and hold repairs of the tree stage are therefore run again
# here, before the detailed route, with the same margins. The resizer
# routes the nets it changes again; cells that legalisation moves have their
# nets routed again between -start_incremental and -end_incremental.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "global_route: [llength [buffer_chain_insts]] rebuffer chains of $buffer_chain_min or more after repair"
add_hold_margins constraints/func.sdc
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
set_cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_incremental.rpt
check_placement -verbose

# ASAP7's technology file has no antenna rules, so this repair finds
# nothing; it stays for a kit update
repair_antennas
check_antennas

write_db $build_dir/global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The hold figures below keep the repair's extra clock uncertainty on the
# SRAM and first scan clock pins, as the tree stage's do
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
  worst hold slack [format %.1f [sta::worst_slack -min]] ps with the repair's margins"
