Run r37: two more ordering mends, the three revisions laid out again
====================================================================

Two faults of the port-owned flush entries were mended in the frozen RTL (commit 09745a2; Shortcut
engine interface, section Flush entries; design review rows I8 and I9):

- A frame whose IPv4 destination was held only under another port's entry still joined its DMAC's
  entry. That entry's request waits only for the frames queued before its own switch, so the frame
  could leave before its port's earlier frame to the destination. The MAC-key side is now chosen only
  when no entry that the frame sees holds its IPv4 destination, and such a frame makes a conflict
  switch under the destination.
- A frame that found its key held only under another port's entry allocated an entry of its own
  whenever that entry was in use. Two ports sending to one key kept it under flush for good, and a
  parked install was replayed and parked again until the ports stopped. An entry that a conflict
  allocates now keeps only its own port's frames in order, and other ports' frames do not see it
  until it is marked to re-arm.

The change adds two flip-flops to each flush entry (``by_conflict`` and the registered IPv4-key
equality with any entry that the frame sees), 48 in all. The base was laid out again from the
mended RTL with ``make gds FLOW_THREADS=8``, and the ECO and metal revisions were made on it.

Function
--------

The bench case ``paths`` gains both situations and grows from 11,500 to 15,500 cycles. On the RTL
before the mend it fails at cycle 10464, where the frame that overtook leaves on uplink 1::

    FAIL test=paths ... MISMATCH cycle 10464 sar_valid[1] expected 0 got 1

A copy of the case without the first part fails at cycle 13400, where the mended design forwards a
frame that the old RTL held under one more conflict entry; against the old model's expected files,
the old RTL writes the parked install only after the ports stop sending. The ``control`` case changes
once, at cycle 3206, for the same rule. All 14 bench runs pass, also with 10 header processors, and
the ECO and metal revisions' benches pass 14 of 14 with their rebased model patches.

The Murphi message model shows the hang with the new rule turned off (``CONFLICT_ENTRY_HIDDEN``) and
passes with it on (4,683,671 states). Neither model reaches the first fault, which needs four frames
and a fourth descriptor; the Protocol models document says so.

Base layout
-----------

=====================================  ======================  ======================
Figure                                 Run r33 (release 1.2)   Run r37
=====================================  ======================  ======================
Synthesized cells, registers           112,665, 21,999         113,654, 22,047
Flow setup, hold                       +0.109 ns, +0.078 ns    +0.137 ns, +0.087 ns
First global route overflow            130 tracks, 126 edges   383 tracks, 326 edges
Sign-off setup, hold                   +0.139 ns, +0.088 ns    +0.164 ns, +0.087 ns
IR drop                                0.251% (3.01 mV)        0.175% (2.10 mV)
Power                                  227.7 mW                229.8 mW
Clock insertion, skew (slow)           2.533 ns, 0.272 ns      2.471 ns, 0.287 ns
Ordering loop reserve                  0.688 ns                1.223 ns (at least 0.6)
Sign-off                               SIGNOFF PASS, 29        SIGNOFF PASS, 29
=====================================  ======================  ======================

::

    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines 100% (1,678), branches 99.7% (762 of 764), mutants 87% of 30 and 95% of 20 in control, with
the survivors of run r25. ``make equivalence`` proved the final netlist equal to the RTL and failed
on an inverted ``mac_ready[0]`` as it must; every own check passed and failed on its damaged input
(scan shift over 16 chains of 1,395 to 1,396 flip-flops, known outputs, clock, floorplan, spares,
loop). ``runs/base-layout-1.3.sha256`` holds this layout's checksums. The first try of this sign-off
was killed by the machine's memory limit, with an extra DRC run and the Murphi models beside it.

ECO revision
------------

The ECO patch stopped on the relaid base at the reply register's readback, whose shapes synthesis
had changed: the ``timeout_limit`` readback now reaches its a221oi through a pair of inverters,
reply bits 9 to 13 hold on their own output in the other pair of their a22oi, and bit 8 takes its
read data as a product of complements with no inverter behind it. The script now follows buffers
and inverters to the readback, knows both load shapes, and ANDs the complement of the hold-limit bit
into bit 8's product (478 cells, 3 fewer than on run r33's base). The full flags were found by
function as before.

====  ========================================================================  ==========
Run   Change                                                                    Setup (ns)
====  ========================================================================  ==========
1     The patch with the new readback shapes                                    -0.061
2     Repair rounds after the first free the untouched cells on paths under     +0.112
      the repair margin, not only on failing paths
====  ========================================================================  ==========

In the first run the third repair round started at +0.034 ns, could resize only the new logic, and
ended at -0.061 ns on ``ordering.entry[19].table_entry.head[2]``: the limit compare reaches entry
19's head registers through two weak base drivers, a nor2_1 driving 6 loads and a nand3_1 driving
0.06 pF of wire, and the round's upsized new gates loaded the limit's shared nets more. With the
change the rounds freed 120 and 49 base cells and ended at +0.115 ns before fill.

::

    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures: setup +0.122 ns, hold +0.087 ns, 86 cells moved or resized (76 moved, 10
resized, limit 300), 606 added, none removed, 229.8 mW, lines 100% (1,683), branches 99.7%,
mutants 87% and 95%, and frozen found no change in pins, outline or clock tree. The equivalence
checker proved the ECO's final netlist equal to the patched RTL in 54 s and failed on an inverted
output as it must. The own checks passed (scan shift over 16 chains of 1,396 to 1,397 flip-flops,
clock insertion 2.471 ns and skew 0.286 ns at the slow corner), and the loop report reads 1.228 ns
from the key match to the decision and 1.391 ns through the 923 cells between the hold limit and
the decision.

Metal revision
--------------

``make m1-taps`` found the taps again on the relaid base (``flow/m1_taps.tcl``), and the metal
revision routed in three rounds on its spares, without a script change: 102 spares in 18 groups,
148 nets routed whole and 41 branches on Metal1 to Metal4, 0 router violations. The flow read setup
+0.017 ns on the ID readback's path into ``reply_data[1]``, a base path that the change lengthens by
two spare gates behind a nor2_1 with 0.07 pF of wire, which a metal-only change cannot resize.

::

    SIGNOFF PASS shortcut_engine_m1: 31 passed; not applicable: rebuilt, levels, record

Sign-off's figures: setup +0.096 ns on that path, hold +0.089 ns, 229.8 mW, lines 100% (1,692),
branches 99.7% (773 of 775), mutants 87% and 95%, faults 3 of 3, and frozen found 0 changes in the
base layers, pins, outline, clock tree, Via4, Metal5, TopVia1 and TopMetal1. The equivalence checker
proved the final netlist equal to the patched RTL in 1,514 s at 8 threads, with a sign-off run
beside it, and failed on an inverted output as it must.

Views, checks and CI
--------------------

``make handoff`` built the views of the three revisions and the hand-off check passed on each;
``make handoff-test`` failed on its damaged views as it must. ``make doc-picture`` drew the README's
picture from the base's final DEF. A run of ``.ci/run`` on a clean clone of 598a433 with an empty
HOME passed in 21.5 minutes at 8 threads, beside the metal revision's sign-off.

Found and not mended
--------------------

The runs that built the new tests found two more order faults and one stale read. None of them is
mended here; the README lists them as open.

- The bench's own order check, with a stimulus kept outside the cases: D's fallback entry is filled
  by port 0 on its BUS, router M is installed, port 2 switches under M while D's entry is in use, and
  D's entry is released while its uplink is stalled. Port 0's next frame to D is held under M's
  entry and leaves on M's uplink before the released frame, because a release queued after another
  entry's markers is never waited for. The RTL before the mend does the same.
- The Murphi pipeline model with 3 descriptors: a frame to K on its new shortcut joins M's entry by
  its DMAC, K is invalidated, and K's next frame fills K's fallback entry with M's VC and can leave
  first, because an eviction re-arms only the evicted key's entries. The model before the mend
  shows it too.
- The same model shows a second switch of M without a new install, from a frame that kept a path-new
  bit read before M's clear through a stall at the decision stage.

Not run or not met
------------------

- The release run from a clean checkout, which makes release 1.3: the three record runs took the
  session's time (33, 41 and 39 minutes, one after another, and the first base run was killed by
  the machine's memory limit).
- The kit's extra DRC rules on the metal revision's layout. Three tries on the base beside the
  sign-off runs, and one on the metal revision beside the base's and ECO's, were stopped when the
  machine's memory ran short. The base's and ECO's layouts then passed them side by side
  (``signoff run`` on a build-folder copy of each configuration with ``extra_rules = true``,
  ``--only drc -j 3``): 862 rules, 0 markers each, in 86 and 86 minutes.
- The integration guide's figures of these layouts.
