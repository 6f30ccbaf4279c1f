==================================================
Run 16: The Final Revision in the Frozen Outline
==================================================

1 Run
=====

The final revision was built by ``make`` in the clone of run 15, on top of its build folder, so
that each ``[frozen]`` table starts from the base's signed-off databases of that run. Eight
threads a stage (``THREADS_*`` in the Makefile). The clone was at commit ``7d018de`` for the
channel and the scene, and was brought forward to ``925efb3`` and then ``f173e7d`` for the
top; each step is given below. Nothing of a partition's stage inputs changed across those
commits, and the tree's Makefile reran only the top's stages.

The base's top ran its tree step again on each of those commits, since the stamp of that step
lists ``flow/balance.tcl``: each time ``cts.odb`` came out with the MD5 sum of run 15
(``e854f0d7...``), so no later stage of the base ran. The base's databases, views and sign-off
runs are those of run 15.

===================  ==============================================  ==================
Step                 What ran                                        Time
===================  ==============================================  ==================
channel              synthesis to GDS in the frozen outline          05:51 to 07:33
scene                synthesis, equivalence with the base, carry     05:52 to 06:02
top, first try       tree step stopped after twenty rounds           07:35 to 07:43
top, second try      to GDS; sign-off failed port skew               07:44 to 08:44
top, third try       to GDS with the reset synchronizer stepped      09:14 to 10:15
===================  ==============================================  ==================

2 Channel
=========

The channel was synthesized from the final revision's RTL (29,727 cells, 3,733 flops against
28,671 and 3,633 in the base) and built inside the base's frozen outline, pins and pattern SRAM.
Stage by stage (SS setup and FF hold, ps, from the flow's own reports)::

    placement     cells 30,215   utilization 57.2%   setup +1.0
    clock tree    setup +10.3    hold SS +18.4 after repair
    global route  setup +10.2    hold FF +9.7        overflow 0
    detailed      violations 0 after the last pass
    ECO 1         setup +30.9    hold FF +5.9        17 endpoints, 3 hold buffers
    final         setup +31.6    hold FF +6.2        cells 32,591, utilization 60.1%

The utilization is the flow's figure over the core less the SRAM. The own target check gives
the same figure for each level in section 5.

3 Top
=====

The first try stopped in the tree step with ``Partition clock branches not balanced within 15.0
ps``. The final revision's channel has a mean clock arrival 4.0 ps later than the base's at SS
(199.6 against 195.6 ps), so once stepped its channels stood 10.9 ps after the top's
registers, past half a step (8 ps). The step then delayed the trunk, which made every
partition early by a whole step; stepping them back returned them to the same leads, and the
rounds cycled::

    Clock balance: top registers 415.7 ps, partition registers -45.4 to +10.9 ps from them
    Clock balance: top registers 441.1 ps, partition registers -71.2 to -15.3 ps from them
    Clock balance: top registers 441.1 ps, partition registers -47.0 to +9.0 ps from them
    ...
    Clock balance: top registers 658.3 ps, partition registers -71.1 to -15.1 ps from them

Commit ``925efb3`` steps the trunk only for a partition later than the tolerance (15 ps). The
base's leads never passed half a step, and its tree step gave the same ``cts.odb`` as before.

The second try reached GDS with setup +171.7 ps at SS and hold +4.6 ps at FF in the flow's
report, but its sign-off run failed one check, port skew, at every corner::

    fail port_skew/func/SS/core_clk: 0.049123 ns (at most 0.04705), u_reset.u_core_sync.meta$_DFF_PN0_/CLK at 0.3729, mean 0.422; 2 of 240 port registers over
    fail port_skew/func/TT/core_clk: 0.049362 ns (at most 0.04705), ...
    fail port_skew/func/FF/core_clk: 0.048962 ns (at most 0.04705), ...

In run 15 the same register pair set the base's port skew at 31.0 ps (``sync`` at 0.3795 ns,
mean 0.4105 ns). The pair hangs on the APB tap's ungated branch, about 30 ps before the gated
registers that set that tap's mean; in the final revision the mean of the top's registers came
out 11.5 ps later and the pair 6.6 ps earlier. A rule in the base's balance step, to step any
register on a port path more than 39 ps before the mean, was tried first (commits ``ec0a168``
to ``2efa806``). Its measurement in the tree step, on placement estimates, flagged the pair in
neither revision, and a separate placement-estimate session on each revision's ``cts.odb`` put
the pair about 81 ps before the mean in both; estimates before routing cannot tell the
revisions apart, so the rule was removed. The final revision's patch set now adds ``eco/drop/flow.patch``, which gives each
of the pair one ``BUFx4`` ahead of its clock pin after the partitions are balanced (commit
``f173e7d``). The base's flow is unchanged.

The third try (commit ``f173e7d``, 09:14 to 10:15) gave at each stage, in the flow's own
reports (ps)::

    clock tree    103 endpoints failing hold before repair, 168 hold buffers
    global route  setup +25.0 SS, hold +0.3 FF, overflow 0; 10 hold buffers
    ECO 1         setup +130.5 SS, hold -0.4 FF before repair; 255 endpoints (the scan enable
                  in shift mode), 20 + 8 hold buffers
    ECO 2         1 endpoint, 1 hold buffer
    final         setup +86.2 SS, hold +5.3 FF, 3,216 cells of the top's own

The synchronizer's pair lay 16.3 ps before the mean at SS and 28.7 ps at FF on the detailed
route's extraction (a session on ``drt.odb`` with ``drt.spef``), against 49 ps in the second
try. The sign-off figures of the third try are in section 5.

4 Comparison of the Revisions
=============================

``make compare`` ran ``scripts/compare_layouts.tcl`` on each level's final database of both
revisions (supply pins included)::

    Reference build/rte_channel/final.odb
    Layout    build/drop/build/rte_channel/final.odb
    PASS outline (0.000 0.000 126.576 69.120 die, 1.080 1.080 125.496 68.040 core)
    PASS pins (262)
    PASS macros (1)
    PASS supply pins (2)
    LAYOUT COMPARISON PASS
    Reference build/rte_scene/final.odb
    Layout    build/drop/build/rte_scene/final.odb
    PASS outline (0.000 0.000 36.936 269.730 die, 1.080 1.080 35.856 268.650 core)
    PASS pins (231)
    PASS macros (4)
    PASS supply pins (2)
    LAYOUT COMPARISON PASS
    Reference build/rte_core/final.odb
    Layout    build/drop/build/rte_core/final.odb
    PASS outline (0.000 0.000 189.972 287.550 die, 2.160 2.160 187.812 285.390 core)
    PASS pins (367)
    PASS macros (5)
    PASS supply pins (2)
    LAYOUT COMPARISON PASS

The same comparison on the second try's top, before the reset synchronizer's step, also
passed; the line above is from the third try's databases (10:16).

``make compare-bad`` (in CI) shows the script failing a copy of the channel with its pattern
SRAM and one pin moved.

5 Sign-off and Own Checks
=========================

Each level's whole ``signoff run`` of the final revision (``signoff/LEVEL_drop.toml``, with
``--record``; figures from each report)::

    rte_channel  SIGNOFF PASS rte_channel-drop: 29 passed (07:46 to 08:02)
                 setup/func/SS +31.6  hold/func/FF +6.2  port skew 12.3 / 8.1 / 5.9 ps at SS / TT / FF
                 frozen: 5,010 cells added, 3,580 removed, 27,577 moved, 34,306 nets rerouted
    rte_scene    SIGNOFF PASS rte_scene-drop: 29 passed (06:50 to 07:02)
                 setup/func/SS +8.6  hold/func/FF +1.1  port skew 28.4 / 23.8 / 23.7 ps
                 frozen: nothing added, removed, resized, moved or rerouted
    rte_core     SIGNOFF PASS rte_core-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
                 setup/func/SS +82.6 ps  hold/func/FF +5.3 ps  port skew 28.0 / 28.5 / 32.3 ps
                 IR drop 1.48%, 78.8 mW at TT on the workload, DRC 0

The channel's first recorded run was stopped at the power check: the tree was copied again
for the top's second try while it ran, and the workload failed on cases being rewritten under
it (56 errors). It was run again on the settled tree with nothing changed; only that run
recorded figures.

The project's own checks on the final revision (``make -C build/drop checks``, and
``check-targets`` on its own after the flat timing failed)::

    SCAN SHIFT PASS: rte_channel, rte_scene, rte_core
    RESET CHECK PASS: RTL, synth.v and final.v of rte_channel, rte_scene, rte_core
    TARGETS PASS (channel 60.1%, scene 62.1%; SLVT 1.7%, 4.5%, 0.1%)
    FLAT TIMING FAIL

Flat timing of the final revision's top with all five partitions, extracted (ps)::

    Mode   Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
    func   SS              8.6        0.0      22.3       0.0            0
    func   FF            240.9        0.0      -1.1      -1.1            0
    func   TT            185.0        0.0      14.0       0.0            0
    shift  SS            666.0        0.0      22.3       0.0            0
    shift  FF            806.1        0.0      -1.1      -1.1            0
    shift  TT            756.9        0.0      14.0       0.0            0

    func   FF   hold   -1.1  u_scene/rec_index[3]$_SDFF_PN0_/QN -> channel_rec_index[11]$_DFF_P_/D

One path misses hold by 1.1 ps at FF in flat timing: from the scene's record index register to
the top's channel repeater register. The top, timed on the partitions' views, met it
(sign-off's hold at FF +5.3 ps); flat timing reads the scene's output a few picoseconds
faster than its view, and the base's worst boundary hold was +12.0 ps. The scene's clock stands
6.6 ps before the top's registers at FF in this build (the base's also -6.5 ps), so the path has
little room. It stays open: the repair is a hold buffer on that input of the repeater by ECO on
the routed top, with a new sign-off run, which did not fit in this run.

6 Release Runs
==============

``signoff run --release`` at every level, each in a folder of its own under
``build/release``, after the recorded runs::

    rte_channel (base)  SIGNOFF PASS rte_channel-base: 29 passed      commit 7d018de, run 15 databases
    rte_scene (base)    SIGNOFF PASS rte_scene-base: 29 passed        commit 7d018de
    rte_core (base)     SIGNOFF PASS rte_core-base: 30 passed         commit 7d018de
    rte_channel (drop)  SIGNOFF PASS rte_channel-drop: 30 passed      commit 925efb3, run 16 databases
    rte_scene (drop)    SIGNOFF PASS rte_scene-drop: 30 passed        commit 925efb3
    rte_core (drop)     not finished when this record was written (its DRC was at 57 of 111 windows at 11:26)   commit f173e7d

A release run counts the ``record`` check, which compares its figures with ``runs/signoff.csv``;
``--release`` and ``--record`` can't be given together (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the final revision's top
was run twice side by side, the release run starting 20 s after the recorded one.

7 Running Time
==============

The final revision's part of ``make signoff`` took, in this run (eight threads a stage):
channel 1 h 42 min to GDS; scene 10 min (synthesis, proof, carry); top 1 h 1 min to GDS in its
third try; the sign-off runs 12 to 16 min for each partition and 76 min for the top; the
own checks about 45 min. Along its critical path (channel, top, top sign-off, checks) that is
about four hours. The base's part took 6 h 40 min in run 15. A whole ``make -j3 signoff`` of
both revisions from a clean checkout was not run in one piece; it is estimated at about nine
hours on this machine, since the final revision's channel runs beside the base's scene and
top.
