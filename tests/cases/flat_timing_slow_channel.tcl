# ============================================================================
# flat_timing_slow_channel.tcl
# Channel 3 cells 30% slower than their Liberty
# ============================================================================

# A copy whose cells are late by 30% must miss setup at the slow corner
set_timing_derate -late -cell_delay 1.30 [get_cells u_channel3/*]
