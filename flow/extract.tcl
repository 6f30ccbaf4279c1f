# ============================================================================
# extract.tcl
# Parasitics of a routed stage, written as SPEF
# ============================================================================

source flow/common.tcl

# A session of its own, because extraction drops the router's patches from
# the database that it reads
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
