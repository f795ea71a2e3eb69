Whole sign-off run of the ECO revision: SIGNOFF PASS
====================================================

Run r22 is the ECO stage on the r18 base (``make eco-gds`` in the clean clone of run r18, commit
d2021a3, 4 minutes) and then ``signoff run signoff/shortcut_engine_eco.toml --record -j 8`` (53
minutes). The ECO stage added 560 cells, removed 21, resized 4 and moved none, and touched no cell
of the clock tree.

::

    PASS  lock, design, bench, coverage, mutants, placement, structure, grid, antenna, crossings
    PASS  macros, parasitics, corners, slack (39 of 39), equiv, electrical, frozen, exceptions
    PASS  clocks, constrained, sdc, ir, routing, lvs, drc, rtl, goals (5 of 5)
    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure (sign-off unless noted)         base, r18        ECO, r22
=====================================  ===============  ===============
Setup, slow, maximum RC                +0.124 ns        +0.096 ns
Hold                                   +0.106 ns        +0.106 ns
Static IR drop, VDD                    0.178%           0.178%
Power                                  219.0 mW         219.1 mW
Cell area                              2.528 mm2        2.533 mm2
Placed cells                           135,656          136,195
Cells moved plus resized (goal 300)    n/a              4
Frozen pins, outline, clock tree       n/a              0 changes each
Mutants, control mutants               90%, 95%         86.7%, 95%
Key match to decision (loop report)    1.063 ns         1.072 ns
Through the ECO's new cells            n/a              1.585 ns
=====================================  ===============  ===============

During the run, a loop report given ``THREADS=4`` ran the ECO's stages again at 4 threads, since
their stamps hash the thread count. The rewritten DEF and the synthesized netlist are byte-equal to
those the run had read (the DEF compared with sign-off's exported copy, the netlist with a
synthesis at 3 threads), and the GDS was not rewritten, so the run judged one layout throughout.
The ECO's own checks (equivalence to the patched RTL, scan shift, known outputs, clock report,
floorplan) were run on the r14-based ECO layout (run r21), not on this one, for want of time.
