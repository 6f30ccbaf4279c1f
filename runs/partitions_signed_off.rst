=========================================================
Run 11: Partitions Signed Off, Channel Responses West
=========================================================

1 Result
========

Both partitions pass their whole sign-off run, made with ``--record``: ``signoff run
signoff/rte_channel.toml`` and ``signoff run signoff/rte_scene.toml`` each gave SIGNOFF PASS
with 27 checks passed (the rest not applicable). Their figures are in ``runs/signoff.csv``. Both
runs were made again once a second checkout's make had streamed the two GDS files anew from the
same databases (commit ``6d39737`` stops that); they passed again with the same figures.

The channel was built again from synthesis at eight threads a stage with its configuration
responses (``cfg_ack``, ``cfg_error``, ``cfg_rdata``) moved from its east edge to its west edge,
beside the requests (``flow/pins.tcl``, commit ``eb14f96``). The scene kept its databases of run 9
up to detailed routing, since nothing that it reads changed, and had both ECO rounds again with
the ECO of commit ``83b6e6f`` and the clock-pin split of commit ``24ef4f2``. Timing is the flow's
own in the functional mode at SS with 5% derates and 28 ps of setup uncertainty; an ECO row gives
the timing of the database that the round read.

==========================  =====================  ===================  =====================  ===================
Stage                       Channel WNS SS (ps)    Channel hold SS/FF   Scene WNS SS (ps)      Scene hold SS/FF
==========================  =====================  ===================  =====================  ===================
clock tree, repaired        +10.4                  +17.7 / +9.4         -9.6 (run 9)           +17.2 / +7.4
global route, repaired      +7.8                   +16.4 / +10.0        -20.0 (run 9)          +16.0 / -1.7
detailed route              +22.7                  +15.1 / +7.3         -1.9                   +21.5 / +1.6
after ECO round 1           +22.4                  +15.3 / +7.3         +8.5                   +22.0 / +4.2
final                       +22.4                  +15.3 / +7.3         +8.6                   +22.3 / +1.1
==========================  =====================  ===================  =====================  ===================

Markers after each iteration of each route:

==========================  ==========================================  ==========================================
Route                       Channel                                     Scene
==========================  ==========================================  ==========================================
detailed route              6,874, 752, 464, 10, 4, 4, 0                5,998, 887, 712, 21, 2, 2, 0 (run 9)
ECO round 1                 686, 319, 280, 0                            2,398, 773, 737, 5, 0
ECO round 2                 nothing to route                            537, 247, 243, 0
==========================  ==========================================  ==========================================

The channel's first round added 10 cells. The scene's first round added 51 cells, resized 2 and
upsized ``clkbuf_leaf_22_core_clk_regs`` to ``BUFx12`` (74.3 ps at TT at 5 clock pins); its second
round moved the 3 pins still over 55 ps (66.0 ps) to a buffer of their own at (20.8, 176.7) and
added 9 cells. The channel holds 31,161 cells at 57.9%, the scene 18,380 at 62.1%.

.. image:: rte_channel_final.png
   :width: 640

2 Sign-off Figures
==================

Excerpts of the two runs (worst item of each check, ns unless marked)::

    rte_channel  setup/func/SS   0.022446   u_steering.fetch_sine[2] to u_steering.g_antenna[0].tilt_low[8]
    rte_channel  hold/func/FF    0.007264   pattern_wdata[33] to u_pattern.u_macro/wd_in[33]
    rte_channel  hold/shift/FF   0.007264
    rte_channel  port_skew/func/SS 0.018388 (at most 0.04705); clock slew 40.961 ps at TT (at most 60)
    rte_channel  power 13.16 mW (TT, workload); IR drop VDD 0.549%, VSS 0.709% (at most 1.5)
    rte_scene    setup/func/SS   0.008584   u_cordic.x3[5] to u_cordic.y5[14]
    rte_scene    hold/func/FF    0.001077   pack_word[44] to u_delay_mem1.u_macro/wd_in[44]
    rte_scene    hold/shift/SS   0.022287   g_tap[6].u_tap.buffer[39] to g_tap[5].u_tap.buffer[29]/SI
                                            (run 9: -0.035772 on scan_en to cfg_address[6]/SE)
    rte_scene    port_skew/func/SS 0.028431 (at most 0.04705); clock slew 53.209 ps at TT (run 9: 66.002)
    rte_scene    power 23.37 mW (TT, workload); IR drop VDD 0.487%, VSS 0.472%

DRC (258 rules) and LVS pass at both levels; 0 wires, vias or pins of either database are
missing from its GDS.

3 Cause and Fix
===============

The scene's shift-mode hold on the scan enable was repaired by the ECO's hold step with the
enable's setup left out (commit ``83b6e6f``): the worst shift hold is now a register path at
+22.3 ps. Its clock slew was fixed by the second round's split, which gives the slow pins of a
leaf that has no larger driver a buffer of their own.

4 Not Checked
=============

The scene's stages up to detailed routing are those of run 9; their stamps were carried over
after ``flow/settings.tcl`` lost its pin tables to ``flow/pins.tcl``, which the scene's stages do
not read, and a clean ``make signoff`` builds them again. The pattern, delay and table SRAMs
have typical-only timing, so paths through them are estimates.
