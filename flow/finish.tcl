# ============================================================================
# finish.tcl : final database, netlist, parasitics, abstract and SDC
# ============================================================================

source flow/settings.tcl
source flow/vt_swap.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $cts_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Filler and decap cells in every gap left after routing. They carry only
# the rails and M1 shapes, below the signal layers. The placer fills a gap
# with cells of its neighbours' implant, so each flavour that the database
# holds gets its fill: the ECO's hold swaps can bring in RVT.
set fill $filler_cells
foreach inst [[ord::get_db_block] getInsts] {
  set flavour [vt_flavour [[$inst getMaster] getName]]
  if {$flavour eq ""} {
    continue
  }
  foreach cell $filler_cells {
    set name [vt_master $cell $flavour]
    if {[lsearch -exact $fill $name] < 0} {
      lappend fill $name
    }
  }
}
puts "finish: fill cells [join $fill {, }]"
filler_placement $fill
global_connect
check_placement -verbose

# Database and layout views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
write_sdc -no_timestamp $build_dir/$design_name.sdc

# Parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_spef $build_dir/$design_name.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]

utl::redirectFileBegin $build_dir/final_timing.rpt
report_units
report_tns -digits 1
foreach corner $cts_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end
}
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
utl::redirectFileEnd

puts "finish: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps (extracted)"
