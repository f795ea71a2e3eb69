Run r35: the hold-limit ECO as a patch of the base's own netlist
================================================================

Runs r33 and r34 took the ECO into release 1.2's routed base with the router's netlist update, which
brings in the patched synthesis's gates behind every register input whose function changes. On this
base that was 650 to 1,260 gates, among them the decision logic of every flush entry, and no layout
met setup (-0.52 to -2.7 ns). Run r35 keeps every base gate and adds only the ECO's own logic, as a
patch of the base's final netlist (``scripts/eco_patch.py``, ``flow/eco_patch.tcl``), on run r33's
base, unchanged. All runs used 8 threads of the router.

The patch
---------

``count_full`` of a flush entry feeds nothing but ``entry_room``, and ``entry_room`` is
``~count_full & ~limit_reached`` in the patched RTL. So the patch ORs ``limit_reached`` into the
entry's full flag and leaves the take gates, the key match and the decision logic as they are. The
script finds the flag of each entry by function: it propagates truth tables over the entry's six
count bits through the gates that read them, and takes the one net whose table is their AND (20
entries) or NAND (entries 4, 9, 11 and 21). Each has exactly two readers, the entry's two take
gates, which the patch moves to the new flag.

======================  =======================================================================
Part                    Cells
======================  =======================================================================
Limit compare           per entry 19 gates (20 where the flag is a NAND): per bit a NOR2 and a
                        NAND2 of the count and the limit, pairs of bits in an AOI21 or OAI21 with
                        their propagate, two levels of AOI/OAI, and the OR (AND-OR) into the flag;
                        the limit reaches the flag through five gates
Limit not zero          NOR3, NOR3, NAND2 on the six limit bits, shared by all entries
Hold-limit registers    six scan flip-flops, each loaded by a MUX2 from ``word_data`` bits 13:8
                        under the write enable of ``timeout_limit`` (same register word)
Readback                one AND-OR gate per bit ahead of the reply register's load select of
                        ``reply_data`` bits 13:8, with the word-2 decode of the ``timeout_limit``
                        readback
======================  =======================================================================

481 cells in all. The script checks its compare on every count, limit and flag value, in both
polarities, and ``make eco-patch-test`` shows that check failing on a compare with one wrong input
(added to ``make ci``). It stops where a point has another shape than the one it expects, and where
a new net would share its name with a cell: sign-off's netlist reader refused a net and a cell of
one name in the first layout of this run, and the script's check was seen failing on that patch (460
clashes) before the names were made apart. The new flip-flops are named as the layout database
names synthesis's registers (``control.registers.hold_limit\[0\]$_DFFE_PP0P_``); with the brackets
unescaped, sign-off's timing found no parasitics at their pins, on 30 nets.

Layout runs
-----------

The ECO script (``flow/eco.tcl``) applies the patch, hangs the new flip-flops on clock leaves and
chains as before, then repairs, routes incrementally and repairs again on the extracted wires.

===  ======================================================================  ===========  =============================
Run  Change from the run before                                              Setup (ns)   Worst paths
===  ======================================================================  ===========  =============================
1    The patch, its gates left to the legalizer, flip-flops in the nearest   -0.99        reset recovery of the new
     free span                                                                            flip-flops through 12 repair
                                                                                          buffers; limit to decision
                                                                                          -0.56
2    Gates packed one by one into the free span nearest the placed cells     -0.18 first  routed repair sized 250 gates
     on their nets; new resets and scan enables from the nearest net of      route,       up, 220 of them legalized up
     their tree with room                                                    -1.20 end    to 210 um away
3    Room opened for each flip-flop at the centre of its loads by shifting   +0.084       met
     the gates round it (a window of 12 um each side, three rows)
===  ======================================================================  ===========  =============================

In run 1 the flip-flops went 280 to 330 um from their loads, since the rows round the flush entries
hold no free span as wide as a flip-flop (their free space lies in gaps under 15 um), and the
compare's gates were legalized apart, so its five levels took 2.4 ns. In run 3 the flip-flops stand
1 to 21 um from the centre of their loads; the script reported 19 to 28 gates shifted for each, and
the final count below holds every base cell that ends away from its place. The routed repair ended at +0.084 ns setup and +0.080 ns hold (the script's
figures with the test controls free), after rounds at -0.160, +0.043 and -0.151 ns. The ECO counts
617 cells added (481 of the patch, the rest repair buffers), none removed, 91 moved and 13 resized,
104 against the limit of 300.

The equivalence checker proved the ECO's final netlist equal to the patched RTL in 22 s (``make
eco-equivalence``).

Sign-off
--------

A whole sign-off run of the ECO revision with ``--record`` on the layout of run 3 (working tree of
d114f63 with the flip-flops' names escaped, committed with this record):

::

    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  slack        39 of 39 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  frozen       4 of 4 items passed, 627 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  lvs          12 of 12 items passed, 1740 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ==========================  ==========================
Figure                             Release 1.1's ECO (r32)     Release 1.2's ECO (r35)
=================================  ==========================  ==========================
Setup slack by sign-off            +0.081 ns                   +0.117 ns
Hold slack by sign-off             +0.100 ns                   +0.088 ns
Cells moved or resized             2                           104
Power                              222.1 mW                    227.8 mW
Synthesized cells (patched RTL)    112,336                     112,951
=================================  ==========================  ==========================

``runs/signoff.csv`` now holds these ECO rows beside run r33's base and metal rows. Two earlier
sign-off tries of this run's layouts failed and were stopped, and wrote no rows: the first on the
clash of net and cell names (rtl, structure, equiv, power, ir and frozen could not read the netlist),
the second on the unescaped flip-flop names (parasitics, 30 nets).

Checks of the ECO layout
------------------------

On the same layout, each a run of its own:

- ``make own-checks own-checks-test FLOW_BUILD=build/shortcut_engine_eco`` with the patched RTL and
  this sign-off run's parasitics: scan shift through the 16 chains (1,392 to 1,393 flip-flops), known
  outputs on the RTL and the netlist, the clock report (insertion 2.546 ns, skew 0.281 ns at the slow
  corner), the routed floorplan check, the spare check and the loop report passed, and each failed
  on its damaged input. The loop report reads 0.662 ns from the key match to the decision (reserve
  0.6 ns) and 1.779 ns on the key match's paths through the new compare.
- ``make handoff-eco`` built the views and the hand-off check passed; ``make guide-figures`` read the
  integration guide's section on release 1.2's ECO revision from them.
- The kit's extra DRC rules, ``signoff run`` on a build-folder copy of the configuration with
  ``extra_rules = true``, ``--only drc -j 3``: PASS, 862 rules, 0 markers, 4,966 s.
