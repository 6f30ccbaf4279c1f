# ============================================================================
# image.tcl
# DEF of a placed level for its picture
# ============================================================================

source flow/common.tcl

read_db $build_dir/place.odb
write_def $build_dir/place.def
