=================================================
Malton-RTE Echo-Synthesis Core: Integration Notes
=================================================

1 Hand-off
==========

The core is delivered to chip integration as one hard block, ``rte_core``, with two partition
types inside it (``rte_scene`` once and ``rte_channel`` four times). The ports and registers are
specified in *Malton-RTE Echo-Synthesis Core: Interface*, and the function, floorplan and budgets
in *Malton-RTE Echo-Synthesis Core: Block Specification*.

Both revisions are delivered, the azimuth-only base and the final revision with elevation
steering, in the same outline and pins. Both are placed, routed and signed off, and the views of
each are built from its signed-off databases. Their status is given in section 8. Figures in
this document are planned values unless a run is named.

1.1 Outline and pins
--------------------

The outline, pins and macro placement froze at sign-off of the base. The floorplan of every
level reads them from the frozen files committed under ``flow/frozen``, so the final revision is
rebuilt inside them. The frozen outlines are given in the following table.

===============  ====================  ==========================  =========================
Level            Die (um)              Pin layers                  Pin definition
===============  ====================  ==========================  =========================
``rte_core``     189.97 x 287.55       M4 west and east, M5 south  ``rte_core_outline.def``,
                                                                   ``rte_core_pins.csv``
``rte_channel``  126.58 x 69.12        M4 west and east            ``rte_channel_outline.def``,
                                                                   ``rte_channel_pins.csv``
``rte_scene``    36.94 x 269.73        M4 west and east, M5 south  ``rte_scene_outline.def``,
                                                                   ``rte_scene_pins.csv``
===============  ====================  ==========================  =========================

The die of ``rte_core`` is derived in *Malton-RTE Echo-Synthesis Core: Block Specification*,
section 12.3, and has an aspect ratio of 1.514. The outline DEF of each level holds the die area
and every pin with its layer, shape and placement, and no cells or routing. The pin table holds
one row for each pin shape: port, direction, use, edge, layer, centre and size in um. A shape that
lies on no die edge has the edge ``none``. These are the supply straps (``VDD`` and ``VSS`` on
M9 at the top, on M6 in the partitions).

The top's pins are placed by edge, as given in the following table. The two output streams of
each channel partition leave on the east edge beside it. The stream and trigger pins on the west
edge face the scene partition's own pins across a strip of port buffers, and ``core_clk`` and
``core_rst_n`` enter the west edge beside the APB region.

=======  ======  ================================================================
Edge     Pins    Ports
=======  ======  ================================================================
west     28      ``s_axis_iq_tdata``, ``s_axis_iq_tvalid``, ``chirp_trig``,
                 ``core_clk``, ``core_rst_n``
east     232     ``m_axis_rx0_*`` to ``m_axis_rx7_*``
south    107     ``apb_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=======  ======  ================================================================

1.2 Views
---------

The hand-off set of each level is built by ``make handoff`` for the base and by
``make handoff-drop`` for the final revision, in ``build/handoff/<revision>/<level>/``. Both
read the revision's routed databases as they are and never rebuild a level, so ``make signoff``
(or ``make gds abstracts``) must have built them first. The final revision's databases lie in
the build folder of its patched tree, ``build/drop/build``. The views are given in the
following table.

=================  ==============================  ===============================  ================
View               File                            Generator                        Corner or mode
=================  ==============================  ===============================  ================
GDS                ``<level>.gds``                 ``flow/gds.py``                  none
netlist            ``<level>.v``                   ``flow/finish.tcl``              none
SPEF               ``<level>_ss.spef``,            ``flow/finish.tcl``              SS, TT, FF
                   ``<level>_tt.spef``,
                   ``<level>_ff.spef``
LEF abstract       ``<level>.lef``                 ``flow/abstract.tcl``            none
Liberty            ``<level>_ss.lib``,             ``flow/abstract.tcl``            SS, TT, FF
                   ``<level>_tt.lib``,
                   ``<level>_ff.lib``
SDC                ``<level>_func.sdc``,           ``flow/handoff_sdc.tcl``         ``func``,
                   ``<level>_shift.sdc``                                            ``shift``
outline and pins   ``<level>_outline.def``         ``flow/handoff_pins.tcl``        none
pin table          ``<level>_pins.csv``            ``flow/handoff_pins.tcl``        none
port budgets       ``<level>_budgets.csv``         ``scripts/port_budgets.py``      ``func``,
                   (partitions only)                                                ``shift``
=================  ==============================  ===============================  ================

The kit has one extraction corner, so the three SPEF files of a level hold the same extraction
of its final database. The Liberty models are the timing models of the routed level at each
corner, with the partitions' SRAMs on their typical-only views, so every timing figure that
involves a macro is an estimate.

``make handoff-check`` (and ``make handoff-check-drop``) fails when any file of the set, or the
read-back verdict of an SDC, is missing or empty. ``make handoff`` and ``make handoff-drop`` run
it at the end.

1.3 Stand-alone SDC
-------------------

The project's SDC counts every port delay from the register nearest the mean clock arrival,
which procedures of the sign-off installation find in the built clock tree, so it cannot be read
without them. The hand-off SDC is written by OpenSTA (``write_sdc``) after the project's SDC was
read on the final netlist and SPEF at SS, TT and FF with the clock tree built. It holds the
resolved values and sources no file. Its constructs are written as given in the following
table.

=================================  ===============================================================
Construct                          Hand-off SDC
=================================  ===============================================================
port delay against the mean        ``set_input_delay`` and ``set_output_delay`` on each port, with
clock arrival                      ``-reference_pin`` naming the chosen register's clock pin
case analysis                      kept (``scan_en``, ``test_mode``)
derates                            kept, the global 5% as one value for cells and nets and the
                                   SRAM derates on the library cell
uncertainty                        kept for each clock and check
driving cell and load              kept on each port, the driver with an input transition of 0
                                   and no library name
propagated clocks                  ``set_propagated_clock`` on each clock
exceptions                         kept, with register lists written as instance names
comments                           lost, so the written reasons stay in the project's SDC only
=================================  ===============================================================

Sign-off times each corner in a session of its own, where the reference is the register nearest
that corner's mean. The hand-off SDC names one register for every corner, the one whose
largest offset over the three corners is smallest. Its offsets from each corner's mean are listed in the
write log (``build/handoff/<revision>/logs/<level>_<mode>_write.log``). On the base databases of
runs 11 and 12 they are at most 1.8 ps.

Every hand-off SDC is read back in a clean OpenSTA session with the kit's SS Liberty, the
hand-off netlist and, for the top, the partitions' hand-off models. The read-back fails on any
warning or error while loading, on a command that matches nothing, and on a file that is
sourced. It then reads the hand-off SPEF and compares, at SS, the worst setup and hold slack of
the design and of every port with those of the project's SDC on the same netlist and SPEF. A
difference of more than 0.01 ps, or any difference in the reported paths of the two worst input
and output paths of each path group, fails.


2 Clocks and resets for the chip
================================

The chip supplies two clocks and two resets, as given in the following table.

================  ============================================================================
Port              Requirement
================  ============================================================================
``core_clk``      1.0625 GHz in ``func``, 100 MHz in ``shift``
``apb_pclk``      100 MHz, no phase relation to ``core_clk``
``core_rst_n``    active low, asserted asynchronously, any length, released at any time
``apb_presetn``   active low, asserted asynchronously, released at any time
``test_mode``     0 in functional operation, 1 for scan shift and capture
``scan_en``       0 in functional operation
================  ============================================================================

Both resets are synchronized inside the core, and either may be applied alone. The behaviour of
each at the ports is given in *Malton-RTE Echo-Synthesis Core: Interface*, section 5. The data
and APB ports must meet the budgets of the same document, section 1.


3 Partition port budgets
========================

Every partition port is registered on both sides of the boundary, so a boundary path runs from
a register in one level to a register in the other. Of the 941 ps period, 28 ps go to
uncertainty, 550 ps to the top's wire and repeaters, and 363 ps to the path inside the partition.
The scene partition's I/Q and trigger inputs come straight from the die pins. Their budget is the
specification's 380 ps plus 40 ps of top wire, which leaves 493 ps inside the partition. The
budgets are given in the following table as external delays against the mean clock arrival, with
a minimum of 0.

=================  ================================================  ==========  ==========
Partition          Ports                                             Input       Output
=================  ================================================  ==========  ==========
``rte_scene``      ``s_axis_iq_tdata``, ``s_axis_iq_tvalid``,        420 ps
                   ``chirp_trig``
``rte_scene``      every other port                                  550 ps      550 ps
``rte_channel``    every port                                        550 ps      550 ps
both, ``shift``    every port                                        4.0 ns      4.0 ns
=================  ================================================  ==========  ==========

The four channel partitions share one pin placement and one set of budgets, because all four
are placed in R0 with their inputs and configuration responses on the west side and their
streams and scan outputs on the east side.

The budgets are handed off with each partition's abstract in ``<level>_budgets.csv``. It is
written from the port entries of the partition's sign-off configuration, which sign-off holds
the partition's SDC to, and has one row for each port and mode: direction, clock, minimum and
maximum external delay in ns, the reference (``mean``, the mean clock arrival at the partition's
registers), and the assumed driver or load. The hand-off SDC gives only each port's clock and
the clock's period, from which the ``shift`` budgets (40% of 10 ns) are computed. Clock ports
and supplies have no row.


4 Macros
========

The core contains eight SRAM macros from the kit, listed in the following table.

============================================  ======================  ================
Instance                                      Macro                   Use
============================================  ======================  ================
``u_scene/u_delay_mem0/u_macro``              ``fakeram_256x64``      delay memory 0
``u_scene/u_delay_mem1/u_macro``              ``fakeram_256x64``      delay memory 1
``u_scene/u_table0/u_macro``                  ``fakeram_256x64``      scene table 0
``u_scene/u_table1/u_macro``                  ``fakeram_256x64``      scene table 1
``u_channel0/u_pattern/u_macro`` to           ``fakeram7_256x34``     pattern table
``u_channel3/u_pattern/u_macro``
============================================  ======================  ================

The macros are placed inside the partitions and are not visible at the chip level apart from
their blockages in the partition abstracts.


5 Power
=======

The core has one supply pair (``VDD`` and ``VSS``). The chip's grid continues on M8 and M9 over
the core, and the core's supply pins are its M9 straps. The core routes signals on M1 to M7 and
leaves M8 and M9 to power. Of the specification's static IR-drop limit of 3% per rail, the top's
grid takes 1.5% and each partition 1.5%, measured from the core's M9 pins. The drop in the chip's
own grid above those pins is not part of this budget. The analysis assumes 4 mW for each
256x64 macro and 2 mW for each 256x34 macro.


6 Scan
======

The core has nine scan chains, connected as given in the following table. Chains 0 to 7 each
run through ``u_scene``, ``u_channel0`` to ``u_channel3`` and then the top's own core flops. The
lengths are those of the placed databases with N = 8.

=========  ==================  ==================  ==============  ================================
Chain      Input               Output              Clock           Flops at placement
=========  ==================  ==================  ==============  ================================
0 to 7     ``scan_in[k]``      ``scan_out[k]``     ``core_clk``    about 2,446 each (511 scene,
                                                                   4 x 455 channel, 115 top)
8          ``scan_in[8]``      ``scan_out[8]``     ``apb_pclk``    85
=========  ==================  ==================  ==============  ================================

Shift and capture run with both clocks at 10 ns and ``test_mode`` at 1. ``scan_en`` selects
shift and also enables every clock gate. ``test_mode`` bypasses both reset synchronizers, so
``core_rst_n`` and ``apb_presetn`` reach the flops directly.


7 Spare cells and metal-only changes
====================================

From release 1.1, every level carries clusters of spare cells for a change after hand-off
(*Malton-RTE Echo-Synthesis Core: Block Specification*, section 16). Each cluster holds
``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``XNOR2x1``, ``AO22x1`` (the 2:1 multiplexer) and one ``SDFHx1``, with every input
tied low by the cluster's own ``TIELOx1`` and every output open. The spare-cell map of each
level, ``LEVEL_spares.csv`` in the hand-off set, lists every spare's instance, cell, lower-left
corner in um, orientation, level and state (``free``, or ``used`` once its output drives a
net).

A metal-only change takes the following steps on the routed database of the level that holds
the changed logic. A change inside a partition is made in that partition, which then gives the
top new views, and all four channel copies change together.

- Synthesize the changed RTL, and list the cells that the change needs against the free spares
  nearest the logic that it touches, from the map.
- Clear ``dont_touch`` on the chosen spares and their tie net, disconnect the chosen inputs from
  the tie net, and connect the spares by script. A spare flop gets its clock from the nearest
  leaf net of the tree, in place of the tie, its scan enable from the scan enable net, and its
  scan input from a restitch of a chain.
- Run an incremental global route, destroy the wires of every net whose pins changed, and route
  them again in detail, as the flow's ECO rounds do, with the placement and the lower layers
  held. Then extract, run the project's checks and sign off the level again, with the
  ``[frozen]`` table set to keep the base layers.
- Write the level's map again. The changed spares then read ``used``.

The SDFHx1 has only an inverted output (QN), so a spare flop that replaces a register with a
true output needs the cluster's inverter. The rules of a change are given in *Malton-RTE
Echo-Synthesis Core: Block Specification*, section 17.

Release 1.2 is the first change made this way. It adds ``STATUS.PLAYED_CLAMPED`` in the scene
and the metal revision in ``ID[15:12]`` at the top, on release 1.1's routed databases and with
their spares alone. The scene is changed once for both revisions and each revision's top on its
own, and the channels stay those of release 1.1. In release 1.2's hand-off set of each revision,
each level's folder holds an ECO note, ``<level>_eco.txt``, with the spares that the change used,
the nets that it cut and added, and the metal and via layers that it touched.


8 Status
========

Release 1.1 of both revisions, with spare cells at every level, was built from a clean checkout
in one ``make -j4 signoff`` (run 20) in the same frozen outline, pins and macro placement as
release 1.0, and passed ``signoff run --record`` and ``signoff run --release`` at every level.
The project's own checks (scan shift, four-state reset simulation, flat timing of each top with
its partitions, targets, spare cells) passed on both revisions, ``make compare`` found both
revisions identical in outline, pins and macro and partition placement at every level, and the
hand-off set of each revision was built from run 20's databases, with every stand-alone SDC read
back clean. The final revision's scene is the base's layout, carried over after a proof that its
netlist equals the base's. Flat hold at FF is +5.9 ps in both revisions.

Release 1.2 is built on release 1.1's routed databases by the metal-only change of section 7, in
the same ``make -j4 signoff`` (run 21). It is not yet signed off: the scene's edited netlist has been proved equal to the release 1.2 RTL, and its layout stage, the tops' stages, the sign-off runs and the hand-off sets of release 1.2 are still to be run. Until then the delivered views are those of release 1.1.

The sign-off verdicts of each level of both releases are listed in the README. Release 1.0 (run
17) had no spare cells, and a rebuild of one of its levels need not repeat the signed-off
layout, because the placer's mirroring step at the end of its clock tree stage can give one of
two results from the same input (run 18). The flow of release 1.1 leaves that step out, and
every stage output of run 20 was identical to run 19's.
