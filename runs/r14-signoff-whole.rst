Whole sign-off run on the repaired layout
=========================================

Run r14 is a clean build of commit 328fd79 at 8 threads (synthesis to GDS in 11 minutes), then the
whole sign-off command with ``--record`` on commit 02f3c9c, which changes only the open items, and
the project's own checks. The frozen RTL is the same as r13's. The flow now reads the single-port
SRAMs' timing views without their broken read data limit, so the routed repair keeps the rounds
that gain, and it closes that repair at the platform's via values before the LEF's.

::

    PASS  lock, design, bench, size, coverage, placement, structure, grid, antenna, crossings
    PASS  macros, equiv, parasitics, corners, gatesim (24 of 24), electrical, power, exceptions
    PASS  constrained, clocks, sdc, routing, rtl, lvs, drc, goals
    PASS  slack        39 of 39 items passed
    OPEN  ir           drop/VDD: 8.354 % (at most 3), 100 mV at processors[1].unit.ring[10][7]
                       (19.597, 1376.44); drop/VSS: 6.2198 % (at most 3), 74.6 mV at
                       clkbuf_leaf_142_egress_3__unit__00001_ (2894.28, 1447.36)
    OPEN  mutants      24 of 30 caught (80%, bar 85%)
    SIGNOFF OPEN shortcut_engine (not signed off): 27 passed; open: mutants, ir

=================================  ===============  ===============
Figure                             r13              r14
=================================  ===============  ===============
Setup, slow, max RC (sign-off)     -0.802           +0.232
Hold (sign-off)                    +0.092           +0.086
Reset recovery (sign-off)          -0.334           pass
Setup, layout tool, max RC         -0.79            +0.146
Key match to decision, routed      not read         0.75
Overflow (tracks)                  6,949            7,621
Static IR drop, VDD / VSS          6.89% / 6.68%    8.35% / 6.22%
Power                              223.5 mW         227.2 mW
Cell area                          2.537 mm2        2.556 mm2
=================================  ===============  ===============

The setup, recovery and capacitance misses of r13 are gone, since the routed repair now keeps its
rounds. How the bank's reset nets are buffered now was not inspected. The static IR drop remains the only failing check besides the mutant bar. Its worst points
lie at the west edge, in the header processors, and at the east edge, in the egress clock leaves,
farthest from the TopMetal1 supply pins, so the core grid needs denser Metal5 and TopMetal1 straps.

Own checks on this layout (``make own-checks own-checks-test``, both passed):

=========  ==========  ==============  ===========  ===========================
Corner     Registers   Insertion (ns)  Skew (ns)    SRAM clock pins (ns)
=========  ==========  ==============  ===========  ===========================
slow       21,876      2.483           0.340        1.740 to 2.239
fast       21,876      1.086           0.145        0.776 to 1.010
typical    21,876      1.583           0.205        1.127 to 1.454
=========  ==========  ==============  ===========  ===========================

The scan shift passed through all 16 chains (1,367 to 1,368 flip-flops, 0 wrong bits at 50 MHz),
no control output was unknown in 630 cycles after reset on the RTL or the final netlist, the
routed floorplan check passed at 74.5% placed utilization with every signal wire on Metal1 to
Metal5, and each check failed on its damaged input. The routed key-match-to-decision slack was read
by the flow's own loop report on the routed database and both corners' extraction, outside the
flow's stages.
