# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output
source flow/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
set views_dir $build_dir/views
set check_dir $build_dir/view_check

read_timing_views $cts_flavours $corner
read_db $build_dir/final.odb
read_spef $build_dir/$design_name.spef

# The functional hand-off SDC without its driving cells. The chip times its
# own drivers, and a driving cell on the clock port would add its delay to
# every arc of the view.
set file [open $views_dir/func.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] == 0} {
  error "timing_model: no set_driving_cell in $views_dir/func.sdc"
}
file mkdir $check_dir
set model_sdc $check_dir/model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_sdc $model_sdc

write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
puts "timing_model: wrote $views_dir/${design_name}_$corner.lib"

# ----------------------------------------------------------------------------
# Port arcs of the block, for the view check
# ----------------------------------------------------------------------------

# The model is built without the SDC's derates, port delays and port loads,
# so the paths it is compared with drop the derates too. Each output is
# loaded with a value on the model's load axis.
unset_timing_derate
set check_load 5.76
set outputs {bi_ready ro_valid ro_data[0] pt_out_valid pt_out_data[255] apb_prdata[0] apb_pready}
set inputs {bi_valid bi_data[0] ro_ready pt_in_valid pt_in_data[0] apb_psel apb_pwdata[0]}
set_load -pin_load $check_load [get_ports $outputs]

# Each report is one JSON document, kept whole under its port and check
proc arc_report {port kind edge command} {
  utl::redirectStringBegin
  uplevel #0 $command
  set report [string trim [utl::redirectStringEnd]]
  return "{\"port\": \"$port\", \"kind\": \"$kind\", \"edge\": \"$edge\", \"report\": $report}"
}

set reports {}
foreach port $outputs {
  foreach edge {rise fall} {
    lappend reports [arc_report $port clock_to_output $edge \
      [list report_checks -${edge}_to [get_ports $port] -path_delay max -format json]]
  }
}
foreach port $inputs {
  foreach {kind delay} {setup max hold min} {
    foreach edge {rise fall} {
      lappend reports [arc_report $port $kind $edge \
        [list report_checks -${edge}_from [get_ports $port] -path_delay $delay -format json]]
    }
  }
}

set arcs $check_dir/arcs_$corner.json
set file [open $arcs w]
puts $file "{\"corner\": \"$corner\", \"load_ff\": $check_load, \"arcs\": \[\n[join $reports ",\n"]\n\]}"
close $file
puts "timing_model: port arcs of the block in $arcs"
