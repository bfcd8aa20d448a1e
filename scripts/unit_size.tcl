# ============================================================================
# unit_size.tcl : synthesis with the hierarchy kept, for counting
# ============================================================================

# The steps of flow/synth.tcl without flatten, so every cell stays in the
# module that holds its logic. No constant or unused output crosses a module
# boundary here, so the total is somewhat above the flat netlist's. The
# netlist is not written, because no stage reads it.
yosys -import
source flow/settings.tcl

set output $::env(UNIT_STAT)

# Cell views
set cell_libraries [concat [cell_liberty $synth_flavour $synth_corner] $macro_liberty]
foreach library $cell_libraries {
  read_liberty -lib $library
}

# Sources
set design_json $::env(DESIGN_JSON)
set sources [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
read_slang --keep-hierarchy --top $design_name {*}$sources
hierarchy -check -top $design_name

# Elaboration, without assertions
procs
chformal -remove
opt_clean

# Register arrays, as in flow/synth.tcl
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share -nowiden
opt_mem_widen
opt_clean
memory_collect
memory_map
setundef -undriven -zero
opt_clean
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*}

# Generic synthesis, hierarchy kept
synth -top $design_name -noabc -noshare -nofsm -booth -extra-map $adder_map -run coarse:
splitnets
renames -wire -suffix _reg {t:$_*DFF*}
setattr -unset keep {t:$_*DFF*}
opt_clean

# Flops
set dont_map_args {}
foreach pattern $dont_map_cells {
  lappend dont_map_args -dont_use $pattern
}
set sequential_library [lindex [cell_liberty $synth_flavour $synth_corner] end]
dfflibmap -liberty $sequential_library {*}$dont_map_args
opt_clean

# Logic
set liberty_args {}
foreach library [cell_liberty $synth_flavour $synth_corner] {
  lappend liberty_args -liberty $library
}
setundef -zero
abc -D $logic_budget_ps {*}$liberty_args {*}$dont_map_args
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Counts by module
check -assert -mapped
set stat_args {}
foreach library $cell_libraries {
  lappend stat_args -liberty $library
}
tee -q -o $output stat -json -top $design_name {*}$stat_args
