====================================================
Run 15: The Base From a Clean Checkout
====================================================

1 Run
=====

``make -j3 signoff`` ran in a fresh clone of the repository with an empty ``build/``, at eight
threads a stage (``THREADS_*`` in the Makefile). The clone started at commit ``0ba6142``. It
was brought forward to ``8a6461d``, ``c203b5b`` and ``a9fe537`` while the partitions were being
built, each time before the top's first stage. ``git diff`` over every stage input of the
partitions (RTL, constraints, frozen floorplans and the flow scripts that their stamps hash) is
empty across those commits, and each stage reran only when the content of its inputs changed.
The top's stages, every sign-off run and the project's own checks ran on ``a9fe537``. The make
process itself had read the Makefile of ``0ba6142``, whose stamp of the top's tree step did not
yet list ``flow/scan_enable.tcl``. The step ran with that script, which ``flow/balance.tcl``
sources, but the stamp it left differs from the one that ``a9fe537``'s Makefile computes, so a
later make on this build would run the top from its tree step again.

The first sign-off run of the channel failed its lock check only: the copy of the locked limits
kept beside the clone was the copy of an earlier session, without the frozen outline's goals.
The copy was renewed and the channel's run repeated with ``--record``. Nothing in the
repository changed for it.

The partitions came out identical to those of run 11: ``final.v``, ``final.def``, the LEF, the
Liberty views of every corner and the clock files have the same MD5 sums. Only the GDS differs,
by the date it carries.

2 Results
=========

Each level's whole ``signoff run --record`` (figures in ns from its report)::

    rte_channel  SIGNOFF PASS rte_channel-base: 28 passed
                 setup/func/SS 0.022446  hold/func/FF 0.007264  port_skew/func/SS 0.018388
    rte_scene    SIGNOFF PASS rte_scene-base: 28 passed
                 setup/func/SS 0.008584  hold/func/FF 0.001077  port_skew/func/SS 0.028431
    rte_core     SIGNOFF PASS rte_core-base: 29 passed
                 setup/func/SS 0.143689  hold/func/FF 0.010189  port_skew SS 0.031022, TT 0.033884, FF 0.035295

==============  ===============  ===============  ===============
Figure          ``rte_channel``  ``rte_scene``    ``rte_core``
==============  ===============  ===============  ===============
setup SS (ps)   +22.4            +8.6             +143.7
hold FF (ps)    +7.3             +1.1             +10.2
port skew (ps)  18.4             28.4             35.3 (FF)
cells           31,161           18,380           3,197 own
utilization     57.9%            62.1%            86.9% (macros)
IR drop         0.71%            0.49%            1.48% (79.0 mW)
DRC             0                0                0
==============  ===============  ===============  ===============

The top's setup slack rose from +56.2 ps (run 12) to +143.7 ps, and its clock latency fell from
0.45 ns to 0.41 ns at SS. The run took 6 h 40 min (22:46 to 05:26, on a machine shared with trial runs and CI checks) from the clone to the last verdict, with the
partitions' detailed routing and ECO rounds most of it.

3 Top Clock and Hold
====================

The tree step's own report (``cts_balance.txt``) gave the nine tap groups within 11 ps of one
another at SS (412.7 to 423.9 ps) and 17.5 ps at FF (252.1 to 269.6 ps), the channels +7.6 ps
and the scene +3.1 ps from the top's mean at SS (+7.6 and -6.5 ps at FF). Hold repair at each
stage::

    clock tree      101 endpoints, worst -24.9 ps SS / -21.1 ps FF   162 hold buffers
    global route      7 endpoints                                      7 hold buffers
    ECO round 1     351 endpoints (shift mode, the scan enable)       21 hold buffers
    ECO round 2       8 endpoints                                      8 hold buffers

Run 12 met 896 endpoints at the tree step (worst -116 ps at FF) and placed 3,316, 762 and 311
hold buffers. The top's own cells fell from 7,329 to 3,197.

4 Own Checks
============

``make checks`` in the same run: scan shift through every chain passes at every level; the
four-state reset simulation passes on the RTL, synthesized and final netlists of every level;
the target check passes (utilization, SLVT share, outline, channels between partitions, layers,
orientation, pin edges). ``scripts/compare_layouts.tcl`` found each level's final database
identical to its floorplan, which reads the frozen files, in outline, pins and macro placement. Flat timing of the top with all five partitions::

    Mode   Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
    func   SS              8.6        0.0      21.2       0.0            0
    func   FF            313.0        0.0       1.1       0.0            0
    func   TT            262.4        0.0      13.6       0.0            0
    shift  SS            667.9        0.0      21.2       0.0            0
    shift  FF            806.8        0.0       1.1       0.0            0
    shift  TT            757.8        0.0      13.6       0.0            0
    FLAT TIMING PASS

The reset input's hold, which failed flat in run 12 (-35.1 ps in func and -46.2 ps in shift at
FF), passes, since the flat netlist's mean clock arrival now lies within a few picoseconds of
the top's. The scan enable's shift-mode hold into the scene, -38.3 ps flat in the trial of run
13, passes with the two delay cells beside each partition's pin. The worst boundary paths are
+12.0 ps of hold at FF and +172.1 ps of setup at SS.

5 Not Checked
=============

The final revision was not built in this run (its make targets were merged while the run was
going). The release bars (``signoff run --release``) were not run.
