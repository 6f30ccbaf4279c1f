=====================================
Run 2: Placement of Every Level
=====================================

1 Result
========

Every level was taken through floorplan, power grid and global and detailed placement at
941 ps with scan flops, clock gates, 5% derates and 28 ps of setup uncertainty, with ideal
clocks and placement parasitics. The top was timed with its partitions as abstracts of their
placed layouts. The results are given in the following table.

===========  ============  ===========  ==========  ================  =========  ========  ========
Level        Placed cells  Utilization  WNS (ps)    WNS before        LVT        RVT       SLVT
                                                    repair (ps)
===========  ============  ===========  ==========  ================  =========  ========  ========
rte_channel  29,032        52.8%        +0.8        -139.4            23.0%      76.1%     0.8%
rte_scene    13,976        57.5%        +0.1        -210.4            43.0%      54.8%     2.3%
rte_core     2,805 own     \-           +71.9       met               80.1%      19.9%     0.0%
===========  ============  ===========  ==========  ================  =========  ========  ========

The die is 191.05 by 287.55 um (1.505:1). The scene is a column of 36.94 by 269.73 um on the west
side above the APB region, the spine is 9.72 um wide, and the four channel partitions of 131.98 by
69.12 um are stacked in R0 on the east side with 2.16 um between them.

2 Worst Paths
=============

Before repair the scene missed by 210 ps in one CORDIC stage of two micro-rotations
(``u_cordic.y1`` to ``u_cordic.y3``, 27 logic levels after repair), and the channel by 139 ps in
the first adder-tree stage (``u_sine_multiplier.product`` to ``u_sine_tree.group_sum_q``).
Repair closed both with a few LVT and SLVT swaps. After repair the channel's worst path is the
steering engine's azimuth product (``build/rte_channel/place_timing.txt``)::

    Startpoint: u_steering.fetch_sine[2]$_DFF_P_
    Endpoint: u_steering.g_antenna[0].tilt_low[8]$_DFF_P_
         1   34.1  884.2 ^ _28141_/Y (XNOR2x2_ASAP7_75t_L)
                   884.2   data arrival time
            -28.0  913.0   clock uncertainty

3 What Follows
==============

Both partitions end at about zero slack because repair stops at 0 ps, so the clock tree's skew
and routing will need margin. The CORDIC stage and the 24-bit Doppler accumulators in the scene,
and the steering product and first tree stage in the channel, are the paths to watch.

4 Not Checked
=============

No clock tree, routing, hold analysis, fast corner or extraction was run. The top's timing
rests on placed abstracts of the partitions and is an estimate.
