# ============================================================================
# report_clock.tcl : clock arrivals at registers and port registers
# ============================================================================

source flow/settings.tcl

proc stop {message} {
  puts "report_clock: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {REPORT_DB REPORT_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set database $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]

if {![file isfile $database]} {
  stop "no database $database"
}
# The sign-off times the port registers at the three corners of the kit
set report_corners {SS TT FF}
if {$corner ni $report_corners} {
  stop "corner $corner is not one of $report_corners"
}
if {$spef ne "" && ![file isfile $spef]} {
  stop "no SPEF $spef"
}
if {![file isfile $sdc]} {
  stop "no SDC $sdc"
}

# One corner a session, because with several loaded the latencies of one
# corner leak into another
read_timing_views $cts_flavours $corner
if {[catch {read_db $database} message]} {
  stop "$database cannot be read: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Before the tree is built, the clock port's own net reaches the clock pins
set report_clocks {clk apb_pclk}
foreach clock_port $report_clocks {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no port $clock_port"
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr direct
    }
  }
  if {$direct} {
    stop "no clock tree on $clock_port: its port net reaches $direct clock pins"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Arrivals as the port budgets of the SDC count them: the active edge of each
# register, midway between early and late, with the SRAMs left out. The
# helper comes with the sign-off's SDC procedures that the SDC sources.
if {[info commands ::clock_arrival::latencies] eq ""} {
  stop "$sdc does not source the sign-off's SDC procedures"
}
set arrival {}
set register_clock {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    set name [get_full_name [$pin instance]]
    dict set arrival $name [expr {[lindex $times 1] * 1e12}]
    dict set register_clock $name $clock
  }
}

set members {}
dict for {name clock} $register_clock {
  dict lappend members [list $clock all] $name
}
foreach clock $report_clocks {
  if {![dict exists $members [list $clock all]]} {
    stop "no register arrival of $clock was measured"
  }
}

# ----------------------------------------------------------------------------
# Port registers by interface
# ----------------------------------------------------------------------------

set interfaces {bi_* ro_* pt_* apb_*}

# The APB clock and reset ports reach no interface register
set left_out {apb_pclk apb_presetn}

set missing {}
foreach interface $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $interface] {
    if {[get_name $port] in $left_out} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $register_clock $name] && $name ni $found} {
      lappend found $name
      dict lappend members [list [dict get $register_clock $name] $interface] $name
    }
  }
  if {![llength $found]} {
    lappend missing $interface
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The sign-off's window for port registers about the mean on ASAP7
set port_window 30.0

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts "report_clock: corner $corner, $database, parasitics from $parasitics"
puts ""
puts [format "%-9s %-6s %9s %8s %8s %8s %8s %9s %9s %8s" \
  Clock Group Registers Min Mean Max Skew Early Late Beyond]

set port_registers {}
foreach clock $report_clocks {
  set clock_mean [mean [lmap name [dict get $members [list $clock all]] { dict get $arrival $name }]]
  foreach group [concat all $interfaces] {
    if {![dict exists $members [list $clock $group]]} {
      continue
    }
    set names [dict get $members [list $clock $group]]
    set times [lmap name $names { dict get $arrival $name }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set columns [list $clock $group [llength $names] $low [mean $times] $high [expr {$high - $low}]]
    if {$group eq "all"} {
      puts [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f" {*}$columns]
      continue
    }
    set offsets [lmap time $times { expr {$time - $clock_mean} }]
    set beyond 0
    foreach name $names offset $offsets {
      if {abs($offset) > $port_window} {
        incr beyond
      }
      lappend port_registers [list $clock $group [string map {\\ {}} $name] [dict get $arrival $name] $offset]
    }
    puts [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %8d" {*}$columns \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $beyond]
  }
}
puts ""
puts "Times in ps. Early and Late are the offsets of the earliest and latest port register"
puts "from the mean arrival of all registers of the clock. Beyond counts the port registers"
puts "more than $port_window ps from that mean."

# Port registers furthest from the mean
puts ""
puts [format "%-9s %-6s %8s %8s  %s" Clock Group Arrival Offset Register]
foreach interface $interfaces {
  set ranked {}
  foreach entry [lsearch -all -inline -index 1 -exact $port_registers $interface] {
    lappend ranked [list [expr {abs([lindex $entry 4])}] {*}$entry]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
    lassign $entry size clock group name time offset
    puts [format "%-9s %-6s %8.1f %8.1f  %s" $clock $group $time $offset $name]
  }
}

# Every port register, on request
if {[info exists ::env(REPORT_REGISTERS)]} {
  set file [open $::env(REPORT_REGISTERS) w]
  puts $file [format "%-9s %-6s %8s %8s  %s" Clock Group Arrival Offset Register]
  foreach entry $port_registers {
    puts $file [format "%-9s %-6s %8.1f %8.1f  %s" {*}[lrange $entry 0 1] {*}[lrange $entry 3 4] [lindex $entry 2]]
  }
  close $file
}

puts ""
if {[llength $missing]} {
  stop "no port register found for [join $missing {, }]"
}
puts "report_clock: [dict size $arrival] registers measured at $corner"
