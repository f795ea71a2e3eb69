Release 1.2
===========

Run r36 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean clone of commit 50162dc with
an empty build folder and an empty HOME, started at 00:02 and ended with exit 0 after
2 hours 41 minutes. It laid out the base, the ECO revision and the metal revision again, ran the three whole
sign-off runs under the release bars, compared their figures with ``runs/signoff.csv`` (run r33's
base and metal rows, run r35's ECO rows), and ran the equivalence checks, the taps check, the base
layout and GDS layer checks and the own checks of all three layouts with their failing inputs.
``make handoff`` and ``make handoff-test`` then ran in the same checkout. Commit 50162dc is release
1.2.

The base's final DEF and GDS are equal to ``runs/base-layout-1.2.sha256`` (``make base-layout``),
that is to run r33's layout, the ECO's final DEF is byte-equal to run r35's, and the metal
revision's to the one built on 7bbfa70 in run r34.

Sign-off
--------

::

    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS shortcut_engine_m1: 32 passed; not applicable: rebuilt, levels

The clone stood in a folder without the specification's lock beside it when the base and ECO runs
started, so their ``lock`` check reported ``there is no ../shared/lock, so nothing was compared``
and counted as not applicable. The lock was put beside the clone before the metal revision's run,
whose ``lock`` passed, and ``signoff run CONFIGURATION --only lock`` of the base and the ECO on the
same checkout then passed too (2 of 2 items each); a release run does not take ``--only``. Every
``record`` check passed against the committed rows.

=====================================  ==================  ==================  ==================
Figure (sign-off)                      base                ECO                 metal revision
=====================================  ==================  ==================  ==================
Setup, slow, maximum RC                +0.139 ns           +0.117 ns           +0.138 ns
Hold (fast corner)                     +0.088 ns           +0.088 ns           +0.089 ns
Static IR drop, VDD                    0.251%              0.251%              0.257%
Power                                  227.7 mW            227.8 mW            227.7 mW
Clock skew                             0.260 ns            0.271 ns            0.261 ns
Cell area, utilization                 2.645 mm2, 76.2%    2.651 mm2, 76.3%    2.645 mm2, 76.2%
Registers                              21,999              22,005              22,011
Added, removed, resized, moved         n/a                 617, 0, 13, 91      0, 0, 0, 0
Lines, branches                        100%, 99.7%         100%, 99.7%         100%, 99.7%
Mutants, all and control               87%, 95%            87%, 95%            87%, 95%
=====================================  ==================  ==================  ==================

Own checks
----------

Every own check passed on all three layouts and failed on its damaged input:

- equivalence to the RTL, the ECO's and the metal revision's to their patched RTL (24 s, 25 s and
  927 s), each failing on an inverted output;
- scan shift through 16 chains of 1,392 to 1,393 flip-flops, no unknown control output on the RTL
  and the netlist, the clock report (at most 3.0 ns insertion and 0.6 ns skew at every corner), the
  floorplan check of the routed DEF and the spare check;
- the loop report: 0.688 ns from the key match to the decision on the base and the metal revision,
  0.662 ns on the ECO, and 1.779 ns on the key match's paths through the ECO's compare (reserve
  0.6 ns);
- ``make base-layout``: the base's final DEF and GDS equal to ``runs/base-layout-1.2.sha256``, and
  the check failing on a moved component, a shifted coordinate and a missing GDS;
- ``make gds-layers``: the metal revision differs from the base in seven metal and via layers and in
  no base layer, and the comparison fails on a copy with a cell moved;
- ``make m1-taps-check``: the committed taps are those that the script finds on this base.

Hand-off
--------

``make handoff`` in the release checkout built the three revisions' views, and the hand-off check
passed on each (``Hand-off check passed: every view in build/shortcut_engine/handoff agrees with the
netlist and the layout``, and the same for ``build/shortcut_engine_eco/handoff`` and
``build/shortcut_engine_m1/handoff``). ``make handoff-test`` showed the check failing on a dropped
pin and on the slow model given as the fast one.

The kit's extra DRC rules
-------------------------

They ran once on each revision's final layout, each in a run of its own on a build-folder copy of the
configuration with ``extra_rules = true``: on the base and metal layouts in run r34 (69 and 71
minutes) and on the ECO layout in run r35 (83 minutes), 862 rules and 0 markers each. The final DEFs
of all three revisions in this run are byte-equal to those of the layouts that were checked.
