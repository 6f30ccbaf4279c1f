=================================================
Malton-RTE Echo-Synthesis Core: Integration Notes
=================================================

1 Hand-off
==========

The core is delivered to chip integration as one hard block, ``rte_core``, with two partition
types inside it (``rte_scene`` once and ``rte_channel`` four times). The ports and registers are
specified in *Malton-RTE Echo-Synthesis Core: Interface*, and the function, floorplan and budgets
in *Malton-RTE Echo-Synthesis Core: Block Specification*.

The channel partition has passed sign-off. The scene partition and the top have open items,
listed in the repository's open-items file, so the block as a whole is not signed off. The views
listed here are built by ``make handoff`` from the routed databases. Figures in this document
are planned values unless a run is named.

1.1 Outline and pins
--------------------

The outline, pins and macro placement freeze at sign-off of the base revision, and the final
revision is rebuilt inside them. The outline and pin definition are handed off as given in the
following table. The outline is derived from the synthesis, as set out in *Malton-RTE Echo-Synthesis
Core: Block Specification*, section 12.3, and is not frozen yet.

=============================  ================================================
Item                           Value
=============================  ================================================
die outline                    189.97 x 287.55 um, derived with the channel
                               outline of the final revision at 56%
aspect ratio                   1.514, portrait
pin layers                     M4 on the west and east edges, M5 on the south
                               edge
pin definition file            to be filled when the outline freezes
=============================  ================================================

The pins are placed by edge, as given in the following table. The two output streams of each
channel partition leave on the east edge beside it. The stream and trigger pins on the west edge
face the scene partition's own pins across a strip of port buffers, and ``core_clk`` and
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

The views are built by ``make handoff`` for each revision, the base and the final revision.
The flow ends at placement so far, so none of them is built yet. They are listed in the following
table.

==================  =============================================  ================
View                Contents                                       Status
==================  =============================================  ================
GDS                 ``rte_core`` with both partition types          not yet built
LEF                 abstract of ``rte_core`` and of each            not yet built
                    partition type
Liberty             timing model of ``rte_core`` at SS and FF       not yet built
netlist             Verilog netlist of each level                   not yet built
SPEF                extracted parasitics of each level              not yet built
SDC                 constraints of each level, ``func`` and         written, not yet
                    ``shift``                                       signed off
==================  =============================================  ================

The SRAM timing views of the kit are typical only, so every timing figure that involves a macro
is an estimate.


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
are placed in R0 with their inputs on the west side and their outputs on the east side.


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


7 Status
========

Nothing is signed off yet. The design is signed off only when one sign-off run gives SIGNOFF
PASS at every level for both revisions and the project's own scripts pass. Until then every
view delivered is taken from the best routed database, and the open items are listed in the
project's pending list with their figures.
