Run r32: the metal revision closed in the flow, and its sign-off
================================================================

The metal revision was laid out again on release 1.1's base (the base's build folder of run r31,
whose final DEF and GDS ``make base-layout`` had found equal to release 1.1's record) with ``make
m1-route m1-final m1-gds FLOW_THREADS=8``, and judged with ``signoff run
signoff/shortcut_engine_m1.toml --record -j 8``.

Causes found in run r31
-----------------------

- **Setup, -0.051 ns.** Uplink 3's output-load tap was the net ``egress[3].unit._00237_``, driven by an
  ``sg13g2_inv_1``, whose worst slack in the base was +0.519 ns. The tap's first stage lay 115 um away,
  and the inverter then drove 117 fF in 0.49 ns. The critical-net list had come from a list of paths
  (50,000 paths, ten an endpoint), in which that net's paths were not among the ten worst of their
  endpoints. ``flow/m1_critical.tcl`` now reads the worst slack through every output pin, and a tap
  avoids a net whose driver's slack is under 1.0 ns divided by the driver's drive strength (0.5 ns at
  drive 2, 0.125 ns at drive 8). Uplink 3's output load moved to ``egress[3].unit._00233_``, driven
  by an ``sg13g2_inv_8``, and uplink 0's full flag to ``_05589_``.
- **Routing, 3 Metal1 Min_Area faults.** Each was a dead end of the router in a branch: a via stack
  from Metal4 or Metal3 down to Metal1 where no pin of the net lies. The splice now drops such dead
  ends (a via or wire of a changed net with one end meeting nothing of the net, and patches left
  without their via); on run r31's layout it removes exactly the stacks at the three faults' places
  and nothing else.
- **Faults, ``held_flag_without_valid``.** The clean copy's bench failed its flush and control items
  on missing case files (``cannot read build/m1/src/tests/cases/flush.in.hex``): past 3 GB of built
  files the sign-off command's copies leave out built files of over 1 MB that a run does not name,
  and three case files are 1.0 to 1.9 MB. Each fault now names them (``needs``), and ``signoff run
  --only faults`` passed 3 of 3 (commit 3885a36).

Uplink 3's logic
----------------

With the new taps, uplink 3's logic was the last to close. Its groups lie in the column at x = 2,790
to 2,817 um, where base wiring shuts in many spare pins (the routing rounds skipped 11 spares:
``spare_11_mux2_1``, ``spare_11_xor2_0``, ``spare_11_inv_1``, ``spare_17_mux2_0``, ``spare_17_mux2_1``,
``spare_17_xor2_0``, ``spare_5_nor2_0``, ``spare_42_mux2_0`` and three elsewhere). Group 11, nearest
the late taps, can make one hold only, and group 5 only one NOR. Flow setup of each layout, slow
corner, worst path:

=====================================================  ============  ================================
Layout                                                 Setup         Worst path
=====================================================  ============  ================================
Run r31                                                -0.047 ns     ``sar_ready[3]`` into the skid
                                                                     buffer, through the inv_1 tap
Taps by pin slack, 0.5 ns and 1.0 ns at drive 1        -1.80 ns      pod B's enable NOR taken 450 um
                                                                     away, in group 17
Margin 1.0 ns over the drive strength                  -2.19 ns      the same
A NOR may be an a21oi (A1 = A2); a group's NORs count  -0.70 ns      the sop's first stage in group 5,
                                                                     250 um from its driver
The sop's first stage built before the other taps'     -0.33 ns      the second skid bit's hold in
                                                                     group 5, 260 um from its
                                                                     flip-flop
A strong tap's buffer by the wire through it to the    -0.38 ns      the same
farthest pod
The second skid bit beside a free mux (pod S), pods    +0.101 ns     the base's own paths; every new
chosen counting holds and NORs that earlier pods                     flip-flop met
claimed, a NOR also an o21ai with B1 tied high
=====================================================  ============  ================================

The second skid bit now takes ``spare_5_flop_1``, beside ``spare_5_mux2_0``, and shares pod B's flag
in group 5; pod A keeps the first skid bit in group 11. The clock gate's enable of egress[3], a
``sg13g2_nand3_1`` 85 um west of the column, stays the latest tap: it drives its own loads and the
tap's drive-4 buffer in 0.87 to 1.03 ns.

First sign-off of the closed layout (commit 9c8179e)
----------------------------------------------------

SIGNOFF FAIL, 30 checks passed, routing failed on one fault:

::

    FAIL  routing      5 of 6 items passed
            fail rules/Min_Area/Metal1: 1 in .../routing/violations.txt: net139317 at 2814.240 685.440 um

The router had cured an antenna violation on uplink 1's empty tap with a diode cell of its own,
``ANTENNA_17``, in the scratch layout. The splice keeps the base's components, so the diode was gone
while the branch kept its via stack down to the diode's pin. A metal-only change can take no cell:
the route now cures antennas with metal bridges alone (``detailed_route -bridge_antennas``), and the
splice fails on a changed net that joins a cell the patched layout lacks; it was seen failing on that
scratch layout (``m1_branch_16 joins ANTENNA_17, which the patched layout lacks``). The layout was
made again at commit cf943f2 with the same cells and a route with no diode (``Inserted 0 jumpers
over 0 nets ... and 0 diodes``); flow setup +0.101 ns, hold +0.093 ns.

Passed in that run, among others: slack (setup +0.0817 ns, hold +0.1045 ns), frozen, equiv, rtl,
lvs, drc, ir, antenna, power (222.06 mW), gatesim 24 of 24, bench 15 of 15, coverage, mutants and
faults 3 of 3. Its ``--record`` wrote rows although the run failed; they were not kept.

The equivalence checker
-----------------------

The checker's own proof of the final netlist against the patched RTL gave no answer:

- with the metal revision's synthesis stages as hints, 900 s at 6 threads: ``no relation between the
  registers was found``;
- the same with the 12 new flip-flops and their Q nets named as synthesis names the RTL registers in
  the checker's copy (``tools/equivalence.py --names``, from ``scripts/m1_register_names.py``): the
  same answer after 852 s;
- with the base's synthesis stages as hints: ``control-hazard
  hold.banks[3].unit.tag_issued[1]$_DFF_PP0_ has no partner of its own in the golden``, after 771 s.

With a budget of 3600 s and the names, the checker proved the final netlist of commit cf943f2's
layout equal to the patched RTL in 940 s at 6 threads (``Verdict: EQUIVALENT``, mode replace,
registers free, scan enable and scan mode held low), and the same job on a copy with an inverter in
front of ``mac_ready[0]`` ended ``NOT-EQUIVALENT`` in 122 s. ``make m1-equivalence`` now gives the
checker 3600 s (tools commit 9d5dd68).

Recording runs
--------------

The metal revision, layout of commit cf943f2, ``signoff run signoff/shortcut_engine_m1.toml --record
-j 8`` at commit 9d5dd68::

    SIGNOFF PASS shortcut_engine_m1: 31 passed; not applicable: rebuilt, levels, record

=====================================  ==================================================================
Item                                   Result
=====================================  ==================================================================
Setup, sign-off                        +0.0817 ns, every mode and corner (flow +0.101 ns)
Hold, sign-off                         +0.1045 ns, fast corner
Power, IR drop                         222.06 mW; 0.184% (2.21 mV)
Frozen                                 passed: base layers, pins, outline and clock tree; Via4, Metal5,
                                       TopVia1 and TopMetal1 unchanged; 0 cells added, moved, removed
                                       or resized, 189 nets routed again
Routing, DRC, LVS, antenna             passed, 0 faults
Function                               bench 15 of 15, lines 100%, branches 99.7%, mutants 90% and
                                       95% in control, faults 3 of 3, gatesim 24 of 24
Spare cells used                       106 in 14 groups, 12 of them flip-flops
=====================================  ==================================================================

The ECO revision with run r29's script, laid out again at commit a8d07ef (``make eco-gds
FLOW_THREADS=8``; flow setup +0.101 ns), ``signoff run signoff/shortcut_engine_eco.toml --record -j
8``::

    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.0807 ns (the base's own worst path), hold +0.0995 ns, 222.11 mW, IR drop 0.184%, 650 cells
added, 7 removed, 1 resized and 1 moved (``eco_cells_moved_resized`` 2, against 45 in release 1.1).
Its equivalence check passed in 28 s and failed on the inverted output; its own checks passed and
failed on each damaged input (loop 1.409 ns, and 1.641 ns through the 770 cells between the hold
limit and the decision); ``make handoff-eco`` built and checked its views.

``runs/signoff.csv`` now holds these two runs' rows beside run r27's base rows, whose layout is
byte-equal to release 1.1's.

Other checks of the metal revision
----------------------------------

- ``make gds-layers``: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ, no base layer.
- ``make m1-taps-check``: the committed taps are those that a new run finds on the base.
- ``make check-spares`` with the used-spares list: passed, once the check compared net names
  without the DEF's escapes (commit 8a12632; it had failed on six tapped nets of egress units whose
  pins were on the listed nets).
- ``make handoff-m1``: views built, hand-off check passed. At the guide's table points the new
  clock-to-output arcs of ``sar_descriptor`` bits 0, 32, 64 and 96 are 3.19 to 4.00 ns slow, 1.97 to
  2.60 ns typical and 1.34 to 1.79 ns fast, within the other SAR outputs' range, and every arc that
  the base's model also has lies within 0.084 ns of it (``sar_ready[2]`` setup, slow).

Own checks of the metal revision, on run r32's layout and the recording run's parasitics (``make
own-checks own-checks-test FLOW_BUILD=build/shortcut_engine_m1`` with its RTL and used-spares list):
scan shift through 16 chains of 1,379 to 1,380 flip-flops, 0 wrong bits; known outputs on the RTL and
the final netlist; clock insertion and skew within limits at every corner; floorplan; spares; and each
failed on its damaged inputs, the spare check's two new ones included (a used pin moved off its
listed net, a group removed with the used list given). The loop report first stopped with ``no hold
limit flip-flops in the ECO layout``: ``make signoff`` had given the metal revision's run the ECO's
base DEF, which turns the report's ECO part on. That argument is gone from the metal revision's line
of ``make signoff``; run again without it, the loop keeps 1.443 ns, the base's, and its test failed
on the 10 ns reserve and on parasitics with 138 nets removed, as it must.

On the base's build folder: ``make base-layout`` (final DEF and GDS equal to release 1.1's record) and
its test, ``make gds-layers-test`` and ``make handoff-base`` passed. The base's own checks and
equivalence check were not run again in this run; its layout is byte-equal to release 1.1's, whose
release run r28 ran them.

The kit's extra DRC rules on the metal revision's final layout, in a run of its own
(``signoff run build/extra/shortcut_engine_m1_extra.toml --only drc -j 3 --out
build/signoff/m1-extra``, a copy of the configuration with ``extra_rules = true``, beside the own
checks and CI's dry run)::

    PASS  drc          3 of 3 items passed, 5156 s

0 shapes missing from the GDS, 0 cells differing from the database, 862 KLayout rules with no
marker; the SRAMs are the kit's black boxes and density was not checked.

A dry run of ``.ci/run`` on a clean clone of commit c9aedc4 with an empty HOME passed in 13 min 48 s.

Not done in this run: the release run of the three revisions from a clean checkout; ``make
guide-figures`` for the metal revision (the integration guide's metal section was written from the
views by reading the three models' arcs, not by that script).
