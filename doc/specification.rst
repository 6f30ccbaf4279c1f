===================================================
Malton-RTE Echo-Synthesis Core: Block Specification
===================================================

1 Design
========

The Malton-RTE core synthesizes radar echoes in a target emulator for automotive imaging radar.
It takes the radar's transmit signal as 12-bit I/Q at one sample per cycle of ``core_clk``
(1.0625 GHz) and returns the echoes of N scatterers on each of eight receive antennas. Each
scatterer has its own delay, Doppler phase ramp, amplitude and angle of arrival. Every output
sample is the sum of the N scatterers' rotated and scaled phasors, as 14-bit I and Q. Software
loads scenes over APB3 on its own clock, and the chirp trigger steps from one scene to the next.
The converters are outside the core.

A pipelined CORDIC reduces each input sample to an 8-bit phase. The phases are packed eight to a
word and written into two identical delay memories. Each scatterer tap reads its delayed phase
and adds the upper bits of its own Doppler accumulator. The tap phases travel on one bus to four
channel partitions. Each channel partition adds a steering phase for each of its two antennas,
converts the sum to cosine and sine, scales both by an effective amplitude, and adds up all
scatterers into one output stream per antenna.

The design generalizes the tapped phase-rotation synthesizer described in *An All-Digital Image
Synthesizer for Countering High-Resolution Imaging Radars* (reference [1], sections 3.D and
4.A). There, one tap per range cell rotates a stored phase by an accumulated Doppler phase and
scales it by a gain. Here every tap has a programmable delay, scenes change at a chirp trigger,
and every antenna adds its own steering phase and pattern gain.

The scatterer count N is the constant ``NUM_SCATTERERS`` of the package ``rte_pkg``. The design
works for N = 8 to 12, and N is set to 8 from the first synthesis. Every module takes its sizes from the package, so no level is
instantiated with parameter overrides.

The core is built as three levels, listed in the following table.

=================  ================================  ==========  ============  ============  ========================
Level              Instances                         Estimate    Synthesis,    Synthesis,    Macros
                                                                 N = 10        N = 8
=================  ================================  ==========  ============  ============  ========================
``rte_core``       top                               10,000      2,191         2,071         none
``rte_scene``      ``u_scene``                       19,000      15,889        13,121        4 x ``fakeram_256x64``
``rte_channel``    ``u_channel0`` to ``u_channel3``  23,000      37,250        28,672        1 x ``fakeram7_256x34``
                                                     each        each          each
=================  ================================  ==========  ============  ============  ========================

The counts of the top are its own cells. The synthesis counts are taken before scan insertion
and placement. The first synthesis, made with N = 10, counted 167,080 cells in all against the
specification's figure of about 121,000 placed cells. The channel partition dominates, with
40 multipliers, 20 phase-to-phasor tables and four adder trees at N = 10. Scatterer count sets
the size, so N was set to 8, which synthesized to 129,854 cells in all. The N = 8 column gives
the counts after the rising-edge trigger and the staged APB request were added (129,880 in all).

The top contains the APB slave and its clock-domain crossing, the configuration router, the
reset synchronizers, the repeater registers of the partition buses and the output alignment
registers. The ports and registers are specified in *Malton-RTE Echo-Synthesis Core:
Interface*.


2 Data formats
==============

The number formats used in the core are given in the following table. All arithmetic is two's
complement, and ``>>>`` is an arithmetic shift that rounds toward minus infinity.

===========================  =============================================================
Quantity                     Format
===========================  =============================================================
Input sample                 I and Q, 12-bit signed, ``{Q, I}`` on ``s_axis_iq_tdata``
Phase                        8-bit unsigned, 256 is one turn
Delay memory word            64 bits, sample 8w + j in bits 8j + 7 to 8j of word w
Doppler accumulator          24-bit, 2\ :sup:`24` is one turn
Doppler increment            18-bit signed
Amplitude                    10-bit unsigned
Azimuth and elevation sine   12-bit signed, 2048 is +1
Antenna position             12-bit signed, in sixteenths of a wavelength
Pattern gain                 9-bit unsigned, 256 is unity
Cosine and sine              10-bit signed, full scale 511
Output sample                I and Q, 14-bit signed, ``{Q, I}`` on ``m_axis_rx*_tdata``
===========================  =============================================================

The edges of ``core_clk`` are numbered, and beat m is the input beat sampled at edge m. One
sample is 0.141 m of range.


3 Input conversion
==================

The scene partition registers each input beat and converts it to a phase with a CORDIC in
vectoring mode. The CORDIC works on 15-bit signed x and y and a 12-bit angle z, taken modulo
4096, where 4096 is one turn. A quadrant fold first moves the vector into the right half-plane
as shown in the following table.

=====================  ======  ======  ======
Input                  x       y       z
=====================  ======  ======  ======
I >= 0                 I       Q       0
I < 0 and Q >= 0       Q       -I      1024
I < 0 and Q < 0        -Q      I       3072
=====================  ======  ======  ======

Nine micro-rotations follow, for i = 0 to 8, with the angle constants A = 512, 302, 160, 81, 41,
20, 10, 5 and 3. When y >= 0 the rotation gives x' = x + (y >>> i), y' = y - (x >>> i) and
z' = z + A[i]. Otherwise it gives x' = x - (y >>> i), y' = y + (x >>> i) and z' = z - A[i]. All
three updates use the old x and y. The phase is ((z + 8) >> 4) mod 256.

The conversion uses seven registers: the input register, the fold with rotation 0, rotation 1,
rotations 2 and 3, rotations 4 and 5, rotations 6 and 7, and rotation 8 with the rounding and
the held phase. Rotation 0 is merged into the fold because after the fold it always turns by the
sign of Q, so it costs one adder for each of x and y. This keeps the second carry chain out of
the first rotation stage.

The magnitude is discarded, as in a phase-sampling memory. A cycle without
``s_axis_iq_tvalid`` repeats the last valid phase, so an input gap shows at the outputs as a
held phase. The held phase P(m) is 0 after a core reset until the first valid beat.


4 Delay line
============

4.1 Packing and slot schedule
-----------------------------

Every cycle one phase reaches the packer, valid or held, so the sample index counts
``core_clk`` cycles. The packer collects samples 8w to 8w + 7 into word w and writes it to
address w mod 256 of both delay memories (``u_delay_mem0`` and ``u_delay_mem1``) at once. Each
memory holds 256 words, which is 2,048 samples or 289 m of range.

The memories run a fixed eight-cycle frame. Slot 0 is the packer's write and slots 1 to 7 are
reads. Taps 0 to ceil(N/2) - 1 read memory 0 and the others read memory 1. Tap k reads in slot
(k mod ceil(N/2)) + 1. The remaining slots are free and serve the prefetch of section 6.4.
Because the schedule is fixed, every tap has the same latency. The slots for N = 8 are shown
in the following table.

======  ================  ================
Slot    Memory 0          Memory 1
======  ================  ================
0       packer write      packer write
1       tap 0             tap 4
2       tap 1             tap 5
3       tap 2             tap 6
4       tap 3             tap 7
5       free              free
6       free              free
7       free              free
======  ================  ================

With N = 10 each memory has two free slots a frame, and with N = 12 one.

4.2 Word buffers
----------------

Each tap buffers two words of its current delay (the play words) and two words of the delay
that takes effect at the next commit (the pending words). Every read of a delay memory is
offered to all of its taps, and every tap also sees the packer's write word. The tap selects its
sample from the play words. The word buffers change at most once in eight cycles and are
clock-gated.

Every offered word carries its word number w modulo 512, which is one bit wider than the memory
address. A tap loads a pending word only when that 9-bit number equals one that it is waiting
for, and this holds for reads and writes alike. The address alone is not enough, because until
the packer writes word w its address still holds word w - 256. A tap that switches to a near
delay would otherwise take that older word when another tap reads it for a far delay, and would
play phases 2,048 samples old after the commit.

4.3 Legal delay maximum
-----------------------

The delay d of a tap counts samples beyond the minimum delay. Its largest legal value,
``DELAY_MAX``, is 1,984 samples (280 m). It is the memory depth less the samples held on the
way from the packer to the tap output, as derived in the following table.

==========================================  =========
Item                                        Samples
==========================================  =========
Delay memory, 256 words                     2,048
Minimum-delay section, 18 cycles            -18
Two play words                              -16
Two pending words                           -16
Margin, rounding down to whole words        -14
``DELAY_MAX``, 248 words                    1,984
==========================================  =========

The margin is more than one eight-cycle frame of the slot schedule. The sequencer clamps a
record delay above 1,984 to 1,984 and sets ``STATUS.DELAY_CLAMPED``. Without the clamp a larger
delay would read a word that the packer has already overwritten, and the target would appear
near the minimum range. From release 1.2 the sequencer also sets ``STATUS.PLAYED_CLAMPED`` when
the clamped record is enabled (section 17.4).


5 Doppler accumulators
======================

Each tap k has a 24-bit accumulator A\ :sub:`k` that adds the sign-extended 18-bit increment of
its record every cycle. Bus beat n is the beat captured into the scene partition's bus output
register at edge n. It carries, for each tap,

.. code-block:: text

   tap_phase_k(n) = (P(n - 25 - d_k(n)) + A_k(n)[23:16]) mod 256
   A_k(n + 1)     = A_k(n) + sext24(inc_k(n))

where d\ :sub:`k`\ (n) and inc\ :sub:`k`\ (n) are the delay and increment of the scene that
beat n belongs to. The Doppler shift is inc x 1.0625 GHz / 2\ :sup:`24`, which is 63.3 Hz a
step and at most 8.30 MHz either way.

The accumulators are 0 after a core reset, and every delay and increment is 0 until the first
commit. A scene switch never resets an accumulator, so the Doppler phase is continuous from one
scene to the next.


6 Scene control
===============

6.1 Scene tables and records
----------------------------

Two 256x64 scene tables (``u_table0`` and ``u_table1``) each hold 16 scenes of 16 records.
Record k of scene s is at address 16s + k, and records with k >= N are never read. One table is
active and plays, while software writes the other (the shadow) through APB. Each table has its
own scene count, which is written with the shadow table and swapped with it. The record layout
is given in the following table.

=======  ============================  ==========================================
Bits     Field                         Format
=======  ============================  ==========================================
10:0     delay beyond the minimum      unsigned, samples, clamped to 1,984
28:11    Doppler increment             signed
38:29    amplitude                     unsigned
50:39    azimuth sine                  signed, 2048 is +1
62:51    elevation sine                signed, 2048 is +1, final revision only
63       enable                        1 plays the scatterer
=======  ============================  ==========================================

6.2 Trigger outcome
-------------------

A trigger is a rising edge of ``chirp_trig`` as sampled by ``core_clk``. The input register
that samples the I/Q data also samples ``chirp_trig``, and edge T is a trigger when the sample
taken at edge T is 1 and the sample taken at the edge before is 0. A pulse of any length
therefore gives one trigger. ``chirp_trig`` must be high for at least one cycle and low for at
least one cycle between pulses. After a core reset the first sample is taken at edge R0 + 68,
where R0 is the first edge that samples ``core_rst_n`` high (*Malton-RTE Echo-Synthesis Core:
Interface*, section 1), and the sample before it reads as 1, so a low must be sampled before the
first trigger. The first of the following rules that
applies decides the outcome of a trigger.

=====  ====================================================================  ======================
Rule   Condition                                                             Outcome
=====  ====================================================================  ======================
1      ``CONTROL.TRIG_ENABLE`` is 0                                          ignored, not counted
2      fewer than 2,048 samples written since the core reset                 dropped and counted
3      inside the switch window of an accepted trigger T0 (T0+1 to T0+256)   dropped and counted
4      no table valid and no swap pending                                    dropped and counted
5      none of the above                                                     accepted
=====  ====================================================================  ======================

Rule 2 keeps a scene from playing a partly filled memory after a core reset. Dropped triggers
are counted in ``DROPPED_TRIGGERS``. The first trigger that can be accepted after a switch is
at edge T0 + 257.

6.3 Scene switch
----------------

When a trigger is accepted and a swap was pending before edge T, the tables swap, the scene
count of the new active table takes effect, the scene index becomes 0, the pending flag clears
and ``TABLE_VALID`` becomes 1. A swap request that is written in the trigger's own cycle
therefore waits for the following trigger. Without a pending swap the scene index s advances to
(s + 1) mod (COUNT + 1), where COUNT is the ``SCENE_COUNT`` value of the active table.

The sequencer then reads the N records of the scene from the active table, clamps their delays
and sends each record on the record bus with ``rec_index`` = k, record k at edge T + 5 + k.
The steering engine relies on this index order. The field ``rec_amplitude``
carries the amplitude, or 0 when the enable bit is 0, so a disabled scatterer is silent although
its tap phase still travels. The delays and increments are staged in the taps, and the taps
prefetch the words of their new delays.

The commit follows the trigger after a fixed 256 cycles. The bus beat captured at edge T + 256
carries ``scene_commit`` and is the first beat of the new scene. Because the commit travels with
the data, the new delays, increments and steering values apply to the same sample on all eight
outputs. At the outputs that beat is sampled at edge T + 267.

6.4 Prefetch
------------

Each pending word reaches its tap in one of two ways. The taps watch the packer's writes from
edge T + 24 to edge T + 252, so near delays are served by the writes of the last frames before
the commit. Older words are read in the free slots. Tap k receives its new word numbers at edge
T + 7 + k, which is T + 14 for the last tap at N = 8 and T + 18 at N = 12, so every tap knows
its words before the watch begins.

A scan that starts at edge T + 33 tests each awaited word once, in tap order. A word written at
least eight cycles before its test is read in a free slot. A later word, including one written
in the cycle of the test or still on its way into the memory, is left to the packer's write.
Such a word is written no earlier than edge T + 27, inside the watch. A word written between
the trigger and edge T + 24 is older than eight cycles at the first test, so it is read in a
free slot, however late its tap received its new delay. The two ways thus leave no gap at any
trigger phase.

With N = 12 each memory serves six taps with two pending words each, which is 12 reads against
32 free slots in the 256-cycle window. With N = 8 it is 8 reads against 96. The fetches end by
T + 130 at N = 12 (T + 96 at N = 8), while at ``DELAY_MAX`` the oldest wanted word is
overwritten no earlier than T + 287, so the fetch order does not matter.


7 Steering and pattern correction
=================================

Once per scene, the steering engine of channel partition p computes a steering phase and an
effective amplitude for every scatterer k and both of its antennas. Local antenna a (0 or 1) is
antenna 2p + a of the core. The engine handles one scatterer a cycle in a short pipeline that
starts when the records arrive. It samples the antenna positions x\ :sub:`a` once at the start of
each pass. The results are double-buffered and take effect with the commit beat.

The 256x34 pattern table (``u_pattern``) is indexed by ``az_k[11:4]``, the upper eight bits of
the signed azimuth sine taken as an unsigned number. Each word holds a gain and a phase for both
antennas, as given in the following table.

=======  ==========  ==================================
Bits     Field       Format
=======  ==========  ==================================
8:0      gain_0      unsigned, 256 is unity
16:9     phase_0     256 is one turn
25:17    gain_1      unsigned, 256 is unity
33:26    phase_1     256 is one turn
=======  ==========  ==================================

The steering phase and the effective amplitude are

.. code-block:: text

   steer_k,a = (((x_a * az_k) >>> 7) + phase_a) mod 256
   amp_k,a   = min(1023, (amplitude_k * gain_a) >> 8)

The product of position and sine is 24-bit signed. The shift by 7 converts it to phase units,
because a position in sixteenths of a wavelength times a sine in units of 1/2048 is 16 x 2048
/ 256 = 128 times the phase. The effective amplitude can reach 2,041 and is therefore saturated
at 1,023. After a core reset every steering phase and effective amplitude is 0, so every output
is 0 until the first commit.


8 Synthesis path
================

8.1 Phase to cosine and sine
----------------------------

Every cycle, each channel partition forms ph = (tap_phase\ :sub:`k` + steer\ :sub:`k,a`) mod 256
for every scatterer and antenna. A quarter-wave table of 65 entries,
T[i] = floor(511 sin(pi i / 128) + 0.5) for i = 0 to 64, gives the sine from the quadrant
q = ph[7:6] and the index i = ph[5:0] as shown in the following table. The cosine is
cos10(ph) = sin10((ph + 64) mod 256).

======  =============
q       sin10(ph)
======  =============
0       T[i]
1       T[64 - i]
2       -T[i]
3       -T[64 - i]
======  =============

The table contents are listed below, eight entries a row.

=======  =====  =====  =====  =====  =====  =====  =====  =====
i        +0     +1     +2     +3     +4     +5     +6     +7
=======  =====  =====  =====  =====  =====  =====  =====  =====
0        0      13     25     38     50     63     75     87
8        100    112    124    136    148    160    172    184
16       196    207    218    230    241    252    263    273
24       284    294    304    314    324    334    343    352
32       361    370    379    387    395    403    410    418
40       425    432    438    445    451    456    462    467
48       472    477    481    485    489    492    496    499
56       501    503    505    507    509    510    510    511
64       511
=======  =====  =====  =====  =====  =====  =====  =====  =====

8.2 Products and adder trees
----------------------------

Each scatterer contributes I\ :sub:`k` = cos10(ph) x amp\ :sub:`k,a` and Q\ :sub:`k` =
sin10(ph) x amp\ :sub:`k,a`. The multipliers take a 10-bit signed and a 10-bit unsigned operand.
The largest product magnitude is 511 x 1,023 = 522,753, below 2\ :sup:`19`, so a product fits
in 20 bits signed. The sums SI and SQ over all N scatterers reach at most 12 x 522,753 =
6,273,036, below 2\ :sup:`23`, so a 24-bit signed sum never overflows for any accepted N. Each
antenna has one tree for I and one for Q, so a channel partition has four N-input trees of two
register stages each.

8.3 Scaling, rounding and saturation
------------------------------------

Each antenna has its own shift s (0 to 15) in ``OUT_SHIFT``. The sum S is scaled and rounded
half up as

.. code-block:: text

   r = S                            when s = 0
   r = (S + (1 << (s - 1))) >>> s   otherwise

and r is saturated to the range -8,192 to 8,191. The output word is ``{Q[13:0], I[13:0]}``. A
single full-scale scatterer needs s >= 6 to stay clear of saturation (522,753 / 64 = 8,168),
and eight aligned full-scale scatterers need s >= 9.


9 Pipeline and latency
======================

The pipeline from an input beat to its contribution at the minimum delay is given in the
following table. Input beat m at delay d contributes to the output beat that the receiver
samples at edge m + 36 + d on all eight outputs. The specification's bound is 44 cycles, so
eight cycles are kept for repairs that placed timing may call for.

=========  ==================================================  =========  ===============
Level      Stage                                               Cycles     Capture edge
=========  ==================================================  =========  ===============
scene      input register                                      1          m
scene      quadrant fold and rotation 0                        1          m + 1
scene      rotations 1 to 8, rounding and held phase           5          m + 6
scene      packing, memory write, slot wait, read, read        18         m + 24
           register, word buffer, sample select
scene      Doppler add and bus output register                 1          m + 25
top        repeater register beside each channel partition     1          m + 26
channel    input register                                      1          m + 27
channel    steering phase add                                  1          m + 28
channel    cosine and sine table                               1          m + 29
channel    amplitude multiply                                  2          m + 31
channel    adder trees                                         2          m + 33
channel    scale, round, saturate and output register          1          m + 34
top        output alignment register                           1          m + 35
total                                                          36
=========  ==================================================  =========  ===============

Bus beat n therefore reaches the receiver at edge n + 11, and the commit beat of a trigger at
edge T is sampled at edge T + 267.

Every partition port is registered on both sides of the boundary, with one exception. The I/Q
and trigger inputs of ``u_scene`` come straight from the die's west pins and are registered only
inside ``u_scene``. Its input budget there is the specification's 380 ps plus 40 ps for the
top's wire, 420 ps in all.

Every ``m_axis_rx*_tvalid`` rises on the first output beat after the pipeline has filled from a
core reset and then stays at 1, because each output sample mixes echoes of inputs of different
ages. The edge on which it rises is given in *Malton-RTE Echo-Synthesis Core: Interface*,
section 2.2.


10 Clocks, resets and modes
===========================

10.1 Clocks and modes
---------------------

The core has two clocks, given in the following table.

=============  ===================  ===================  ============================
Clock          ``func`` period      ``shift`` period     Relation
=============  ===================  ===================  ============================
``core_clk``   0.941 ns             10 ns                data path and configuration
``apb_pclk``   10 ns                10 ns                asynchronous to ``core_clk``
=============  ===================  ===================  ============================

In ``func`` both clocks run at their own periods and the two clock groups are asynchronous. In
``shift`` both run at 10 ns, ``test_mode`` is 1 and ``scan_en`` is a timed input that selects
shift or capture. Setup is timed at SS, 0.63 V and 100 C, hold also at FF. The setup
uncertainty is 28 ps, the hold uncertainty 8 ps, and OCV is 5% early and late. The SRAM macros
carry a derate of 10% each way instead, because the kit gives them a typical view only.

Every crossing between the clocks ends in a two-flop synchronizer (``rte_sync``), or on data
that a synchronized four-phase handshake holds still. The crossing paths are bounded at one
``core_clk`` period, and their hold is not timed.

10.2 Resets
-----------

Core flops use a synchronous active-low reset, because no ASAP7 scan flop has an asynchronous
reset. Pure data-path registers (pipeline data, SRAM data paths and word buffers) have no
reset. Only the two reset synchronizers (``rte_reset_sync``) use asynchronous-reset cells. In
``test_mode`` both synchronizers and the stretch of the core reset are bypassed, so the ports
control the resets, the core reset through one register.

The core reset passes through a two-flop synchronizer with asynchronous assertion. A counter
then holds the core domain in reset for 64 ``core_clk`` cycles after the synchronizer
releases, which is more than six ``apb_pclk`` periods, so the APB side sees every core reset
however short its pulse. The result is registered in the top (``core_rst_n_q``), drives the
top's own core flops, and reaches each partition's ``rst_n`` port, where it is registered once
on entry. The APB reset passes through its own two-flop synchronizer to the APB flops.

Both synchronizers assert their outputs between clock edges, so a flop that takes one of them
as a synchronous reset sees the assertion as asynchronous data at the next edge. Such a flop may
take either its reset value or its next value there, and it is used only where both outcomes are
safe. In the core domain ``core_sync_n`` reaches only ``core_rst_n_q`` and a registered copy
(``core_sync_q``). The stretch counter is reset from that copy and restarts at 1, so the stretch
stays at 64 cycles. The copy also gates the release, so a counter that missed the assertion edge
can never release the core early. Every other core flop of the top takes ``core_rst_n_q``.

In the APB domain the request (``req``) is the only register with a reset that reaches the
core. The request address, data and write flag have no reset and are loaded only by an access.
The request rises one ``apb_pclk`` edge after that load. An edge at which the APB reset asserts
can therefore load the request data from a port that the master is clearing at that moment, but
it cannot raise the request, and the following edge sees the reset for certain. The request
data are not loaded again while a request is high or about to rise. An assertion in the
crossing checks at every reset assertion edge that no data loaded there can ride a request.

10.3 Core reset alone
---------------------

A core reset returns the configuration registers, the scene counts of both tables, the
accumulators, the held phase, the sequencer and the status to their reset values. The contents
of the scene and pattern tables are kept, but ``TABLE_VALID`` and ``ACTIVE_TABLE`` are 0
afterwards, so a table plays again only after a swap. While the core is in reset, input beats and triggers are ignored, every
``m_axis_rx*_tvalid`` is 0, and an APB access to a core-side address ends with ``PSLVERR`` and
no effect. The APB side keeps running, and the identification register can still be read.

10.4 APB reset alone
--------------------

While only the APB side is in reset, the core keeps playing its scene and keeps every
configuration value. A pending APB access is abandoned by the APB side, and the core completes
any access that it had already started, with the address and data of that access. After the
APB reset the APB side raises a new request only once its synchronized acknowledge is low, so
the handshake cannot fall out of step.

The outcomes that each reset gives at the ports are listed in *Malton-RTE Echo-Synthesis Core:
Interface*, sections 5 and 6.


11 Test
=======

The design has full scan. Each level has eight scan chains in the ``core_clk`` domain. The top
stitches chain k of ``u_scene``, of ``u_channel0`` to ``u_channel3`` and of its own core flops
into top-level chain k, from ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 7. The
``apb_pclk`` flops form chain 8 (``scan_in[8]`` to ``scan_out[8]``). No chain mixes clocks. The
first stages of the synchronizers are left out of scan, so no chain ends on one. The scan ports of the partitions are declared in the
RTL, and the flow replaces the flops by scan flops and stitches the chains.

Clock gates are ``ICGx*_ASAP7_75t_*`` cells behind the wrapper ``rte_clock_gate``, with the test
enable driven by ``scan_en``. They gate the tap word buffers, the record and steering registers
and the configuration registers. The per-cycle pipeline is not gated.

The SRAM wrappers are simulated with the project's own plain-overwrite model of each macro,
because the kit's models OR each write into the old word and start with unknown contents. The
project's models start at 0 and return the old word on a read during a write, as the macros
do.

Scan shift is checked by a simulation through every chain, and a short four-state simulation
(Icarus) checks that no control output is unknown after reset. Both passed at every level of
both revisions in run 17.

Properties bound into the RTL (``tb/props``) run with every run of the testbench. They require
every clock gate to pulse exactly in the cycles when its enable or ``scan_en`` is high, the
antennas' and taps' reset registers to clear in reset, the steering stage flags to follow each
other, and the prefetch scan to start only with ``prefetch_start`` and to read only while it
waits. A bench of the clock gate alone drives ``scan_en``, which the core's bench holds at 0.


12 Floorplan and clocking
=========================

12.1 Arrangement
----------------

The die is a portrait rectangle of about 1.5:1. The arrangement follows the data flow from west
to east, as given in the following table.

=========================  =====================================  =====================================
Region                     Place                                  Contents
=========================  =====================================  =====================================
west strip (top)           between the west edge and ``u_scene``  port buffers of the I/Q stream and
                                                                  the trigger
``u_scene``                west column, above the APB region      input conversion, delay memories,
                                                                  taps, scene tables
APB region (top)           south-west corner                      APB slave, crossing, configuration
                                                                  router, reset synchronizers
spine (top)                channel between ``u_scene`` and the    tap-phase and record buses, repeater
                           channel column                         registers
``u_channel0`` to          east column, stacked from south to     two antennas each
``u_channel3``             north, all in R0
east strip (top)           between the channel column and the     output alignment registers
                           east edge
=========================  =====================================  =====================================

The channels between partitions are at most 10 um wide and carry only top routing, repeaters
and the repeater registers. Every channel partition has its inputs and its configuration
responses (``cfg_ack``, ``cfg_error``, ``cfg_rdata``) on its west side and its streams and scan
outputs on its east side, so the four copies share one pin placement and one set of port
budgets, and the configuration responses run down the spine to the APB region rather than
through the east strip. The scene partition has its I/Q and trigger pins on its west edge north of the SRAM
column, its clock, configuration, reset and scan pins on its south edge facing the APB region,
and its bus outputs on its east edge facing the spine. The top pins are placed by edge as
follows: the I/Q stream, trigger, ``core_clk`` and ``core_rst_n`` on the west edge, the eight
output streams on the east edge, and APB, scan and ``test_mode`` on the south edge. On the west
edge the stream and trigger pins face the scene's own across the west strip, which holds their
port buffers, and ``core_clk`` and ``core_rst_n`` lie beside the APB region. The scene blocks M1 to
M6 over the whole west column and the top's M7 runs north to south, so a west pin anywhere else
could not reach the APB region or the spine.

12.2 Macros
-----------

The macros are placed as given in the following table. Their sizes are taken from the kit's
LEF, and both macros have their signal pins on their own west edge.

=================  ====================  ===============  ==============  ================================
Instance           Macro                 Size (um)        Orientation     Place
=================  ====================  ===============  ==============  ================================
``u_delay_mem0``   ``fakeram_256x64``    16.72 x 42.00    mirrored (MY)   ``u_scene`` west column, north
``u_delay_mem1``   ``fakeram_256x64``    16.72 x 42.00    mirrored (MY)   below ``u_delay_mem0``
``u_table0``       ``fakeram_256x64``    16.72 x 42.00    mirrored (MY)   below ``u_delay_mem1``
``u_table1``       ``fakeram_256x64``    16.72 x 42.00    mirrored (MY)   ``u_scene`` west column, south
``u_pattern``      ``fakeram7_256x34``   8.93 x 42.00     R0              each channel, north-east corner
=================  ====================  ===============  ==============  ================================

The four scene macros form one column of 174.5 um against the west boundary of ``u_scene``,
with their pins facing east into the logic. The I/Q and trigger pins enter ``u_scene`` on its
west boundary north of the column, beside the CORDIC. In each channel partition the pattern table sits in the
north-east corner with its pins toward the steering engine, and at least 14 um of rows are kept
below it, so a channel partition is at least 56 um tall.

12.3 Sizes and margins
----------------------

The core area of each partition is its standard-cell area after the scan swap plus its macro
area, divided by its target utilization. The scan swap replaces every ``DFFHQNx1``
(0.2916 um\ :sup:`2`) by an ``SDFHx1`` (0.3645 um\ :sup:`2`), which adds 0.0729 um\ :sup:`2` a
flop. The synchronizer flops keep ``DFFHQNx1`` and stay out of scan. The width is rounded up to
four sites (0.216 um), and each partition's die adds four rows (1.08 um) on every side. The
figures of the synthesis with N = 8 are given in the following table. They set the outline that
was frozen at sign-off of the base.

===============  ==========  =======  ==========  ======  ========  ================  ================
Level            Cells um2   Flops    Macros um2  Target  Core um2  Core W x H (um)   Die W x H (um)
                 with scan
===============  ==========  =======  ==========  ======  ========  ================  ================
``rte_channel``  4,289.0     3,733    375.1       56%     8,328.7   124.42 x 66.96    126.58 x 69.12
``rte_scene``    2,390.6     4,090    2,809.0     56%     9,291     34.78 x 267.57    36.94 x 269.73
===============  ==========  =======  ==========  ======  ========  ================  ================

The channel row is the final revision's trial synthesis at 56% (section 14), which fixes the
channel outline for both revisions. The base channel (4,139.4 um\ :sup:`2` with scan, 3,633
flops) fills 54.2% of that core before the clock tree and repair. Every SRAM keeps a ring of 2.16 um (eight rows)
free of rows. The top's arrangement follows from the partitions, as given in the following
table.

==============================================  =====================================
Figure                                          Derivation
==============================================  =====================================
channel between channel partitions              2.16 um
channel column, top core height                 4 x 69.12 + 3 x 2.16 + 0.27 =
                                                283.23 um
APB region below ``u_scene``                    283.23 - 269.73 - 2.16 = 11.34 um
west strip                                      2 x 2.16 = 4.32 um
spine                                           9.72 um, limit 10 um
east strip                                      8.10 um
top core width                                  4.32 + 36.94 + 9.72 + 126.58 +
                                                8.10 = 185.65 um
die, with 2.16 um on every side                 189.97 x 287.55 um, ratio 1.514
==============================================  =====================================

The channel column holds one spare row (0.27 um), because each copy is placed with its pins on
track. The channel partition's core height and the scene partition's height were chosen
together. For a trial channel core height, the channel width follows from its area, and the
scene takes the height that the column leaves above an APB region of at least 40 rows. A channel
core height of 66.96 um brings the die nearest 1.5:1. It leaves 24.96 um of rows below the
pattern table, against the 14 um required. The scene partition keeps 93.1 um above its
174.5 um macro column for the I/Q pins and the CORDIC. The column's four SRAMs stand one halo
(2.16 um) apart, because a wire into the lowest pin of a macro breaks M4 spacing against a
macro that abuts it from below. The east strip holds the 8 x 29 output alignment
flops. The west strip holds the 26 port buffers of the I/Q stream and the trigger. It is two
halos wide, because the taps cut the rows within one halo of the scene partition, and every
port must meet a buffer before any logic.

The die is larger than the first estimate of 170 by 255 um, mainly because the channel
partition synthesized to 28,672 cells against the estimated 23,000.

The outline, the pins and the placement of the macros and partitions of every level were frozen
at sign-off of the base, and both revisions are built in them. The floorplan stage reads them
from ``flow/frozen``, in database units, and does not derive them from the netlist. These files
are generated from the signed-off base databases by ``make freeze``. ``make compare-frozen``
compares each level's floorplan with its signed-off database, and ``make compare`` compares the
final revision with the base.

12.4 Clock tree
---------------

Each partition has its own clock tree, built by the tree builder from its clock pin, with the
SRAMs taken off the net during the build and hung on the register tree beside them afterwards.
When a partition's views are written, the mean clock arrival at its registers is measured on
its routed layout and kept beside the views (195.6 ps for the channel and 252.7 ps for the
scene at SS, from the partitions of run 11).

The top's ``core_clk`` registers lie in three places: the APB region below the scene, the
spine between the scene and the channel column, and the east strip, where the 232 output
alignment registers are placed by script in the row beside their own output pin before the
tree is built and are then kept there. The spine and the strip are each cut into four bands,
one beside each channel partition, and the APB region forms a ninth group. The top's trunk is
placed by script, and the tree builder builds only the trees below its nine taps, as given in
the following table. All trunk and tap buffers are ``BUFx12`` cells.

=====================  ==========================================  ===========================
Buffer                 Place                                       Drives
=====================  ==========================================  ===========================
port buffer            beside the clock port                       trunk root, scene branch,
                                                                   channel root
trunk root             spine, middle of the APB region's height    centre buffer, APB tap
centre                 spine, at the middle gap between channels   two gap buffers
gap buffers (2)        spine, at the lower and the upper gap       two spine taps, one strip
                                                                   buffer across the gap
strip buffers (2)      east strip, at the same gaps                two strip taps
spine taps (4)         spine, middle of each channel's height      spine registers of the band
strip taps (4)         east strip, middle of each channel's        output alignment registers
                       height                                      of the band
APB tap                middle of the APB region's registers        APB region registers and
                                                                   clock gates
=====================  ==========================================  ===========================

The trunk is a binary tree along the spine, so every spine tap sees the same wires and cells,
and so does every strip tap. No register lies more than half a channel's height from its tap.
A strip tap lies one buffer and one crossing of the channel column (135.5 um from the gap
buffer to the strip buffer, routed through the gap between channel partitions) behind a spine
tap. After the tree is built, the tap whose registers see the clock latest at SS sets the
target. In each round every tap still more than 8 ps before that target gets one ``BUFx4``
ahead of it, so no tap passes the target by more than half a step and the rounds end. The
strip's path holds more wire than the others, which cells pad, so the groups' spread at FF is
larger than at SS. Both are reported by the tree step.

The five partition clock pins leave the clock net during the build, because the builder puts
hardened blocks on a macro tree of their own. The scene's clock pin lies beside the clock port
and gets one buffer from the port buffer. The channels' clock pins lie near the foot of each
channel on the spine side. A channel root on the spine midway between the pins of channels 1
and 2 feeds one buffer midway between the pins of channels 0 and 1 and one midway between
those of channels 2 and 3, and each of these drives its two channels. A partition is balanced
when its pin arrival plus its own mean arrival lies no more than 8 ps (half a step) before the
mean arrival at the top's registers and no more than 15 ps after it, and the flow fails beyond
15 ps either way. The mean arrival over all the
registers of the flat netlist then lies within a few picoseconds of the top's, and the port
delays that count from it mean the same in the flat netlist as at the top. An early partition
gets one ``BUFx4`` more between its feed and its pin at a time, and one later than 15 ps delays
the top's whole trunk ahead of its root. A partition between 8 and 15 ps late is left there: a
trunk step makes every partition early by a whole step, and stepping them back returns them to
the same leads, so the rounds would not end. The final revision's channels stand there, about
11 ps after the top's registers at SS.

Sign-off holds every register on a port path within 5% of the period (47.05 ps) of the mean
clock arrival of the top's registers at every corner. The synchronizer of ``core_rst_n`` is such
a register pair, and it hangs on the APB tap's ungated branch, while most of that tap's registers
and the registers that set the mean sit behind clock gates, about 30 ps later. Built without a
step, the base's top had it 40 ps before the mean and the final revision's 49 ps (run 17), and
estimates before routing could not tell the two apart (a placement estimate on each tree step's
database put it about 81 ps early in both). The tree design therefore gives each of its two
registers one ``BUFx4`` ahead of its clock pin in both revisions, after the partitions are
balanced: the step stands in for the clock gate that the gated registers behind the same tap
see, and took the final revision's synchronizer from 49 to about 28 to 33 ps before the mean in
run 17. It is a rule of the tree, not decided from a measured lead, so both revisions are built
alike. ``apb_pclk`` has its own small tree in the APB region.


12.5 Flow and repeatability
---------------------------

Each level is built by the project's own Yosys and OpenROAD scripts in fixed stages: synthesis,
floorplan, power grid, placement (with scan stitching and the spare cells of section 16), clock
tree with repair at SS and FF, global routing, detailed routing, two ECO rounds on the routed
database, and the finish with fill, netlist, parasitics and GDS. At the top, a third round repairs
hold against flat timing of the top with its partitions (``flow/flat_hold.tcl``) in both
revisions. Every stage saves its database, and a stage runs again only when the content of one of
its inputs changes, not their dates: a stamp beside each database holds the hash of the previous
database, the scripts that the stage runs and sources, and the constraints. ``scripts/check_stamps.py``
holds each stamp's list of scripts to the scripts that the stage sources, so that a script that a
stage reads cannot be left out of its stamp.

A build must give the same databases from the same files, so that a released layout can be made
again for a metal-only change. The thread count of each level is fixed at eight, since several
steps give other results at other counts. The placer's mirroring step (``optimize_mirroring``),
which the flow once ran at the end of placement and of the clock tree stage, is left out of both:
from one database, byte for byte, it gave one of two results, with 8,499 or 8,500 cells mirrored,
even on one thread, and the rest of the flow then differed. Without it two builds of the channel
side by side gave the same databases to the GDS (run 18). Its gain is a small cut in wire length,
which the routed layouts do not need.


13 Power grid and IR drop
=========================

The grid follows the routing layers of each level, as given in the following table.

=============  ==============  ==========================  =====================
Level          Signal layers   Grid                        Supply pins
=============  ==============  ==========================  =====================
partitions     M1 to M6        M1 and M2 rails, M5 and M6  M6
                               straps
top            M1 to M7        adds M7, M8 and M9 straps   M9 straps
=============  ==============  ==========================  =====================

The chip's grid continues on M8 and M9, and the top's supply pins are its M9 straps. The
specification's static IR-drop limit of 3% per rail is split between the levels, because their
drops add. The top's grid takes 1.5% and each partition 1.5%.

The analysis assumes 4 mW for each 256x64 macro and 2 mW for each 256x34 macro. The kit's
Liberty already gives each of these macros about 3 mW at 1.0625 GHz from its clock pin, and
sign-off adds ``power.macro_mw`` to that. The settings are given in the following table.

===================  ==========  =================  ======================
Macro                Assumed     From Liberty       ``power.macro_mw``
===================  ==========  =================  ======================
``fakeram_256x64``   4 mW        about 2.9 mW       1.1 mW
``fakeram7_256x34``  2 mW        about 2.9 mW       0
===================  ==========  =================  ======================


14 Cells and utilization
========================

Flops, the clock tree and most logic use LVT and RVT cells. SLVT is kept for the worst paths
and planned at no more than 25% of the cells at each level, against the specification's limit
of 32%.

The utilization is 56% in both partitions with the final revision. The final revision adds
about 8% of 121,000 cells, that is about 9,700 cells, nearly all in the four channel
partitions. Each copy then grows by 9 to 10.5%, so a channel outline sized for the base at 52%
would reach about 57% with the final revision. The channel outline is therefore taken from a
trial synthesis of the final revision at 56%. That synthesis gave 29,728 cells against the
base's 28,672, only 3.7% more, because the elevation term adds a second product to the steering
engine, which runs once per scene, and nothing to the per-cycle datapath. The base channel
therefore sits at 54.2% in the final outline rather than near 52%, and the review's fix is kept
in preference to the 52% starting figure. The top's regions are sized to their own logic.


15 Final revision
=================

The final revision adds elevation steering. The steering phase becomes

.. code-block:: text

   steer_k,a = (((x_a * az_k) >>> 7) + ((y_a * el_k) >>> 7) + phase_a) mod 256

with the vertical position y\ :sub:`a` from ``ANT_Y0`` and ``ANT_Y1``, and the pattern table is
indexed by ``{az_k[11:8], el_k[11:8]}``. ``REVISION`` becomes 2. The elevation field, its record
bus bits and the vertical position registers exist in the base, so no pin moves.

The final revision is kept as a patch set in ``eco/drop``, which ``make drop-tree`` applies to a
copy of the repository in ``build/drop``. The base's RTL and scripts are left as they are. The
copy's own Makefile builds every level into ``build/drop/build``, in the base's frozen outline,
pins and macro placement, and the copy is refused if a patch reaches ``flow/frozen``. The levels
are built as given in the following table.

===============  ==============================================  ===================================
Level            Change in the final revision                    Layout
===============  ==============================================  ===================================
``rte_channel``  elevation term and two-angle pattern index in   rebuilt from its own synthesis
                 the steering engine
``rte_scene``    none (``REVISION`` is read by the top alone)    the base's, carried over after an
                                                                 equivalence proof
``rte_core``     ``REVISION`` in the ``ID`` register             rebuilt on the final revision's
                                                                 partition views
===============  ==============================================  ===================================

The scene's netlist of the final revision is proved equal to the base's by ``make
drop-scene-equiv`` (Yosys, with the registers matched by name, the kit cells taken by their
Liberty functions, the clock gate taken as an enable and the SRAMs matched as black boxes).
Only then is the base's routed scene copied into the tree, with its stamps and file dates. The
tree's Makefile must then compute the same stamps, or it would build the scene again over the
copy, so in that case the copy is removed and the carry fails. With ``DROP_SCENE=rebuild`` the
scene is built in the tree like the channel.

Each level has a sign-off configuration of its own for the final revision,
``signoff/LEVEL_drop.toml``. It includes the same locked limits and the throughput and latency
targets of section 9, and reads its design and files from the tree. Its ``[frozen]`` table
starts from the base's signed-off database of the level and keeps the ports, the pin shapes and
order and the outline. The scene's table starts from the DEF written from that database instead,
because the carried database is a copy of the base's and the check refuses a start that equals
the final layout. The runs are named ``rte_channel-drop``, ``rte_scene-drop`` and
``rte_core-drop``, and record into the same ``runs/signoff.csv`` as the base.

The top repairs hold on the partitions' timing views. A partition's view gives each output an
arc that holds the partition's own output wire and load, and the top's wire then follows it, so
flat timing of the top with the partitions' netlists and parasitics reads a path out of a
partition a few picoseconds earlier than the views (up to about 9 ps at FF). In run 17 the final
revision's top, repaired on the views, met hold there by 5.3 ps at FF but missed it by 1.1 ps in
flat timing, and the base's top met it by only 0.9 ps at ``channel_tap_phase[255]``, a path from
the scene's ``tap_phase[63]``. The flow of both revisions therefore makes a third ECO round on
the routed top (``flow/flat_hold.tcl``, set by ``FLAT_HOLD_ECO``): flat timing in both modes at
SS, TT and FF lists every hold endpoint below 5 ps, and each of the top's own endpoints among them
gets the smallest hold cell that lifts its slack on the views by its flat shortfall, provided that
setup at SS keeps 20 ps. Only the new cells are legalized, and only their nets are routed again.
Endpoints inside a partition are listed and left. Rerouting a net that a new cell splits moves the
arrival at the net's other loads: in the first build with the round, a register on the same scene
output as a repaired endpoint came out 2.9 ps short at FF. The round is therefore repeated, each
time on the last round's routed database, until one finds no endpoint below the target, at most
four times (``FLAT_HOLD_ROUNDS``); the flat timing check judges the result.

The same round holds the cells' slew limit on its input's extracted parasitics. The routed ECO
rounds repair slew with ``repair_design``, which in the first build of release 1.1 left a
``BUFx2`` that the first round had inserted to drive one bit of ``cfg_wdata`` to the four
channels at 359 ps of slew against 320 ps at SS. Each driver of a pin over the limit takes the
next drive strength of its kind (buffers from ``BUFx2`` to ``BUFx24``, inverters from ``INVx1``
to ``INVx13``), at most six steps, and the round fails if a pin stays over the limit. A round
that finds neither a slew nor a hold endpoint to repair writes its input unchanged.

The final revision's patch set holds its RTL, model, testbench and the sizing variant of the own
target check (``TARGET_VARIANT``), and nothing of the flow: both revisions are built by one flow.

``make -j4 signoff`` builds and signs off both revisions. The final revision's channel is
placed and routed beside the base's partitions, since every floorplan reads the frozen files;
its scene is carried once the base's scene is built, and its top follows its own partitions.
Each level of the final revision is signed off once its layout and the base's database of the
same level are built, and its own checks run in the tree beside the top's sign-off run. ``make
compare`` then holds the outline, pins and macro placement of every level to the base's.


16 Spare cells
==============

A late change after the layout is handed over is taken in metal only, so every level carries
spare cells, placed by ``flow/spares.tcl`` in the placement stage after global placement, after
the scan chains are stitched and after the tie cells are repaired. The rule is the same at every
level.

Mix. Spares stand in clusters of thirteen cells, all LVT like the flops, as given in the
following table. The kit has no 2:1 multiplexer cell, so ``AO22x1`` stands in for it, with the
cluster's ``INVx1`` for the select.

=================  ================================  =============================================
Kind               Cell                              Use
=================  ================================  =============================================
inverter           ``INVx1``, ``INVx4``              polarity, select of the multiplexer, drive
buffer             ``BUFx2``, ``BUFx4``              delay, drive, a split net
two-input gates    ``NAND2x1``, ``NOR2x1``           any function with the inverters
complex gates      ``AOI21x1``, ``OAI21x1``          an added term or condition
parity             ``XOR2x1``, ``XNOR2x1``           an inverted bit, a compare
multiplexer        ``AO22x1``                        a 2:1 select with ``INVx1``
flop               ``SDFHx1``                        an added register or pipeline stage
tie                ``TIELOx1``                       holds every input of the cluster low
=================  ================================  =============================================

One cluster takes 1.60 um\ :sup:`2`. Every input, the flop's clock, scan enable and scan
input included, is tied low by the cluster's own tie cell, and every output is left open. The
gates and the tie cell are ``dont_touch``, so no repair or ECO round resizes, buffers or removes
them, and the tie net is ``dont_touch`` too. The flop is left free of ``dont_touch``, because a
``dont_touch`` flop stops the tree builder; its clock pin is tied low, so it is on no clock net
and the tree passes it by. The spare flops are stitched into no scan chain, since the chains are
stitched before the spares are placed. The project's scan shift and floorplan checks leave out a
spare flop only while each of its pins is on its cluster's tie net: a spare flop that a change
takes into the logic counts as any other scan flop, so a chain must hold it (the reset check
reads the control outputs and counts no flops). Instances are named ``spare_NNN_KIND`` (``spare_012_nand2``,
``spare_012_flop``, ``spare_012_tie``).

Count. The clusters take 1.5% of the level's standard-cell area when they are placed, that is of
the cells after global placement and scan stitching and before timing repair, and at least eight
clusters. Timing repair and the tree add 8 to 15% to the cells afterwards, so the spares end at
about 1.3 to 1.4% of the final standard-cell area, within the 1 to 2% that a metal-only change of
a few gates a level needs: a changed decode or an added register stage of one bus bit takes one
to three clusters, and the densest region holds about ten times that.

At the top, whose own cells take only about 500 um\ :sup:`2`, the minimums decide the count:
eight clusters wanted, of which three go to the regions, become 18 once each region takes its
four and the grid's pitch squares over the narrow strips give ten. In release 1.1 (runs 19 and 20) the
channel holds 44 clusters (1.69% of its cell area at insertion, 1.57% of the final), the final
revision's channel 43 (1.59%, 1.48%), the scene 30 (1.95%, 1.63%) and the top 18 (5.85%,
4.78%).

Clusters. Three fifths of the clusters stand on a square grid over the level's placeable area,
that is the rows outside the macros and partitions and their 2.16 um halo. The pitch is the
square root of that area over the number of grid clusters, and a cluster stands at the centre of
each pitch square whose centre is placeable. The other two fifths go to the regions where late
changes land, shared among them by their cell counts with at least four in each, and stand at evenly spaced cells of the
region taken in name order, so that they follow the region's own cell density:

===============  ========================================================================
Level            Regions
===============  ========================================================================
``rte_channel``  the antenna datapaths (``u_antenna0``, ``u_antenna1``) and the steering
                 engine (``u_steering``)
``rte_scene``    the taps (``g_tap[*].u_tap``) and the sequencer (``u_sequencer``)
``rte_core``     the APB region (``u_apb_slave``, ``u_crossing``, ``u_config_router``,
                 ``u_reset``) and the east strip beside the output alignment registers,
                 which synthesis names after their output ports (``m_axis_*``)
===============  ========================================================================

A cluster's cells are set side by side in the row of its point, and the legal placement after
repair moves them to free sites nearby. The placement stage writes ``place_spares.txt`` with the
count, pitch and area of each level, and ``place_summary.txt`` the utilization with and without
the spares. Each revision's hand-off set holds a spare-cell map of every level (instance, cell,
location and orientation), and the integration notes say how a metal-only change uses it.


17 Metal-only changes and release 1.2
=====================================

Release 1.1 is the hand-off layout of both revisions. A change after hand-off is made in metal
only, on the spare cells of section 16, so that the masks of the base layers stay valid and only
those of the changed metal and via layers are made again. Each such change is one set of RTL
changes for both revisions, and its layout is a scripted stage on the routed databases of the
release before it. Release 1.2 makes the first.

17.1 Rules
----------

Every cell of the release before the change keeps its master, place and orientation at every
level, fill and tap cells included, and every base layer is unchanged. The outline, pins, pin
order, ports and the placement of the macros and partitions stay as in ``flow/frozen``. No cell
is added, removed, moved or resized, so no resizer, placer or clock tree step runs. A change may
alter only the connections of cell pins and the wires and vias on the level's routing layers
(M1 to M6 in a partition, M1 to M7 at the top). Hold and slew that the change needs are repaired
with spare buffers or with wire.

A change inside a partition is made in that partition, whose new views the top then reads. The
four channel partitions share one layout, so a channel change applies to all four copies. Both
revisions share the scene's layout (section 15), so a scene change is made once and serves both.
Each revision's top is changed on its own database.

17.2 Spare cells in a change
----------------------------

A change uses the free spares nearest the logic that it touches, chosen from the level's
spare-cell map. The ``dont_touch`` of the chosen spares and of their clusters' tie nets is
lifted for each connection and set again after it, and that of no other cell or net is touched. The spares are connected as follows:

- A used gate's inputs are taken off its cluster's tie net and connected to the change's nets,
  and its output drives a new net. Every input of a used gate leaves the tie net, because the
  tie holds it low, which controls a NAND input, an AOI21's A pair and an AO22's AND pair. Where
  the function needs fewer inputs, inputs are joined, so that an AOI21 with both A inputs on one
  net is a NOR2. The spare check fails a used cell that keeps an input on the tie.
- A used flop takes its clock from the nearest leaf net of the clock tree, in place of the tie.
  The leaf must carry the clock of the register in the RTL, so a register that the RTL does not
  gate takes a leaf that no clock gate drives.
- The flop's scan enable comes from the level's scan enable net, and its scan input from a
  restitch of a chain, which cuts the chain between two neighbouring flops near the spare and
  puts the spare between them.
- The flop's reset is built from spare gates as synchronous logic ahead of its data input,
  because no scan flop of the kit has an asynchronous reset (section 10.2).
- ``SDFHx1`` has only the inverted output QN, so the register either holds its value inverted
  or drives its loads through the cluster's ``INVx1``.

Every scan flop drives the next scan input from QN, so a chain of L flops inverts L times, and
the scan shift check holds every chain to that parity. The restitched chain holds one flop more
and inverts once more, and no inverter is added to the scan path. The used spares keep their
instance names. From then on the spare check and the spare-cell map count them as used and every
other spare as free.

17.3 Metal revision
-------------------

``ID[15:12]`` (``METAL_REVISION``) counts the metal-only changes of the part, and ``ID[11:8]``
(``REVISION``) keeps the base-layer revision, which is 1 in the base and 2 in the final revision.
``METAL_REVISION`` is 0 up to release 1.1 and 1 from release 1.2 on, and each later change raises
it by one in both revisions. Up to release 1.1 bits 15:8 held ``REVISION`` as one field, whose
values leave bits 15:12 at 0, so the split changes no value that a part of release 1.1 reads. The
values of ``ID`` are given in *Malton-RTE Echo-Synthesis Core: Interface*, section 4.1.

17.4 Release 1.2
----------------

Release 1.2 makes two changes on release 1.1, as given in the following table. The channels do
not change, and both revisions keep release 1.1's channel databases.

=================  ======  ==========================================  ===============================
Level              Change  Function                                    Layout
=================  ======  ==========================================  ===============================
``rte_scene``      F1      ``STATUS.PLAYED_CLAMPED`` (bit 8)           release 1.1's scene, changed
                                                                       once for both revisions
``rte_core``       F2      ``ID[15:12]`` reads 1                       release 1.1's top of each
                                                                       revision, changed on its own
``rte_channel``    none                                                release 1.1's
=================  ======  ==========================================  ===============================

F1 adds a sticky status bit, ``PLAYED_CLAMPED``, that the sequencer sets when it reads a record
whose enable bit is 1 and whose delay is above 1,984. ``DELAY_CLAMPED`` is set by every record
read with such a delay, enabled or not, because the scene tables are not reset and every scene
reads all N records (section 6.3). The delay field of a disabled record holds whatever it held,
never written since power-up or left from an earlier scene, and a value from 1,985 to 2,047 sets
``DELAY_CLAMPED`` although no scatterer that plays was clamped. Software therefore cannot tell a
clamp that changes the scene from one that it may ignore. A new bit keeps ``DELAY_CLAMPED`` with
its meaning, so software written for release 1.1 stays valid, and bit 8 of ``STATUS`` reads 0 in
release 1.1. The bit's reset, clear and collision rules are given in *Malton-RTE Echo-Synthesis
Core: Interface*, sections 4.1 and 6.2.

F2 sets ``METAL_REVISION`` to 1, so that software can tell a part of release 1.2 from one of
release 1.1 and knows whether bit 8 of ``STATUS`` has a meaning.

The sources of release 1.1 stay as they are and still build release 1.1, because its routed
databases are where the change starts. The RTL, model and testbench of release 1.2 are a patch
set of their own in ``eco/metal1``, applied to copies of the sources as the final revision's
patch set is. The base of release 1.2 is built from the base with ``eco/metal1``, and the final
revision from the base with ``eco/drop`` and then ``eco/metal1``. One ``make -j4 signoff`` from a
clean checkout builds release 1.1 of both revisions as the start and release 1.2 on it.

17.5 Gate-level change
----------------------

The change lists ``eco/metal1/rte_scene.tcl``, ``eco/metal1/rte_core.tcl`` and
``eco/metal1/rte_core_drop.tcl`` name every pin that moves, by the instance and net names of
release 1.1's routed netlists. The gates are used as follows: an ``AOI21`` with both A inputs
joined is a NOR2, an ``OAI21`` with both A inputs joined is a NAND2, and the ``AO22`` with both B
inputs on one signal is an AND-OR. Its B2 takes that signal through a spare buffer, since two
adjacent pins of one cell joined on one net left Metal2 spacing and end-of-line misses after the
router's passes.

The scene's flag P (``PLAYED_CLAMPED``) uses clusters ``spare_005`` and ``spare_006``, which
stand beside the sequencer's and the bus slave's status logic. Its next state is built from nets
that release 1.1 already has for ``DELAY_CLAMPED`` and the status read, as listed in the
following table.

==================  ===========  ==========================================================
Net of release 1.1  Cell drives  Meaning
==================  ===========  ==========================================================
``_11663_``         AND2         not (reset released and record stage)
``_11707_``         AO21         not (delay above 1,984), on the played table's record
``_11665_``         OAI21        the played record's enable bit 63
``_10842_``         OR3          not ``hit_status``
``_11638_``         NAND2        not (write accepted)
``_10847_``         NAND2        not (read accepted)
``net2589``         BUFx5        not (scene reset released), buffered
``net2189``         BUFx2        ``table_pending[2]``: a table read answers in this cycle
``cfg_wdata_q[8]``  INVx1        write data bit 8
``_12212_``         OAI21        release 1.1's next state of ``cfg_rdata[8]``
==================  ===========  ==========================================================

The spare cells of the scene take the functions in the following table, with their pins as the
change list connects them. The flop holds P, so its QN output is not P.

======================  ========  ==============================================  ========================
Spare                   Use       Inputs                                          Output net
======================  ========  ==============================================  ========================
``spare_005_flop``      SDFHx1    CLK ``clknet_leaf_83_core_clk_regs``,           ``played_clamped_n``
                                  D ``played_clamped_next``, SE ``net6763``,      (not P)
                                  SI ``_02847_``
``spare_005_buf4``      BUF       A ``_10842_``                                   ``status_hit_n``
``spare_005_nor2``      NOR2      A ``status_hit_n``, B ``_11638_``               ``status_write``
``spare_005_aoi21``     NOR2      A1, A2 ``status_hit_n``, B ``_10847_``          ``status_read``
``spare_005_nand2``     NAND2     A ``status_write``, B ``cfg_wdata_q[8]``        ``played_clear_n``
``spare_005_oai21``     OAI21     A1 ``_11663_``, A2 ``played_set_n``,            ``played_clamped_next``
                                  B ``played_keep_n``
``spare_005_buf2``      BUF       A ``_12212_``                                   ``rdata8_b2``
``spare_005_mux2``      AND-OR    A1 ``status_read``, A2 ``played_read``,         ``rdata8_next``
                                  B1 ``_12212_``, B2 ``rdata8_b2``
``spare_006_inv1``      INV       A ``_11707_``                                   ``over_range``
``spare_006_nand2``     NAND2     A ``over_range``, B ``_11665_``                 ``played_set_n``
``spare_006_aoi21``     NOR2      A1, A2 ``net2589``, B ``played_clamped_n``      ``played_kept``
``spare_006_oai21``     NAND2     A1, A2 ``played_kept``, B ``played_clear_n``    ``played_keep_n``
``spare_006_nor2``      NOR2      A ``played_clamped_n``, B ``net2189``           ``played_read``
======================  ========  ==============================================  ========================

The next state is therefore ``played_clamped_next`` = (reset released and record stage and
over range and enable) or (reset released and P and not (STATUS write with wdata[8])), and a set
wins over a clear. ``_10842_`` lies on the scene's worst setup paths, which end at the table's
write clock gate, so it drives one spare buffer and nothing more. That buffer also takes the
nine loads of ``_10842_`` that have 270 ps or more of slack, so the critical branch drives less
load than in release 1.1.

Two pins of release 1.1's cells move. The D input of ``cfg_rdata[8]`` leaves ``_12212_`` for
``rdata8_next``, so STATUS bit 8 reads P, and a table read's answer keeps its priority through
``played_read``. The scan input of ``tap_phase[9]`` leaves ``_02847_`` for
``played_clamped_n``, which puts the flag into the chain between ``tap_phase[8]`` and
``tap_phase[9]``. The flag's clock leaf already drives those two registers and seven more, and
the reset is the scene's synchronous reset, taken through ``played_kept`` and ``_11663_``. The
scene uses 12 of its 330 spare gates and 1 of its 30 spare flops, in two clusters.

At each top the bit ``apb_prdata[12]`` took only the core's answer, as NOR2(``_0840_``,
``net525``), because its ID bit was 0. An ID bit of 1 adds the local identification read, which
``net524`` carries low. The bits whose ID bit is 1 (bit 8 in the base, bit 9 in the final
revision) are built as OAI21(response bit, ``net525`` or ``net526``, ``net524``) from the same
nets. In both revisions ``spare_013_oai21`` of the APB region takes ``_0840_``, ``net525`` and
``net524`` and drives ``id_bit12_next``, and the D input of ``apb_prdata[12]`` moves to it. The
old NOR2 stays in place with its output open. Each top uses 1 of its 198 spare gates.

17.6 Layout stage
-----------------

The layout change of a level is a stage of its own, with one change list for each changed level
in ``eco/metal1``. ``flow/metal_eco.tcl`` reads release 1.1's final database of the level,
connects the spares as the list gives and destroys the wires of every net whose pins changed,
the clusters' tie nets among them. ``flow/metal_route.py`` routes those nets alone. For the
global route every other net is held as fixed special wiring, shape for shape, its patches
taken from release 1.1's DEF, so that only the touched nets get guides. Each held net then
gets its own wire back, and the detailed route runs three passes, in which the router keeps
every routed net that has no guide and checks every rule against it. ``flow/metal_check.tcl``
then runs the router's check in the box of the touched nets' pins, on release 1.1 and on the
change. A marker that a touched net takes part in and that release 1.1 lacks is a miss, and
the next route pass keeps a blockage over it. The stage fails if misses remain after four
passes. ``flow/metal_finish.tcl`` writes the final database, DEF and netlist and extracts the
parasitics, and the GDS and, for the scene, the views that the tops read follow as for every
level. No resizer, placer, clock tree or antenna repair step runs. The stage runs on eight
threads, and it must give the same database byte for byte from the same start and change list.
Before any routing, the same change list is applied alone and the edited netlist is proved
equal to the release 1.2 RTL (section 17.8).

The router alone would route every net again from its release 1.1 guides and keep a routed net
only for its first passes, so the whole level's wiring would change. The held nets therefore
stand as special wiring only through the global route, and have their own wires back in the
detailed route: held as special wiring there too, they were not checked for corner spacing
(M2.S.6 and M3.S.6 of the deck), which left 12 such misses in the scene's first trial. The
detailed route stops after three passes, while the router still keeps the nets that it did
not route. The start's routing guides and preferred pin access points are cleared, since the
router otherwise follows guides into held nets and fails to write its result back (DRT-0300).

17.7 Targets
------------

Every changed level keeps the locked limits of its release 1.1 sign-off and is held to the
targets in the following table. The endpoints whose fan-in the change touches are the new
register (``u_sequencer.played_clamped`` of the RTL, ``spare_005_flop`` of the scene, at its data
and scan inputs), the scene's read data register of bit 8 (``cfg_rdata[8]`` of the netlist), the
scan input of ``tap_phase[9]``, which follows the new register in its chain, and the top's
identification bit register (``apb_prdata[12]``). ``scripts/metal_targets.py`` measures them at
SS, TT and FF in both modes against release 1.1's layout of the same level.

===============================================  ===============================================
Figure                                           Target
===============================================  ===============================================
``cells_added``, ``cells_removed``,              0
``cells_moved``, ``cells_resized``
base layers, ports, pins, pin order, outline     as in release 1.1
``nets_rerouted``, metal and via layers          stated for each level (the layers are the
touched                                          masks that the change costs)
setup of every endpoint whose fan-in the         at least +20 ps at SS, both modes
change touches
hold of the same endpoints                       at least +5 ps at FF and at TT, both modes
worst setup and worst hold of each level         no worse than release 1.1's
flat timing of each top with its partitions      met as in release 1.1, every top endpoint at
                                                 least +5 ps of hold at FF
port skew of each top                            within the limit of section 12.4
scan shift                                       every chain passes with the used spare flop in
                                                 a chain, and the chain lengths are stated
spare check                                      used spares counted as used, every other spare
                                                 as free
DRC and LVS                                      clean
layout stage run twice                           identical output, byte for byte
===============================================  ===============================================

17.8 Equivalence and frozen checks
----------------------------------

Each level of each revision has a sign-off configuration of its own for release 1.2
(``signoff/LEVEL_1_2.toml`` and ``signoff/LEVEL_drop_1_2.toml``), which reads its design from the
revision's release 1.2 tree and includes the same locked limits. Its ``[frozen]`` table starts
from release 1.1's routed database of the level and keeps the base layers, ports, pins, pin order
and outline. The base-layer check compares every cell, fill and taps included, by master and
place, so any cell added, removed, moved or resized fails it, and the figures ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` must read 0. ``nets_rerouted`` gives the
size of the change. The channel, which does not change, is signed off in the same way on its
release 1.1 layout, with its netlist kept as well.

Equivalence (``equiv``) proves the routed netlist equal to a new synthesis of the level's release
1.2 RTL, register by register, and ``rtl`` compares it with that RTL. Both run with ``scan_en``
held at 0, so the restitched chain is judged by the scan shift check and not by the proofs. The
used spare flop keeps its spare name, and the proofs match it to the RTL's register by function
and not by name.
Neither proof compares release 1.2 with release 1.1, whose function differs by F1 and F2.


18 References
=============

[1] P. E. Pace, S. Ekestorm, C. Karow and D. Fouts, *An All-Digital Image Synthesizer for
Countering High-Resolution Imaging Radars*, Naval Postgraduate School, technical report
NPS-EC-00-005.
