# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source flow/settings.tcl

# Cell views
set cell_libraries [concat [cell_liberty $synth_flavour $synth_corner] $macro_liberty]
foreach library $cell_libraries {
  read_liberty -lib $library
}

# Sources, in the order design.json lists them
set design_json $::env(DESIGN_JSON)
set sources [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
read_slang --keep-hierarchy --top $design_name {*}$sources
hierarchy -check -top $design_name

# Elaboration, without assertions
procs
chformal -remove
flatten
opt_clean

# Arrays of registers become flops now, one cell a bit. Reads past the end of
# an array that is not a power of two in size return zero. These are the
# steps of Yosys's memory pass, less three that rename bits:
# - opt_mem drops a bit lane that is constant in every word, such as the
#   carry LSB of a carry-save pair, and the lanes above it then take the
#   next lower bit's name (u_quant.stage2_product[0][k] held RTL bit k+1):
#   the RTL check matched 2,594 registers to the wrong RTL bits
# - memory_dff merges a register behind a read into the read port, and the
#   slot registers of u_seq behind the slot table's ROM took the table's
#   name (u_seq.table_slot[N]_reg)
# - widening joins words that are written together (memory_share -nowiden)
# so that each flop keeps the RTL's name of its word and bit.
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

# Equal registers stay apart: replicated registers exist for fanout and
# placement, and opt_merge (or wreduce, within one word) would fold them back
# into one.
setattr -set keep 1 {t:$_*DFF*}

# Generic synthesis. State machines keep their encoding and register names,
# and no operator is shared behind a multiplexer.
synth -top $design_name -flatten -noabc -noshare -nofsm -booth -extra-map $adder_map -run coarse:

# Register names from the nets they drive
splitnets
renames -wire -suffix _reg {t:$_*DFF*}

# No pass from here on merges registers, so the keep mark comes off.
# Registers with a constant input stay (no opt_dff), so that each RTL
# register keeps a partner in the netlist.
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

# Logic, mapped for delay within the logic budget of a cycle
set liberty_args {}
foreach library [cell_liberty $synth_flavour $synth_corner] {
  lappend liberty_args -liberty $library
}
setundef -zero
abc -D $logic_budget_ps {*}$liberty_args {*}$dont_map_args

# Registers without loads, and the aliases of every net, which insbuf would
# otherwise buffer
opt_clean -purge

# Ties and port buffers, with single-bit nets so the netlist has no
# compound assignments
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Netlist and reports
check -assert -mapped
set stat_args {}
foreach library $cell_libraries {
  lappend stat_args -liberty $library
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
