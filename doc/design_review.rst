===============================================
Malton-RTE Echo-Synthesis Core: Design Review
===============================================

1 Findings
==========

The architecture plan was worked through with concrete cases in ordinary operation, at limits,
under errors and mode changes, and against its budgets. Each fault found is listed in the
following table with its failing case, its severity, the fix now in the plan, and the bench run
or flow run that covers it. Bench runs are named by their ``+test`` argument. They pass on the
RTL with N = 8 and, in the sign-off command's gate-level simulation of run 17, on the synthesized
and final netlists of every level of both revisions.

====  ========  ========================================  ========================================  ==========================
Id    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ==========================
R1    serious   Core reset with the tables kept, swap,    Triggers are dropped and counted until    ``core_reset``, passes on
                trigger at cycle 200, tap delay 1,800.    2,048 samples have been written after a   RTL and on the netlists
                The tap replays phases from before the    core reset. A disabled record is sent     (run 17)
                reset at full amplitude until about       with ``rec_amplitude`` 0.
                cycle 1,840 on all outputs, and a
                disabled record still plays.
R2    serious   N = 12, taps 0 and 1 of one memory        Every memory read is offered to all of    ``near_delays`` at N = 8,
                switch to delay 0. One free slot a frame  its taps, and every tap sees the          passes on RTL and on the
                serves one of them, so the other plays    packer's write word. Free slots fetch     netlists (run 17). N = 12
                phases 2,048 samples old for up to eight  only words written before the trigger,    not yet run in the bench.
                samples.                                  all before the oldest of them can be
                                                          overwritten.
R3    serious   A write raises its request at 0 ns and    The core is held in reset for 64          ``reset_pulses``, passes
                ``core_rst_n`` is low from 6 to 12 ns.    ``core_clk`` cycles after its             on RTL and on the netlists
                The core performs and acknowledges the    synchronizer releases. The APB side       (run 17)
                write after the reset, the APB side ends  raises a request only while its
                with ``PSLVERR``, and the stale           synchronized acknowledge is low. An
                acknowledge completes the next access     access that meets a core reset ends with
                with no effect.                           ``PSLVERR``.
R4    serious   Table A plays one scene and software      Each table has its own scene count,       ``scene_count``, passes on
                loads twelve into B. A count of 12        written with the shadow table and         RTL and on the netlists
                written before the swap makes A play      swapped with it.                          (run 17)
                eleven unloaded scenes.
R5    serious   Amplitude 600 and gain 511 give 1,197,    The gain is unsigned with 256 as unity,   ``amplitude``, passes on
                cut to 173 in 10 bits, so the echo is     and the effective amplitude is saturated  RTL and on the netlists
                16.8 dB low instead of 6 dB high.         at 1,023.                                 (run 17)
R6    serious   Delay 2,040 reads a word that the packer  The sequencer clamps the delay to 1,984   ``delay_limits``, passes
                has already overwritten, so the target    and sets a sticky status bit.             on RTL and on the netlists
                appears near the minimum range.                                                     (run 17)
R7    minor     An input gap at cycle 100 with a          Every output ``tvalid`` is 1 from the     ``input_gaps``, passes on
                scatterer at delay 50 drops a valid echo  first beat after the pipeline fills from  RTL and on the netlists
                at 136 and marks the held phase at 186    reset. Input gaps show as held phases.    (run 17)
                valid, when output ``tvalid`` copies the
                input.
R8    minor     A pattern read during the engine's        Pattern reads wait like writes. The       ``collisions``, passes on
                reads, a position write during a pass, a  engine takes the positions once a pass.   RTL and on the netlists
                swap request and a trigger in one cycle,  A swap written in the trigger's cycle     (run 17)
                and a trigger in the commit cycle had no  takes the next trigger. The window runs
                defined outcome.                          through the commit cycle.
R9    minor     The I/Q and trigger inputs go straight    The exception is stated, and ``u_scene``  timing of ``rte_scene``
                from the die pins into ``u_scene`` and    takes an input budget of 420 ps (380 ps   and ``rte_core`` and flat
                are registered on one side only, which    and 40 ps of top wire).                   timing, passed in run 17
                the plan did not state.
R10   minor     The final revision adds about 10.5% to    The channel outline is taken from a       trial synthesis of the
                each channel partition, so a base         trial synthesis of the final revision at  final revision: 29,728
                outline sized at 52% reaches about 57%.   56%.                                      cells, core 8,328.7 um2;
                                                                                                    base channel routed at
                                                                                                    58.2% with taps (run 4)
R11   minor     The kit's SRAM models OR each write into  The wrappers are simulated with the       ``registers``, passes on
                the old word and start as X, so the       project's own plain-overwrite models.     RTL and on the netlists
                first minimum-delay read returns X and a                                            (run 17)
                rewritten record reads back wrong.
R12   serious   Tap 0 plays delay 1,900 and tap 1 of the  Every offered read and write carries its  ``near_delays`` (case
                same memory switches to delay 0 at a      9-bit word number, one bit wider than     ``prefetch_wrap``), passes
                trigger at cycle 0. Tap 1 awaits the      the address. A tap compares that number   on RTL and on the netlists
                word written at cycle 240, but tap 0      with the words it awaits.                 (run 17)
                reads the older word at that address
                near cycle 95. A tap that compares
                addresses alone loads it and plays
                phases 2,048 samples old.
R13   serious   At N = 10, tap 9 learns its new delay of  The taps watch the writes from T + 24,    ``near_delays`` (case
                235 near cycle 11 after a trigger at      when every tap has its new words. A scan  ``prefetch_late``, delays
                cycle 0. The word of samples 0 to 7 is    from T + 33 reads in a free slot every    220 to 251 on the taps
                written at cycle 8, before the tap waits  awaited word written at least eight       loaded last, all eight
                for it, and the free slots fetch only     cycles before its test.                   trigger phases), passes
                words written before the trigger. The                                               on RTL at N = 8
                first five samples after the commit are
                wrong.
R14   serious   A tester drives a 1 us chirp pulse of     A trigger is a rising edge of the         ``scene_count`` (case
                about 1,063 cycles. If every high cycle   sampled ``chirp_trig``. After a core      ``long_triggers`` and a
                is a trigger, switches start at cycles    reset the previous sample reads as 1, so  level held through both
                0, 257, 514, 771 and 1,028, so one chirp  a low must be sampled before the first    resets), passes on RTL
                steps five scenes and adds over 1,000     trigger.
                dropped triggers.
R15   serious   An APB write enters its access phase as   The request address, data and write flag  an assertion in the
                ``apb_presetn`` falls. The master's       have no reset and load only on an         crossing at every APB
                address is being cleared by the same      access. The request rises one             reset assertion edge, run
                reset while the slave still sees PSEL,    ``apb_pclk`` edge after the load, so an   by all bench runs (the
                and the request rose on the edge that     edge at which the reset asserts never     ``apb_reset`` sweep
                loaded a partly cleared address. It       raises it. The stretch counter is reset   reaches it). It fails on
                stays high for 10 ns and the core writes  from a registered copy of the core        the earlier crossing and
                another configuration register.           synchronizer's output.                    passes on RTL.
R16   serious   The top's tap balance gives a step to     The target is the tap that is latest      the top's tree step in
                every tap more than 8 ps before the       before any step. A tap takes one step a   run 13 (eight rounds,
                latest one. With an 18 ps step, a tap     round while it lies more than half a      taps within 9 ps at SS)
                9 ps early passes it by 9 ps and          step before the target, and the flow
                becomes the latest, so the others are     fails after twelve rounds.
                stepped again without end.
R17   serious   The east strip's taps lie behind about    The tree step reports every tap and       tree step of run 13 (tap
                45 ps of long wire, which cells pad on    every partition at SS and FF, hold        spread 17.0 ps at FF);
                the other taps. At FF the cells are a     repair after the tree works at both       port skew at SS, TT and
                third faster and the wires are not, so    corners, and sign-off checks port skew    FF in sign-off
                the strip is 13 to 24 ps later than the   at SS, TT and FF.
                APB tap and the channels there, and the
                channel-to-strip hold paths need that
                much more delay.
R18   minor     Partitions may lie 15 ps from the top's   Partitions are stepped to within half a   flat timing of the clean
                mean, and hold about 19,000 of some       step (8 ps) of the top's mean; the flow   run
                21,000 core registers, so the flat mean   fails beyond 15 ps.
                can lie 13.5 ps from the top's and port
                delays differ between the flat netlist
                and the top.
R19   minor     The crossing from a gap buffer to a       Corrected in the specification's clock    none needed
                strip buffer was given as 126.6 um. It    tree section.
                is 135.5 um.
====  ========  ========================================  ========================================  ==========================

The faults R1 to R6 and R12 to R15 affect ordinary operation or the handling of limits and
errors, and are rated serious. R16 to R19 come from the review of the top's clock structure
(the specification's clock tree section) before its first run. R16 and R17 would have broken
the build or the boundary timing and are rated serious. The others are rated minor. The collision outcomes of R8 and of
the other cases where requests meet are listed in *Malton-RTE Echo-Synthesis Core: Interface*,
section 6.


2 Checked without finding
=========================

The following were recomputed and found sound: the latency of 36 cycles against the bound of 44,
the slot count for N = 8, 10 and 12, the steering-phase scaling, the record and pattern word
layouts, the adder-tree widths, the address map sizes, the macro pin sides and orientations, the
pin counts on every edge, the boundary and port timing, the pipeline stages at 941 ps, the
IR-drop split and the Vt plan. A later change to the architecture is reviewed in the same way
and added to this table. The review of the top's clock structure found the trunk symmetric
(gap buffers 71.28 um from the centre, taps 35.64 um from the gap buffers), the partitions'
required arrivals reachable with a few steps, the slew of the 136 um unbuffered legs at 50 to
80 ps, room for the crossing wires in the 2.16 um gaps, and every strip register within
34.56 um of its tap.


3 Spare cells and the synchronizer's clock
==========================================

The spare-cell rule and the clock step of the core reset synchronizer (*Malton-RTE Echo-Synthesis
Core: Block Specification*, sections 16 and 12.4) were read once by a reviewer who had only the
requirements and the specification. The serious findings are given in the following table with
the test or run that settles each. The results, from release 1.1 (run 19), follow the table.

=====  =================================================  ==============================================
Item   Finding                                            Test or run that settles it
=====  =================================================  ==============================================
S1     The checks leave out every ``spare_*`` instance,   A trial metal-only change that uses a spare
       so a spare taken into the logic by a change        flop and a NAND2 and INV pair, then the scan,
       would keep that name and pass unseen.              reset and floorplan checks, which must report
                                                          the used flop. The exclusion should key on a
                                                          tied input, not on the name alone.
S2     The spare flops' clocks are tied, so every level   Unconstrained endpoints and unclocked
       holds unclocked registers, first seen at           registers on each placed and routed level in
       sign-off.                                          both modes; none, or a written reason.
S4     At the top the placeable rows between partitions   Planned against placed clusters per level and
       are narrow strips, so the grid's start decides     region, and each cluster's spread after
       which strips get a cluster, and a cluster (about   legalization; every strip and the APB region
       6 um of row) is wider than some strips.            must hold one.
S7     Equivalence after a metal-only change is not       Sign-off equiv on each final netlist with
       planned, and unused spare flops are registers      spares, and on the trial change's netlist.
       that the RTL lacks.
C1     The step is not within the port skew limit by      Each synchronizer register's arrival against
       construction: the lead moved 9 ps between          the top's mean at SS, TT and FF on both routed
       revisions with nothing changed near it, and one    tops, with about 10 ps to spare, recorded in
       step leaves 14 to 19 ps of the 47.05 ps limit.     the run record.
=====  =================================================  ==============================================

Results (run 19 record, section 9):

- S1: the scan shift and floorplan checks now leave out a spare flop only while each of its
  pins is on its cluster's tie net (commit ``674ccf6``; the release 1.1 run's own checks at
  ``9176d93`` still left out every ``spare_*`` by name). Each check is seen to fail on a spare
  flop taken into the logic: the scan shift check on the routed channel netlist with
  ``spare_000_flop``'s data input moved to ``rst_n`` (``tests/cases/scan_used_spare.txt``:
  ``FAIL  chains hold 3633 flops of the netlist's 3634 scan flops``), and the floorplan check
  on the placed channel with the same change (``FAIL  1 scan flops are in no chain``). Both
  are in ``make checks-bad`` and ``make check-floorplan-bad``. The reset check reads control
  outputs and counts no flops. A trial metal-only change that routes a spare flop and a NAND2
  and INV pair into the logic was not made.
- S2: sign-off's ``constrained`` check on every routed level of both revisions, in both modes,
  reported 0 register clock pins without a clock and 0 unconstrained endpoints, so the tied
  spare flops raise no timing item there. The placed levels were not checked for this.
- S4: at the top, 18 clusters (10 on the grid, 4 in the APB region, 4 in the east strip). In
  ``scripts/check_spares.tcl``'s strips of rows of the routed base top, the APB region below the
  scene holds 1 cluster, the east strip 14, the spine (5.40 um of rows, less than a cluster's
  5.94 um row) 3, and the west strip (2.16 um) none. Every strip at least one cluster wide
  holds a cluster. The farthest cell of any top cluster stands 4.7 um from its tie cell.
- S7: sign-off's ``equiv`` proved every routed netlist with spares equal to its synthesized
  netlist at every level of both revisions (the channel: 3,633 of 3,633 registers; the unused
  spare flops drive nothing and are not among the compared registers). The trial change's
  netlist does not exist, since the trial change was not made.
- C1: on the routed tops of both revisions, every port register, the two synchronizer
  registers among them, lies within 31.1 ps of the mean at SS, TT and FF (base: 31.1, 19.5 and
  13.0 ps, each an output alignment register; final revision: 23.4, 18.6 and 22.9 ps, the
  synchronizer's second register at TT and FF), so at least 15.9 ps inside the 47.05 ps limit.
  The step is still one fixed buffer on each register and not a construction that holds
  whatever the tree; that stands as an open item.

The minor findings and questions were: one tie cell drives 26 inputs on a ``dont_touch`` net
(S3), the region shares follow cell counts and give small regions few clusters (S5, answered by
a minimum of four clusters a region), the mix has one flop a cluster and no hold cell (S6), no
check yet holds the spares unchanged through repair and the ECO rounds (S8), spares placed
before the top's tree may take sites of the scripted trunk or the strip registers (S9), only the
channel has been shown to repeat (S10), a ``BUFx4`` tracks the clock gate's delay poorly across
corners (C2), the reset input's recovery and removal timing is not stated (C3), and the step
buffers are not ``dont_touch`` (C4).


4 Release 1.2 change
====================

The gate-level change of release 1.2 and the specification's section on metal-only changes
(*Malton-RTE Echo-Synthesis Core: Block Specification*, sections 17.1 to 17.8) were read once by
a reviewer who had only the requirements, the specification and the interface. The reading
came after the first trial layouts of the change and before its sign-off runs. The serious
findings are given in the following table with the test or run that settles each, and the
results follow the table.

=====  =================================================  ==============================================
Item   Finding                                            Test or run that settles it
=====  =================================================  ==============================================
M1     Software written for 1.1 that reads ``ID[15:8]``   The interface states that ``ID[11:8]`` alone
       as one revision field gets 0x11 or 0x12 on a       gives the base-layer revision and that bits
       part of release 1.2.                               15:12 must be masked; the bench reads both
                                                          ``ID`` values.
M2     Only the level's worst slack guards the paths      ``scripts/metal_targets.py`` reports the worst
       through the rerouted nets that gain load, such     path through every touched net against the
       as the status decode and the reset.                start and holds it to the endpoint bars.
M3     The flop's clock leaf is routed again and its      Clock arrival at every sink of the leaf at
       arrivals change, which moves the scene's port      SS, TT and FF in both layouts; the scene's
       registers and mean arrival.                        mean arrival in its views; the tops' flat
                                                          timing and port skew.
M4     Hold on the new short paths is not estimated       Hold of every changed endpoint at TT and FF
       and the stage has no way to repair it.             in both modes.
M5     The function table did not give the OAI21's        The table gives every pin; the edited
       inputs, so the set term looked free of the         netlist is proved equal to the RTL before
       record stage and the reset.                        routing.
M6     The frozen check compares cells by master and      ``scripts/metal_layers.py`` compares the
       place, so a flipped cell or a stray base-layer     COMPONENTS of the DEFs, orientation
       shape could pass.                                  included.
M7     Nothing holds the claim that no other net's        ``scripts/metal_layers.py --touched`` fails
       wiring changes.                                    any other net whose wiring differs.
=====  =================================================  ==============================================

Results, from the development build that preceded run 21 (``runs/release_1_2_development.rst``,
sections 5 and 6), on an earlier layout of the change; they are to be measured again on the
layout that the stage now makes, and S1 and S7 of section 3 are settled only once release 1.2's
scan, reset, floorplan and ``equiv`` checks have run on it:

- M1: the interface's section 4.1 states the mask. The bench's registers run reads
  0x5254_1108 and 0x5254_1208 in the two trees and fails on the 1.1 RTL with
  ``52540108, expected 52541108``.
- M2: the first layout loaded ``_10842_`` (not ``hit_status``) with two more gates 20 um away,
  and the scene's path through it into the table's write clock gate fell from +26.6 ps to
  -9.5 ps at SS. The change now puts ``spare_005_buf4`` on that net and moves the nine loads with
  270 ps or more of slack onto the buffer, and the path reads +56.7 ps.
- M3: on ``clknet_leaf_83_core_clk_regs`` the sinks' arrival rose by 0.6 to 1.0 ps at every
  corner, and their spread stayed within 0.9 ps. The scene's mean arrival rose from 282.34 to
  282.48 ps at SS.
- M4: the hold of every changed endpoint is at least +16.3 ps at FF and +25.1 ps at TT.
- M5: section 17.5 gives every pin. The edited netlist of each level passed ``equiv`` before
  routing (4,091 of 4,091 registers at the scene), and release 1.1's unchanged netlist failed it
  (``played_clamped`` has no partner, ``cfg_rdata[8]`` differs).
- M6 and M7: the layer comparison found the components and pins of every changed level equal
  to release 1.1's, and only the change's own nets rewired.

The minor findings were: the scene's used gates were miscounted (M8, corrected), the proofs
hold ``scan_en`` at 0, so the restitch rests on the scan shift check (M9), the rule for unused
inputs was unsafe for inputs where 0 controls the gate (M10, reworded, and the spare check now
fails a used cell that keeps an input on the tie), the stock rules of the kit's deck (M11, judged
by sign-off), the chain lengths (M12), the STATUS read in the cycle of a set (M13, interface case
34), the NOR2 left with an open output at each top (M14), the net names of the final revision's
top (M15, its own change list and ``equiv`` run), the large nets that the change reroutes whole
(M16, stated as layers touched) and the start of the new register's paths (M17, read data
registers, not the SRAM).
