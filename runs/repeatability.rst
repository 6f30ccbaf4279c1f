=====================================================================
Run 18: Repeatability of the Channel's Clock Tree Stage
=====================================================================

1 Run
=====

Run 17's base channel differed from runs 11 and 15, which had given identical partitions from
the same inputs. To find the stage where the difference enters, ``make grt-rte_channel`` ran on
22 December in a fresh clone at ``0fe1e37`` with a build folder of its own, at eight threads a
stage as in every run, and its databases were compared with run 17's byte for byte.

The synthesis netlist and the floorplan, power grid and placement databases are identical to run
17's. The clock tree stage is not. Its log first differs at the mirroring step that ends the
stage (``optimize_mirroring``, after the hold repair), and every later line and figure differs
with it::

    run 17       [INFO DPL-0020] Mirrored 8499 instances   HPWL after 112924.3 u
    this run     [INFO DPL-0020] Mirrored 8500 instances   HPWL after 112923.3 u

2 The Stage Repeated
====================

The clock tree stage (``flow/cts.tcl``) then ran again on the same placed database in copies of
the clone, once on its own and in rounds of three side by side (24 threads on 15 cores, as in run 17,
where both channels and the scene were built at once). The copies of the last three rounds
wrote the database just before the mirroring step. The following table gives each run's count
of mirrored cells and which of the two resulting databases it wrote (A is run 17's).

==============================================  =======================  ==========
Round                                           Mirrored                 Outcome
==============================================  =======================  ==========
run 17, beside the other partitions             8,499                    A
first repeat, in ``make grt-rte_channel``       8,500                    B
second repeat, the stage alone                  8,500                    B
three side by side                              8,499, 8,499, 8,500      A, A, B
three side by side, database before mirroring   8,499, 8,500, 8,499      A, B, A
three side by side, one thread for mirroring    8,500, 8,499, 8,499      B, A, A
three side by side, no mirroring step           none                     all equal
==============================================  =======================  ==========

In the fifth round the three databases written before the mirroring step are identical, and the
databases after it are not. The mirroring step alone decides between the two outcomes. Setting
one thread for the step (``set_thread_count 1`` around it, sixth round) did not help, so the
order that it depends on is not the threads' own. Without the step, the three databases of the
last round are identical. The OpenROAD project has since made this step deterministic, in the
change titled "dpl: make optimize_mirroring deterministic", which the installed build does not
give.

3 The Channel Without the Mirroring Step
========================================

Two fresh clones at ``f493636`` with ``optimize_mirroring`` deleted from ``flow/cts.tcl`` and
``flow/place.tcl`` (nothing else changed, and the change was not committed) each ran ``make
gds-rte_channel`` side by side, at eight threads a stage, from 02:11 to 03:48. Their databases
were compared after every stage.

=====================  ==============================================================
Stage output           The two builds
=====================  ==============================================================
``synth.v``            identical
``place.odb``          identical
``cts.odb``            identical
``grt.odb``            bytes differ; ``write_def`` and ``write_guides`` output identical
``drt.odb``            identical (markers 6,716, 709, 368, 6, 0 in both)
``eco1.odb``           identical
``eco.odb``            identical (nothing to repair in the second round)
``final.odb``, ``.v``  identical
``final.def``          identical
``final.spef``         identical but for its ``*DATE`` line
=====================  ==============================================================

The layout is close to run 17's: 31,121 cells (run 17: 31,163), 57.9% utilization (57.9%),
setup +20.6 ps at SS (+22.9 ps) and hold +7.3 ps at FF (+7.8 ps), from the flow's
``final_summary.txt``. ``signoff run signoff/rte_channel.toml`` on the first clone (not
recorded, 03:50 to 04:03) gave::

    SIGNOFF PASS rte_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.020586 hold_slack_ns=0.007272 power_mw=13.166 synth_cells=28671

The channel of the first clone, cells coloured by unit (``make image-rte_channel``):

.. image:: rte_channel_run18_no_mirroring.png

4 Result and Open Items
=======================

The base's channel of run 17 is outcome A. The databases of runs 11 and 15 are gone, but their
figures after global routing's repair are those of outcome B. This run's global routing, on
outcome B, gave the figures of run 11's record, where run 17 had given others::

    grt_timing.txt         setup SS   hold SS   hold FF
    run 11 (record)        +7.8       +16.4     +10.0
    this run, outcome B    +7.8       +16.4     +10.0
    run 17, outcome A      +7.8       +16.2     +10.0

So runs 11 and 15 most likely took outcome B and run 17 outcome A, which accounts for the whole
difference between their channels. This is inferred from the figures, since the earlier
databases cannot be compared. The placement stage runs the same step and gave identical databases in run 17
and here. It was not repeated under load.

The remedy is either an OpenROAD build with that change or a flow without the mirroring step.
Without it the channel repeats exactly and still signs off (section 3). The change moves cells
in every level of both revisions, so it needs a new run of both revisions to the release, which
was not made here, and the flow at the release commit keeps the step. Until then
a rebuild of any level can give a layout that differs from the signed-off one from unchanged
inputs, and the signed-off databases, not a rebuild, are the reference.

Not run: the stages after global routing in the clone with the step, the scene and the top
without it, and any repeat of the scene or the top.
