=====================================================
Run 13: Top With a Placed Clock Trunk (Trial)
=====================================================

1 Result
========

The top was placed and routed again on the partitions of run 11, at eight threads a stage,
with the clock structure of the specification's clock tree section: the output alignment
registers placed beside their pins before the tree, a trunk placed by script to nine register
taps, and the partitions balanced on their own mean clock arrival instead of their late
clock-tree path. ``flow/port_balance.tcl`` is gone. Timing in the table is the flow's own in the
functional mode (estimates up to global route, extracted parasitics after).

====================  ===========  ===============  ========  ==========================================
Stage                 WNS SS (ps)  Hold SS / FF     Overflow  Markers or cells
====================  ===========  ===============  ========  ==========================================
clock tree, repaired  +51.7        +17.1 / +9.9     \-        23 step buffers, 169 hold buffers
global route          +45.4        +26.4 / +10.2    0         3 hold buffers
detailed route        +109.3       +23.7 / +3.3     \-        715, 105, 45, 0
after ECO rounds      +103.0       +27.8 / +10.0    \-        17 and 16 hold buffers; 3,204 cells
====================  ===========  ===============  ========  ==========================================

Before its hold repair the tree step found 104 endpoints with a worst of -25.8 ps at SS and
-21.4 ps at FF, against 896 endpoints and -116 ps in run 12. It inserted 169 hold buffers where
run 12 inserted 3,316, and the whole top holds 3,204 cells of its own against 7,329.

The tree step's report (``cts_balance.txt``) gave the tap means within 9 ps of one another at SS
(412.7 to 424.7 ps) and 17 ps at FF (252.6 to 269.6 ps), the east strip latest at FF as the
review expected. The partitions lay +3.0 to +7.5 ps from the top's mean at SS and -6.6 to
+7.6 ps at FF.

2 Sign-off of the Clocks
========================

``signoff run signoff/rte_core.toml --only clocks,slack`` on this database (run with its own
``--out``)::

    port_skew/func/SS/core_clk   0.033238 ns (at most 0.04705), u_reset.u_core_sync.sync at 0.3713, mean 0.4046
    port_skew/func/TT/core_clk   0.034782 ns (at most 0.04705)
    port_skew/func/FF/core_clk   0.035301 ns (at most 0.04705)
    slew/func/TT                 20.026 ps (at most 60)
    figures: setup_slack_ns=0.10301 hold_slack_ns=0.010247 clock_latency_ns=0.4046

Port skew passes at SS, TT and FF (88.3, 81.4 and 76.1 ps in run 12). The clocks check failed
only on the pending row of run 12, which nothing failed under any more, so the row was removed.

3 A Trunk Net Without Its Wires
===============================

The first routed pass of this run read the east strip 157 ps before the APB region at SS, and
its ECO inserted 358 hold buffers. Reading the parasitics file gave warnings such as::

    [WARNING STA-1652] build/rte_core/drt.spef line 167137, pin clock_trunk_east0:45 not found.

The trunk script had given each new net its buffer's name. A parasitics file names the inner
nodes of a net ``net:N``, and where an instance has the same name the reader takes the node for
a pin of the instance, so the trunk nets kept only their pin loads (2.3 fF where the estimate had
13 fF). The nets now take the prefix ``net_`` (commit ``8a6461d``), and the rerun gave the figures
above. The builder's and the resizer's own nets never shared an instance's name.

4 Flat Timing
=============

``scripts/flat_timing.py`` on this top with the run 11 partitions passed in the functional mode
at every corner (hold +1.1 ps at FF, +21.2 at SS; setup +8.6 ps at SS), so the reset input
of run 12 now meets its hold flat as well. The shift mode failed at FF and TT::

    shift  FF  hold  -38.3  scan_en -> u_scene/cfg_wdata_q[0]$_DFF_P_/SE
    shift  TT  hold  -22.7  scan_en -> u_scene/cfg_wdata_q[0]$_DFF_P_/SE

The scan enable carries an APB-side input delay in shift mode and reaches the scene's
scan-enable pins well before the scene's own clock, which the scene's view understates. The top
met the same pins. Two delay cells now go on the scan enable beside each partition's pin at
the tree step (``flow/scan_enable.tcl``, commit ``c203b5b``). This run did not have them.

5 Not Checked
=============

Only the clocks and slack checks of sign-off were run on this database; the whole run is that
of the clean build in ``runs/index.rst``. The scan-enable delay cells were not routed in this run.
