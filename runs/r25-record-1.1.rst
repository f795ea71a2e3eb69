Recording run of release 1.1
============================

Run r25 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit 721caff with
an empty build folder: the flow of both revisions to GDS, both whole sign-off runs with ``--record``,
which renewed ``runs/signoff.csv``, then the equivalence checks and the own checks of both layouts
with their failing inputs. A first attempt at 23:02 was stopped when the machine ran out of memory:
the base's sign-off process was killed during its electrical check, beside two extra-rule DRC runs, a
CI dry run and a hand-off build. The run was started again alone.

Base revision
-------------

::

    N/A   frozen, rebuilt, levels, faults, record (15 figures written)
    PASS  lock, design, bench, size, placement, structure, grid, antenna, crossings, coverage
    PASS  equiv, parasitics, corners, slack (39 of 39), macros, electrical (19 of 19), rtl (6 of 6)
    PASS  power, clocks, exceptions, constrained, sdc, routing, gatesim (24 of 24), drc, ir, lvs
    PASS  mutants, goals (4 of 4)
    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base's whole sign-off run took 23 minutes. Its ``rtl`` check proved all 21,876 registers' next
states, clocks and resets and all 4,374 SRAM inputs, with no compare point left to random runs and
no ``[[retimed]]`` entry. In run r23 155 of 70,216 points had rested on random runs.

=====================================  ===============  ===============
Figure (sign-off)                      r18              r25
=====================================  ===============  ===============
Setup, slow, maximum RC                +0.124 ns        +0.129 ns
Hold (fast corner)                     +0.106 ns        +0.081 ns
Recovery (slow), removal (fast)        +0.832, +0.278   +2.099, +0.554
Static IR drop, VDD / VSS              0.178% / 0.101%  0.153% / 0.181%
Power                                  219.0 mW         222.3 mW
Cell area                              2.528 mm2        2.634 mm2
Utilization                            74.0%            75.9%
Clock latency, skew (sign-off)         2.304, 0.404 ns  2.259, 0.229 ns
Clock slew at a register (typical)     n/a              61.9 ps
Mutants, control mutants               90%, 95%         90%, 95%
Registers proved by ``rtl``            not all          21,876 of 21,876
=====================================  ===============  ===============

The worst setup path runs inside egress scheduler 2 (``egress[2].unit.head_select[2]`` to
``egress[2].unit.sar_data[23]``), the worst hold path is a scan link from egress 3 to egress 1, and
the worst recovery and removal are the core reset's and hold bank 3's, through the new reset trees.
The worst static drop on VSS is at a clock tree buffer (``clkbuf_8_18_0_clk_core``).

Mutants: 27 of 30 caught, 2 proved equivalent and 1 set aside, and 19 of 20 in control. The
survivors are those of run r15 but mutant 27, which is now proved equivalent:

- 0: ``lookup.b_evict`` inverted when not loaded. It is wrong only in phase-0 cycles, and every
  reader is gated by the decision phase.
- 8: ``control.registers.event_error_frame`` never reset. It reloads a cleared value at the first
  clock edge of any reset, and the specification's minimum reset is 4 edges.
- 9: ``control.write_slot.token_vc_index`` never reset. It is read only for a token, and every token
  follows a load that sets it.
- 105 (control): ``credit_return`` stuck at 0 in ``processors[1].unit.busy``, unreachable (run r15).

ECO revision
------------

::

    N/A   rebuilt, levels, faults, record (16 figures written)
    PASS  lock, design, size, bench, placement, structure, grid, antenna, crossings, equiv
    PASS  parasitics, corners, slack (39 of 39), macros, electrical (19 of 19), frozen (4 of 4)
    PASS  rtl (6 of 6), coverage, constrained, exceptions, clocks, sdc, power, routing
    PASS  gatesim (24 of 24), ir, lvs, mutants, drc, goals (5 of 5)
    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO stage on the r25 base took the same script as run r22, changed only in its scan-join rule
(no join behind a register that drives a port) and in how it joins a new flip-flop's reset to the
dont_touch reset trees (the nearest net of the same source with room, the mark lifted while the pin
joins). It added 614 cells, removed 5, resized 31 and moved 15, 46 against the goal of at most 300.
The six new flip-flops join clock leaves 19 to 66 um from their place, two of them leaves split for
room, and their scan joins lie 4 to 841 um away. Its routed repair ended at +0.034 ns by the layout
tool.

=====================================  ===============  ===============
Figure (sign-off)                      r22              r25
=====================================  ===============  ===============
Setup, slow, maximum RC                +0.096 ns        +0.076 ns
Hold (fast corner)                     +0.106 ns        +0.081 ns
Static IR drop, worst rail             0.178%           0.181%
Power                                  219.1 mW         222.4 mW
Added, removed, resized, moved         560, 21, 4, 0    614, 5, 31, 15
Frozen pins, outline, clock tree       0 changes        0 changes
Registers proved by ``rtl``            not all          21,882 of 21,882
Mutants, control mutants               86.7%, 95%       90%, 95%
=====================================  ===============  ===============

The worst setup path is the control parser's reply path (``control.parser.word_data[24]`` to
``control.parser.reply_data[11]``), which the ECO lengthens by the hold limit's read-back.

Own checks
----------

The own checks ran after both sign-off runs, and each also failed on its damaged input (a swapped
chain and a held enable, a register without reset, a tightened insertion limit and an unparsed report,
a damaged DEF, a DEF without one spare group and one with an input untied, a 10 ns reserve and
parasitics with every thousandth net removed). The whole make took 70 minutes and exited with 2,
because the loop report of the ECO revision stopped with no path from the key match through the
cells new to the ECO: on this base the ECO joins the hold limit into the decision through a base cell
whose function it changes. The report now takes every cell between the hold limit and the decision
(commit below), and it was run again on the same ECO layout (byte-equal final DEF) with this run's
parasitics.

================================  =================================  =====================================
Own check                         base                               ECO
================================  =================================  =====================================
Equivalence to the RTL            proved; inverted output fails      proved to the patched RTL; inverted
                                                                     output fails
Scan shift                        16 chains of 1,379 to 1,380,       16 chains of 1,380 to 1,381,
                                  0 wrong bits                       0 wrong bits
Known control outputs             none unknown, RTL and netlist      none unknown, RTL and netlist
Clock insertion, skew (slow)      2.487, 0.244 ns                    2.487, 0.241 ns
Clock insertion, skew (fast)      1.065, 0.097 ns                    1.065, 0.097 ns
Clock insertion, skew (typical)   1.583, 0.150 ns                    1.583, 0.149 ns
Floorplan, layers, scan (DEF)     pass                               pass
Spare cells                       101 groups, pass                   101 groups, pass
Parasitics of the loop report     143,005 of 143,005 nets            143,614 of 143,614 nets
Loop reserve (slow, maximum RC)   1.171 ns                           1.153 ns; 1.611 ns through the hold
                                                                     limit's 773 cells (re-run)
================================  =================================  =====================================

The hand-off views of both revisions were built and checked from the same layouts with ``make
handoff`` in the working copy (byte-equal final DEFs), and the check passed for both.

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra DRC rules out of a design of this size. They were run once on each
revision's final layout of this run, each in a run of its own with a copy of the configuration that
sets ``extra_rules = true`` and ``--only drc`` with its own output folder, side by side at 3 cores
each::

    PASS  drc          3 of 3 items passed, 4251 s      (base, shortcut_engine_extra)
    PASS  drc          3 of 3 items passed, 4258 s      (ECO, shortcut_engine_eco)

Both found no marker: 0 shapes missing from the GDS, 0 cells differing from the database, and 862
KLayout rules, main and extra, with no marker, the SRAMs as the kit's black boxes and density not
checked. A probe of the same kind on the release 1.0 base layout had also found none (76 minutes).

Not run
-------

The release run under ``--release``, which compares its figures with the ones recorded here.
