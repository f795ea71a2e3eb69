Release 1.1
===========

Run r28 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean clone of commit 5cc3354 with
an empty build folder, started at 04:11 and ended with exit 0 after 86 minutes (the last 25 minutes
of run r27's own checks ran beside it). It rebuilt both revisions' layouts byte-equal to run r27's
(same final DEFs), ran both whole sign-off runs under the release bars, compared their figures with
``runs/signoff.csv`` of run r27, and ran the equivalence checks and the own checks of both layouts
with their failing inputs. ``make handoff``, ``make guide-figures`` and the kit's extra DRC rules
were then run in the same checkout. Commit 5cc3354 is release 1.1.

Sign-off
--------

::

    shortcut_engine      N/A frozen, rebuilt, levels, faults; 30 checks PASS, record 17 of 17
                         SIGNOFF PASS shortcut_engine: 30 passed
    shortcut_engine_eco  N/A rebuilt, levels, faults; 31 checks PASS, record 18 of 18
                         SIGNOFF PASS shortcut_engine_eco: 31 passed

Each run took 27 minutes, most of it in mutants (27 of 30, 19 of 20 in control, as in run r25) and
DRC. The figures are those of run r27:

=====================================  ==================  ==================
Figure (sign-off)                      base                ECO
=====================================  ==================  ==================
Setup, slow, maximum RC                +0.081 ns           +0.015 ns
Hold (fast corner)                     +0.104 ns           +0.104 ns
Recovery (slow), removal (fast)        +2.113, +0.560      +1.894, +0.417
Static IR drop, VDD / VSS              0.159% / 0.184%     0.159% / 0.184%
Power                                  222.0 mW            222.1 mW
Cell area, utilization                 2.598 mm2, 75.3%    2.605 mm2, 75.4%
Registers proved by ``rtl``            21,876 of all       21,882 of all
Added, removed, resized, moved         n/a                 721, 7, 28, 17
Frozen pins, outline, clock tree       n/a                 0 changes
=====================================  ==================  ==================

Own checks
----------

Every own check passed on both layouts and failed on its damaged input, with the figures of run r27:
equivalence to the RTL (the ECO's to the patched RTL), scan shift through 16 chains (1,379 to 1,380
base, 1,380 to 1,381 ECO, 0 wrong bits), no unknown control output on the RTL and the netlist, clock
insertion 2.513 ns and skew 0.258 ns at the slow corner, the floorplan check of the routed DEF, the
spare cells (101 groups, 1.46% of the base's placed cells), and the loop report (1.443 ns base,
1.398 ns ECO and 1.658 ns through the hold limit's 848 cells, every net with wires and loads
annotated).

Hand-off
--------

``make handoff`` in the release checkout built both revisions' views in 97 seconds, each timing model
in a session of its own corner, and the hand-off check passed on both (``Hand-off check passed: every
view in build/shortcut_engine/handoff agrees with the netlist and the layout``, and the same for
``build/shortcut_engine_eco/handoff``). ``make handoff-test`` showed the check failing on a dropped pin
and on the slow model given as the fast one. ``make guide-figures`` read the Shortcut engine
integration guide's figures from these views, and they equal those of a hand-off built from the
same layouts at four threads, from which the guide was written. ``make guide-figures-test`` showed
the script stopping on a model without ``clk_core``'s timing and on an abstract without one pin.

The kit's extra DRC rules
-------------------------

Each revision's final GDS of this run was checked with the kit's extra rules in a run of its own,
``signoff run build/extra/NAME_extra.toml --only drc -j 3`` with its own ``--out``, where the copy of
the configuration sets ``extra_rules = true``. The two runs went side by side from 05:15 and 05:20::

    PASS  drc          3 of 3 items passed, 5122 s      (base, shortcut_engine_extra)
    PASS  drc          3 of 3 items passed, 5138 s      (ECO, shortcut_engine_eco)

Both found no marker: 0 shapes missing from the GDS, 0 cells differing from the database, and 862
KLayout rules, main and extra, with no marker, the SRAMs as the kit's black boxes and density not
checked. A first try on the byte-equal base layout, beside run r27's sign-off, was stopped after 21
minutes, because its four KLayout processes and the sign-off run left 5 GB of the machine's memory.
