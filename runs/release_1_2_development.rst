=====================================================================
Run 21: Release 1.1 on a New Machine, Release 1.2 in Development
=====================================================================

1 Run
=====

Release 1.2 makes the first metal-only change of both revisions on release 1.1's spare cells:
``STATUS.PLAYED_CLAMPED`` in the scene (F1) and ``ID[15:12]`` = 1 at each top (F2), as given in
*Malton-RTE Echo-Synthesis Core: Block Specification*, section 17. Its release is one ``make -j4
signoff`` from a clean checkout, which builds release 1.1 of both revisions as the start and
release 1.2 on it.

On 23 December a fresh clone of the repository at commit ``8a80b21`` started ``make -j4
signoff`` at 07:16:35, with an empty build folder, on a machine of the same kind as run 20's (15
cores, 47 GB) that had just been set up, so that no build folder of an earlier run was left on
it. Nothing else ran on the machine until 11:36. Every stage ran at eight threads, as pinned in
the Makefile. The run was not a release: the machine took about twice run 20's time for every
stage (section 2), so the whole run would have ended after the session in which it started. It
was stopped at 12:33, to leave the machine to the check of continuous integration, while the final revision's top was in its recorded sign-off run; release 1.2's scene stage went on. The record gives what had been built by then. It adds no layout picture: every layout that the run finished is identical to run 20's, whose pictures are committed.

By then the run had built release 1.1 of every level of both revisions, and five of its six
recorded sign-off runs had ended with SIGNOFF PASS. From 11:36, once release 1.1's scene was
built, a second ``make`` in the same clone ran release 1.2's scene stage (section 5 and 6) beside
the first, so the run is a development build and not the release of section 17.4 of the
specification. Release 1.2's tops, its sign-off runs, its own checks, comparisons, hand-off sets
and the repeat of its stage were not reached.

2 Running Time
==============

The times come from the build files' modification times, polled every 20 s.

===========================  ============  ==============  ===================================
Level                        Start         GDS             Recorded sign-off run
===========================  ============  ==============  ===================================
``rte_channel`` (both)       07:16         08:57 (1 h 41)  SIGNOFF PASS 28 and 29
``rte_scene`` (both)         07:16         10:36 (3 h 20)  SIGNOFF PASS 28 and 29
``rte_core`` (base)          10:38         about 11:30     SIGNOFF PASS 29
``rte_core`` (final)         10:38         \-              not ended when the run was stopped
===========================  ============  ==============  ===================================

The scene's chain: clock tree ended at 07:23, global routing at 08:07, detailed routing at 09:20,
the first ECO round at 10:02 and the second at 10:35.

Each stage took about twice as long as in run 20, from the start of the run and not only where
the levels ran side by side: the channels' detailed routing took 48 min (run 20: the whole
channel to GDS, 48 min), and the scene's global routing stage 44 min and its detailed routing
72 min (run 20: 40 min). The machine's processors report 2.0 GHz. The outputs do not depend on
the speed (section 3).

3 Release 1.1 Rebuilt
=====================

Every output of release 1.1 whose checksum run 20's record gives came out the same in this run,
on a machine with no file of run 20's (the first 16 hexadecimal digits of SHA-256):

=======================  ==================  ==================  ==================
Level                    ``drt.odb``         ``final.odb``       ``final.def``
=======================  ==================  ==================  ==================
``rte_channel`` (base)   7819538cf235d291    c2e1c5254cb64fd2    0134770cf0f1bb24
``rte_channel`` (final)  fc42f98394751ac1    8f8910437dc891dc    0e675dd255111754
``rte_scene``            76b93310d8864be0    253f426acf533475    dc1bfaf464c8235a
``rte_core`` (base)      not compared        83b37fae264e6aec    6620a8242065d739
``rte_core`` (final)     not compared        d5ba479f12471bc3    not compared
=======================  ==================  ==================  ==================

The global-routing databases of the base channel and of the scene differed in their bytes
from run 20's (``4dd18ea224362fdc`` and ``56c0fc1f4bc7c379``), as the base channel's had in runs
18 and 19, while every later stage was identical. The recorded sign-off figures of the five runs
that ended equal run 20's (for example the base top's setup +124.2 ps and hold +9.6 ps, the
scene's +2.0 and +3.6 ps). The scan shift check found the scene's chain 0 with 512 flops and 30
spare flops left out. Release 1.1 is rebuilt alone from the same checkout by ``make
signoff-1_1``.

4 The Scene's Worst Paths in Release 1.1
=========================================

The ten worst setup paths of release 1.1's scene at SS, from the flow's final report of this
run (``final_timing.txt``, identical layout to run 20's), with the clock arrival at the launching
and capturing register:

======  ===============================================  ==================================  =========  =========
Slack   Start point                                      End point                           Launch     Capture
======  ===============================================  ==================================  =========  =========
+2.0    ``u_cordic.x3[5]`` (CORDIC)                      ``u_cordic.x5[14]``                 393.5 ps   339.6 ps
+3.6    ``u_cordic.x3[5]``                               ``u_cordic.x5[13]``                 393.5      339.7
+5.1    ``u_cordic.x3[5]``                               ``u_cordic.y5[14]``                 393.5      339.8
+6.4    ``u_sequencer.trigger_previous`` (sequencer)     ``dropped_count[13]`` (registers)   376.3      344.5
+9.4    ``g_tap[7].u_tap.increment[0]`` (tap)            ``g_tap[7].u_tap.accumulator[23]``  388.8      332.5
+9.6    ``u_sequencer.trigger_previous``                 ``dropped_count[14]``               376.3      344.8
+11.6   ``g_tap[7].u_tap.increment[0]``                  ``g_tap[7].u_tap.accumulator[22]``  388.8      332.3
+12.8   ``u_sequencer.trigger_previous``                 ``dropped_count[15]``               376.3      346.7
+15.6   ``u_cordic.x3[5]``                               ``u_cordic.x5[12]``                 393.5      339.9
+15.8   ``rec_el_sine[9]`` (output reg)                  output ``rec_el_sine[9]``           368.6      384.0
======  ===============================================  ==================================  =========  =========

Release 1.0's worst path had the same start point and end unit (``u_cordic.x3[5]`` to
``u_cordic.y5[14]``, +8.6 ps). Every one of the nine register paths above is launched 32 to 56
ps later than it is captured: the CORDIC's two micro-rotation stages run through about 30 cells,
and the 54 ps by which ``u_cordic.x3[5]`` is clocked after the stage-5 registers costs more than
the whole margin. The fall from +8.6 to +2.0 ps is therefore read as a clock-tree effect: release
1.1's tree is built on a placement that holds the spare clusters (1.5% of the cell area) and
without the placer's mirroring step, so its leaves fall differently on the CORDIC registers.
This is a reading of the reports, not a measurement: no build of release 1.1's flow without the
spares, or with the mirroring step, was made to separate the two causes, and release 1.0's
launch and capture arrivals on this path were not read.

5 Gate-level Change and Its Proof
=================================

The change lists are ``eco/metal1/rte_scene.tcl``, ``rte_core.tcl`` and ``rte_core_drop.tcl``,
and the specification's section 17.5 gives every pin. Each list is applied alone to release
1.1's final database (``METAL_STAGE=netlist`` of ``flow/metal_eco.tcl``), and sign-off's
``equiv`` compares the edited netlist with a new synthesis of the level's 1.2 RTL, with ``--only
equiv`` in a folder of its own, before any routing.

In this run the scene's list (with ``spare_005_buf2``, commit ``8a80b21``) passed::

    PASS  equiv        6 of 6 items passed, 42 s

and ``flow/metal_eco.tcl`` reported ``13 spare cells used, 28 nets routed again`` (12 gates, the
flop, and 28 touched nets including the tie nets). The tops' lists were not run in this build.

In the previous session's development build (a copy of run 20's build folder, at commit
``6f696e4``), the same check passed on all three levels (4,091 of 4,091 registers at the scene),
and on release 1.1's unchanged scene netlist it failed, which shows that it sees the change::

    FAIL  equiv  5 of 6 items passed
          fail registers: 6 of 4094 registers' next states differ from the synthesised netlist:
          u_cordic.z1[10], _21260_, _21261_, cfg_rdata[8], u_cordic.z1[11] and 1 more
          note: 1 registers of the synthesised netlist have no partner: played_clamped

The first scene change loaded ``_10842_`` (not ``hit_status``, an ``OR3x1`` with ten loads) with
two more gates, one of them 27 um away in ``spare_006``. The path through it into the table's
write clock gate (``u_table_port.u_high_gate``) fell from +26.6 to -9.5 ps at SS. With both gates
in ``spare_005`` it read +15.8 ps. The list now puts ``spare_005_buf4`` on ``_10842_`` and moves
onto the buffer the net's nine loads that have 270 ps or more of slack, so that the critical
branch drives two loads instead of ten. The path then read +56.7 ps.

6 Layout Stage
==============

Four ways of routing the change were tried on the scene in that development build, each read at
its own result:

=======================================  ====================================================
Trial                                    Result
=======================================  ====================================================
incremental global route and detailed    the router assigned tracks to every net again (82,904
route on the edited database             vertical wires) and was stopped
other nets special, route, DEF splice,   the touched nets alone changed, but the database read
database read back from the DEF          back from DEF changed the scene's abstract (supply
                                         pins) and its clock model, so it was given up
other nets special in the database,      the touched nets alone changed; sign-off found 12
wires detached and attached again        corner-spacing misses (M2.S.6, M3.S.6) against held
                                         nets, which the router does not check against special
                                         wiring
special for the global route only, held  the touched nets alone changed; the router's check
wires back for three detailed passes     found 5 misses after the first pass
=======================================  ====================================================

The last is the stage of ``flow/metal_route.py`` and ``flow/metal_check.tcl``. It clears the
start's guides and preferred access points, since with them the router sent its guides into
held nets (``DRT-0218``) and lost its result on write-back (``DRT-0300``). Of the 5 misses after
its first pass, four were Metal2 spacing and end-of-line markers on ``_12212_`` at the join of
``spare_005_mux2``'s B1 and B2, two adjacent pins of one cell on one net, and one a Metal3 corner
spacing between ``net2902`` and ``net2189``. The list now gives B2 its own net through
``spare_005_buf2`` (commit ``8a80b21``), so that no two pins of one cell are joined by a wire.

In this run the scene stage started at 11:36: the edited database at 11:41, the check of release
1.1's markers in the change's box at 11:41, and the first route pass from 11:41. The first pass ended at 12:31 (50 min on the loaded machine). Its check found 82 markers in the
box, against 77 in release 1.1's same box, and 5 misses on the change's nets::

    metal check: Metal Spacing on M2 at (30.6590, 31.9320) between status_hit_n
    metal check: Lef58EolKeepOut on M2 at (30.6590, 31.9320) between status_hit_n
    metal check: Lef58EolKeepOut on M2 at (30.6590, 31.9320) between status_hit_n
    metal check: Lef58EolKeepOut on M2 at (30.6590, 31.9500) between status_hit_n
    metal check: Corner Spacing on M3 at (23.9220, 36.0770) between net2902 net2189

The four Metal2 misses moved from ``_12212_`` to ``status_hit_n``, the net on which
``spare_005_aoi21``'s A1 and A2 are joined to make it a NOR2, 2.7 um to the west. So the cause
is not the AND-OR alone but any join of two adjacent input pins of one cell on one net: the
router's short Metal2 strap between them breaks the spacing and end-of-line rules, and three
passes do not repair it. The change lists still join pins this way at ``spare_005_aoi21``,
``spare_006_aoi21`` and ``spare_006_oai21``. The next list should give every input its own
net (through a free buffer of the cluster, as for ``_12212_``) or use a cell whose function
needs no join. The second pass, with blockages at the five markers, was running when the
session's work was handed in; its result is not known.

7 What Was Not Run
==================

- The release run of release 1.2 (section 17.4 of the specification) was not made: on this
  machine it needs more time than a session has. The Makefile now builds both releases in one
  make graph (``make -j4 signoff``), so that each release 1.2 stage starts as soon as its release
  1.1 database exists and the repeat of the change stages runs beside the rest; this shortens
  the run by the time of release 1.1's tops, sign-off runs and hand-off sets after the scene,
  but it has not yet been run.
- Release 1.2's tops, its sign-off runs at all six levels, its own checks, ``make
  compare-metal1``, its hand-off sets and ECO notes, and the repeat of its stage were not run at
  commit ``8a80b21``. The previous session's development build ran the sign-off of every level of
  release 1.2 with an earlier layout method; its figures are not repeated here, since that
  layout is not the one the stage now makes.
- Release 1.1's final revision's top finished its layout, but its recorded sign-off run had not
  ended when the run was stopped.
