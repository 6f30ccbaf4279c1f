=====================================================
Run 17: Both Revisions in One make signoff (Stopped)
=====================================================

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

The run started at 13:46 and was stopped at 18:47, before it ended, so that its results
could be recorded; section 6 lists what had not run. The release runs of section 5 ran beside
it in the same clone. No file of the clone changed while it ran but ``runs/signoff.csv``, which
the recorded runs write.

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
base top                   synthesis; floorplan to global route            13:46; 18:17 to 18:46
final revision's top       synthesis to placement                          18:29 to 18:46
sign-off, base channel     ``signoff run --record``                        16:44 to 17:15
sign-off, final channel    ``signoff run --record``                        16:41 to 17:13
sign-off, base scene       ``signoff run --record``                        18:12 to 18:29
sign-off, final scene      ``signoff run --record``                        18:27 to 18:44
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
revision's channel and the base's scene in this run but not for the base's channel.

The base's channel of this run, cells coloured by unit (``make image-rte_channel``; run 15's is
``rte_channel_final.png``):

.. image:: rte_channel_run17_final.png

3 Final Revision's Top
======================

The final revision's top started at 18:29, once its scene was carried, and had reached
placement when the run was stopped (``place.odb`` written at 18:46; the clock tree step had
started). The flat hold round (``flow/flat_hold.tcl``) therefore did not run in this build, and
no recorded build has run it yet. Run 16's top, built without the round, stays the final
revision's signed-off top, with its flat timing miss of 1.1 ps at FF.

The base's top started its floorplan at 18:17 and had reached global route at the stop
(``grt.odb``; setup +37.1 ps at SS and hold +25.5 / +10.3 ps at SS / FF after its repair, in
the flow's report; detailed routing had started). Both tops ran at the lowest priority from
18:12, so that the scenes' sign-off and release runs had the machine.

4 Own Checks and Comparison
===========================

The base's ``make checks`` had run its partitions' part when the run stopped (from the make
log)::

    SCAN SHIFT PASS: rte_channel
    SCAN SHIFT PASS: rte_scene
    RESET CHECK PASS: rte_channel RTL, netlist synth.v, netlist final.v
    RESET CHECK PASS: rte_scene RTL, netlist synth.v, netlist final.v

The rest of the base's checks (the top's scan and reset checks, flat timing, targets) and every
check of the final revision (``make -C build/drop checks``, which waits for its top) did not
run, nor did ``make compare``. The comparison, the checks and the hand-off sets of both
revisions in force are those of runs 15 and 16.

5 Release Runs
==============

``signoff run --release`` of each partition, in a folder of its own under ``build/release``, on
this run's databases and at commit ``7260c7b``. Each started after the recorded run of its level
had written ``runs/signoff.csv``, but for the scenes, which started 20 s after their recorded
runs (a release run's ``record`` check compares its figures with that file, within 2%)::

    rte_channel (base)  SIGNOFF PASS rte_channel-base: 29 passed   17:15 to 17:53
    rte_channel (drop)  SIGNOFF PASS rte_channel-drop: 30 passed   17:13 to 17:52
    rte_scene (base)    SIGNOFF PASS rte_scene-base: 29 passed     18:13 to 18:30
    rte_scene (drop)    SIGNOFF PASS rte_scene-drop: 30 passed     18:27 to 18:44

The tops' release runs were not started, since their layouts were not built.

6 Not Run
=========

- The tops of both revisions past the stages named in section 3, their sign-off and release
  runs, and so the flat hold round of the final revision's top.
- The project's own checks but those of section 4, ``make compare`` and ``make handoff`` on
  this run's databases.

The run's longest chain is the base's scene (4 h 28 min to its views in this run, beside two
channels and a CI check), then the final revision's top (1 h 1 min in run 16, before the flat
hold round was added) and that top's sign-off run (76 min in run 16). From the start at 13:46
that chain ends after 19:45; the run was stopped at 18:47 to record what it had done. A whole
``make -j4 signoff`` is therefore estimated at seven hours or more on this machine, an estimate
from these stage times and not a measurement.

``runs/signoff.csv`` holds this run's figures for the four partitions' recorded runs and runs 15
and 16's for the tops.

After the stop, the tops' layout stages were started again in the same clone (``make
gds-rte_core`` and ``make drop-gds-rte_core``), and a resumed ``make signoff-levels
signoff-drop-levels`` was stopped within a minute, since it began every partition's sign-off run
again; it emptied the base scene's sign-off folder and log, whose figures above were read
before. Nothing of those later runs is recorded here.
