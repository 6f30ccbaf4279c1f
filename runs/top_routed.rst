==========================================
Run 8: Top Routed on the Partitions' Views
==========================================

1 Result
========

The top was built in the derived die (185.65 x 287.55 um) on the routed views of run 7, with
the partition clock branches of run 6. It routed to 0 markers and was streamed to GDS with the
five partition GDS files merged. The figures of each stage are given in the following table.

====================  ===========  =============  ========  ====================================
Stage                 WNS SS (ps)  Hold SS / FF   Overflow  Markers or cells
====================  ===========  =============  ========  ====================================
clock tree, repaired  +18.4        +27.8 / +8.0   \-        780 hold buffers
global route          +110.3       +32.3 / +10.0  0         859 hold buffers
detailed route        +71.5        +12.2 / -17.0  \-        1,132 / 110 / 40 / 5 / 1 / 1 / 0
ECO route             \-           \-             \-        2,569 / 150 / 148 / 0
final, extracted      -5.4         +25.7 / -5.8   \-        4,731 cells of the top's own
====================  ===========  =============  ========  ====================================

The clock balance put every partition's registers within -11.0 to +5.8 ps of the mean arrival at
the top's registers (422.6 ps), with four balance buffers. The scene's view gives 292.1 ps of
internal insertion delay and the channel's 243.3 ps. The ECO stage repaired the scan-enable tree
(74 buffers on 65 nets), added 22 hold buffers and resized 30 cells.

.. image:: rte_core_final.png
   :width: 500

2 Open
======

After the ECO's route the final extraction still misses by a few picoseconds::

    u_config_router.ack[3]$_SDFF_PN0_ -> u_crossing.u_response_gate.u_icg      -5.4 (setup, SS)
    u_channel1 -> m_axis_rx2_tdata[25]$_DFF_P_                                  -5.8 (hold, FF)

The ECO stage makes one round, and its own route moved these paths. A second round on the final
database is the next step. The sign-off verdict of this run is given in section 3.

3 Sign-off
==========

The whole ``signoff run signoff/rte_core.toml`` gave SIGNOFF FAIL with 25 checks passed, among
them bench, coverage (99.6% of lines, 99.4% of branches), mutants (30 of 30 and 18 of 20), gate
simulation, equivalence, crossings, routing, DRC (258 rules), LVS, power (79.2 mW at TT on the
workload) and IR drop (0.97% against the top's 1.5%). What failed::

    fail setup/func/SS: -0.005405 ns, u_config_router.ack[3]$_SDFF_PN0_/QN to u_crossing.u_response_gate.u_icg/ENA
    fail hold/func/FF: -0.005849 ns, u_channel1/rx0_tdata[25] to m_axis_rx2_tdata[25]$_DFF_P_/D; 68 of 2635 endpoints miss
    fail setup/shift/SS: -4.245 ns, scan_en to apb_prdata[28]$_SDFF_PN0_/SE; 87 of 3693 endpoints miss
    fail hold/shift/SS: -0.10381 ns, scan_en to cfg_req[0]$_SDFF_PN0_/SE; 83 of 3644 endpoints miss
    fail port_skew/func/SS/core_clk: 0.076446 ns (at most 0.04705), m_axis_rx2_tdata[10]$_DFF_P_/CLK at 0.4449, mean 0.3684
    fail slew/func/TT: 65.643 ps (at most 60), apb_prdata[28]$_SDFF_PN0_/CLK; 10 of 1013 pins over
    fail slew/func/SS: 21 pins over; worst place501/A 0.5162 ns (at most 0.32)
    fail port_buffers: 26 ports meet logic with no buffer or pad between: chirp_trig, s_axis_iq_tdata[0], ...

The levels check is open because the scene's run is open. The shift-mode setup miss of 4.2 ns
was a constraint fault: the shift SDC bounded every path from ``core_clk`` to ``apb_pclk`` to one
core period, and ``scan_en``, which carries a core-side input delay of 4 ns in that mode, fell
under the bound on its way to the APB flops. The bound now starts at the core registers, as its
reverse already did. A second whole run on the same database, with the changed SDC and the open
items listed, gave SIGNOFF OPEN with 25 checks passed and slack, clocks, electrical and levels
open. It passes shift setup: its slack check passed 37 of 42 items, the other five being the
listed func and shift-hold misses. The shift-mode hold misses are real:
the scan enable reaches some flops before their clock. The
port skew comes from the output alignment registers in the east strip, which the tree clocks
about 76 ps after the mean of the port registers. The stream inputs were left without port
buffers on purpose, because no row lies between the west pins and the scene (run 6), and a
buffer column west of the scene, or an allowance with its reason, is needed. Flat timing of the
top with the five partitions gave -5.4 ps of setup at SS and -12.4 ps of hold at FF in func, the
hold 6.6 ps worse than the top's own view of the same path, and -104.2 ps of shift hold; with the
changed SDC its shift setup is +347.4 ps. It found two nets without parasitics at every mode and
corner, which are not yet identified.
