==========================================
Run 5: Scene Partition Routed
==========================================

1 Result
========

The scene partition went through the clock tree, global route and detailed route with one-track
pins. Its figures are given in the following table.

==========================  ===========  =============  ========  ===============================
Stage                       WNS SS (ps)  Hold SS / FF   Overflow  Markers
==========================  ===========  =============  ========  ===============================
clock tree, after repair    +4.2         met / met      \-        \-
global route, after repair  +0.3         +14.9 / +7.8   0         \-
detailed route              \-           \-             \-        5,884 / 1,008 / 702 / 32 / 6 / 3
extracted                   -21.6        +22.9 / 0.0    \-        3
==========================  ===========  =============  ========  ===============================

Setup came out 22 ps worse after extraction than at global route, unlike the channel, which
gained 18 ps. The scene is a column of 36.94 by 269.73 um, so its tap and memory nets run long on
M3 (73 mm of 147 mm of wire).

2 Cause and Fix
===============

Detailed routing stopped at its 30-iteration cap with three M4 spacing markers, one at each joint
of the SRAM column::

    violation type: Metal Spacing
        srcs: net:table0_rdata\[0\] inst:u_table1.u_macro
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The four SRAMs are stacked with no gap, so the wire into the lowest pin of each macro runs within
spacing of the obstruction of the macro below. The fix is a gap of a few rows between the stacked
SRAMs, which the 99.6 um above the column leaves room for. It moves the scene's macros, so it must
be made before the macro placement freezes. The ECO stage (28 slew buffers, 8 hold buffers, three
cells resized for setup) was rerouting when this record was written.

3 Not Checked
=============

No whole sign-off run has been made on the scene. The top level has not been placed with routed
partition views.
