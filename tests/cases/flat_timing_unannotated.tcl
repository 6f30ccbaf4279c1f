# ============================================================================
# flat_timing_unannotated.tcl
# Two new buffers in series on a top net, the second a load of the first
# ============================================================================

# The first buffer drives a net that no SPEF describes, and that net has a
# load, so the check must count it as a driver without parasitics
set net [get_nets apb_pwrite]
make_instance damage_first  [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
make_instance damage_second [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
make_net damage_net
connect_pin $net damage_first/A
connect_pin damage_net damage_first/Y
connect_pin damage_net damage_second/A
