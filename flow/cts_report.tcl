# ============================================================================
# cts_report.tcl : functional timing after the clock tree
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

utl::redirectFileBegin $build_dir/cts_timing.rpt
report_units
report_tns -digits 1
foreach corner $cts_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
utl::redirectFileEnd

puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts "cts: [llength [[ord::get_db_block] getInsts]] instances"
