Layout for release 1.1
======================

Run r24 is the series of layouts that led to release 1.1's base, from commit 0607718 to commit
721caff, each built from the floorplan at 8 threads unless a line says otherwise and judged at
placement, at the first global route and with the own clock report. It adds the spare cells, the
reset trees and the register names that sign-off's RTL reader gives, and it looks again at the
clock tree's insertion delay, the end-of-placement setup and the global routing overflow of run r18.

Clock insertion delay
---------------------

Run r18's slow-corner insertion was 2.755 ns, against 2.483 ns in run r14. The layouts of five
commits between them were built again at 4 threads and timed with the own clock report (slow
corner, maximum RC):

=========  ===============================================  =========  =======
Commit     Change                                           Insertion  Skew
=========  ===============================================  =========  =======
02f3c9c    run r14                                          2.483 ns   0.340
fd18b54    grid and SRAM gaps of run r16                    2.689 ns   0.657
1389a78    port budgets, SRAM read load                     2.539 ns   0.404
f9796d3    decision registers kept at the ordering block    2.774 ns   0.453
3b546c1    run r18                                          2.755 ns   0.428
=========  ===============================================  =========  =======

No single change raised it. The delay moved by up to 0.2 ns with each new placement, and the path
to the latest register showed why. The SRAM clock taps had hung their buffers on upper nets of the
tree, up to 1,500 um from the nets' drivers: ``clknet_9_13_0_clk_core``, which clocks most of hold
banks 2 and 3, carried two 1,500 um taps to bank 3's lower SRAM, and every register below it was
late. The latest register, ``hold.banks[2].unit.captured_data[21]``, sat 14 levels down, and its
clock crossed the die twice along the hold channels.

The taps now start at a buffer beside the tree's own buffer wherever the pin is more than 150 um
away (commit 0607718). On run r18's placement that took the insertion to 2.649 ns and the skew to
0.335 ns. Two other trials made it worse and were not kept: a cluster diameter of 100 um (2.879
ns) and moving leaves far from their upper buffer to a nearer net (2.700 ns, skew 0.529 ns). The
soft blockages over the SRAM channels had kept the tree's buffers out of the channels. Lifting them
before the tree (commit 7a706ad) took one layout from 2.679 to 2.647 ns.

The tree also splits full leaves of the control registers and the ordering controller, so that a
late change finds room beside its drivers. On commit 721caff the ECO's new flip-flops join leaves 19
to 66 um from their place, against 550 to 690 um in run r22. Their scan joins, which now skip
registers that drive a port and keep the chains within one flip-flop of each other, lie 4 to 841 um
from the new flip-flops.

End of placement
----------------

Run r18 read -1.58 ns at the end of placement with ideal clocks, and its record put it on the hold
banks' reset chains. It was on egress data paths. Global placement had put about 140 cells of
egress scheduler 2's multiplexers into the 40 um halo strip between hold banks 2 and 0, which has no
rows, and legalization moved them up to 200 um apart (``remap153214`` drove about 1,000 um of wire,
2.3 ns). Hard blockages over every SRAM halo and a second timing repair after legalization (commit
10fb6d8) bring the end of placement to -0.03 ns, and to 0.00 ns on commit 721caff.

The bank resets met recovery at placement already, by 0.29 ns, through repair's chains of up to 35
buffers. The core reset, with 18,534 reset pins, missed by 0.51 ns through chains of up to 55. Both
now have planned trees (commits 176e581 and 10fb6d8), described in the specification's Reset trees
section.

Global routing
--------------

========================================================  ==================
Layout                                                    First global route
========================================================  ==================
Run r18                                                   432 tracks
Halo blockages, reset trees, second repair                1,053
The same with a 50% density band over the hold columns    887
Ordering controller padded by two sites                   441
Spare cells added                                         895
Gap between the hold columns blocked from bottom to top   408
Array bits named flat in synthesis                        421
Hash byte sums kept, commit 721caff                       595
========================================================  ==================

The placement density setting turned out to have no effect: the placer raises any target below 0.82
to 0.82 (GPL-0302), so 0.66 and 0.70 give the same placement, and ``-routability_driven`` changed
nothing either. What is left lies in two places. Most of it is horizontal on Metal3 across the
middle of the ordering controller (x about 1,450 to 1,500 um), where its own nets cross from the
flush entries to the decision logic. The rest is vertical in one row of gcells at y of about 830
um, where the routing capacity rectangles of the cell rows meet above the hold columns. Every
overflowing edge still has free tracks, the adjustments being the flow's own reserve for pin access,
and detailed routing ends with no violation. One site of padding gave 301 tracks, but the ECO then
missed setup by 0.225 ns after every repair round, where two sites give it +0.122 ns, so two sites
were kept. The overflow is not zero.

Figures
-------

Commit 721caff, 8 threads, layout tool, slow corner at maximum RC:

=====================================  ===============  ===============
Figure                                 Run r18          Commit 721caff
=====================================  ===============  ===============
Setup at the end of placement          -1.58 ns         0.00 ns
Setup, routed                          0.00 ns          0.00 ns
Clock insertion, skew (own report)     2.755, 0.428 ns  2.487, 0.244 ns
First global route overflow            432 tracks       595 tracks
Router violations                      0                0
Design area                            3.93 mm2         4.03 mm2
Spare cells                            none             101 groups, 2,020 cells
ECO setup after its routed repair      n/a              +0.034 ns
=====================================  ===============  ===============

Not checked here: the sign-off command's figures, which run r25 gives for this commit.
