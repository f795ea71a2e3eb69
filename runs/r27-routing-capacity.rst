Routing capacity per gcell, and the recording run of release 1.1
=================================================================

Run r27 changes how the flow cuts the global router's capacity among the cells (commit 0313c10),
and records both revisions on the new routed layouts with ``make signoff SIGNOFF_FLAGS="--record -j
8"`` from a clean clone of commit af4e7a0 with an empty build folder, which renewed
``runs/signoff.csv``. Placement and the clock tree are byte-equal to runs r25 and r26; the routing and
everything after it are new.

Cause
-----

The first global route of runs r24 to r26 overflowed by 595 tracks. Its congestion report put the
overflow in rows of gcells along the hold columns' edges (y of about 418, 830 and 1,448 um), in the
gap between the hold columns beside the top row of hold SRAMs, and in a few places over the logic.
The flow cuts Metal2 and Metal3 further among the cells than in the halos and gaps, with one region
for each rectangle of free rows. Those rectangles met at every edge of a halo, and three of them
were slivers under 0.7 um high. A gcell that two or three rectangles touch is cut once for each of
them: giving the router the same regions twice raised the overflow from 506 to 4,851 tracks on the
same tree, which shows that the cuts compound. The gcells along the halos' edges therefore kept
between a sixth and three fifths of the Metal2 and Metal3 capacity meant for them.

The gap between the hold columns (100 um wide, no cells, no pins) kept the base share of 0.15 on
Metal2 and Metal3. Every one of its gcells beside the top row of hold SRAMs was full in the vertical
direction (usage 17 to 26 against capacities of 16 to 24), because every wire between the lower
channels and the logic north of the columns runs through it or round the columns' outer edges.

Change
------

- The free rows are turned into rectangles of whole gcells (the router's grid of 7.2 um squares from
  the die's corner), each gcell in one rectangle, and a gcell takes the cell-area cut once if any part
  of it lies over rows of cells (24 rectangles where there were 29). The route step checks that the
  router's grid is the one assumed and stops if not; it was seen to stop when given a 7.0 um grid.
- Metal2 and Metal3 keep every track in the halos and the blocked gaps (base share 0.0, the cell-area
  shares of 0.65 and 0.5 unchanged; Metal4 and Metal5 keep 0.15 everywhere).

First global route on the same tree, 8 threads:

=========================================================  =============
Capacity                                                   Overflow
=========================================================  =============
Runs r24 to r26                                            595 tracks
Whole gcells, base share 0.15                              506
Whole gcells, base share 0.10 on Metal2 and Metal3         241
Whole gcells, base share 0.05 on Metal2 and Metal3         193
Whole gcells, base share 0.0 on Metal2 and Metal3 (kept)   91
=========================================================  =============

Two other forms were tried on the same tree and not kept: a cut weighted by the share of each gcell
over rows of cells (736 tracks at a base share of 0.15, 120 at 0.0), and region cuts on Metal4, with
which the router turns to off-track routing on the upper layers and overflows by over 20,000 tracks.

What is left (91 tracks on 86 gcell edges, 1 to 4 over each) is demand, not lost capacity. It lies
where wires turn round the corners of SRAM blocks and cross between units: horizontally across
x = 1,195 and x = 1,872 um above the hold columns (y 815 to 966 um), across x = 850 um in the ordering
controller below the upper cache row, and beside the east end of that row (x about 2,665 um), and
vertically in a few gcells at the hold gap's top. Taking the reserve off Metal5 as well still left 27
tracks, and more router rounds changed nothing, so zero needs a floorplan with more room above the
hold columns, which the frozen outline and SRAM places do not give. Every edge still has free tracks,
and detailed routing ends with no violation.

Sign-off
--------

::

    shortcut_engine      N/A frozen, rebuilt, levels, faults, record (15 figures written)
                         29 checks PASS; SIGNOFF PASS shortcut_engine: 29 passed
    shortcut_engine_eco  N/A rebuilt, levels, faults, record (16 figures written)
                         30 checks PASS; SIGNOFF PASS shortcut_engine_eco: 30 passed

=====================================  ===============  ===============  ===============  ===============
Figure (sign-off)                      base r25         base r27         ECO r25          ECO r27
=====================================  ===============  ===============  ===============  ===============
Setup, slow, maximum RC                +0.129 ns        +0.081 ns        +0.076 ns        +0.015 ns
Hold (fast corner)                     +0.081 ns        +0.104 ns        +0.081 ns        +0.104 ns
Recovery (slow), removal (fast)        +2.099, +0.554   +2.113, +0.560   not recorded     +1.894, +0.417
Static IR drop, VDD / VSS              0.153% / 0.181%  0.159% / 0.184%  0.181% worst     0.184% worst
Power                                  222.3 mW         222.0 mW         222.4 mW         222.1 mW
Placed cells                           143,328          138,416          143,937          139,130
Cell area                              2.634 mm2        2.598 mm2        2.640 mm2        2.605 mm2
Wire length                            10.18 m          10.07 m          10.24 m          10.14 m
Clock latency, skew (sign-off)         2.259, 0.229 ns  2.275, 0.248 ns  2.260, 0.227 ns  2.276, 0.248 ns
Registers proved by ``rtl``            21,876 of all    21,876 of all    21,882 of all    21,882 of all
Added, removed, resized, moved         n/a              n/a              614, 5, 31, 15   721, 7, 28, 17
=====================================  ===============  ===============  ===============  ===============

With the capacity where it belongs, repair after global routing added about 4,900 fewer cells and
the wires are 1.1% shorter. The base's worst setup path runs from header processor 0's output to
egress scheduler 0 (``processors[0].unit.out_data[10]`` to ``egress[0].unit.skid[140]``). The ECO's
runs from the new ``control.registers.hold_limit[1]`` to ``ordering.order_push[3]``, which is the
path that the ECO adds to the decision; at +0.015 ns it is the thinnest margin of the release. The
frozen pins, outline and clock tree show 0 changes, and the ECO moved or resized 45 cells against
the goal of at most 300.

Own checks
----------

The whole make took 84 minutes (beside the start of run r28) and exited with 0. Every own check
passed on both layouts and failed on its damaged input.

================================  =================================  =====================================
Own check                         base                               ECO
================================  =================================  =====================================
Equivalence to the RTL            proved; inverted output fails      proved to the patched RTL; inverted
                                                                     output fails
Scan shift                        16 chains of 1,379 to 1,380,       16 chains of 1,380 to 1,381,
                                  0 wrong bits                       0 wrong bits
Known control outputs             none unknown, RTL and netlist      none unknown, RTL and netlist
Clock insertion, skew (slow)      2.513, 0.258 ns                    2.513, 0.258 ns
Clock insertion, skew (fast)      1.077, 0.106 ns                    1.077, 0.106 ns
Clock insertion, skew (typical)   1.598, 0.156 ns                    1.598, 0.156 ns
Floorplan, layers, scan (DEF)     pass                               pass
Spare cells                       101 groups, 1.46% of 138,400       101 groups, 1.45% of 139,114
                                  placed cells, pass                 placed cells, pass
Parasitics of the loop report     138,088 of 138,088 nets            138,802 of 138,802 nets
Loop reserve (slow, maximum RC)   1.443 ns                           1.398 ns; 1.658 ns through the hold
                                                                     limit's 848 cells
================================  =================================  =====================================

The loop keeps 0.27 ns more than in run r25 (1.171 ns) with the same placement and tree; only the
routing and the repairs after it differ.
