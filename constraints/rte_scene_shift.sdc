# ============================================================================
# rte_scene_shift.sdc
# Scene partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, so it carries 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$core_arrival -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$core_arrival -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core_arrival -max 4000 [all_outputs]
set_output_delay {*}$core_arrival -min 0    [all_outputs]
