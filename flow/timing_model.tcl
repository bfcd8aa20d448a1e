# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output
source flow/settings.tcl
set corner $::env(CORNER)

read_timing_views $cts_flavours $corner
read_db $build_dir/final.odb
read_spef $build_dir/$design_name.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The integrator's driver is counted at the top, not in every arc
set_drive 0 [all_inputs]

write_timing_model -library_name ${design_name}_$corner $build_dir/views/${design_name}_$corner.lib
