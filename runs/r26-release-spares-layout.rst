Release run of the spare cell layouts
=====================================

Run r26 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean clone of commit 4fa3fd2 with
an empty build folder, started alone at 02:13 and ended with exit 0 after 82 minutes. Its layouts are
byte-equal to those of run r25 (same final DEFs of both revisions), so its figures are run r25's.
These layouts are not release 1.1: run r27 changes the global routing capacity, which gives new
routed layouts, and release 1.1 is made on those. Run r26 is kept as the record that the spare cell
layouts pass the release bars.

Sign-off
--------

::

    shortcut_engine      N/A frozen, rebuilt, levels, faults; 30 checks PASS, record 17 of 17
                         SIGNOFF PASS shortcut_engine: 30 passed (26 minutes)
    shortcut_engine_eco  N/A rebuilt, levels, faults; 31 checks PASS, record 18 of 18
                         SIGNOFF PASS shortcut_engine_eco: 31 passed (25 minutes)

=====================================  ===============  ===============
Figure (sign-off)                      base             ECO
=====================================  ===============  ===============
Setup, slow, maximum RC                +0.129 ns        +0.076 ns
Hold (fast corner)                     +0.081 ns        +0.081 ns
Static IR drop, worst rail             0.181%           0.181%
Power                                  222.3 mW         222.4 mW
Added, removed, resized, moved         n/a              614, 5, 31, 15
=====================================  ===============  ===============

Own checks
----------

Every own check passed on both layouts and failed on its damaged input: equivalence to the RTL (and
the inverted output), scan shift through 16 chains (1,379 to 1,380 base, 1,380 to 1,381 ECO), no
unknown control output on the RTL and the netlist, clock insertion 2.487 ns and skew 0.244 ns at the
slow corner, the floorplan check of the routed DEF, the spare cells, and the loop report (1.171 ns
base, 1.153 ns ECO and 1.611 ns through the hold limit's 773 cells, all nets with wires and loads
annotated).

Not run
-------

``make handoff`` from this clone, and the kit's extra DRC rules (run on these layouts in run r25).
