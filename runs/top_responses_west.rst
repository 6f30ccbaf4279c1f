===================================================
Run 12: Top With the Channels' Responses West
===================================================

1 Result
========

The top was built again from synthesis on the partition views of run 11, at eight threads a
stage. The channels' configuration responses now leave their west edges, so the response path
runs down the spine to the APB region. The port balance of ``flow/port_balance.tcl`` was left
out (section 3); the tree step's hold repair may use up to 60% of the level's cells (commit
``1d7e6f0``). Timing is the flow's own in the functional mode; an ECO row gives the timing of the
database that the round read.

====================  ===========  ===============  ========  =======================================
Stage                 WNS SS (ps)  Hold SS / FF     Overflow  Markers or cells
====================  ===========  ===============  ========  =======================================
placement             \-           \-               \-        2,745 cells of the top's own
clock tree, repaired  +78.3        +26.5 / +9.1     \-        11 balance buffers, 3,316 hold buffers
global route          +61.4        +25.2 / -0.9     0         762 hold buffers
detailed route        +56.0        -32.8 / -51.4    \-        717, 92, 62, 1, 1, 0
after ECO round 1     +14.5        +25.5 / +6.8     \-        3,463, 173, 152, 4, 0 (311 cells added)
final                 +65.6        +25.7 / +6.8     \-        78, 53, 53, 8, 8, 0 (1 cell added); 7,329 cells
====================  ===========  ===============  ========  =======================================

The placement stage's own summary was not kept (the stage was carried from an earlier start of
the same run); its cell count was read from its database. The tree step found 896 hold
endpoints; the worst, -116 ps at FF, were output alignment registers, whose clock at FF comes
through long tree wires while the channels' stream outputs come from a short branch.

.. image:: rte_core_final.png
   :width: 500

2 Sign-off
==========

``signoff run signoff/rte_core.toml --record`` gave SIGNOFF OPEN: 28 checks pass, among them
slack, electrical, levels (both partitions' runs pass on the same GDS), power (79.3 mW, of it
3.28 mW the top's own), IR drop (1.17%), DRC (0 violations), LVS, routing and crossings; clocks
is open on port skew. A first whole run on the same database failed levels, since a second
checkout's make had streamed the partitions' GDS anew after their runs; both partitions were
run again and then the top. Excerpts (ns)::

    setup/func/SS          0.145340   chirp_trig to u_scene/chirp_trig
    output_setup/func/SS   0.056207   m_axis_rx2_tdata[4] to scan_out[3]
    hold/func/FF           0.006821   channel_tap_phase[252] to m_axis_rx6_tdata[3]/SI
    hold/shift/FF          0.000771   core_rst_n to u_reset.core_sync_q/D
    removal/func/FF        0.011905   core_rst_n to u_reset.u_core_sync.meta/RESETN
    slew/func/SS           0 pins over; worst 0.3157 (at most 0.32)      (run 10: 46 pins over)
    clock slew/func/TT     21.487 ps (at most 60)
    port_skew/func/SS      0.088323 (at most 0.04705), m_axis_rx2_tdata[0] at 0.5376, mean 0.4493; 175 of 240 over
    port_skew/func/TT      0.081443; port_skew/func/FF 0.076073

The response path of run 10 (setup -8.8 ps, 46 slew misses) is gone: setup is +56.2 ps at SS.
Open: port skew. The output alignment registers are now late by up to 88 ps at SS; in run 10
they were early by up to 64 ps.

3 Port Balance Left Out
=======================

``flow/port_balance.tcl`` gives early port registers a clock buffer of their own and step
buffers ahead of it, and late ones a buffer fed from higher up their tree, and undoes an edit
that leaves a register further out. On this run's tree, right before the hold repair, it took
the port registers from -81.0/+75.0 ps to -15.4/+67.1 ps of the mean at SS and FF on placement
estimates; the register left at +67.1 ps (``m_axis_rx7_tdata[27]``) had no buffer within 25 um up
its tree that brought it nearer. At eight threads the step then stopped on a segmentation fault
in ``worst_slack_scene`` (the flow's corner report) after the hold repair, in two runs out of
two; runs of the same edits on a saved tree at one and four threads went through. The balance
is switched off (``port_balance_enabled``) until the cause is found.

4 Not Checked
=============

Flat timing of this top with the partitions of run 11 is given in ``README.md``. The port
registers' arrivals were not balanced after routing, where sign-off measures them.
