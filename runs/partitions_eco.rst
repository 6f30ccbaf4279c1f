==================================================
Run 9: Partitions Rebuilt With Two ECO Rounds
==================================================

1 Result
========

Both partitions were built again from synthesis on a new machine, at eight threads a stage, with
the ECO stage of commit ``7141f91`` on each. The figures of each stage are given in the following
table. Timing is the flow's own in the functional mode at SS with 5% derates and 28 ps of setup
uncertainty, extracted from the routed stages. An ECO row gives the timing of the database that
the round read.

==========================  =====================  ===================  =====================  ===================
Stage                       Channel WNS SS (ps)    Channel hold SS/FF   Scene WNS SS (ps)      Scene hold SS/FF
==========================  =====================  ===================  =====================  ===================
clock tree, repaired        +10.1                  +17.0 / +8.5         -9.6                   +17.2 / +7.4
global route, repaired      +7.7                   +16.7 / +10.0        -20.0                  +16.0 / -1.7
detailed route              +25.3                  +12.8 / +2.7         -1.9                   +21.5 / +1.6
after ECO round 1           +25.2                  +12.8 / +5.4         +8.5                   +22.0 / +4.2
final                       +25.1                  +15.3 / +5.4         +8.6                   +22.3 / +0.7
==========================  =====================  ===================  =====================  ===================

The routes converged as given in the following table (markers after each iteration).

==========================  ==========================================  ==========================================
Route                       Channel                                     Scene
==========================  ==========================================  ==========================================
detailed route              6,892, 678, 349, 7, 1, 0                    5,998, 887, 712, 21, 2, 2, 0
ECO round 1                 943, 307, 248, 0                            2,421, 775, 720, 9, 0
ECO round 2                 313, 148, 127, 0                            765, 279, 238, 0
==========================  ==========================================  ==========================================

The channel's first round added 16 slew buffers and 3 hold buffers, the second 3 slew buffers.
The scene's first round added 35 slew buffers on the scan enable, 13 hold buffers and one
resized cell, and upsized one clock buffer; the second added 8 slew and 8 hold buffers. The
channel holds 31,545 cells at 58.3%, the scene 18,384 at 62.1%.

.. image:: rte_scene_final.png
   :width: 160

2 Cause and Fix
===============

The scene's ECO route no longer stops on DRT-1231. Besides the nets of new and resized cells,
the stage routes again every net whose M1 or M2 wire has a vertex on a gcell line inside one of
its own pins, as found in run 7::

    Nets routed again: 49
    Nets split on a gcell line inside their own pin, routed again: 16

The stage now makes two rounds. Each ECO route takes 20 to 60 minutes at eight threads, because
its first three iterations visit the whole partition, so a second round that finds nothing to
repair goes on unchanged. Clock pins over 55 ps at TT have their driving buffer upsized first.

3 Sign-off
==========

``signoff run signoff/rte_channel.toml`` gave SIGNOFF PASS with 28 checks passed: setup +25.1 ps
at SS, hold +5.4 ps at FF in both modes, port skew 20.2 ps, clock slew 43.7 ps, power 13.2 mW,
IR drop 0.28%, DRC 0 violations and LVS clean.

``signoff run signoff/rte_scene.toml`` gave SIGNOFF OPEN with 26 checks passed. The functional
mode passes (setup +8.6 ps at SS, hold +0.7 ps at FF). What failed::

    fail hold/shift/SS: -0.035772 ns (at least 0), scan_en to cfg_address[6]$_DFF_P_/SE; 57 of 12708 endpoints miss
    fail slew/func/TT: 66.002 ps (at most 60), g_tap[0].u_tap.g_word[0].u_word_gate.enable$_SDFF_PN0_/CLK; 2 of 4090 pins over

The ECO repairs the scan enable's hold on the functional SDC with the case analysis lifted. Its
hold repair inserted 13 buffers and left the worst endpoint at -35.1 ps. With a setup false path
from ``scan_en`` for the length of that step, a trial on the final database met the endpoint
with 6 buffers (+44.6 ps). The change is in commit ``83b6e6f`` and has not yet been routed on
the scene.

The slow clock pins hang on ``clknet_leaf_22_core_clk_regs``, which also carries the clock pin
of ``u_delay_mem0`` about 58 um away: the tree step joins each SRAM to the leaf of the flop
nearest its pin. The upsizing to ``BUFx12`` took the pins from 74.3 to 66.0 ps. The SRAM's pin
needs a buffer of its own.

4 Not Checked
=============

The partitions' databases were made by the ECO stage of commit ``7141f91``. The later change of
``83b6e6f`` was tried on the scene's final database only and not routed. The pattern SRAM and the
delay and table SRAMs have typical-only timing, so paths through them are estimates.
