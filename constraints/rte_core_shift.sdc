# ============================================================================
# rte_core_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_pclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode hands both resets to their ports and bypasses the synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# West edge, reset, test and core scan chains
set core_inputs [get_ports {s_axis_iq_tdata* s_axis_iq_tvalid chirp_trig core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs

# East edge and core scan chains
set core_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb_arrival [at_mean_arrival apb_pclk]

# South edge
set apb_inputs [get_ports {apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# APB scan chain
set_input_delay  {*}$apb_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_arrival -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min 0    [get_ports {scan_out[8]}]

# The scan enable also reaches the APB flops
set_input_delay  {*}$apb_arrival -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_arrival -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer or on data that a synchronized
# handshake holds still, so one core period bounds the skew and hold is not timed.
# The bound starts at the APB registers: scan_en also carries an APB-side input
# delay in this mode, and its path to the core flops is timed as a plain input.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock apb_pclk] -to [get_clocks core_clk]

# The acknowledge and read data back to the APB side follow the same handshake.
# This bound also starts at the registers, since scan_en's core-side input
# delay would otherwise be held to one core period on its way to the APB flops.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks apb_pclk]
