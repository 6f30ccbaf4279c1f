=====================================================================
Run 20: Release 1.1 in One Piece
=====================================================================

1 Run
=====

On 22 December a fresh clone of the repository at commit ``4ce7735`` ran ``make -j4 signoff``
in one invocation from 23:11:09 to 02:00:17 the next morning (2 h 49 min), with exit status 0.
The clone had an empty build folder and a copy of the specification's locked limits beside it.
The machine had 15 cores and 47 GB, and nothing else ran on it. Every stage ran at eight
threads, as pinned in the Makefile. The run did all of the following:

- built both revisions from their sources;
- made the recorded sign-off run of all six levels;
- ran the project's own checks on both revisions;
- compared the revisions with each other and with ``flow/frozen``;
- built and checked both hand-off sets.

No target ran by hand in between. Commit ``4ce7735`` is the release commit of 1.1. Run 19
(``release_1_1.rst``) released ``fcbf911`` after its second build of the tops. From that
commit, ``4ce7735`` changes no RTL, constraint, stage script or sign-off configuration. Its
changes are run 19's record, ``runs/signoff.csv``, the pictures, the documents, and a colour for
the spare cells in ``flow/image.py``, which draws the pictures.

Every recorded figure equals run 19's: ``runs/signoff.csv`` as the run rewrote it is
byte-identical to the committed file. Every stage output of every level of both revisions is
identical to run 19's (section 6).

2 Running Time
==============

The times come from the build files' modification times and the sign-off logs. The build files
were polled every 20 s, and each level's folder was read once the run had ended.

===========================  ============  ==============  ===================================
Level                        Start         GDS             Recorded sign-off run ended
===========================  ============  ==============  ===================================
``rte_channel`` (base)       23:11         23:59 (48 min)  00:10:52 (60 min)
``rte_channel`` (final)      23:11         23:58 (47 min)  00:10:19 (59 min)
``rte_scene`` (both)         23:11         00:55 (1 h 44)  01:04:40 and 01:06:03 (1 h 55)
``rte_core`` (base)          00:56         01:26 (30 min)  01:44:16 (48 min)
``rte_core`` (final)         00:56         01:39 (43 min)  01:56:15 (60 min)
comparisons, hand-off sets   01:56         \-              02:00:17 (both sets checked)
===========================  ============  ==============  ===================================

The scene was the longest chain:

- global routing ended at 23:32;
- detailed routing ended at 00:12 (40 min);
- the first ECO round ended at 00:35 (23 min), and the second at 00:55 (19 min).

The base's top began its floorplan at 00:56, once the scene's views were written; its
synthesis had already run at 23:11. The final revision's top was synthesized at 00:56, after the
scene had been carried into the final revision's tree, and began its floorplan at 00:59. Its
two flat hold rounds ran from 01:19 to 01:38:

- the first resized ``max_cap1438`` from ``BUFx2`` to ``BUFx3`` for the slew limit, and added
  the same ten hold cells as in run 19;
- the second found nothing.

3 Sign-off
==========

Recorded runs (``signoff run --record``, from ``make signoff``):

===========================  ============================  ===========  ==========  ========  ======  ========  ==========
Level                        Verdict                       Setup at SS  Hold        Power     IR      Cells     Cell area
===========================  ============================  ===========  ==========  ========  ======  ========  ==========
``rte_channel`` (base)       SIGNOFF PASS, 28 checks       +25.3 ps     +7.8 ps     13.16 mW  0.46%   31,701    4,491.0
``rte_channel`` (final)      SIGNOFF PASS, 29 checks       +27.0 ps     +7.6 ps     13.09 mW  0.46%   33,097    4,667.4
``rte_scene`` (base)         SIGNOFF PASS, 28 checks       +2.0 ps      +3.6 ps     23.33 mW  0.45%   18,774    2,957.9
``rte_scene`` (final)        SIGNOFF PASS, 29 checks       +2.0 ps      +3.6 ps     23.31 mW  0.45%   18,774    2,957.9
``rte_core`` (base)          SIGNOFF PASS, 29 checks       +124.2 ps    +9.6 ps     79.01 mW  1.48%   3,453     603.6
``rte_core`` (final)         SIGNOFF PASS, 30 checks       +53.8 ps     +8.9 ps     78.68 mW  1.47%   3,458     604.0
===========================  ============================  ===========  ==========  ========  ======  ========  ==========

The columns mean the following:

- Hold is the worst of both modes at SS, TT and FF.
- Power is at TT; the top's includes its partitions.
- IR is the worst static drop of a rail.
- Cells are placed cells (the top's own); cell area is in um2.

The verdict lines, as printed::

    SIGNOFF PASS rte_channel-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_channel-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_scene-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_scene-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_core-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rte_core-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs (``signoff run --release``), each in a folder of its own under ``build/release``
of the same clone, started after the one-piece run had ended:

==========================  ==============================  ================
Level                       Verdict                         Time
==========================  ==============================  ================
``rte_channel`` (base)      SIGNOFF PASS, 29 checks         02:09 to 02:21
``rte_channel`` (final)     SIGNOFF PASS, 30 checks         02:09 to 02:22
``rte_scene`` (base)        SIGNOFF PASS, 29 checks         02:22 to 02:38
``rte_scene`` (final)       SIGNOFF PASS, 30 checks         02:22 to 02:39
``rte_core`` (base)         SIGNOFF PASS, 30 checks         02:09 to 02:44
``rte_core`` (final)        SIGNOFF PASS, 31 checks         02:09 to 02:44
==========================  ==============================  ================

The verdict lines, as printed::

    SIGNOFF PASS rte_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_channel-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_scene-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_scene-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_core-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rte_core-drop: 31 passed; not applicable: antenna, rebuilt, faults

Each release run's ``record`` check compared its figures with those of the recorded run of the
same layout and passed. The four partition runs shared the machine with the two top runs and
with the checks of section 4; no run was stopped or run again.

4 Project Checks, Port Skew and Flat Hold
=========================================

``make signoff`` ran ``make checks`` in the base's tree and ``make -C build/drop checks`` in the
final revision's, with these results on both revisions:

- ``SCAN SHIFT PASS`` at every level.
- ``RESET CHECK PASS`` on the RTL, synthesized and final netlists at every level.
- ``SPARE CHECK PASS`` at every level.
- ``FLAT TIMING PASS`` and ``TARGETS PASS``.

The spare-cell check ran here for the first time as part of ``make checks``. In run 19 it had
run by hand.

After the one-piece run, ``make checks-bad check-floorplan-bad handoff-check-bad`` ran in the
same folder, which run 19 had not done as make targets. It ran from 02:20 to 02:40, exit status
0, and ran no stage again. Each check failed its damaged input, with the failure line that the
target expects:

- ``checks-bad``: the flat timing, scan shift, reset, targets and spare-cell checks, among them
  the used spare flop (``FAIL  chains hold ... scan flops``) and the four planted spare faults.
  The target ended ``every check fails its bad input``.
- ``check-floorplan-bad``: ``FLOORPLAN CHECK FAIL`` on the damaged channel, with ``FAIL  1 scan
  flops are in no chain``.
- ``handoff-check-bad``: ``HANDOFF CHECK FAIL``, ``SDC READBACK FAIL`` and ``PIN DEFINITION
  FAIL`` on the damaged set.

Flat timing of each top with its partitions (``scripts/flat_timing.py``, parasitics extracted):

=================  =============  ==========================================
Top                Hold at FF     Hold at TT / SS
=================  =============  ==========================================
base               +5.9 ps        +11.7 / +16.2 ps, both modes
final revision     +5.9 ps        +11.7 / +16.2 ps, both modes
=================  =============  ==========================================

Port skew of the tops in the functional mode, from the recorded sign-off runs. The figure is
the worst port register's clock arrival against the mean of the port registers; the limit is
47.05 ps.

================  ===================================  ====================================
Corner            Base                                 Final revision
================  ===================================  ====================================
SS                31.1 ps, ``m_axis_rx4_tdata[18]``    23.4 ps, ``m_axis_rx4_tdata[18]``
TT                19.5 ps, ``m_axis_rx4_tdata[18]``    18.6 ps, ``u_reset.u_core_sync.sync``
FF                13.0 ps, ``m_axis_rx4_tdata[18]``    22.9 ps, ``u_reset.u_core_sync.sync``
================  ===================================  ====================================

``make compare`` and ``make compare-frozen`` printed ``LAYOUT COMPARISON PASS`` at every
level:

- the revisions are identical to each other in outline, pins and macro and partition placement;
- each level is identical to ``flow/frozen``.

``make handoff`` and ``make handoff-drop`` built and checked both sets: ``HANDOFF CHECK PASS: 50
of 50 files`` in ``build/handoff/base`` and in ``build/handoff/drop``. Each set holds a spare map
of every level, and every SDC and pin read-back passed. Both partitions' port budgets also
passed: ``PORT BUDGETS PASS``, 522 rows for the channel and 460 for the scene.

5 Spare Cells and Pictures
==========================

The spare cells and the partitions' utilization are run 19's, since every stage output is
identical (``release_1_1.rst``, section 6). In brief:

- Spare cells per level: 572 in the base channel, 559 in the final revision's channel, 390 in
  the scene and 234 in each top.
- Utilization at placement, with / without spares: 56.1% / 55.3% (base channel),
  58.0% / 57.2% (final revision's channel) and 58.2% / 57.7% (scene).

The run's layout pictures (``make images``) are byte-identical to the committed pictures of run
19, so no new pictures are committed: ``rte_channel_run19_final.png``,
``rte_channel_drop_run19_final.png``, ``rte_scene_run19_final.png``, ``rte_core_run19_final.png``
and ``rte_core_drop_run19_final.png`` show this run's layouts as well.

6 Repeated Builds
=================

Every stage output of every level of both revisions was compared with run 19's by
``scripts/compare_builds.py``:

- byte for byte;
- the SPEF without its ``*DATE`` line;
- the GDS without the dates of its library and structure records.

Run 19's folder holds the following:

- its one-piece build at ``9176d93`` for the partitions and, in both revisions, the top's stages
  up to the second ECO round;
- the tops' flat hold rounds, final stages and GDS from the second builds at ``674ccf6``.

Between those commits and ``4ce7735``, the only change to a stage script is the flat hold
round's slew step, and only the tops run it. So this is a repeat of the whole chain of every
level from the same inputs, in a fresh clone five hours after run 19 began.

========================  ================  ================  ================  ================  ================
Stage output              Channel (base)    Scene             Channel (final)   Top (base)        Top (final)
========================  ================  ================  ================  ================  ================
``synth.v``               identical         identical         identical         identical         identical
``floorplan.odb``         identical         identical         identical         identical         identical
``pdn.odb``               identical         identical         identical         identical         identical
``place.odb``             identical         identical         identical         identical         identical
``cts.odb``               identical         identical         identical         identical         identical
``grt.odb``               identical         identical         identical         identical         identical
``drt.odb``               identical         identical         identical         identical         identical
``eco1.odb``              identical         identical         identical         identical         identical
``eco_views.odb``         \-                \-                \-                identical         identical
``flat_hold_1.odb``       \-                \-                \-                identical         identical
``flat_hold_2.odb``       \-                \-                \-                none in either    identical
``eco.odb``               identical         identical         identical         identical         identical
``final.odb``, ``.v``,    identical         identical         identical         identical         identical
``.def``
``final.spef``            identical but     identical but     identical but     identical but     identical but
                          for ``*DATE``     for ``*DATE``     for ``*DATE``     for ``*DATE``     for ``*DATE``
``final.gds``             identical but     identical but     identical but     identical but     identical but
                          for dates         for dates         for dates         for dates         for dates
========================  ================  ================  ================  ================  ================

The first 16 hexadecimal digits of the SHA-256 of some of these outputs, equal in both
builds:

=======================  ==================  ==================  ==================  ==================
Level                    ``grt.odb``         ``drt.odb``         ``final.odb``       ``final.def``
=======================  ==================  ==================  ==================  ==================
``rte_channel`` (base)   c9a35a8e573d9f71    7819538cf235d291    c2e1c5254cb64fd2    0134770cf0f1bb24
``rte_channel`` (final)  40d37e4aa418c67f    fc42f98394751ac1    8f8910437dc891dc    0e675dd255111754
``rte_scene``            e465aa6378859ce0    76b93310d8864be0    253f426acf533475    dc1bfaf464c8235a
``rte_core`` (base)      576bb0b78f7f7063    ff447da368f1c255    83b37fae264e6aec    6620a8242065d739
``rte_core`` (final)     be87993e33701e38    ff3a7b757dd682ed    d5ba479f12471bc3    a9bf28c6ab4f2b0c
=======================  ==================  ==================  ==================  ==================

Each comparison ended ``COMPARE BUILDS PASS``. The final revision's scene, which its tree
carries over from the base, also compared identical at every stage. The base channel's
``grt.odb`` is identical this time in its bytes too. In runs 18 and 19 it differed in bytes
while its DEF and guides were identical.

7 What Was Not Run
==================

- No trial metal-only change was routed with the spare cells.
- The release runs are not part of ``make signoff``. They ran after it in the same clone, from
  its files.
- No second one-piece build was made beside this one. The repeat in section 6 compares this run
  with run 19's folder, whose tops' last stages came from their second build at ``674ccf6``.
