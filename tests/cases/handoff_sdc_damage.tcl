# ============================================================================
# handoff_sdc_damage.tcl
# A load on a missing port and an output delay without its reference
# ============================================================================

# The channel has the outputs rx0 and rx1 only
set_load -pin_load 4 [get_ports {rx8_tdata[0]}]

# The budget of one output counted from the ideal clock edge, as if the
# written SDC had lost the reference register
set_output_delay 550 -clock [get_clocks core_clk] -max [get_ports {rx0_tdata[0]}]
