==================================================
Run 14: Final Revision in the Frozen Floorplan
==================================================

1 Result
========

The final revision's tree was written by ``make drop-tree`` and synthesized at every level by the
tree's own Makefile, at four threads a stage. The channel and the scene were then floorplanned in
the tree from ``flow/frozen``. Nothing of the final revision was placed or routed. The netlists
are compared with the base's of commit ``0ba6142`` in the following table.

===============  ===================  ===================  ======================================
Level            Base cells (flops)   Drop cells (flops)   Netlist
===============  ===================  ===================  ======================================
``rte_channel``  28,672 (3,633)       29,728 (3,733)       4,240.0 to 4,382.3 um\ :sup:`2`, +3.4%
``rte_scene``    13,121 (4,090)       13,121 (4,090)       byte for byte the base's
``rte_core``     2,071 own            2,071 own            only the read logic of ``ID`` bits 8, 9
===============  ===================  ===================  ======================================

The channel's cell count is the one that the trial synthesis of section 14 of the specification
gave. Both floorplans read back the frozen outline, pins and macros (3,733 and 4,090 scan flops
swapped). ``scripts/compare_layouts.tcl`` holds them to the final databases of run 11::

    Reference build/rte_channel/final.odb
    Layout    build/drop/build/rte_channel/floorplan.odb
    PASS outline (0.000 0.000 126.576 69.120 die, 1.080 1.080 125.496 68.040 core)
    PASS pins (262)
    PASS macros (1)
    LAYOUT COMPARISON PASS

    Reference build/rte_scene/final.odb
    Layout    build/drop/build/rte_scene/floorplan.odb
    PASS outline (0.000 0.000 36.936 269.730 die, 1.080 1.080 35.856 268.650 core)
    PASS pins (231)
    PASS macros (4)
    LAYOUT COMPARISON PASS

2 Scene Carry-Over
==================

``make drop-scene-equiv`` proved the final revision's scene netlist equal to the base's in 134 s::

    Found 16832 $equiv cells in equiv:
      Of those cells 16832 are proven and 0 are unproven.

The first version of the proof kept the clock gate and the SRAMs as black boxes. It passed on the
equal netlists, but on the damaged copy of ``tests/cases/equiv_damage.tcl`` it stopped on ``No
SAT model available for cell ... (ICGx1_ASAP7_75t_R)`` instead of reporting the difference. The
clock gate is now proved as an enable (``eco/clock_gate_proof.v``), and an SRAM left unmerged
leaves what it feeds unproven. ``make drop-scene-equiv-bad`` then fails as intended::

    Damage: drop/_21210_ is an XNOR2x2_ASAP7_75t_R
    ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.

The carry was first tried on the databases of run 11, which were built by older flow scripts. The
tree's Makefile computed other stamps for ten of its eleven stages, so the copy was removed::

    build/rte_scene/floorplan.stamp: FAILED
    ...
    sha256sum: WARNING: 10 computed checksums did NOT match
    the tree's Makefile would rebuild the carried scene

The path that passes was then run on the same databases with their stamps written again from
this commit's scripts, which stands in for a base built by this commit. The carry took 15 s, and
the tree's Makefile, with ``OPENROAD``, ``YOSYS`` and ``PYTHON_EXE`` set to ``false``, found the
scene's GDS, LEF and Liberty up to date. On the carried scene, ``signoff run
signoff/rte_scene_drop.toml --only frozen`` passed its four items with no cell added, removed,
resized or moved and no net rerouted. Its first start, the base's ``final.odb``, was refused
(``frozen.start is the final layout itself``), so the scene's table starts from the base's
``final.def``. ``--only equiv`` proved the carried layout's netlist equal to the final revision's
synthesized scene (6 of 6 items, 35 s, in functional mode with ``scan_en`` at 0).

3 Bench and Early Checks
========================

``signoff run signoff/LEVEL_drop.toml --only lock,design,bench,goals`` gave the results in the
following table at each level. The goal on the die area has no figure before a layout and is the
only failed item of each run.

===============  ========  ===========  ===========  ===========  ==========  ===========
Level            Design    Bench        Samples a    Latency      Spread      Goals
                                        cycle        (cycles)     (cycles)
===============  ========  ===========  ===========  ===========  ==========  ===========
``rte_channel``  14 of 14  15 of 15     1            36           0           3 of 4
``rte_scene``    14 of 14  15 of 15     1            36           0           3 of 4
``rte_core``     14 of 14  16 of 16     1            36           0           3 of 4
===============  ========  ===========  ===========  ===========  ==========  ===========

The lock check is not applicable in a worktree without the locked files beside it. ``signoff
lock`` against them passed (``0 of 3 locked files are missing or changed``).

``signoff run signoff/rte_channel_drop.toml --early`` on the channel's floorplan gave SIGNOFF
PARTIAL with placement (taps), exceptions, constrained and sdc passed, 11,540 timed endpoints and
one exception. The 3,733 scan inputs have no driver before the chains are stitched after global
placement. ``scripts/reset_check.py`` passed on the RTL and the synthesized netlist of every
level of the final revision, with no unknown control output after reset.

4 Not Checked
=============

No level of the final revision was placed, routed or signed off, so the scan shift, flat timing,
target checks and ``make compare`` have not run on it. The successful carry ran on re-stamped
databases of run 11, not on a base built by this commit. ``make -n signoff`` lists the order of
the whole run, but under ``-n`` every stamped stage shows as rebuilt, the carried scene too.
