# ============================================================================
# check_reset_bound.tcl : reset fall against the first edge at unit resets
# ============================================================================

source flow/settings.tcl

proc stop {message} {
  puts "check_reset_bound: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Without REPORT_SPEF the parasitics are estimated from the placement

foreach name {REPORT_DB REPORT_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set database $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]

# REPORT_CLEAR_ARCS=1 searches the synchronizers' clear arcs before the SDC
# is read, so that an SDC without that setting can be judged on the paths
set clear_arcs [expr {[info exists ::env(REPORT_CLEAR_ARCS)] && $::env(REPORT_CLEAR_ARCS)}]

foreach file [concat $database $spef $sdc] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not one of SS TT FF"
}

# One corner a session
read_timing_views $cts_flavours $corner
if {[catch {read_db $database} message]} {
  stop "$database cannot be read: $message"
}
if {$clear_arcs} {
  set ::sta_preset_clear_arcs_enabled 1
}
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Unit reset registers
# ----------------------------------------------------------------------------

# Each reset register and its copies take the synchronizer's output of its
# clock's reset port
set reset_ports {clk rst_n apb_pclk apb_presetn}
set registers {}
foreach cell [get_cells -quiet {reset_*_reg*}] {
  if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
    lappend registers $cell
  }
}
if {[llength $registers] < 11} {
  stop "[llength $registers] unit reset registers found, 11 or more expected"
}

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [expr {[get_property $clock period]}]
}

# Timing is brought up to date before pin arrivals are read
report_checks -path_delay max -group_path_count 1 > /dev/null

puts "check_reset_bound: corner $corner, $database, $sdc, clear arcs [expr {$clear_arcs ? "searched" : "as the SDC sets"}]"
puts ""
puts [format "%-26s %-11s %-10s %9s %9s %9s %9s %9s %9s" \
  Register Port Check Arrival Required Edge1 Margin Slack Hold]

set failures 0
set worst {}
foreach register $registers {
  set name [get_full_name $register]
  set clock_pin [get_pins $name/CLK]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    stop "$name/CLK has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set port [dict get $reset_ports $clock]

  # The first edge after the port's reference edge: one period and the
  # clock arrival at the register, midway between early and late as the
  # port budgets count it
  set latency [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  set edge1 [expr {[dict get $periods $clock] + $latency}]

  # Hold keeps the fall from being taken at the reference edge itself
  set hold "-"
  set early [find_timing_paths -from [get_ports $port] -to [get_pins $name/D] -path_delay min]
  if {[llength $early]} {
    set hold [format %.1f [expr {[[lindex $early 0] slack] * 1e12}]]
  }

  set ends [find_timing_paths -from [get_ports $port] -to [get_pins $name/D] -path_delay max]
  if {![llength $ends]} {
    puts [format "%-26s %-11s %-10s %9s %9s %9.1f %9s %9s %9s FAIL" $name $port untimed - - $edge1 - - $hold]
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set kind [expr {[$end is_path_delay] ? "max_delay" : "setup"}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set slack [expr {[$end slack] * 1e12}]
  set margin [expr {$edge1 - $required}]
  set status ""
  if {$margin <= 0.0 || $slack < 0.0 || ($hold ne "-" && $hold < 0.0)} {
    incr failures
    set status " FAIL"
  }
  puts [format "%-26s %-11s %-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9s%s" \
    $name $port $kind $arrival $required $edge1 $margin $slack $hold $status]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack $name $port $edge1 $margin]
  }
}

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

if {[llength $worst]} {
  lassign $worst slack name port edge1 margin
  puts ""
  puts "check_reset_bound: worst $name, slack [format %.1f $slack] ps, edge 1 at $name/CLK [format %.1f $edge1] ps,\
    required [format %.1f $margin] ps before it"
  report_checks -from [get_ports $port] -to [get_pins $name/D] -path_delay max \
    -format full_clock_expanded -fields {slew cap}
}

if {$failures} {
  stop "$failures unit reset registers take the reset fall late or untimed at $corner"
}
puts "check_reset_bound: PASS [llength $registers] unit reset registers at $corner"
