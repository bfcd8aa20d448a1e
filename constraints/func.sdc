# ============================================================================
# func.sdc : functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_period      841.7
set apb_period      10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# and keeps the reset synchronizers in the reset paths
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their arcs take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

proc port_budget {clock budget inputs outputs} {
  set reference [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
  }
}

# Block-in
port_budget clk 300.0 {bi_valid bi_header bi_data[*]} {bi_ready}

# Result-out
port_budget clk 420.0 {ro_ready} {ro_valid ro_first ro_last ro_data[*]}

# Pass-through, west in and east out
port_budget clk 460.0 {pt_in_valid pt_in_side[*] pt_in_data[*]} {pt_out_valid pt_out_side[*] pt_out_data[*]}

# APB
port_budget apb_pclk 4000.0 \
  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# Test: chains 0 to 14 shift on clk, chain 15 on apb_pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
port_budget clk 420.0 [concat test_mode scan_en $core_scan_in] $core_scan_out
port_budget apb_pclk 420.0 {scan_in[15]} {scan_out[15]}

# Resets
port_budget clk 420.0 {rst_n} {}
port_budget apb_pclk 4000.0 {apb_presetn} {}

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------------

# rst_n is asserted at any time and released through the core synchronizer.
# Its fall clears the synchronizer at once, and the synchronizer's output
# must reach every unit reset register at the first clk edge there, not
# before and not after (specification section 4.1). That path runs through
# the synchronizer's clear arc, which the timer searches only with preset
# and clear arcs enabled. It is then an ordinary input path, with setup and
# hold, against each register's own propagated clock edge.
set ::sta_preset_clear_arcs_enabled 1

# The synchronizer's own pins take the fall and the asynchronous release,
# and no edge captures either there. They are bounded to two core periods
# (one for the mean clock arrival and the port's budget, one for the path)
# and have no hold check.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_cells {u_core_reset_sync.stage1_reg u_core_reset_sync.stage2_reg}]
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.stage1_reg u_core_reset_sync.stage2_reg}]

# apb_presetn is asserted at any time and released through the APB
# synchronizer, so it has no hold check. Every path from it, the clear arc
# to the APB unit reset register among them, is bounded to one APB period
# without the clock latency. The fall therefore reaches that register before
# the first apb_pclk edge there, which comes one period after the port's
# reference edge and later by the register's clock latency.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# clk and apb_pclk are asynchronous. Every crossing ends on a synchronizer or
# on data held stable until a synchronized handshake arrives, so each path is
# bounded to one core period, the shorter of the two.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# Crossings have no common edge, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
