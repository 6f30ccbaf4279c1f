==========================================
Run 6: Top Clock Tree Trial
==========================================

1 Result
========

The top was floorplanned in the derived die (185.65 x 287.55 um) and placed with the routed
channel view and a placed view of the scene, to try the top's clock tree before the partitions
were routed again. The tree builder's own handling of the partition clock pins failed, and the
top now builds a branch of its own for each partition. The figures of the three attempts are
given in the following table. Arrivals are at SS with placement parasitics.

==============================  =================  ====================  =========================
Attempt                         Top registers      Partition pins        Outcome
==============================  =================  ====================  =========================
stock tree                      2,182 ps           1,915 to 2,001 ps     hold repair stopped
                                                                         (RSZ-0060)
``-no_insertion_delay``         390 ps             384 to 1,435 ps       partitions 300 ps apart
own branch a partition          416 ps             154 to 205 ps         within -11.1 / +5.5 ps
==============================  =================  ====================  =========================

2 Cause and Fix
===============

The tree builder puts the five partition clock pins on a macro tree of their own and balances
it against the register tree with chains of delay buffers. It inserted 249 of them, and the
path to ``u_channel0/core_clk`` ran through 78 ``BUFx12`` in a row::

     1    1.3   12.3   28.1 2785.8 v delaybuf_164_core_clk/Y (BUFx12_ASAP7_75t_L)
     2   27.8   21.2   33.9 2819.7 v clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
               127.7   41.3 2861.0 v u_channel0/core_clk (rte_channel)

Hold repair then met the scan input of the scene at -873 ps and stopped at its buffer limit.
Without the insertion delay of the views the builder left the partitions 1.05 ns apart.

The partition clock pins now leave the clock net before the tree is built, like the SRAMs inside
the partitions. After the tree, ``flow/balance.tcl`` puts a ``BUFx12`` beside each partition's
clock pin, fed from the clock port, and a ``BUFx12`` ahead of the top's tree. It then compares each
partition's pin arrival plus its internal insertion delay with the mean arrival at the top's own
registers. An early partition gets one ``BUFx4`` more on its own branch, and a late one delays the
whole top tree by one ``BUFx4`` ahead of its root. The loop stops within 15 ps. A first version
delayed the clock-gate tree alone, because the builder roots the registers and the clock gates
separately, which left 470 ps between them.

3 Not Checked
=============

The trial used a placed view of the scene, whose clock pin carries the whole unbuffered clock
net (792 fF) and whose output arcs lack its insertion delay. For the last attempt the run-time
copy of that view had its clock pin capacitance set to 2 fF, the value of a buffered tree. The
hold figures at the scene's
boundary (down to -207 ps) are therefore not those of the routed view, and the trial's hold
repair is not a result. The top was rebuilt from the routed partition views afterwards (run 8).
