# ============================================================================
# views_timing.tcl : timing report of one mode at one corner
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $build_dir/views
set sdc $views_dir/$mode.sdc
set report $views_dir/timing/${mode}_$corner.rpt

# One corner a session, as sign-off times them
read_timing_views $cts_flavours $corner
read_db $build_dir/final.odb
read_spef $build_dir/$design_name.spef

# The hand-off SDC is read as the chip reads it, so the sign-off helper
# must not be loaded by it
read_sdc $sdc
if {[namespace exists ::clock_arrival]} {
  error "views_timing: $sdc loads the sign-off installation"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set port_groups {
  block-in      {bi_valid bi_header bi_data[*]}                      {bi_ready}
  result-out    {ro_ready}                                           {ro_valid ro_first ro_last ro_data[*]}
  pass-through  {pt_in_valid pt_in_side[*] pt_in_data[*]}           {pt_out_valid pt_out_side[*] pt_out_data[*]}
  APB           {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  scan          {scan_in[*]}                                         {scan_out[*]}
  resets        {rst_n apb_presetn}                                  {}
}

# Worst slack over the paths that the arguments select, or "none"
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Ports without a delay, one warning line each
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set undelayed [lsearch -all -inline -not [split [utl::redirectStringEnd] "\n"] {}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
utl::redirectFileBegin $report
puts "sighet_txs timing, mode $mode, corner $corner"
puts "database $build_dir/final.odb, parasitics $build_dir/$design_name.spef, constraints $sdc"
puts ""
report_units
puts ""

# Summary
set setup [format %.1f [sta::worst_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
puts "worst setup slack $setup ps"
puts "worst hold slack $hold ps"
report_tns -digits 1
puts ""
puts [format "%-14s %12s %12s %12s %12s" "Port slack" "in setup" "in hold" "out setup" "out hold"]
foreach {interface inputs outputs} $port_groups {
  set row [list $interface]
  foreach delay {max min} {
    lappend row [worst_slack -from [get_ports $inputs] -path_delay $delay]
  }
  foreach delay {max min} {
    lappend row [expr {[llength $outputs] ? [worst_slack -to [get_ports $outputs] -path_delay $delay] : "none"}]
  }
  puts [format "%-14s %12s %12s %12s %12s" {*}$row]
}
puts ""

puts "ports without a delay: [llength $undelayed]"
foreach line $undelayed {
  puts "  $line"
}
puts ""

# Worst endpoints, then the worst path of each check in full
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# Worst port path of each interface and check
foreach {interface inputs outputs} $port_groups {
  puts "==== $interface ports"
  foreach delay {max min} {
    report_checks -from [get_ports $inputs] -path_delay $delay -fields {slew capacitance} -digits 1
    if {[llength $outputs]} {
      report_checks -to [get_ports $outputs] -path_delay $delay -fields {slew capacitance} -digits 1
    }
  }
}
utl::redirectFileEnd

puts "views_timing: $mode $corner setup $setup ps hold $hold ps, [llength $undelayed] ports without a delay, report $report"
