# ============================================================================
# vt_swap.tcl : threshold-flavour swaps on a timed, routed database
# ============================================================================

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_master {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour" name
  return $name
}

# The flavour one step slower (toward R) or faster (toward SL)
proc vt_step {flavour direction} {
  if {$direction eq "slower"} {
    return [dict get {SL L L R R {}} $flavour]
  }
  return [dict get {R L L SL SL {}} $flavour]
}

# Cells that a swap may touch: logic and buffers off the clock network, and
# for hold also the scan flops, whose clock pin is their only one on it
proc vt_swappable {inst direction} {
  set master [$inst getMaster]
  if {[$master isBlock] || [vt_flavour [$master getName]] eq ""} {
    return 0
  }
  set flop [string match SDF* [$master getName]]
  if {$flop && $direction ne "slower"} {
    return 0
  }
  if {[regexp {^(DFF|ICG|DHL|DLL|TAPCELL|DECAP|FILLER|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      if {!$flop || [[$iterm getMTerm] getName] ne "CLK"} {
        return 0
      }
    }
  }
  return 1
}

# The swappable instances on a path, from its startpoint to its endpoint
proc vt_path_insts {path direction} {
  set insts {}
  set seen [dict create]
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[vt_swappable $inst $direction]} {
      lappend insts [list $inst [get_cells -of_objects $pin]]
    }
  }
  return $insts
}

proc vt_swap {inst flavour} {
  set master [[ord::get_db] findMaster [vt_master [[$inst getMaster] getName] $flavour]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Worst slack of the paths through a cell's outputs
proc vt_inst_slack {cell min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slacks and margins here are in the SDC's unit (ps), as get_property gives
# them and -slack_max takes them
proc vt_pin_slack {pin min_max} {
  return [get_property $pin slack_$min_max]
}

# Endpoints with slack under the bound, worst first, one path each
proc vt_violations {min_max bound} {
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay $min_max -slack_max $bound \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends $path_end
  }
  return $ends
}

# Swap cells on each violating path one step in the direction that mends
# it, and keep a swap only where the endpoint gains and the other check
# through that cell stays at or above its bound (or no worse where it was
# already below).
proc vt_repair {min_max margin other_margin {max_passes 4}} {
  set other [expr {$min_max eq "min" ? "max" : "min"}]
  set direction [expr {$min_max eq "min" ? "slower" : "faster"}]
  set kept 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set gained 0
    # Paths are read before any swap: a swap invalidates the timer's paths
    set work {}
    foreach path_end [vt_violations $min_max $margin] {
      set path [$path_end path]
      lappend work [list [get_full_name [$path pin]] [vt_path_insts $path $direction]]
    }
    if {[llength $work] == 0} {
      break
    }
    foreach item $work {
      lassign $item endpoint_name pairs
      set endpoint [get_pins $endpoint_name]
      foreach pair $pairs {
        lassign $pair inst cell
        set slack [vt_pin_slack $endpoint $min_max]
        if {$slack >= $margin} {
          break
        }
        set before [[$inst getMaster] getName]
        set flavour [vt_step [vt_flavour $before] $direction]
        if {$flavour eq ""} {
          continue
        }
        set other_before [vt_inst_slack $cell $other]
        if {![vt_swap $inst $flavour]} {
          continue
        }
        set after [vt_pin_slack $endpoint $min_max]
        set other_after [vt_inst_slack $cell $other]
        set bound [expr {min($other_margin, $other_before)}]
        if {$after > $slack + 0.05 && $other_after >= $bound} {
          incr kept
          incr gained
        } else {
          $inst swapMaster [[ord::get_db] findMaster $before]
        }
      }
    }
    puts "vt_repair $min_max: pass $pass, [llength $work] endpoints, $gained swaps kept"
    if {$gained == 0} {
      break
    }
  }
  return $kept
}
