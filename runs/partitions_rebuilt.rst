==========================================================
Run 7: Partitions Rebuilt After the Review Fixes
==========================================================

1 Result
========

Both partitions were rebuilt from synthesis with the rising-edge trigger, the SRAM gap in the
scene's macro column and the scene's clock pin on its south edge. The figures of each stage are
given in the following table. Timing is the flow's own, in the functional mode, at SS with 5%
derates and 28 ps of setup uncertainty, with extracted parasitics at the last two stages.

====================  =====================  =====================  =====================  =====================
Stage                 Channel WNS SS (ps)    Channel hold SS / FF   Scene WNS SS (ps)      Scene hold SS / FF
====================  =====================  =====================  =====================  =====================
clock tree, repaired  +10.0                  met / met              +3.3                   met / met
global route          +7.7                   +16.7 / +10.0          -20.0                  +16.0 / -1.7
detailed route        +28.0                  +14.7 / +4.9           -1.9                   +21.5 / +1.6
final                 +28.0                  +14.6 / +5.8           -1.9                   +21.5 / +1.6
====================  =====================  =====================  =====================  =====================

Detailed routing of the scene converged in seven iterations (5,998, 887, 712, 21, 2, 2 and 0
markers), against the 30-iteration stop with three markers of run 5: the halo between the
stacked SRAMs removed the M4 spacing conflict at their joints. The channel converged in six
(6,889, 719, 384, 8, 2 and 0). The scene's worst paths are CORDIC stages of two micro-rotations
(``u_cordic.y5`` to ``u_cordic.z7``, -22.1 ps at global route). The scene holds 18,320 cells at
62.0% with taps and hold buffers (3,102 of them added with the tree), the channel 31,540 at 58.3%. The channel's ECO stage added 14 slew buffers on the scan enable and
3 hold buffers and rerouted them to 0 markers in four iterations.

2 Cause and Fix
===============

The ECO stage stopped on the scene three times, about ten minutes into its first route
iteration::

    [ERROR DRT-1231] Pin g_tap\[1\].u_tap.buffer\[110\]$_DFF_P_/SE does not have access point

The flop is not changed by the ECO. Its scan-enable leaf net is rebuffered by the slew repair.
Two changes were tried on the stage and did not move the failing pin: routing again the nets of
every cell within a micron of a new one, and keeping one site clear beside each new cell. Both
were taken out again. The scene therefore goes on from its detailed route without the ECO stage
(``ECO_LEVELS`` in the Makefile), and its scan-enable slew, shift hold and the 1.9 ps of setup
stay open.

The cause was found afterwards in ``drt.odb``, not in the ECO's placement. The SE pin's M2 wire
(net ``net2886``) was saved in two pieces that meet at (19.950, 214.875), on the gcell line at
x 19.950, which is a worker edge of the router's first iteration, and inside the pin's own M2 bar
(19.921 to 20.939). In an ECO the first three iterations are incremental and keep every routed
net. The worker west of the line takes the pin in through the split end, holds none of its access
points, and stops. No cell within 5 um of the flop differs between ``drt.odb`` and the ECO's
database, and pin access for the flop, computed in a session of its own, finds its points. A scan
of ``drt.odb`` finds 14 nets split this way inside one of their own pins (mostly SE and SI bars),
on worker edges of the first three iterations.

The fix is to route again, besides the nets of new and resized cells, every net whose wire has an
M1 or M2 vertex on a gcell line inside the box of one of its own pins (16 more nets on the scene).
With it, a copy of the scene's ECO stage passed the three incremental iterations (2,314, 764 and
737 markers, about 15 minutes each on four threads) without DRT-1231. It was stopped in the fourth
iteration, so the fix has not been seen to reach 0 markers, and it is not yet in ``flow/eco.tcl``:
it changes the ECO stage of every level, so the channel and the top would have to be routed again.

3 Not Checked
=============

The scene's ECO (35 slew buffers on 33 scan-enable nets, 13 hold buffers, one cell resized for
setup) has not been routed to the end, so its post-repair timing is not known.
