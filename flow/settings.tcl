# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name      sighet_txs
set build_dir        build/sighet_txs
set thread_count     8

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef

set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set macro_masters    {fakeram_256x128 fakeram_256x64}

# Threshold flavours by file tag: L for LVT, R for RVT, SL for SLVT
proc cell_lef {flavour} {
  return $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of one flavour at one corner (SS, TT or FF)
proc cell_liberty {flavour corner} {
  set vt ${flavour}VT
  return [list \
    $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The fakeram macros have a typical view only, used at every corner
set macro_liberty    [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lef        [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Timing views of an OpenROAD session, standard cells first for ps and fF.
# The kit's output-pin timing groups draw one warning each, which are muted.
proc read_timing_views {flavours corner} {
  suppress_message STA 1212
  foreach flavour $flavours {
    foreach file [cell_liberty $flavour $corner] {
      read_liberty $file
    }
  }
  foreach file $::macro_liberty {
    read_liberty $file
  }
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_flavour    L
set synth_corner     SS

# ABC maps for the logic left in a cycle of 841.7 ps at SS, less 25 ps of
# uncertainty, the 5% derate, clock to output and setup
set logic_budget_ps  680

# Carry chains as parallel prefix adders instead of the platform's FA/HA map
set adder_map        +/choices/kogge-stone.v

# Flops map to DFFHQNx1 alone, because the scan swap needs its SDFHx1 twin
set flop_cell        DFFHQNx1_ASAP7_75t_L
set dont_map_cells   {
  DFFHQx4_ASAP7_75t_L   DFFHQNx2_ASAP7_75t_L  DFFHQNx3_ASAP7_75t_L
  DFFLQ*_ASAP7_75t_L    DHL*_ASAP7_75t_L      DLL*_ASAP7_75t_L
  SDF*_ASAP7_75t_L      ICG*_ASAP7_75t_L
  *xp*_ASAP7_75t_L      *x1p*_ASAP7_75t_L
}

set tie_high_cell    {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell     {TIELOx1_ASAP7_75t_L L}
set buffer_cell      {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_utilization 0.53
set core_aspect      1.2

# Core frozen at RTL freeze. The size at the planned utilization and aspect
# follows each synthesis (231.984 um wide in run 16), so it is reported
# against this outline and no longer sets it.
set core_frozen      {232.416 194.400}

# Outline sized as every flop will be after the scan swap
set scan_flop_cell   SDFHx1_ASAP7_75t_L

# Core edges land on both the site grid and the M4 and M5 tracks, so macros
# flush with an edge keep their pins on track
set core_grid_x      0.432
set core_grid_y      2.16

# Core inset from the die: eight rows (40 sites), so every port pin has its
# own escape outside the row ends and the macro channels
set die_margin       2.16

# Macro plan: instance, orientation, west edge as a fraction of the core width
# (or west and east flush), south or north edge. Pins of R0 face west.
set macro_plan {
  u_cs0  MY  west   south
  u_cs1  R0  east   south
  u_lb0  MY  0.15   north
  u_lb1  R0  0.60   north
  u_ct   MY  u_lb1  north
}

# Rows stop this far from every macro side, which keeps the pin side free
# for pin access and hold buffers
set macro_halo       3.0

# Pin groups: edge, span along the edge as fractions of the core side (from
# the west or south end), port patterns in order. On the west and east edges
# the fractions are of the band above the coefficient stores.
set pin_groups {
  north 0.04 0.22 {apb_*}
  north 0.27 0.47 {bi_valid bi_ready bi_header bi_data*}
  north 0.50 0.50 {clk}
  north 0.53 0.66 {rst_n test_mode scan_en scan_in*}
  south 0.14 0.86 {ro_valid ro_ready ro_first ro_last ro_data* scan_out*}
  west  0.00 0.97 {pt_in_valid pt_in_side* pt_in_data*}
  east  0.00 0.97 {pt_out_valid pt_out_side* pt_out_data*}
}
set pin_layers       {north M5 south M5 west M6 east M6}

# Pass-through pins start this far above the coefficient stores
set pass_band_gap    4.0

# Well taps 25 um apart, inside the kit's 30 um from any cell
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS
set supply_pin_layer M9

# Followpin rails
set rail_width       0.018

# M9 straps are the supply pins and reach the rails by via stacks. Each stack
# blocks the M3, M5 and M7 tracks under it, so the straps stay narrow, and
# the pitch puts at least one pair over every 16.72 um macro.
set m9_width         0.4
set m9_spacing       0.4
set m9_pitch         10.8
set m9_offset        2.7

# M8 straps over the macros join their M5 straps to M9, at least two pairs
# over each 42 um macro
set m8_width         0.8
set m8_spacing       0.4
set m8_pitch         10.8
set m8_offset        2.7

# M5 straps over each macro reach its M4 supply pins
set macro_m5_width   0.216
set macro_m5_spacing 0.24
set macro_m5_pitch   4.8
set macro_m5_offset  1.2

# Via pitches that keep V6 and V8 arrays legal under the kit's rules
set cut_pitch_v6     0.078
set cut_pitch_v8     0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# LVT only until the tree; RVT is loaded for the port driver of the SDC
set place_flavours   {L R}
set place_corner     SS
set place_density    0.70

# Cell padding in sites on each side. The first detailed route left most of
# its violations as M2 end-of-line keep-outs and shorts at the pins of
# abutting cells, in register arrays that the tree, hold repair and clock
# loads had brought to 85-88% local density (10 um bins). Global placement
# spreads the padded cells, and every legalisation keeps the gap.
set place_pad_global 1
set place_pad_detail 1
set place_pad_masters {}

# Padding ahead of a legalisation: on every cell, or on the masters named
proc set_cell_padding {} {
  if {$::place_pad_masters eq {}} {
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
  } else {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        foreach pattern $::place_pad_masters {
          if {[string match $pattern [$master getName]]} {
            lappend masters [$master getName]
            break
          }
        }
      }
    }
    set_placement_padding -masters $masters -left $::place_pad_detail -right $::place_pad_detail
  }
}
set place_dont_use   {
  *_ASAP7_75t_R
  *xp*_ASAP7_75t_L      *x1p*_ASAP7_75t_L
  SDF*_ASAP7_75t_L      ICG*_ASAP7_75t_L      DFFHQx4_ASAP7_75t_L
  DFFLQ*_ASAP7_75t_L    DHL*_ASAP7_75t_L      DLL*_ASAP7_75t_L
}

# Register copies grouped and placed by load position alone (position) or
# from the placed timing at SS (timing)
set replicate_mode            timing

# Delay model of timing mode: wire per um of Manhattan distance after
# repair, and a copy's clock to output with its local loads, fitted on the
# copies of a placed database at SS
set replicate_wire_delay      1.2
set replicate_clock_to_output 145.0

# Smallest group that timing mode cuts, and points tried on each line
set replicate_group_min       7
set replicate_position_steps  20

# A copy leaves its group centre only as far as needed to bring both
# estimated slacks to this target (ps). Balancing them fully lengthened the
# copies' output nets and cost 764 instances at the tree stage.
set replicate_slack_target    25.0

# Scan: chains 0 to 14 on clk, chain 15 on apb_pclk
set scan_chains      16
set scan_clock_chains {clk 15 apb_pclk 1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing views at several corners in one session, each corner named as the
# kit's Liberty files end. The macros' typical view serves every corner.
proc read_corner_views {flavours corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $flavours {
      foreach file [cell_liberty $flavour $corner] {
        read_liberty -corner $corner $file
      }
    }
    foreach file $::macro_liberty {
      read_liberty -corner $corner $file
    }
  }
}

# Setup is repaired at SS and hold at SS and FF. SLVT joins the repair cells
# here, with RVT for the SDC's port driver.
set cts_flavours     {L SL R}
set cts_corners      {SS FF}
set cts_dont_use     {
  *_ASAP7_75t_R
  *xp*_ASAP7_75t_*      *x1p*_ASAP7_75t_*
  SDF*_ASAP7_75t_*      ICG*_ASAP7_75t_*      DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*    DHL*_ASAP7_75t_*      DLL*_ASAP7_75t_*
}

# The delay cells are the one exception to the platform's bar on xp cells,
# so hold repair needs fewer buffers
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average layer
set clock_rc_layer   M5
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L

# Delay ahead of a clock gate whose group arrives early, and what one such
# buffer adds at SS
set gate_delay_cell  BUFx4_ASAP7_75t_L

# A register farther than this from its clock driver gets a buffer of its
# own beside it (um). The tree builder hung one register copy 128 um from
# its driver on an upper apb_pclk net in run 19, 74.8 ps of slew at TT after
# routing; 60 um of the same wire has a quarter of that RC.
set clock_sink_reach  60.0
set clock_sink_buffer BUFx4_ASAP7_75t_L
set gate_delay_step  22.0

# Branches built below the pass-through gates: leaves of at most this many
# registers within this half perimeter (um), trunk buffers that split four
# ways until one drives at most this many leaves, and at most this many
# delay buffers ahead of a gate
set branch_gates        u_pass_through.*
set branch_leaf_buffer  BUFx8_ASAP7_75t_L
set branch_leaf_fanout  16
set branch_leaf_span    20.0
set branch_trunk_buffer BUFx12f_ASAP7_75t_L
set branch_trunk_fanout 8
set branch_gate_delays  6

# The fakeram hold times need about 50 ps at every corner
set setup_margin     10.0
set hold_margin      10.0

# Routing took up to 24 ps of hold from the SRAM data inputs at FF, and 14 ps
# from the first scan flops at SS, against the tree stage's estimate (run 13).
# Their capture clock pins get this much more hold uncertainty in repair.
set macro_hold_extra 25.0
set scan_hold_extra  15.0

proc add_hold_margins {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> uncertainty]} {
    error "add_hold_margins: no hold uncertainty in $sdc"
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/clk]
    }
  }
  set scan_pins {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  if {[llength $macro_pins] == 0 || [llength $scan_pins] == 0} {
    error "add_hold_margins: [llength $macro_pins] macro and [llength $scan_pins] scan clock pins"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::macro_hold_extra}] $macro_pins
  set_clock_uncertainty -hold [expr {$uncertainty + $::scan_hold_extra}] $scan_pins
  puts "add_hold_margins: [llength $macro_pins] macro and [llength $scan_pins] scan clock pins"
}

# Slew repair aims this far (percent) under the Liberty limit, since
# extracted slews of unbuffered placement copies came out up to 2% over it
set slew_margin      15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min  M5
set power_layers     {M8 M9}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed database is repaired by threshold swaps alone (flow/eco.tcl),
# timed at the three corners that sign-off times, each check repaired to
# this margin (ps) over the SDC.
set eco_corners      {SS TT FF}
set eco_setup_margin 2.0
set eco_hold_margin  2.0

# ----------------------------------------------------------------------------
# Route and finish
# ----------------------------------------------------------------------------

# Routing resources held back from the global router, by layer. The lowest
# layers lose tracks to pin access, the M2 rails and the strap via stacks,
# which the global router does not see, so they are held back most. M6 is
# the one horizontal layer of the clock (M5 to M7, double spacing) and is
# held back not at all. Any reduction rounds one of its eight or nine tracks
# off each gcell edge, and at 0.1 the gated clock roots of the transpose
# banks overflowed it: on run 15's tree the router spent all 100 extra
# iterations and then dropped the spacing rule of six of them (GRT-0273).
set route_adjustment {M2 0.6 M3 0.55 M4 0.35 M5 0.1 M6 0.0 M7 0.1}
# The detailed router's passes are capped so that a run ends within a
# working session; violations left at the cap stay in its report. It runs
# alone on the machine, at a pinned thread count of its own.
set route_end_iteration 32
set route_thread_count 12

# repair_timing can string long chains of rebuffer* cells on a side path
# (35 in a row on one scan input after the tree stage of run 16), which then
# fail setup by over 100 ps. Such chains are taken out before the next repair.
set buffer_chain_min 4

proc buffer_chain_insts {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  set next {}
  set has_previous {}
  dict for {name inst} $members {
    set output [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 && [dict exists $members [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set chains {}
  foreach name [dict keys $next] {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $::buffer_chain_min} {
      lappend chains $chain
    }
  }
  return $chains
}

proc remove_buffer_chains {} {
  set chains [buffer_chain_insts]
  set names [concat {*}$chains]
  puts "remove_buffer_chains: [llength $chains] chains of $::buffer_chain_min or more, [llength $names] buffers"
  # An empty list would make remove_buffers strip every buffer
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Cells without logic, left out of the final netlist
set physical_cells   {TAPCELL_ASAP7_75t_L DECAP* FILLER*}

# Fill in each flavour that repair uses, since the placer fills a gap with
# cells of its neighbours' implant
set filler_cells     {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
