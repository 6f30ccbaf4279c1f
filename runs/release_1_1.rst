=====================================================================
Run 19: Release 1.1 of Both Revisions, with Spare Cells
=====================================================================

1 Run
=====

On 22 December a fresh clone of the repository at commit ``9176d93``, beside a copy of the
specification's locked limits and with an empty build folder, ran ``make -j4 signoff`` in one
invocation from 17:48:22 to 20:37:22 (2 h 49 min), on a machine of 15 cores and 47 GB with
nothing else running. Every stage ran at eight threads, as pinned in the Makefile. The run
built, checked and signed off both revisions, compared them and built the base's hand-off set.

It ended with an error (exit 2), for two reasons:

- The final revision's top failed its recorded sign-off run on one pin: ``electrical`` found
  ``max_cap1438/Y`` at 359.4 ps of slew against 320 ps at SS, in both modes. The first routed
  ECO round had put a ``BUFx2`` there to drive bit 30 of ``cfg_wdata`` to the four channels,
  and the second round's ``repair_design`` left it (section 3).
- ``make handoff-drop`` stopped with no rule for the final revision's top abstract,
  because ``make signoff`` built the base's abstracts but not the final revision's.

Commit ``674ccf6`` fixes both: the flat hold round (``flow/flat_hold.tcl``), the last stage of
each top, now also holds the slew limit on the extracted parasitics, and ``make signoff``
builds the final revision's abstracts (``signoff-drop-abstracts``). The clone moved to that
commit and the two tops were built again from their second ECO round's databases, in the same
folder, target by target (section 3). Nothing of the partitions changed: every partition
stage's stamp matched its inputs' content, so no partition stage ran again. The release
commit is therefore ``674ccf6``, with the partitions from the one-piece run and the tops from
their second builds; it is not one run in one piece.

2 Running Time
==============

The one-piece run's times, from the build files' modification times (a poll every 20 s)
and the sign-off logs:

===========================  ============  ==============  ==================================
Level                        Start         GDS             Recorded sign-off run ended
===========================  ============  ==============  ==================================
``rte_channel`` (base)       17:48         18:35 (47 min)  18:46 (58 min)
``rte_channel`` (final)      17:48         18:34 (46 min)  18:45 (57 min)
``rte_scene`` (both)         17:48         19:33 (1 h 45)  19:42 and 19:44 (1 h 56)
``rte_core`` (base)          19:34         20:03 (29 min)  20:21 (47 min)
``rte_core`` (final)         19:37         about 20:12     20:34 (57 min)
comparisons, hand-off sets   20:34         \-              20:37 (stopped at ``handoff-drop``)
===========================  ============  ==============  ==================================

The scene was the longest chain: global routing ended at 18:08, detailed routing at 18:46
(38 min), the first ECO round at 19:12 (25 min) and the second at 19:32 (20 min). The tops
started at 19:34, once both partitions' views were written. The scene's routing did not need
a closer look, since the whole run ended well within 4 hours.

The run after the stop, in the same folder at ``674ccf6``: ``make gds-rte_core image-rte_core``
and ``make drop-gds-rte_core`` with ``make -C build/drop image-rte_core`` from 21:04 (the base's
flat hold round found nothing and wrote its input unchanged, so the base's final database
and GDS were not written again; the final revision's two rounds, final stage and GDS ended at
21:21), the two tops' recorded sign-off runs, ``make -C build/drop abstracts``, ``make
handoff-drop``, ``make checks`` and ``make -C build/drop checks``, ``make compare
compare-frozen``, and the release runs of section 5. These shared the machine with the
repeated builds of section 8.

3 The Final Revision's Top
==========================

The slew miss lay on one net of the final revision's top: ``max_cap1438`` (``BUFx2``), which
``repair_design`` inserted in the first routed ECO round, drives ``cfg_wdata[30]`` to the four
channel partitions along the channel column. On the first round's extracted parasitics its
output slew was already 359.4 ps at SS; the second round's ``repair_design`` found two other
slew misses and repaired them, but not this one, and the flow's final report listed it. The
base's top has no such buffer.

The flat hold round now reads the timer's slew violators on its input's extracted parasitics
and gives the driver of each over-limit pin the next drive strength of its kind, up to six
steps, then legalizes the resized cells with every other cell locked and routes their nets
again. In the second build its first round wrote::

    slew     max_cap1438/Y   359.4 ps against 320.0 ps: max_cap1438 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L

and the same ten hold cells as before; its second round found nothing. The base's round found
no slew violator and no hold endpoint below the target, and wrote its input unchanged.

The second build of the final revision's top kept its 3,458 cells (one resized, ten hold cells
as in the first build, 12 nets routed again), setup +53.8 ps at SS and hold +10.1 ps at FF in the
flow's final report, as in the first build. Sign-off's worst slew is now 312.3 ps at SS
(``place537/Y``), under the 320 ps limit. The base's top is the one-piece run's database: its
flat hold round wrote its input unchanged, the final stage's stamp matched, and its final
database and GDS were not written again; its recorded sign-off run was made again at
``674ccf6`` on the same files and gave the same figures.

4 Sign-off
==========

Recorded runs (``signoff run --record``), with the figures they wrote to ``runs/signoff.csv``:

===========================  ============================  ===========================  ===========  ==========  ========  ======  ========  ==========
Level                        Verdict                       Run                          Setup at SS  Hold        Power     IR      Cells     Cell area
===========================  ============================  ===========================  ===========  ==========  ========  ======  ========  ==========
``rte_channel`` (base)       SIGNOFF PASS, 28 checks       one-piece, ``9176d93``       +25.3 ps     +7.8 ps     13.16 mW  0.46%   31,701    4,491.0
``rte_channel`` (final)      SIGNOFF PASS, 29 checks       one-piece, ``9176d93``       +27.0 ps     +7.6 ps     13.09 mW  0.46%   33,097    4,667.4
``rte_scene`` (base)         SIGNOFF PASS, 28 checks       one-piece, ``9176d93``       +2.0 ps      +3.6 ps     23.33 mW  0.45%   18,774    2,957.9
``rte_scene`` (final)        SIGNOFF PASS, 29 checks       one-piece, ``9176d93``       +2.0 ps      +3.6 ps     23.31 mW  0.45%   18,774    2,957.9
``rte_core`` (base)          SIGNOFF PASS, 29 checks       one-piece, ``9176d93``;      +124.2 ps    +9.6 ps     79.01 mW  1.48%   3,453     603.6
                                                           again at ``674ccf6``
``rte_core`` (final), first  SIGNOFF FAIL: ``electrical``  one-piece, ``9176d93``       +53.8 ps     +8.9 ps     78.68 mW  1.47%   3,458     604.0
``rte_core`` (final)         SIGNOFF PASS, 30 checks       second build, ``674ccf6``    +53.8 ps     +8.9 ps     78.68 mW  1.47%   3,458     604.0
===========================  ============================  ===========================  ===========  ==========  ========  ======  ========  ==========

Hold is the worst of both modes at SS, TT and FF; power is at TT, the top's with its partitions;
IR is the worst static drop of a rail; cells are placed cells (the top's own); cell area is in
um2. Each run listed ``antenna``, ``rebuilt``, ``faults`` and ``record`` as not applicable (the kit
has no antenna rules, no rebuilt view or fault is listed, and a recorded run writes its figures
without comparing them), the partitions also ``levels``, and the base's runs ``frozen``. The
scene's two runs judge one layout, which the final revision carries over after ``make
drop-scene-equiv`` proved its netlist equal to the base's.

The verdict lines, as printed::

    SIGNOFF PASS rte_channel-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_channel-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_scene-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_scene-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rte_core-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL rte_core-drop (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rte_core-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

The final revision's first top missed only ``electrical`` (``slew/func/SS`` and
``slew/shift/SS``: ``1 pins over; worst max_cap1438/Y 0.3594 ns (at most 0.32)``).

5 Release Runs
==============

``signoff run --release`` of each level, each in a folder of its own under
``build/release``, after the recorded run of its level had written ``runs/signoff.csv``:

==========================  ==============================  ================  ====================
Level                       Verdict                         Time              Commit
==========================  ==============================  ================  ====================
``rte_channel`` (base)      SIGNOFF PASS, 29 checks         20:39 to 21:02    ``9176d93``
``rte_channel`` (final)     SIGNOFF PASS, 30 checks         20:39 to 21:02    ``9176d93``
``rte_scene`` (base)        SIGNOFF PASS, 29 checks         20:39 to 21:01    ``9176d93``
``rte_scene`` (final)       SIGNOFF PASS, 30 checks         21:17 to 21:31    ``674ccf6``
``rte_core`` (base)         SIGNOFF PASS, 30 checks         21:38 to 22:18    ``fcbf911``
``rte_core`` (final)        SIGNOFF PASS, 31 checks         22:00 to 22:30    ``fcbf911``, second
                                                                              build
==========================  ==============================  ================  ====================

The verdict lines, as printed::

    SIGNOFF PASS rte_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_channel-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_scene-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_scene-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rte_core-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rte_core-drop: 31 passed; not applicable: antenna, rebuilt, faults

Each release run's ``record`` check compared its figures with those of the recorded run of the
same layout and passed. The final revision's scene had a first release run from 20:39 that
ended with ``SIGNOFF FAIL`` on ``routing``: the router that the check starts was killed by the
kernel (exit -9) while the machine was out of memory, and the check could not run; the run
above, on the same files, replaces it. None of these runs' commits changes a stage input or a
sign-off configuration after ``9176d93`` except the flat hold round, which only the tops run.

6 Spare Cells
=============

Spares at insertion (``place_spares.txt``) and in the final layout (``scripts/check_spares.tcl``
on each ``final.odb``, at ``674ccf6``):

=========================  ==========================  =====  =========  ===========  ==========  ===============  ===============  ========
Level                      Clusters (grid + regions)   Cells  Area um2   Share at     Share of    Utilization      Utilization      Farthest
                                                                         insertion    final area  placed, with /   final, with /    cell from
                                                                                                  without spares   without spares   its tie
=========================  ==========================  =====  =========  ===========  ==========  ===============  ===============  ========
``rte_channel`` (base)     44 (25 + 15 + 4)            572    70.57      1.69%        1.57%       56.1% / 55.3%    58.8% / 57.9%    5.6 um
``rte_channel`` (final)    43 (25 + 14 + 4)            559    68.96      1.59%        1.48%       58.0% / 57.2%    60.9% / 60.0%    5.2 um
``rte_scene`` (both)       30 (17 + 9 + 4)             390    48.11      1.95%        1.63%       58.2% / 57.7%    62.6% / 61.6%    6.1 um
``rte_core`` (base)        18 (10 + 4 + 4)             234    28.87      5.85%        4.78%       86.9% / 86.8%    87.0%            4.7 um
``rte_core`` (final)       18 (10 + 4 + 4)             234    28.87      5.84%        4.78%       86.9% / 86.8%    87.0%            5.1 um
=========================  ==========================  =====  =========  ===========  ==========  ===============  ===============  ========

The regions are the channel's antennas and steering, the scene's taps and sequencer, and the
top's APB region and east strip. Utilization is the flow's figure over the placeable rows
(``place_summary.txt`` and ``final_summary.txt``); the final figure without spares is that
figure less the spares' area over the same rows, computed here by hand. At the top the flow's
figure counts the partitions as used area, so the spares move it by 0.05 points. The
partitions' utilization with spares stands 0.1 to 2.2 points above the specification's 56%
starting figure at placement.

The spare-cell check passed at every level of both revisions (``SPARE CHECK PASS``): every
cluster has its thirteen cells on the rule's masters after every repair and ECO round, the gates
and tie cells are ``dont_touch``, the flops are not, and no spare is in use. It fails its damaged
copy of the routed channel on all four planted faults (a resized gate, a gate without
``dont_touch``, a ``dont_touch`` flop and a cluster without its XOR2). The strips of the tops'
rows hold these clusters (by the tie cell's place):

==========================================  ===============  ===========  ============
Strip of rows                               Width            Base top     Final top
==========================================  ===============  ===========  ============
APB region below the scene                  48.82 um         1            2
east strip                                  5.94 um          14           14
spine                                       5.40 um          3            2
west strip                                  2.16 um          0            0
==========================================  ===============  ===========  ============

The hand-off sets' spare maps (``LEVEL_spares.csv``) list every spare cell of every level with
its master, place, orientation and state (all free).

7 Project Checks, Port Skew and Flat Hold
=========================================

The one-piece run's own checks (``make checks`` in the base's tree and ``make -C build/drop
checks`` in the final revision's, at ``9176d93``) passed on both revisions: ``SCAN SHIFT PASS``
and ``RESET CHECK PASS`` (RTL, synthesized and final netlists) at every level, ``FLAT TIMING
PASS`` and ``TARGETS PASS``. The final revision's top checks ran again on its second build at
``674ccf6`` (``make -C build/drop check-scan-rte_core check-reset-rte_core check-flat-timing
check-targets``, 21:58 to 22:32): ``SCAN SHIFT PASS``, ``RESET CHECK PASS`` on the RTL,
synthesized and final netlists, ``FLAT TIMING PASS`` and ``TARGETS PASS``. The spare-cell check, new at ``674ccf6``, was run by hand with
``scripts/check_spares.tcl`` on all six final databases (section 6); ``make checks`` as a whole
has not run at ``674ccf6`` or later.

Flat timing of each top with its partitions (``scripts/flat_timing.py``, both modes, SS, TT and
FF, parasitics extracted):

=================  =============  =============  =======================================
Top                Setup at SS    Hold at FF     Every endpoint of the top's own
=================  =============  =============  =======================================
base               +2.0 ps        +5.9 ps        at least +5 ps (flat hold round: none
                                                 below the target)
final revision     +2.0 ps        +5.9 ps        at least +5 ps (second round: none below
                                                 the target)
=================  =============  =============  =======================================

The worst setup in flat timing is the scene's own (+2.0 ps in its sign-off run). Run 17's worst
flat hold was +0.9 ps (base) and +1.1 ps (final revision).

Port skew of the tops, functional mode, from the recorded sign-off runs (the worst port
register's clock arrival against the mean of the port registers, limit 47.05 ps):

================  ===================================  ====================================
Corner            Base                                 Final revision (second build)
================  ===================================  ====================================
SS                31.1 ps, ``m_axis_rx4_tdata[18]``    23.4 ps, ``m_axis_rx4_tdata[18]``
TT                19.5 ps, ``m_axis_rx4_tdata[18]``    18.6 ps, ``u_reset.u_core_sync.sync``
FF                13.0 ps, ``m_axis_rx4_tdata[18]``    22.9 ps, ``u_reset.u_core_sync.sync``
================  ===================================  ====================================

Run 17's were 39.6 / 40.2 / 40.1 ps (base, the synchronizer's second register) and 27.9 / 28.7 /
32.6 ps (final revision).

``make compare`` and ``make compare-frozen`` (one-piece run, and again after the final
revision's second top build, 22:43): ``LAYOUT COMPARISON PASS`` at every level in both, that is
the revisions identical to each other and each level identical to ``flow/frozen`` in outline,
pins and macro and partition placement.

Hand-off sets: ``make handoff`` in the one-piece run (``HANDOFF CHECK PASS: 50 of 50 files in
build/handoff/base``) and, after ``make -C build/drop abstracts``, ``make handoff-drop`` from
22:36 to 22:43 (``HANDOFF CHECK PASS: 50 of 50 files in build/handoff/drop``). Each set now holds
a spare map of every level (``SPARE MAP PASS``: 572, 390 and 234 spare cells in the base, 559,
390 and 234 in the final revision), and every SDC and pin read-back passed.

8 Repeated Builds
=================

Two kinds of repeat ran after the one-piece run, each in fresh clones at ``9176d93`` and at eight
threads a stage, on the machine shared with the sign-off runs above:

- Build B: ``make -j4 grt-rte_channel grt-rte_scene drop-tree`` and ``make -C build/drop
  grt-rte_channel``, a whole second build of both revisions' partitions through global routing
  (20:38 to 21:45).
- Build C: the tops of both revisions, ``make grt-rte_core`` and ``make -C build/drop
  grt-rte_core``, from synthesis through global routing, in a clone whose partition folders were
  copies of the one-piece run's (their stamps matched, so no partition stage ran; 21:45 to 22:05).
- The scene's stages after global routing, each alone in a clone of its own from the one-piece
  run's database before it: detailed routing from ``grt.odb``, the first ECO round from
  ``drt.odb``, the second from ``eco1.odb``, the final stage from ``eco.odb`` and the GDS from
  ``final.def``. A stage that gives an identical output from an identical input, at every stage,
  repeats the chain.

Each stage output was compared with the one-piece run's by ``scripts/compare_builds.py`` (byte
for byte; global routing by its DEF and route guides where the database's bytes differ; the SPEF
without its ``*DATE`` line; the GDS without the dates of its library and structure records).
The script is seen to fail on a placed channel database replaced by its power grid database
(``DIFFER``) and on a missing stage output (``MISSING``), with ``COMPARE BUILDS FAIL``.

========================  ==============  ============  ==============  ==============  ============
Stage output              Channel (base)  Scene         Channel (final) Top (base)      Top (final)
========================  ==============  ============  ==============  ==============  ============
``synth.v``               identical       identical     identical       identical       identical
``floorplan.odb``         identical       identical     identical       identical       identical
``pdn.odb``               identical       identical     identical       identical       identical
``place.odb``             identical       identical     identical       identical       identical
``cts.odb``               identical       identical     identical       identical       identical
``grt.odb``               DEF and guides  identical     identical       identical       identical
                          identical
``drt.odb``               not repeated    identical     not repeated    not repeated    not repeated
``eco1.odb``              not repeated    identical     not repeated    not repeated    not repeated
``eco.odb``               not repeated    identical     not repeated    not repeated    not repeated
``final.odb``, ``.v``,    not repeated    identical     not repeated    not repeated    not repeated
``.def``
``final.spef``            not repeated    identical but not repeated    not repeated    not repeated
                                          for ``*DATE``
``final.gds``             not repeated    identical but not repeated    not repeated    not repeated
                                          for dates
========================  ==============  ============  ==============  ==============  ============

The base channel's ``grt.odb`` differs in bytes while its DEF and guides are identical, as in
run 18. The final revision's scene is the base's, carried over. Two further repeats came with
the run itself: both partitions' placements from a build made at 17:38 the same day, at the
commit before ``9176d93`` (which changed only the top's spare region), equal the one-piece
run's, and
the base top's flat hold round, run again at ``674ccf6``, wrote a database identical to the
one-piece run's. A first attempt at the scene's detailed routing and its release run were
stopped by the kernel's out-of-memory killer (exit 137 and -9) while too many runs shared the
machine; both were run again.

The scene's first ECO round was repeated at the third attempt (22:32 to 22:57); the first two
were killed by the out-of-memory killer (exit 137) while the sign-off runs shared the machine.

Not repeated: the routed stages (detailed routing, ECO rounds, final stage and GDS) of both
channels and both tops. The channel's routed stages were shown to repeat in run 18.

9 The Design Review's Findings on Spares and the Synchronizer
=============================================================

The design review's third section lists five serious findings on the spare-cell plan and the
synchronizer's clock step, each with a test. In this run:

- S1 (the checks' exclusion of spares by name): the scan shift and floorplan checks now leave
  out a spare flop only while each of its pins is on its cluster's tie net (``674ccf6``; the
  one-piece run's own checks at ``9176d93`` excluded by name, and no spare was in use, so their
  result is the same). Each was seen to fail on a spare flop taken into the logic: ``python3
  scripts/scan_shift.py`` on the routed channel netlist with ``--damage
  tests/cases/scan_used_spare.txt`` gave ``FAIL  chains hold 3633 flops of the netlist's 3634
  scan flops``, and ``scripts/check_floorplan.tcl`` on the placed channel with
  ``tests/cases/floorplan_damage.tcl`` gave ``FAIL  1 scan flops are in no chain`` beside its
  other planted faults. A routed trial change that uses a spare flop and a NAND2 and INV pair was
  not made.
- S2 (unclocked spare flops): sign-off's ``constrained`` check reported 0 register clock pins
  without a clock and 0 unconstrained endpoints at all six routed levels, in both modes.
- S4 (the top's narrow strips): section 6. Every strip at least one cluster's row wide holds a
  cluster; the spine, narrower than a cluster's row, holds 3 (base) and 2 (final) with their
  cells spread over rows, and the west strip (2.16 um) holds none.
- S7 (equivalence with spares): sign-off's ``equiv`` proved every routed netlist equal to its
  synthesized netlist at all six levels (channel: 3,633 of 3,633 registers; the unused spare
  flops are not among them).
- C1 (the synchronizer's step within the port skew limit): section 7 gives each top's worst
  port register at SS, TT and FF. In the base it is an output alignment register at all three
  corners, so both synchronizer registers lie within 31.1 ps of the mean. In the final revision
  the synchronizer's second register is the worst at TT and FF (18.6 and 22.9 ps from the mean). Every port register of both
  tops lies at least 15.9 ps inside the 47.05 ps limit, more than the 10 ps to spare that the
  finding asks. The step remains one fixed buffer on each register.

10 What Was Not Run
===================

- No ``make signoff`` ran in one piece at the release commit. The one-piece run was at
  ``9176d93``; the release's tops come from the second builds at ``674ccf6``, and the remaining
  targets ran one by one in the same folder (sections 1 and 2).
- ``make checks`` did not run as a whole at ``674ccf6`` or later. The base's checks are the
  one-piece run's at ``9176d93``, whose stage outputs they judged are unchanged; the final
  revision's top checks ran again on its second build; the spare check ran by hand on every
  level.
- ``make checks-bad``, ``make check-floorplan-bad`` and ``make handoff-check-bad`` were not run as
  make targets. Their new spare cases ran by hand with the same commands (design review
  findings, section 9): the spare check, the scan shift check and the floorplan check each
  failed its damaged input as the targets require.
- The routed stages of the channels and the tops were not repeated (section 8).
- No trial metal-only change was routed with the spare cells.
- Release runs of the partitions ran at ``9176d93`` and those of the tops at ``fcbf911``, whose
  changes from ``674ccf6`` touch only the spare check, its damage cases and documents.
