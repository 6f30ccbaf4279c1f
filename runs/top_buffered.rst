==============================================
Run 10: Top With Buffered Stream Inputs
==============================================

1 Result
========

The top was built on the views of run 9 in a die 4.32 um wider (189.97 x 287.55 um), whose
west strip holds the port buffers of the 26 stream inputs. It ran at eight threads a stage with
the ECO stage of commit ``24ef4f2``. The figures of each stage are given in the following table,
in the functional mode with extracted parasitics from detailed route on. An ECO row gives the
timing of the database that the round read.

====================  ===========  ===============  ========  =======================================
Stage                 WNS SS (ps)  Hold SS / FF     Overflow  Markers or cells
====================  ===========  ===============  ========  =======================================
placement             +43.3        \-               \-        2,840 cells of the top's own
clock tree, repaired  +114.1       +14.1 / +10.1    \-        7 balance buffers
global route          +33.1        +21.7 / +9.7     0         \-
detailed route        +42.4        +2.4 / -5.5      \-        719, 76, 28, 4, 4, 0
after ECO round 1     -31.3        -53.9 / -29.7    \-        3,709, 179, 155, 0
final                 -8.8         +27.0 / +10.1    \-        5,119 cells of the top's own
====================  ===========  ===============  ========  =======================================

The hold figure at FF in the last row is sign-off's. The flow's own final report reads -15.0 ps
at FF on the output ports of the output alignment registers, and the cause of the difference
has not been found. Round 1 repaired 114
slew misses on the scan enable and elsewhere (89 buffers, 36 resized cells), added 48 hold
buffers and gave three slow clock pins a buffer of their own. Round 2 mended what that moved
(31 slew buffers, 13 hold buffers). The partitions' registers were balanced within -14.6 to
+13.2 ps of the top's mean arrival at the tree step (439.7 ps).

.. image:: rte_core_final.png
   :width: 500

2 Cause and Fix
===============

The shift-mode hold misses of run 8 (-103.8 ps from ``scan_en``) are gone: the ECO narrows the
functional crossing exceptions to start at registers while it repairs the scan enable, so the
hold from the enable's core-side input delay to the APB flops is repaired. Shift hold is now
+8.4 ps at FF. The stream inputs have their port buffers, so the port-buffer item passes. The
clock slew at TT is 42.8 ps (60 ps allowed).

The tree step left two clock pins with a long wire. ``cfg_req[0]`` hung behind a repair buffer
60 um from its leaf (168.4 ps at TT), and two response registers in the spine hung on a branch of
the response clock gate that stands at the east edge (137.3 ps). The ECO gave each group a
``BUFx8`` beside it::

    ECO: clkbuf_2_2__f_u_crossing.response_clk (BUFx12_ASAP7_75t_L) at 137.3 ps: 2 clock pins moved to a buffer at (48.7, 37.1)
    ECO: wire1351 (BUFx16f_ASAP7_75t_SL) at 168.4 ps: 1 clock pins moved to a buffer at (21.8, 13.0)

3 Sign-off
==========

``signoff run signoff/rte_core.toml --only timing`` on the final database gave slack, clocks and
electrical open, and passed parasitics, corners, exceptions, constrained and sdc. What failed::

    fail setup/func/SS: -0.008783 ns, u_config_router.ack_rdata[8]$_DFF_P_/QN to u_crossing.response_rdata[8]$_DFF_P_/D; 1 of 2684 endpoints miss
    fail slew/func/SS: 46 pins over; worst u_crossing.response_rdata[9]$_DFF_P_/D 0.5637 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.064256 ns (at most 0.04705), m_axis_rx4_tdata[5]$_DFF_P_/CLK at 0.345, mean 0.4092; 86 of 240 port registers over
    fail port_skew/func/FF/core_clk: 0.056545 ns (at most 0.04705), u_reset.u_core_sync.meta$_DFF_PN0_/CLK at 0.3164, mean 0.2599

All three come from the top's own register tree and the response path. The channel partitions
give their configuration responses on their east edges, so the response registers of the
crossing and the router's read-data registers are placed in the east strip and in the spine,
134 um apart, on the way to the APB region in the south-west corner. Their wires reach 0.56 ns of
slew, and the clock of the response registers, behind its clock gate, arrives 167 ps before the
router's. The tree builder spreads the top's registers over 179 ps at SS, and the output
alignment registers lie up to 64 ps before the mean. Moving the channels' response pins to their west edge would keep the response
path in the spine beside the APB region. The port registers need a tree balanced to the mean,
which the tree builder does not do for registers spread over the whole die.

The whole ``signoff run signoff/rte_core.toml`` then gave SIGNOFF FAIL with 25 checks passed,
among them bench, coverage, mutants (100% and 90%), gatesim, equiv, crossings, routing, DRC (0
violations), LVS, power (79.3 mW) and IR drop (1.49% against the top's 1.5%). It failed on
slack, clocks and electrical as above, on levels (the scene is open) and on record, since the
area and hold figures moved from run 8 and the run was not made with ``--record``.

Flat timing of the top with the five partitions (``make checks``) gave -8.8 ps of setup at SS
and -3.9 ps of hold at FF in func, -11.0 ps of hold at FF in shift, and two drivers without
parasitics, the unloaded ports ``apb_paddr[0]`` and ``apb_paddr[1]``.

4 Not Checked
=============

The figures of this run are not yet recorded in ``runs/signoff.csv``. The target check of
``make checks`` had not finished when this record was written.
