============================================
Run 1: First Synthesis and Scatterer Count
============================================

1 Result
========

The first synthesis of every level ran with ``NUM_SCATTERERS`` at its planned value of 10. The
flow maps with Yosys's default ABC script at a 700 ps delay target onto LVT and RVT cells at SS,
with Booth multipliers, before the scan swap. The cell counts are given in the following table.

===========================  ============  =============  ===========
Level                        Estimate      N = 10         N = 8
===========================  ============  =============  ===========
``rte_channel`` (each of 4)  23,000        37,250         28,672
``rte_scene``                19,000        15,889         13,103
``rte_core`` (own cells)     10,000        2,191          2,063
Total                        121,000       167,080        129,854
===========================  ============  =============  ===========

2 Cause
=======

The channel partition is 1.6 times its estimate. Its 32 multipliers of 10 by 10 bits (two
antennas, eight scatterers, cosine and sine) take about half of it at N = 8, and the 16 phasor
tables and four adder trees most of the rest. The stock ASAP7 delay script gave 59,095 cells for
the channel at N = 10, so it was not used. The top holds only the crossing, the router, the
repeaters and the output registers, which come to about 2,000 cells against the estimate of
10,000.

3 Decision
==========

The scatterer count sets the size, and 8 to 12 are accepted. N = 8 comes nearest the planned
121,000 cells (129,854 synthesized, 132,909 placed in run 2), so ``rte_pkg`` sets
``NUM_SCATTERERS`` to 8. No function was cut and no logic was added to reach a size. The
specification's ``cells`` limits are held by every level (channel 28,672 against 69,000 allowed
by the size check, scene 13,103 against 57,000, top 2,063 against 30,000).

Lines from the channel's synthesis report at N = 8 (``build/rte_channel/synth_stat.txt``)::

    === rte_channel ===
        28672 4.24E+03 cells
         1909  166.999   AND2x2_ASAP7_75t_R
         1544  135.069   AO21x1_ASAP7_75t_R

4 Not Checked
=============

The N = 10 netlists were not kept, so only their counts are recorded. The final revision's
channel was not synthesized in this run.
