============================================
Run 3: Detailed Routing Stalled on Pin Shapes
============================================

1 Result
========

Both partitions went through the clock tree and global route with setup and hold met and no
overflow, then stalled in detailed routing. The channel stopped improving at 504 markers from the
fourth iteration on, all on M4 (``build/rte_channel/drt.log``)::

    [INFO DRT-0199]   Number of violations = 504.
    Viol/Layer          M4
    Metal Spacing       15
    Rect Only          489

The figures before the stall are given in the following table.

===========  ==================  ===========  =============  ==========  ========================
Level        Stage               WNS SS (ps)  Hold SS / FF   Overflow    Markers
===========  ==================  ===========  =============  ==========  ========================
rte_channel  global route        +10.5        +17.7 / +10.0  0           \-
rte_channel  detailed route      \-           \-             \-          7,094 / 1,460 / 504
rte_scene    global route        +1.4         +10.9 / +7.9   0           \-
rte_scene    detailed route      \-           \-             \-          6,629 / 1,492
===========  ==================  ===========  =============  ==========  ========================

2 Cause and Fix
===============

The floorplan placed every partition pin as a square of 0.048 um on M4 (west and east edges) or
M5 (south edge). M4 and M5 allow only rectangles of the widths in their width table (0.024 um,
0.12 um and so on), so each pin was an illegal width and every wire that met it made a
non-rectangular shape, about two markers for each of the channel's 263 pins. The pins are now one
track wide and 0.096 um long (0.096 by 0.024 um on M4), and both partitions were rebuilt from the
floorplan. Detailed routing also stops after 30 iterations, because each later iteration took one
to three minutes without progress.

3 Other Findings
================

The scan enable net kept one buffer for all 3,657 SE pins of the channel, because repair passes
over a net under case analysis and the functional SDC holds ``scan_en`` at 0. The placement stage
now lifts the case analysis around ``repair_design``. Hold repair after the tree added about half
a buffer a flop (1,869 in the channel and 2,378 in the scene), mostly on scan-in pins fed straight
from the previous flop.
