# ============================================================================
# eco.tcl : timing repair on the routed database, by threshold swaps
# ============================================================================

# A cell swapped to another threshold flavour of the same cell keeps its
# layout, its pin shapes and so every wire as routed: the database needs no
# new route and the extracted parasitics stay true. Repairs that add or
# resize cells are made before the detailed route (flow/global_route.tcl).
# An ECO route on this block costs about 30 minutes a pass over the whole
# die, and it stopped with DRT-1231 on untouched scan-enable pins in runs 13
# and 14, so this stage does not route.
#
# Setup misses take faster flavours (R to L to SL), hold misses slower ones
# (SL to L to R, the launching scan flop included). A swap stays only where
# its endpoint gains and the other check through the cell stays at or above
# its margin, or no worse where it was already under it. Slew and
# capacitance misses are reported, not repaired.

source flow/settings.tcl
source flow/vt_swap.tcl
set_thread_count $thread_count

read_corner_views $cts_flavours $eco_corners
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl), read once for each corner
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}

# Worst slack of a check at a corner, from the timer's paths. After
# swapMaster, sta::worst_slack read -542 ps at SS in run 15 where a fresh
# session on the written database read +22.5 ps, so it is not used here.
proc eco_worst {min_max corner} {
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay $min_max -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $min_max path at $corner"
  }
  return $worst
}

proc eco_report {when} {
  foreach corner $::eco_corners {
    puts [format "eco: %s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $when $corner \
      [expr {1e12 * [eco_worst max $corner]}] [expr {1e12 * [eco_worst min $corner]}]]
  }
}
eco_report before

set setup_swaps [vt_repair max $eco_setup_margin $eco_hold_margin]
set hold_swaps [vt_repair min $eco_hold_margin $eco_setup_margin]
puts "eco: $setup_swaps swaps for setup, $hold_swaps for hold"
eco_report after

# Share of SLVT cells, which the specification bounds
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[vt_flavour $master] ne ""} {
    incr total
    if {[vt_flavour $master] eq "SL"} {
      incr slvt
    }
  }
}
puts [format "eco: %d of %d cells SLVT (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

utl::redirectFileBegin $build_dir/eco_timing.rpt
report_units
foreach corner $eco_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations left"

write_db $build_dir/eco.odb
