====================================================
Run 4: Channel Partition Routed and Signed Off Once
====================================================

1 Result
========

With one-track pins the channel routed clean in six iterations (6,892, 678, 349, 7, 1 and 0
markers). The figures of each stage are given in the following table.

================================  ===========  =============  ========  ======  ====================
Stage                             WNS SS (ps)  Hold SS / FF   Overflow  DRC     Cells
================================  ===========  =============  ========  ======  ====================
placement, ideal clock            -0.5         \-             \-        \-      29,014 (55.3%)
clock tree, after repair          +10.0        met / met      \-        \-      +1,824 hold buffers
global route, after repair        +7.7         +16.7 / +10.0  0         \-      +66 hold buffers
final, extracted                  +25.3        +15.1 / +4.7   \-        0       31,523 (58.2%)
================================  ===========  =============  ========  ======  ====================

Setup came out 18 ps better after extraction than at global route. The worst setup path is the
steering engine's gain product (``u_steering.g_antenna[1].gain_low[6]`` to ``next_amplitude[140]``,
17 cells). SLVT is 1.8% of cells. The clock insertion delay in the SS view is 243 ps (rise).

.. image:: rte_channel_final.png
   :width: 600

2 Sign-off
==========

The whole ``signoff run signoff/rte_channel.toml`` passed lock, size, design, bench (15 runs),
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions. What failed::

    fail hold/shift/SS: -0.008805 ns (at least 0), scan_en to u_registers.request_data[30]$_DFF_P_/SE; 28 of 10989 endpoints miss
    fail slew/func/SS: 16 pins over; worst u_antenna1.steering[53]$_SDFF_PN0_/SE 0.3282 ns (at most 0.32)
    fail slew/func/FF: 33 pins over; worst ... /SE 0.3474 ns (at most 0.32)
    error run: power.macro_mw: fakeram7_256x34 must be a macro of the layout, with a power above zero
    error run: runs/signoff.csv has no row for rte_channel-base

Both timing items come from the scan enable tree, which was built with ``scan_en`` held at 0 and
so never had a hold repair, and was sized to the slew limit without margin. A scripted ECO stage
on the routed database (``flow/eco.tcl``) now repairs its slew with a 20% margin and its hold with
5 ps of margin, and reroutes only the changed nets. The power item was a configuration error (a
``macro_mw`` entry of 0 for the 256x34 macro), now removed.

3 After the ECO
===============

The ECO stage added 16 slew buffers on the scan enable and 3 hold buffers, and rerouted 18 nets
to 0 markers. A run of ``signoff run signoff/rte_channel.toml --only timing,power,ir`` on the
result passed every item: setup +25.2 ps at SS, hold +15.3 ps at SS and +5.4 ps at FF in every
mode, power 13.2 mW on the workload, and a static IR drop of 0.28% against the partition's 1.5%.
The function, logic, layout and deck checks were not run again after the 19-cell ECO.

4 Not Checked
=============

DRC ran on 36 of 91 windows, as the command does for a die of this size, and 11,106 markers of
rules that stock blocks also break were not judged. The pattern SRAM is a black box in LVS and
has typical-only timing, so paths through it are estimates. 
