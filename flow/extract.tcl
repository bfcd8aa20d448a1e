# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the detailed router's patches from the database
# it runs on, so a database that is written or routed again afterwards must
# not have been extracted. The stages that go on with a database read the
# SPEF written here.
#
#   EXTRACT_DB=DATABASE EXTRACT_SPEF=SPEF openroad flow/extract.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
