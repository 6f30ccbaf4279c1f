# ============================================================================
# rte_scene_func.sdc
# Scene partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]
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
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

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

# West pins come straight from the die edge, registered only inside
set west_inputs [get_ports {s_axis_iq_tdata* s_axis_iq_tvalid chirp_trig}]
set_input_delay  {*}$core_arrival -max 420 $west_inputs
set_input_delay  {*}$core_arrival -min 0   $west_inputs

set bus_inputs [get_ports {rst_n cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}]
set_input_delay  {*}$core_arrival -max 550 $bus_inputs
set_input_delay  {*}$core_arrival -min 0   $bus_inputs
set_output_delay {*}$core_arrival -max 550 [all_outputs]
set_output_delay {*}$core_arrival -min 0   [all_outputs]
