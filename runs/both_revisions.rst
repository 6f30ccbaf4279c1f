=====================================================================
Run 17: Both Revisions from a Clean Checkout (make signoff, Resumed)
=====================================================================

1 Run
=====

``make -j4 signoff`` ran in a fresh clone of the repository at commit ``7260c7b``, with an empty
``build/``, on a machine that held no earlier build, at eight threads a stage (``THREADS_*`` in
the Makefile). The commit brings two changes against runs 15 and 16:

- The final revision's top has a third ECO round, ``flow/flat_hold.tcl``, which the final
  revision's patch set turns on (``FLAT_HOLD_ECO``). It repairs the top's own hold endpoints
  that flat timing with the partitions' netlists and parasitics puts below 5 ps, the miss that
  run 16 left open (*Malton-RTE Echo-Synthesis Core: Block Specification*, section 15).
- ``make signoff`` builds the final revision's channel beside the base's partitions, since every
  floorplan reads ``flow/frozen``, and signs off each level of the final revision once its layout
  and the base's database of the same level are built; the final revision's own checks run
  beside its top's sign-off run. Before, each partition of the final revision waited for the
  base's sign-off run of the same level.

The run started at 13:46 and ``make -j4 signoff`` was stopped at 18:47, before it ended, so that
its results could be recorded. The build folder was kept, and the rest ran in the same clone
target by target (section 9 lists the commands):

- 18:47 to about 19:25: ``make gds-rte_core`` and ``make drop-gds-rte_core`` took both tops
  through detailed routing. Every process was then stopped during the first ECO round of each
  top; that round's outputs, whose logs had no normal end, were deleted.
- From 19:40: the same two targets again, from detailed routing's databases, and the base
  scene's recorded sign-off run again (its folder had been emptied by a resumed make of the
  phony sign-off targets, stopped within a minute). Then the tops' recorded and release runs,
  the own checks, the comparison and the hand-off sets.
- The final revision's top, first built with one flat hold round, signed off, but its flat
  timing missed hold by 2.9 ps (section 4). Commit ``8e847e2`` repeats the round until it finds
  nothing to repair. The clone was brought to that commit at 22:00 (no other file changed, and
  the base's stage stamps do not hash the round's script), and ``make drop-gds-rte_core`` built
  the final revision's top again from its second ECO round's database; its sign-off, release,
  checks, comparison and hand-off ran once more on that layout.
- At about 22:58 the clone moved to ``0fe1e37``, which gives the final revision's target check
  that revision's sizing; ``make gds abstracts`` ran no stage there. Once the final
  revision's top had ended its recorded and release runs, ``make drop-gds`` (23:25) copied and
  patched the final revision's tree again and ran none of its stages, and the final revision's
  target check and its top's release run ran again (sections 5 and 7).

No file of the clone changed while it ran but ``runs/signoff.csv``, which the recorded runs
write, and the files of those two commits.

Each level's stages, from the end times of the stage logs (synthesis of every level started at
13:46; the final revision's tree was copied and patched first):

=========================  ==============================================  ===================
Level                      Stages                                          Time
=========================  ==============================================  ===================
base channel               synthesis to GDS and views                      13:46 to 16:43
                           (detailed route 14:11 to 15:53, ECO to 16:39)
base scene                 synthesis to GDS and views                      13:46 to 18:14
                           (detailed route 14:11 to 16:14, ECO rounds
                           16:14 to 17:20 and 17:20 to 18:12)
final revision's channel   synthesis to GDS                                13:47 to 16:17
                           (detailed route 14:15 to 15:26, ECO to 16:16)
final revision's scene     synthesis and proof; carry after the base's     13:48 to 13:54;
                           views                                           18:14
base top                   synthesis; floorplan to detailed route;         13:46; 18:17 to 19:18;
                           ECO rounds to GDS                               19:40 to 20:25
final revision's top       synthesis to detailed route; ECO rounds and     18:29 to 19:20;
                           one flat hold round to GDS (commit 7260c7b)     19:40 to 20:43
final revision's top       flat hold rounds from the second ECO round's    22:00 to 22:35
again                      database to GDS (commit 8e847e2)
sign-off, base channel     ``signoff run --record``                        16:44 to 17:15
sign-off, final channel    ``signoff run --record``                        16:41 to 17:13
sign-off, base scene       ``signoff run --record``                        18:12 to 18:29;
                                                                           again 19:40 to 20:06
sign-off, final scene      ``signoff run --record``                        18:27 to 18:44
sign-off, base top         ``signoff run --record``                        20:26 to 21:01
sign-off, final top        ``signoff run --record``, first build           20:43 to 21:22
sign-off, final top        ``signoff run --record``, second build          22:35 to 23:23
=========================  ==============================================  ===================

2 Partitions
============

Figures from the flow's own reports (ps, setup at SS and hold at FF in the functional mode) and
from each level's recorded ``signoff run``, against the earlier builds of the same sources:

==========================  ==================  ==================  ==================
Figure                      Base channel        Base scene          Final channel
==========================  ==================  ==================  ==================
cells                       31,163 (31,161)     18,380 (18,380)     32,591 (32,591)
setup SS, flow (ps)         +22.9 (+22.4)       +8.6 (+8.6)         +31.6 (+31.6)
hold FF, flow (ps)          +7.8 (+7.3)         +1.1 (+1.1)         +6.2 (+6.2)
utilization, flow           57.9% (57.9%)       62.1% (62.1%)       60.1% (60.1%)
SLVT share, flow            1.6%                4.5%                1.7%
port skew SS/TT/FF (ps)     17.3 / 9.8 / 5.7    28.4 / 23.8 / 23.7  12.3 / 8.1 / 5.9
IR drop, sign-off           0.71%               0.49%               0.47%
sign-off verdict            SIGNOFF PASS, 28    SIGNOFF PASS, 28    SIGNOFF PASS, 29
==========================  ==================  ==================  ==================

Figures in brackets are run 15's for the base and run 16's for the final revision. Markers after
each iteration of each route of this run:

===================  ================================  ================================  ================================
Route                Base channel                      Base scene                        Final channel
===================  ================================  ================================  ================================
detailed route       6,731, 668, 350, 5, 1, 1, 0       5,998, 887, 712, 21, 2, 2, 0      6,814, 690, 363, 5, 0
ECO round 1          817, 320, 285, 0                  2,398, 773, 737, 5, 0             873, 334, 296, 0
ECO round 2          nothing to route                  537, 247, 243, 0                  nothing to route
===================  ================================  ================================  ================================

The final revision's scene was carried over: ``make drop-scene-equiv`` proved its netlist equal
to the base's (16,832 of 16,832 points), and the carry found every stage stamp of the tree's
Makefile unchanged. Its recorded run passed (SIGNOFF PASS, 29 checks, 18:27 to
18:44), the ``[frozen]`` check finding nothing added, removed, resized, moved or rerouted.

The final revision's channel repeated run 16: the same cell count, slacks, port skew and
``[frozen]`` figures but one (3,582 cells removed against the base's layout, where run 16
counted 3,580, since the base's channel it is compared with is not run 15's; see below). The
base's scene repeated run 15: its detailed route and ECO rounds gave the same marker counts
after every iteration as runs 9 and 11 (5,998, 887, 712, 21, 2, 2, 0; 2,398, 773, 737, 5, 0).

The base's channel did not repeat run 15. Its synthesis and placement gave the same files as a
separate placement of the same commit in another clone (``place.odb`` with the same MD5 sum),
and its clock tree stage the same figures as run 11 (setup +10.4 ps, hold +17.7 / +9.4 ps).
After global routing and its repair, hold at SS came out +16.2 ps where run 11 gave +16.4 ps,
and the detailed route started from 6,731 markers instead of 6,874. The end result is
31,163 cells (run 15: 31,161), setup +22.9 ps (+22.4) and hold +7.8 ps at FF (+7.3), with the
sign-off run passing. No input of the channel's stages changed between the two builds
(``git diff`` of ``rtl``, ``constraints`` and the flow scripts that its stamps hash is empty
from ``a9fe537``); the run differed from run 15 in the machine, in running three level builds
and a CI check side by side on 15 cores, and in the priority of the channel's detailed-routing
process, which was lowered while it ran. The global-route stage itself repeats: run again on this run's
clock-tree database in a folder of its own, at eight threads, it wrote a ``grt.odb`` with the
same MD5 sum as the run's. Whether the clock-tree database already differed from run 15's,
with the same figures, can't be told, since run 15's databases are not kept. The cause was not
found, so the claim that a build repeats exactly at a fixed thread count holds for the final
revision's channel and the base's scene in this run but not for the base's channel. Run 18
(``repeatability.rst``) later traced the difference to the mirroring step at the end of the
clock tree stage.

The base scene's recorded run was made again from 19:40 to 20:06, since its folder had been
emptied: SIGNOFF PASS, 28 checks, with the same figures as its first run.

3 Base's Top
============

The base's top was built on this run's partitions (``make gds-rte_core``). Figures from the
flow's reports and from its recorded sign-off run, against run 15's top:

=============================  ====================  ====================
Figure                         Run 17                Run 15
=============================  ====================  ====================
own cells                      3,214                 3,197
setup SS, sign-off (ps)        +161.5                +143.7
hold FF, sign-off (ps)         +7.4                  +10.2
port skew SS/TT/FF (ps)        39.6 / 40.2 / 40.1    31.0 / 33.9 / 35.3
IR drop, sign-off              1.48%                 1.48%
power, sign-off                79.0 mW               79.0 mW
sign-off verdict               SIGNOFF PASS, 29      SIGNOFF PASS, 29
=============================  ====================  ====================

The top differs from run 15's because its partitions' views do (the base's channel did not
repeat run 15, section 2). Its port skew is the core reset synchronizer's second register,
40 ps ahead of the mean arrival of the top's port registers at every corner, within the
47.05 ps allowed. Markers after each iteration: detailed route 772, 98, 58, 4, 3, 3, 0; ECO
round 1 2,696, 152, 112, 1, 1, 0; ECO round 2 127, 61, 49, 4, 4, 0.

4 Final Revision's Top
======================

First build, commit ``7260c7b``
-------------------------------

The final revision's top was built on its own partitions with one flat hold round after its
two ECO rounds on the views. The round (``flat_hold.txt`` of that build) read flat timing of
the routed top with the partitions' netlists and parasitics, found 15 of the top's own hold
endpoints below 5 ps, and put a hold cell on each::

    channel_rec_index[11]      flat -1.1 ps  views FF  5.3 -> 19.4 ps   HB2xp67
    channel_tap_phase[15]      flat  0.1 ps  views FF  6.7 -> 12.0 ps   HB1xp67
    channel_tap_phase[190]     flat  4.8 ps  views FF 11.3 -> 15.9 ps   HB1xp67
    u_config_router.ack_rdata  12 registers, flat 1.5 to 5.0 ps, HB1xp67 each
    left: 4 endpoints inside the scene (1.1 to 5.0 ps), which the top does not repair

Its recorded sign-off run passed (SIGNOFF PASS, 30 checks; setup +82.6 ps, hold +4.1 ps at FF,
3,231 own cells, port skew 28.0 / 28.3 / 32.2 ps), and so did its release run (SIGNOFF PASS,
31 checks, 21:22 to 21:58). Flat timing on the routed result failed::

    Mode   Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
    func   SS              8.6        0.0      22.3       0.0            0
    func   FF            241.1        0.0      -2.9      -2.9            0
    func   TT            186.1        0.0      14.4       0.0            0
    shift  SS            666.0        0.0      22.3       0.0            0
    shift  FF            806.1        0.0      -2.9      -2.9            0
    shift  TT            756.9        0.0      14.4       0.0            0

    func   FF   hold   -2.9  u_scene/tap_phase[15]$_DFF_P_/QN -> channel_tap_phase[79]$_DFF_P_/D
    FLAT TIMING FAIL

The failing register was not in the round's list, so it had 5 ps or more before the round
and lost at least 7.9 ps in it. The path report shows it on the same scene output buffer
(``u_scene/output2768``, three loads) as ``channel_tap_phase[15]``, which the round repaired;
that net was split by the new cell and routed again. The reports were read, the net's wires
before and after were not compared, so the mechanism is inferred: one round can move an
endpoint that it did not touch. Commit ``8e847e2``
repeats the round on its own routed result until a round finds nothing to repair (at most four).

Second build, commit ``8e847e2``
--------------------------------

The top was built again from the same second ECO round's database (``eco_views.odb``, written
at 20:23). Rounds (``flat_hold_N.txt``):

=====  ==============  ======================================================  ==============
Round  Time            Top endpoints below 5 ps in flat timing                 Hold cells
=====  ==============  ======================================================  ==============
1      22:01 to 22:16  15, the same as the first build's round                 15, the same
2      22:16 to 22:32  ``channel_tap_phase[79]`` -2.9 ps, ``[254]`` +1.6 ps    HB2xp67, HB1xp67
3      22:32 to 22:34  none; worst flat hold at FF +1.1 ps, inside the scene   none
=====  ==============  ======================================================  ==============

The first round gave the same 15 repairs and the same figures as the first build's (only the
new cells' names differ), so the same miss; the second repaired it and one more register on
the same kind of net; the third measured the result and found nothing. Each repairing round
took about 16 minutes, most of it detailed routing (markers 113, 30, 32, 2, 2, 0 in the
first).

The second build's figures, from the flow's reports and its recorded sign-off run (22:35 to
23:23), against the first build's:

=============================  ====================  ====================
Figure                         Second build          First build
=============================  ====================  ====================
own cells                      3,233                 3,231
setup SS, sign-off (ps)        +82.8                 +82.6
hold FF, sign-off (ps)         +10.4                 +4.1
port skew SS/TT/FF (ps)        27.9 / 28.7 / 32.6    28.0 / 28.3 / 32.2
IR drop, sign-off              1.48%                 1.48%
power, sign-off                78.8 mW               78.8 mW
frozen: added / removed        135 / 116             133 / 116
frozen: resized / moved        152 / 2,573           152 / 2,573
flat timing, hold FF (ps)      +1.1 (in the scene)   -2.9 (top register)
sign-off verdict               SIGNOFF PASS, 30      SIGNOFF PASS, 30
=============================  ====================  ====================

The hold cells of the rounds lift hold on the views too: +10.4 ps at FF against +4.1 ps. The
``frozen`` check compares each build of the top with the base's top of this run.

5 Own Checks
============

Base (``make checks``; the top's reset check, flat timing and targets ran again with ``make
check-reset-rte_core check-flat-timing check-targets`` after the first attempt's top reset check
was ended before it finished)::

    SCAN SHIFT PASS: rte_channel, rte_scene, rte_core
    RESET CHECK PASS: RTL, synth.v and final.v of rte_channel, rte_scene, rte_core
    FLAT TIMING PASS
    TARGETS PASS (channel 57.9%, scene 62.1%; SLVT 1.6%, 4.5%, 0.1%)

Flat timing of the base's top with all five partitions, extracted (ps)::

    Mode   Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
    func   SS              8.6        0.0      20.9       0.0            0
    func   FF            316.6        0.0       0.9       0.0            0
    func   TT            262.4        0.0      14.0       0.0            0
    shift  SS            662.4        0.0      20.9       0.0            0
    shift  FF            804.2        0.0       0.9       0.0            0
    shift  TT            754.4        0.0      14.0       0.0            0

    func   FF   hold    0.9  u_scene/tap_phase[63]$_DFF_P_/QN -> channel_tap_phase[255]$_DFF_P_/D

The base's worst flat hold is +0.9 ps at FF on the same kind of path, from a scene output into
the top's tap-phase repeater registers. It passes, with less margin than run 15's (+1.1 ps,
inside the scene); the base's flow has no flat hold round.

Final revision (in the tree ``build/drop``): the partitions' checks and the top's RTL and
``synth.v`` reset checks ran on the first build (``make -C build/drop checks``, stopped once the
top was to be built again, during the top's ``final.v`` reset check). On the second build, the
top's scan shift, its ``final.v`` reset check, flat timing and targets ran again, with the
commands of the same make targets::

    first build, make -C build/drop checks (20:43 to 22:00, stopped):
    SCAN SHIFT PASS: rte_channel, rte_scene, rte_core (first build's top)
    RESET CHECK PASS: RTL, synth.v and final.v of rte_channel and rte_scene; RTL and synth.v of rte_core
    second build (22:35 to 22:57):
    FLAT TIMING PASS
    TARGETS PASS (channel 60.1%, scene 62.1%; SLVT 1.7%, 4.5%, 0.1%)
    RESET CHECK PASS: rte_core netlist final.v
    SCAN SHIFT PASS: rte_core

Flat timing of the final revision's second top build with all five partitions, extracted (ps)::

    Mode   Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
    func   SS              8.6        0.0      22.3       0.0            0
    func   FF            240.4        0.0       1.1       0.0            0
    func   TT            184.4        0.0      14.4       0.0            0
    shift  SS            666.0        0.0      22.3       0.0            0
    shift  FF            806.1        0.0       1.1       0.0            0
    shift  TT            756.9        0.0      14.4       0.0            0

    func   FF   hold    5.2  u_channel1/cfg_rdata[22]$_SDFF_PP0_/QN -> u_config_router.ack_rdata[86]$_DFF_P_/D  (worst across a boundary)

The worst hold, +1.1 ps at FF, is inside the scene (its SRAM input ``u_delay_mem1.u_macro/wd_in[44]``,
the scene's own signed-off hold); the worst path across a partition boundary has +5.2 ps.

The target check of the second build ran at ``8e847e2``, where the final revision's tree still
held its channel to the base's sizing (at least 51%, sized at 52%). At ``0fe1e37``, which gives
the tree the final revision's sizing, ``make -C build/drop check-targets`` ran again at 23:26::

    Targets of the drop revision
    Utilization  rte_channel  60.1%  >= 55% (sized at 56%)  pass
    Utilization  rte_scene    62.1%  >= 55% (sized at 56%)  pass
    TARGETS PASS

6 Comparison
============

``make compare`` on the base's and the final revision's final databases of the second build,
at every level (log excerpt)::

    rte_channel  PASS outline (0.000 0.000 126.576 69.120 die, 1.080 1.080 125.496 68.040 core)
                 PASS pins (262)  PASS macros (1)  PASS supply pins (2)  LAYOUT COMPARISON PASS
    rte_scene    PASS outline (0.000 0.000 36.936 269.730 die, 1.080 1.080 35.856 268.650 core)
                 PASS pins (231)  PASS macros (4)  PASS supply pins (2)  LAYOUT COMPARISON PASS
    rte_core     PASS outline (0.000 0.000 189.972 287.550 die, 2.160 2.160 187.812 285.390 core)
                 PASS pins (367)  PASS macros (5)  PASS supply pins (2)  LAYOUT COMPARISON PASS

7 Release Runs
==============

``signoff run --release`` of each level, in a folder of its own under ``build/release``, on
this run's databases. Each started after the recorded run of its level had written
``runs/signoff.csv``, but for the scenes, whose release runs started 20 s after their recorded
runs, against recorded figures that equal theirs (a release run's ``record`` check compares its
figures with that file, within 2% of the period for slacks)::

    rte_channel (base)  SIGNOFF PASS rte_channel-base: 29 passed   17:15 to 17:53   commit 7260c7b
    rte_channel (drop)  SIGNOFF PASS rte_channel-drop: 30 passed   17:13 to 17:52   commit 7260c7b
    rte_scene (base)    SIGNOFF PASS rte_scene-base: 29 passed     18:13 to 18:30   commit 7260c7b
    rte_scene (drop)    SIGNOFF PASS rte_scene-drop: 30 passed     18:27 to 18:44   commit 7260c7b
    rte_core (base)     SIGNOFF PASS rte_core-base: 30 passed      21:01 to 21:39   commit 7260c7b
    rte_core (drop)     SIGNOFF PASS rte_core-drop: 31 passed      23:26 to 00:03   commit 0fe1e37, second build

The final revision's second top build had a release run started 20 s after its recorded run
(22:35 to 23:23, SIGNOFF PASS, 31 checks). A recorded run writes ``runs/signoff.csv`` at its
end, so that release run's ``record`` check compared its figures with the first build's (hold
+10.4 ps measured against +4.1 ps recorded, inside the 18.8 ps that the check allows). The
release run was therefore made again once the second build's figures were recorded; its
``record`` check then compared equal figures (hold 0.010406 ns, setup 0.082752 ns). The table
gives that run.

The release run of the final revision's first top build (SIGNOFF PASS, 31 checks) is
superseded by the second build's.

8 Hand-off
==========

``make handoff`` (after ``make abstracts``) at 22:02 to 22:13 on the base's databases, and ``make
handoff-drop`` (after ``make -C build/drop abstracts``) at 22:37 to 23:00 on the final
revision's, its top from the second build::

    HANDOFF CHECK PASS: 47 of 47 files in build/handoff/base
    HANDOFF CHECK PASS: 47 of 47 files in build/handoff/drop

Each revision's six stand-alone SDC files (two modes of three levels) read back in a clean
timer session with SDC READBACK PASS, and its three outline DEF and pin tables with PIN
DEFINITION PASS. ``make handoff-check-bad`` ran later on the base's set (section 10).

9 Running Time and What Was Not Run
===================================

Commands after the stop, all in the clone at ``7260c7b`` until 22:00, at ``8e847e2`` until
about 22:58 and at ``0fe1e37`` after:
``make gds-rte_core``, ``make drop-gds-rte_core``, ``signoff run signoff/rte_scene.toml
--record``, ``make image-rte_core``, ``signoff run signoff/rte_core.toml --record`` and
``--release --out build/release/rte_core``, the same for ``rte_core_drop.toml`` after ``make
-C build/drop image-rte_core``, ``make -C build/drop checks`` and ``make checks``, then ``make
check-reset-rte_core check-flat-timing check-targets`` in the base's tree and, in the final
revision's tree, ``scripts/flat_timing.py``, ``scripts/reset_check.py`` on the top's
``final.v``, ``make check-targets`` and ``make check-scan-rte_core`` (section 5), ``make
abstracts``, ``make -C build/drop abstracts``, ``make compare``, ``make handoff``, ``make
handoff-drop``, ``make gds abstracts`` and ``make drop-gds``. The final revision's two
direct script calls used the same arguments as their make targets, with six parallel timer
sessions for flat timing. The phony ``make signoff-levels signoff-drop-levels`` was not used to
resume, since it runs every partition's sign-off again.

One ``make signoff`` of both revisions in one piece did not run: this one was stopped at 18:47
and resumed target by target. From 13:46 to 00:03, with nothing running from about 19:25 to 19:40 and
with the final revision's top built twice, everything took 10 h 17 min on 15 cores shared with
CI checks and the release runs. The longest chain was the base's scene (4 h 28 min to its
views), then the tops (each about 1 h to detailed routing and 45 min of ECO rounds; the
final revision's flat hold rounds 35 min in its second build), then the final revision's top
sign-off run (48 min beside its release run) and its own checks. From these stage times, one
uninterrupted ``make -j4 signoff`` is estimated at about 8 h; that is an estimate, not a measurement.

The detailed router's own CPU times bound the chain from below. The table gives the CPU and
elapsed times that the router reports at the end of each routing pass (``DRT-0267``, its
largest line in each log), all at eight threads.

==================  =================  =================  =================
Pass                Channel (base)     Scene              Top (base)
==================  =================  =================  =================
Detailed route      5.59 h / 1.58 h    10.38 h / 1.94 h   2.08 h / 0.41 h
First ECO round     3.65 h / 0.59 h    6.74 h / 1.02 h    2.20 h / 0.38 h
Second ECO round    no route           5.43 h / 0.75 h    2.06 h / 0.31 h
==================  =================  =================  =================

The best ratio of CPU to elapsed time seen at eight threads is 7.2 (the scene's second round,
with the machine nearly free). At that ratio the scene's three routing passes alone take 3.1 h.
With its 24 min to global routing, the final revision's top after it (about 1 h 25 min to its
second ECO round and 35 min of flat hold rounds), that top's sign-off run (about 40 min) and
its own checks, an uninterrupted run needs about 6 h even with every other job out of its way.
Jobs on this machine are stopped after at most 6 h, so ``make signoff`` in one piece cannot end
here. A stopped run can be resumed, because every stage is redone only when the content of its
inputs changes, and that is how this run was completed.

Not run: ``make signoff`` from start to end in one invocation. ``make handoff-check-bad``,
``make checks-bad`` and ``make compare-bad`` were run on this run's databases afterwards
(section 10).

``runs/signoff.csv`` holds this run's figures for every level of both revisions (the final
revision's top from its second build).

The base's channel of this run, cells coloured by unit (``make image-rte_channel``; run 15's is
``rte_channel_final.png``):

.. image:: rte_channel_run17_final.png

The tops of both revisions of this run (``make image-rte_core`` in each tree), the base's and
the final revision's second build:

.. image:: rte_core_run17_final.png

.. image:: rte_core_drop_run17_final.png


10 Bad Inputs on This Run's Databases
=====================================

On 22 December, in the same clone at ``0fe1e37`` with no stage rebuilt, each own check was
shown to fail a damaged copy of this run's databases: ``make checks-bad`` (00:50 to 00:59) and
``make -C build/drop checks-bad`` (01:05 to 01:11) for the two revisions, ``make
handoff-check-bad`` (00:59 to 01:05) on the base's hand-off set, and ``make compare-bad``
(01:05). Each target ended as expected. The final revision's lines that differ from the
base's are given beside them::

    checks-bad          FAIL  chain 3 (core_clk): scan_out[3] never repeats scan_in[3]
                        FAIL  unknown cfg_ack = x at 31994 ps
                        FAIL  func SS: setup slack -200.9 ps       (final revision -209.0 ps)
                        FAIL  func SS: hold slack -26.9 ps         (final revision -21.9 ps)
                        FAIL  func FF: 2 nets without parasitics
                        FAIL  SLVT share of cells, rte_channel: 40.6% of 31,163 against <= 32%
                                                                   (final revision 40.9% of 32,591)
                        every check fails its bad input
    handoff-check-bad   HANDOFF CHECK FAIL: 45 of 47 files in build/handoff/damaged
                        FAIL  design max slack -19.826 ps, original 22.932 ps
                        PIN DEFINITION FAIL: port cfg_ack reads back with other shapes
    compare-bad         FAIL pin rx0_tdata[3]: M4 126.480 6.096 126.576 6.120 east, reference ...
                        FAIL macro u_pattern.u_macro: fakeram7_256x34 116.512 26.016 R0, reference ...
                        LAYOUT COMPARISON FAIL

``make handoff-check-bad`` damages the base's set only. The final revision's hand-off set has
no bad case of its own, since both sets are written and checked by the same rules.
