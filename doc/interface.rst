==============================================
Malton-RTE Echo-Synthesis Core: Interface
==============================================

1 Ports
=======

The core takes the radar's transmit signal on an AXI4-Stream input, returns eight receive
streams, steps scenes on a chirp trigger and is configured over APB3. The data ports run on
``core_clk`` (1.0625 GHz) and the APB ports on ``apb_pclk`` (100 MHz), which is asynchronous to
it. Edges of ``core_clk`` are numbered, and R0 denotes the first edge that samples
``core_rst_n`` high after a core reset.

Every budget below is an external delay against the mean clock arrival at the port, with a
minimum of 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. In ``shift`` mode
every port has 40% of the 10 ns period, which is 4.0 ns.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

===================  =====  =======  =============================  ======  ==================
Port                 Dir    Width    Clock                          Edge    Budget in ``func``
===================  =====  =======  =============================  ======  ==================
``core_clk``         in     1        clock, 0.941 ns                west
``core_rst_n``       in     1        ``core_clk``, asserted         west    377 ps
                                     asynchronously, active low
``apb_pclk``         in     1        clock, 10 ns                   south
``apb_presetn``      in     1        ``apb_pclk``, asserted         south   4.0 ns
                                     asynchronously, active low
``scan_in[7:0]``     in     8        ``core_clk``                   south   377 ps
``scan_in[8]``       in     1        ``apb_pclk``                   south   4.0 ns
``scan_out[7:0]``    out    8        ``core_clk``                   south   377 ps
``scan_out[8]``      out    1        ``apb_pclk``                   south   4.0 ns
``scan_en``          in     1        both                           south   377 ps and 4.0 ns
``test_mode``        in     1        static                         south   377 ps
===================  =====  =======  =============================  ======  ==================

In ``func`` the scan enable and ``test_mode`` are held at 0. ``test_mode`` = 1 bypasses both
reset synchronizers and the core reset stretch, and is used only for test.

1.2 Streams and trigger
-----------------------

The data ports are listed in the following table. The index g runs from 0 to 7.

==========================  =====  =======  =============  ======  ==================
Port                        Dir    Width    Clock          Edge    Budget
==========================  =====  =======  =============  ======  ==================
``s_axis_iq_tdata``         in     24       ``core_clk``   west    380 ps
``s_axis_iq_tvalid``        in     1        ``core_clk``   west    380 ps
``chirp_trig``              in     1        ``core_clk``   west    380 ps
``m_axis_rx{g}_tdata``      out    28       ``core_clk``   east    425 ps
``m_axis_rx{g}_tvalid``     out    1        ``core_clk``   east    425 ps
==========================  =====  =======  =============  ======  ==================

1.3 APB
-------

The APB3 ports are listed in the following table.

==================  =====  =======  =============  ======  ========
Port                Dir    Width    Clock          Edge    Budget
==================  =====  =======  =============  ======  ========
``apb_paddr``       in     16       ``apb_pclk``   south   4.0 ns
``apb_psel``        in     1        ``apb_pclk``   south   4.0 ns
``apb_penable``     in     1        ``apb_pclk``   south   4.0 ns
``apb_pwrite``      in     1        ``apb_pclk``   south   4.0 ns
``apb_pwdata``      in     32       ``apb_pclk``   south   4.0 ns
``apb_prdata``      out    32       ``apb_pclk``   south   4.0 ns
``apb_pready``      out    1        ``apb_pclk``   south   4.0 ns
``apb_pslverr``     out    1        ``apb_pclk``   south   4.0 ns
==================  =====  =======  =============  ======  ========


2 Streams
=========

2.1 Input stream
----------------

The input is an AXI4-Stream without ``tready``, so the core never applies backpressure. It is
sampled at every edge. The data word is ``{Q[11:0], I[11:0]}``, with I in bits 11:0 and Q in
bits 23:12, both signed. A beat with ``s_axis_iq_tvalid`` at 0 repeats the phase of the last
valid beat. Beats sampled while the core domain is in reset are ignored. They can never reach an
output, because no scene plays before 2,048 samples have been written after the reset.

2.2 Output streams
------------------

Output g carries antenna g, which is local antenna g mod 2 of channel partition g / 2 (rounded
down). The data word is ``{Q[13:0], I[13:0]}``, both signed. There is no ``tready``, so the
receiver must take every beat.

Input beat m at programmed delay d contributes to the output beat that the receiver samples at
edge m + 36 + d, on all eight outputs alike.

Every ``m_axis_rx{g}_tvalid`` follows one rule. If edge X is the first edge that samples
``core_rst_n`` low, the receiver samples ``tvalid`` as 0 from edge X + 2 on. The beats sampled
at edges X and X + 1 are ordinary beats. After the reset,
all eight outputs are first sampled as 1 at edge R0 + 104 and then stay at 1 until the next core
reset. The figure of 104 follows from the reset path and the pipeline, and a testbench may
accept edges R0 + 100 to R0 + 108. ``tvalid`` does not follow the input
``tvalid``, because each output sample mixes echoes of inputs of different ages. An input gap
shows as a held phase instead. The data is not specified while ``tvalid`` is 0. After a core
reset every output word is 0 until the first commit reaches the outputs.

2.3 Chirp trigger
-----------------

``chirp_trig`` is sampled at every edge with the I/Q data, and a trigger is a rising edge of
the samples. Edge T is a trigger when ``chirp_trig`` is sampled as 1 at edge T and as 0 at edge
T - 1. A pulse of any length gives one trigger at its first sampled high level, and the rest of
the pulse is neither a trigger nor counted. The source must hold ``chirp_trig`` high for at
least one ``core_clk`` cycle, and low for at least one cycle before the next pulse. After a core
reset the level before the first sample, which is taken at edge R0 + 68, is taken as 1, so
``chirp_trig`` must be sampled low at least once before the first trigger, and a level that is
high as the reset ends is no trigger.

The outcome of a trigger at edge T follows the rules of *Malton-RTE Echo-Synthesis Core: Block
Specification*, section 6.2. An accepted trigger starts a switch whose first beat of the new
scene is sampled at the outputs at edge T + 267, on all eight outputs alike.


3 APB3 slave
============

3.1 Transfers
-------------

The slave decodes ``apb_paddr[15:2]`` and ignores ``apb_paddr[1:0]``. Data is 32 bits. There is
no byte strobe, and every write replaces the whole register. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are driven from registers, so every access has at least one wait state. An
access to the identification register completes with one wait state, except as given in
section 5.2. Every other address lies
in the core domain and is reached through a four-phase handshake, so its access has several wait
states. While the core is out of reset and no reset occurs, every access completes within 20
``apb_pclk`` cycles of its setup phase.

``apb_pslverr`` is 1 only in the cycle in which ``apb_pready`` is 1. ``apb_prdata`` is 0 in
write accesses and in accesses that end with ``apb_pslverr``. From the first ``apb_pclk`` edge
that samples ``apb_presetn`` low until the APB reset is released, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0.

3.2 Error responses
-------------------

The outcome of an access that does not complete normally is given in the following table.

=====================================================  ===============  ==================================
Access                                                 ``apb_pslverr``  Effect
=====================================================  ===============  ==================================
address outside every range of section 4.1             1                none
unmapped offset inside a range                         1                none
core-side address while the core is in reset           1                none
core reset asserted during the access (1)              1                a write may or may not take effect
scene table or ``SCENE_COUNT`` write, swap pending     1                none
write to a read-only register or field                 0                ignored
=====================================================  ===============  ==================================

(1) An access whose ``apb_pready`` is sampled at one of the first five ``apb_pclk`` edges after
``core_rst_n`` falls may instead end without an error, because its answer had already crossed
to the APB side. Its effect then took place before the reset.


4 Registers
===========

4.1 Address map
---------------

The address ranges are given in the following table. Every address not listed ends with
``apb_pslverr``.

====================  ===================================  ============
Range                 Contents                             Domain
====================  ===================================  ============
0x0000                identification                       APB
0x0004 to 0x00FF      scene registers                      core
0x1000 to 0x17FF      shadow scene table, two words a      core
                      record
0x4000 to 0x7FFF      channel partitions, 0x1000 each      core
====================  ===================================  ============

Within each range, unused bits of a register read as 0 and writes to them are ignored. The
identification register, the scene registers and the scene table are listed in the following
table.

=========  =====================  =========  ==============  ==================================
Address    Name                   Access     Reset           Contents
=========  =====================  =========  ==============  ==================================
0x0000     ``ID``                 RO         by release      identification
0x0004     ``CONTROL``            RW         0x0000_0000     trigger enable
0x0008     ``SWAP``               RW         0x0000_0000     table swap request and state
0x000C     ``SCENE_COUNT``        RW         0x0000_0000     scene count of the shadow table
0x0010     ``STATUS``             RO, W1C    0x0000_0000     status
0x0014     ``DROPPED_TRIGGERS``   RO, clear  0x0000_0000     dropped-trigger count
0x1000+8r  ``TABLE_LO(r)``        RW         not reset       record r, bits 31:0
0x1004+8r  ``TABLE_HI(r)``        RW         not reset       record r, bits 63:32
=========  =====================  =========  ==============  ==================================

The fields of these registers are given in the following table.

=======================  =======  ====================  =========================================
Register                 Bits     Field                 Description
=======================  =======  ====================  =========================================
``ID``                   31:16    device code           0x5254
``ID``                   15:12    ``METAL_REVISION``    metal-only changes of the part, 0 up to
                                                        release 1.1, 1 from release 1.2
``ID``                   11:8     ``REVISION``          base-layer revision, 1 in the base, 2 in
                                                        the final revision
``ID``                   7:0      ``NUM_SCATTERERS``    N, 8 in this build
``CONTROL``              0        ``TRIG_ENABLE``       1 lets triggers start switches
``SWAP``                 0        ``PENDING``           write 1 to request a swap at the next
                                                        accepted trigger, read 1 while pending.
                                                        Writing 0 has no effect.
``SCENE_COUNT``          3:0      ``COUNT``             number of scenes minus 1 of the shadow
                                                        table
``STATUS``               0        ``DELAY_CLAMPED``     sticky, set when a delay was clamped,
                                                        write 1 to clear
``STATUS``               1        ``TABLE_VALID``       1 once a swap has made a table active
``STATUS``               2        ``ACTIVE_TABLE``      table that plays, the other is the shadow
``STATUS``               3        ``FILLED``            1 once 2,048 samples have been written
                                                        after the core reset
``STATUS``               7:4      ``SCENE``             index of the scene that plays
``STATUS``               8        ``PLAYED_CLAMPED``    sticky, set when the delay of an enabled
                                                        record was clamped, write 1 to clear,
                                                        from release 1.2 (reads 0 in 1.1)
``DROPPED_TRIGGERS``     15:0     ``COUNT``             dropped triggers, saturating at 65,535,
                                                        any write clears
=======================  =======  ====================  =========================================

The record number r runs from 0 to 255, and record k of scene s is r = 16s + k. The
identification register lies in the APB domain and can be read during a core reset. After a
core reset ``ACTIVE_TABLE`` is 0, so table 1 is the shadow. ``STATUS.SCENE``,
``STATUS.ACTIVE_TABLE`` and ``STATUS.TABLE_VALID`` change at the edge of the accepted trigger,
not at the commit. ``DELAY_CLAMPED`` is set for every record that the sequencer reads with a
delay above 1,984, whether the record is enabled or not, and record k of a switch sets it at
edge T + 5 + k, the edge at which that record goes out on the record bus (*Malton-RTE
Echo-Synthesis Core: Block Specification*, section 6.3). The record layout is given in the
same document, section 6.1.

From release 1.2, ``PLAYED_CLAMPED`` is set for every record that the sequencer reads with its
enable bit at 1 and a delay above 1,984, at the same edge at which that record sets
``DELAY_CLAMPED``. A disabled record with such a delay sets ``DELAY_CLAMPED`` alone. Both bits
are 0 after a core reset, and each is set and cleared on its own: a write of 1 to bit 0 clears
only ``DELAY_CLAMPED``, a write of 1 to bit 8 only ``PLAYED_CLAMPED``, and a write of 0x101
both. In release 1.1 bit 8 of ``STATUS`` is unused, reads 0 and ignores writes. The reset value
of ``STATUS`` is 0x0000_0000 in both releases.

The value of ``ID`` in each release and revision is given in the following table. Software reads
``METAL_REVISION`` to tell a part of release 1.2 from one of release 1.1, and ``ID[11:8]`` alone
for the base-layer revision. Up to release 1.1 bits 15:8 were documented as one revision field.
Software that compares the whole of ``ID[15:8]`` with 1 or 2 reads 0x11 or 0x12 on a part of
release 1.2 and must mask bits 15:12.

================  ==============  ==============
Release           Base            Final revision
================  ==============  ==============
1.0 and 1.1       0x5254_0108     0x5254_0208
1.2               0x5254_1108     0x5254_1208
================  ==============  ==============

4.2 Channel partition registers
-------------------------------

Channel partition p holds antennas 2p and 2p + 1. Its registers are listed in the following
table, at offsets from 0x4000 + 0x1000 p.

=========  ====================  ======  ===========  =========================================
Offset     Name                  Access  Reset        Contents
=========  ====================  ======  ===========  =========================================
0x000      ``ANT_X0``            RW      0x0000_0000  [11:0] horizontal position of antenna 2p,
                                                      signed, in sixteenths of a wavelength
0x0004     ``ANT_X1``            RW      0x0000_0000  [11:0] the same for antenna 2p + 1
0x0008     ``ANT_Y0``            RW      0x0000_0000  [11:0] vertical position of antenna 2p,
                                                      used by the final revision only
0x000C     ``ANT_Y1``            RW      0x0000_0000  [11:0] the same for antenna 2p + 1
0x0010     ``OUT_SHIFT``         RW      0x0000_0000  [3:0] shift of antenna 2p, [7:4] shift of
                                                      antenna 2p + 1
0x800+8e   ``PATTERN_LO(e)``     RW      not reset    pattern entry e, bits 31:0
0x804+8e   ``PATTERN_HI(e)``     RW      not reset    [1:0] pattern entry e, bits 33:32
=========  ====================  ======  ===========  =========================================

The pattern word layout is given in *Malton-RTE Echo-Synthesis Core: Block Specification*,
section 7. The entry number e runs from 0 to 255. Offsets 0x014 to 0x7FF end with
``apb_pslverr``.

4.3 Staging of wide words
-------------------------

A scene record is 64 bits and a pattern entry 34 bits, and the memories have no bit mask. Each
of these memories is therefore written through a staging register, one in the scene partition
and one in each channel partition. A write to a ``LO`` address loads the staging register and
leaves the memory unchanged. A write to a ``HI`` address writes ``{write data, staging
register}`` into the record or entry that the ``HI`` address selects. Software writes the
``LO`` word and then the ``HI`` word of the same record.

The staging register holds the data of the last accepted ``LO`` write, whatever its address, so
a ``HI`` write to another record stores that data as its lower half. A refused ``LO`` write
leaves it unchanged. Its contents are not specified after a core reset until the next ``LO``
write. Reads of either half read the memory and leave the staging register alone, so a ``LO``
word read back before its ``HI`` write returns the old contents.


5 Reset behaviour at the ports
==============================

5.1 Core reset
--------------

A core reset of any length, down to a single cycle, holds the core domain in reset for at least
64 cycles. A pulse that no edge samples low also resets the core, with X and R0 both the first
edge after it. The top's core flops leave reset at edge R0 + 66 and the partitions at edge
R0 + 68. While the core is in reset, input beats and triggers are ignored and every
configuration value returns to its reset value. The contents of the scene and pattern
tables are kept. The behaviour of ``m_axis_rx{g}_tvalid`` is given in section 2.2.

The APB side learns of the core reset and of its release through a synchronizer. The outcome of
a core-side access therefore depends on when its access phase begins, as given in the following
table.

=======  ==============================================  ====================================
Window   Access phase begins                             Outcome
=======  ==============================================  ====================================
1        while ``core_rst_n`` is low, or before edge     ``apb_pslverr``, no effect
         R0 + 64
2        from edge R0 + 64 until ten ``apb_pclk``        either ``apb_pslverr`` with no
         cycles after ``core_rst_n`` rises               effect, or performed normally
3        later                                           performed normally
=======  ==============================================  ====================================

An access in progress when ``core_rst_n`` falls ends with ``apb_pslverr``, and a write in it may
or may not have taken effect. The exception for an answer that had already crossed is given in
section 3.2. Throughout a core reset the identification register can be read, and unmapped
addresses end with ``apb_pslverr`` as usual.

5.2 APB reset
-------------

While the APB side is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and
nothing changes in the core. The core keeps playing its scene with every configuration value.
An access in progress when ``apb_presetn`` falls is abandoned. If the core had already started
it, the core completes it, so a write in it may or may not take effect. Such a write always
uses the address and data of its own access, and no other configuration value changes, even
when the master's outputs are cleared by the same reset. An access whose setup phase is
sampled at the first ``apb_pclk`` edge that samples ``apb_presetn`` high takes one wait state
more, because the APB flops leave reset one edge later. An access set up later is performed
normally. Both take extra wait states while the core finishes an abandoned access.


6 Collisions
============

6.1 General rule
----------------

A configuration write takes effect in the core at one edge between the start of its access and
the cycle in which ``apb_pready`` completes it. A trigger, input beat or read that meets that
interval sees either the old or the new value unless the table below defines the outcome. A
write that completes before a trigger is sampled has taken effect for that trigger, and a write
that starts after it has not.

6.2 Outcomes
------------

The outcome of every case in which requests meet on one address or resource is given in the
following table. "Order free" means that either outcome is correct. Cases 32 to 34 apply from
release 1.2, which adds ``STATUS.PLAYED_CLAMPED`` (section 4.1).

=====  ==============================================  ================================================
Case   Requests that meet                              Outcome
=====  ==============================================  ================================================
1      trigger before edge R0 + 2,115                  dropped and counted, if ``TRIG_ENABLE`` is 1
2      trigger at or after edge R0 + 2,115             not dropped for filling, ``STATUS.FILLED`` is 1
3      trigger with no valid table and no swap         dropped and counted
       pending
4      trigger with ``TRIG_ENABLE`` at 0               ignored, not counted
5      trigger during a core reset                     ignored, not counted
6      trigger at edges T0 + 1 to T0 + 256 of an       dropped and counted, including the commit
       accepted trigger T0                             edge T0 + 256. A trigger at T0 + 257 can be
                                                       accepted.
7      swap request reaching the core in the           the swap waits for the next accepted trigger
       trigger's own cycle
8      ``SWAP`` write completed before an accepted     the swap happens at T
       trigger T
9      ``SWAP`` write that starts after an accepted    the swap waits for the next accepted trigger
       trigger T
10     ``SWAP`` write of 1 while a swap is pending     one swap, still pending
11     scene table write (``LO`` or ``HI``) while a    ``apb_pslverr``, no effect, staging register
       swap is pending                                 unchanged
12     ``SCENE_COUNT`` write while a swap is pending   ``apb_pslverr``, no effect
13     scene table or ``SCENE_COUNT`` read during the  order free, the old or the new shadow table
       swap                                            
14     scene table write during the sequencer's reads  none, the two tables are separate memories
       of the active table
15     pattern read or write during the steering       the access waits until the reads end, and the
       engine's reads                                  engine reads the old contents
16     ``ANT_X`` or ``ANT_Y`` write during a steering  the pass uses the positions sampled at its
       pass                                            start, the write applies from the next pass
17     ``ANT_X``, ``ANT_Y`` or pattern write and an    applies from the switch of T if completed before
       accepted trigger T                              edge T, and from the following switch if
                                                       started after edge T + 256. Order free
                                                       otherwise.
18     ``OUT_SHIFT`` write while streaming             applies from the next output beat computed
                                                       after the write, with both fields together.
                                                       Every beat sampled after the write completes
                                                       uses the new value. Order free before.
19     ``STATUS.DELAY_CLAMPED`` clear and a new clamp  the bit stays set
       in the same cycle
20     ``DROPPED_TRIGGERS`` write and a dropped        the count becomes 1
       trigger in the same cycle
21     dropped trigger with the count at 65,535        the count stays at 65,535
22     ``STATUS`` or ``DROPPED_TRIGGERS`` read and a   order free, the old or the new value
       trigger in the same cycle
23     core reset during an APB access                 ``apb_pslverr``, a write may or may not take
                                                       effect (exception in section 3.2)
24     access phase within ten ``apb_pclk`` cycles     may be refused with ``apb_pslverr`` and no
       after ``core_rst_n`` rises                      effect (section 5.1)
25     APB reset during a pending access               abandoned, a write may or may not take effect
26     APB reset during a scene switch                 none, the switch completes
27     core reset during a scene switch                the switch is abandoned, no table is valid
28     core reset while a scene plays                  the tables keep their contents, no table is
                                                       valid, and every output is 0 until a swap and
                                                       an accepted trigger have committed
29     two ``LO`` writes before a ``HI`` write         the last ``LO`` data is stored
30     ``chirp_trig`` high for several cycles          one trigger at the first high sample. A pulse
                                                       that rises inside the window of T0 is dropped
                                                       and counted once, and starts no switch even if
                                                       it is still high at edge T0 + 257.
31     ``chirp_trig`` high while a core reset ends     no trigger until ``chirp_trig`` has been
                                                       sampled low after the reset
32     ``STATUS.PLAYED_CLAMPED`` clear and a new       the bit stays set
       clamp of an enabled record in the same cycle
33     write of 0x101 to ``STATUS`` and a clamp of a   ``DELAY_CLAMPED`` stays set and
       disabled record in the same cycle               ``PLAYED_CLAMPED`` clears
34     ``STATUS`` read in the cycle at which a clamp   the read returns the bits before the set, and
       sets ``DELAY_CLAMPED`` or ``PLAYED_CLAMPED``    the next read returns them set
=====  ==============================================  ================================================


7 Partition ports
=================

7.1 Scene partition
-------------------

The ports of ``rte_scene`` are listed in the following table. All are on ``core_clk``, and
N = 8 gives a 64-bit tap-phase bus.

=========================  =====  =======  ================================================
Port                       Dir    Width    Contents
=========================  =====  =======  ================================================
``core_clk``               in     1        clock
``rst_n``                  in     1        synchronous reset, registered on entry
``s_axis_iq_tdata``        in     24       I/Q input, straight from the die pins
``s_axis_iq_tvalid``       in     1        input valid, straight from the die pins
``chirp_trig``             in     1        trigger, straight from the die pins
``tap_phase``              out    8N       tap k in bits 8k + 7 to 8k
``tap_valid``              out    1        1 on every bus beat once the pipeline has filled
``scene_commit``           out    1        first beat of a new scene
``rec_valid``              out    1        record on the record bus
``rec_index``              out    4        scatterer k
``rec_amplitude``          out    10       amplitude, 0 for a disabled record
``rec_az_sine``            out    12       azimuth sine
``rec_el_sine``            out    12       elevation sine
``cfg_req``                in     1        configuration request, one-cycle pulse
``cfg_write``              in     1        write
``cfg_addr``               in     13       byte address, 0x0000 to 0x1FFF
``cfg_wdata``              in     32       write data
``cfg_ack``                out    1        answer, one-cycle pulse
``cfg_error``              out    1        error, valid with ``cfg_ack``
``cfg_rdata``              out    32       read data, valid with ``cfg_ack``
``scan_en``                in     1        scan enable
``scan_in``                in     8        chains 0 to 7
``scan_out``               out    8        chains 0 to 7
=========================  =====  =======  ================================================

7.2 Channel partition
---------------------

The ports of ``rte_channel`` are listed in the following table. All are on ``core_clk``.

=========================  =====  =======  ================================================
Port                       Dir    Width    Contents
=========================  =====  =======  ================================================
``core_clk``               in     1        clock
``rst_n``                  in     1        synchronous reset, registered on entry
``tap_phase``              in     8N       tap phases
``tap_valid``              in     1        bus beat valid
``scene_commit``           in     1        first beat of a new scene
``rec_valid``              in     1        record on the record bus
``rec_index``              in     4        scatterer k
``rec_amplitude``          in     10       amplitude
``rec_az_sine``            in     12       azimuth sine
``rec_el_sine``            in     12       elevation sine
``cfg_req``                in     1        configuration request, one-cycle pulse
``cfg_write``              in     1        write
``cfg_addr``               in     12       byte address, 0x000 to 0xFFF
``cfg_wdata``              in     32       write data
``cfg_ack``                out    1        answer, one-cycle pulse
``cfg_error``              out    1        error, valid with ``cfg_ack``
``cfg_rdata``              out    32       read data, valid with ``cfg_ack``
``rx0_tdata``              out    28       local antenna 0, ``{Q, I}``
``rx1_tdata``              out    28       local antenna 1, ``{Q, I}``
``rx0_tvalid``             out    1        follows ``tap_valid`` through the pipeline
``rx1_tvalid``             out    1        follows ``tap_valid`` through the pipeline
``scan_en``                in     1        scan enable
``scan_in``                in     8        chains 0 to 7
``scan_out``               out    8        chains 0 to 7
=========================  =====  =======  ================================================

7.3 Configuration bus
---------------------

The top turns each core-side APB access into one request on the configuration bus of one
partition. ``cfg_req`` is a one-cycle pulse, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
are valid in that cycle. The partition answers exactly once, at least one cycle later, with a
one-cycle ``cfg_ack`` pulse, and ``cfg_error`` and ``cfg_rdata`` are valid in that cycle. At
most one request is outstanding. ``cfg_rdata`` is 0 for writes and errors. The scene partition
takes ``apb_paddr[12:0]`` of the scene ranges, and channel partition p takes ``apb_paddr[11:0]``
of its range, where p = ``apb_paddr[13:12]``.

Every partition port is registered inside the partition and again in the top, except the
scene's I/Q and trigger inputs, which come straight from the die pins.
