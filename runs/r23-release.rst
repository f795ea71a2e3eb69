Release runs of both revisions: release 1.0
===========================================

Run r23 is ``make signoff`` from a clean clone with an empty build folder, three times on the same
layouts:

1. Commit 188e315, ``SIGNOFF_FLAGS="--record --release -j 8"``. The flow, the ECO stage and both
   streams were built in 13 minutes at 8 threads. The base's final DEF and netlist and the ECO's
   final DEF are byte-equal to those of runs r18 and r22 (compared with the clone of those runs).
   The sign-off command refused both runs at once ("CI and releases compare figures with the
   record; write it in a run of your own"), so nothing was judged; the own checks then ran on both
   revisions (results below).
2. Commit 188e315, ``SIGNOFF_FLAGS="--release -j 8"``, figures held to ``runs/signoff.csv`` (the
   figures of r18 and r22). The base's release run ended **SIGNOFF FAIL** on ``rtl`` alone, after
   89 minutes: 18 of the 200 registers of the lookup queue (``lookup.queue_request``, an unpacked
   array of two request structures) found no partner in the final netlist, and 19 registers and 6
   shortcut-cache address inputs that they feed (``lookup.a_primary_key``, ``lookup.a_request``)
   were counted as different. Synthesis names that array by entry and bit
   (``queue_request[0][21]``), and sign-off's RTL reader by one flat bit index
   (``queue_request[121]``), so no bit of it pairs by name; r18 and r22 had paired all 200 by
   behaviour, this draw left 18 hash-index bits unpaired. The ECO's release run was stopped once
   this was read.
3. Commit a692688, which lists ``lookup.queue_request*`` under ``[[retimed]]`` in both sign-off
   configurations with that reason (the registers are not moved; what they feed then rests on the
   random runs). Nothing else changed, and every stage of the flow was up to date.

Base revision, release run (3)::

    N/A   frozen, rebuilt, levels, faults
    PASS  lock, design, bench, size, coverage, placement, grid, structure, antenna, crossings
    PASS  equiv, parasitics, corners, slack (39 of 39), macros, electrical (19 of 19), power
    PASS  exceptions, constrained, clocks, sdc, gatesim (24 of 24), routing, ir, mutants, lvs, drc
    PASS  rtl (7 of 7, 112 minutes), goals (4 of 4), record (17 of 17)
    SIGNOFF PASS shortcut_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 104 minutes. Its ``rtl`` check proved 21,670 of 21,819 registers' next states and
4,368 of 4,374 SRAM inputs; 155 of 70,216 compare points rest on 64 random runs of 20,000 cycles
with no difference (the shortcut-cache address bits behind the lookup queue and the header
processors' hash index registers). The equivalence checker proves the whole final netlist equal to
the RTL in functional mode (``make equivalence``, 34 s in this run). The mutant draw of the release
run kills 26 of 30 (86.7%, bar 85%) and 19 of 20 in control (95%); the five survivors named are
those argued one by one in run r15.

ECO revision, release run (3)::

    N/A   rebuilt, levels, faults
    PASS  lock, design, size, bench, placement, structure, grid, antenna, coverage, crossings
    PASS  macros, parasitics, corners, slack (39 of 39), equiv, electrical (19 of 19), gatesim
    PASS  frozen (pins, outline, clock tree 0 changes), exceptions, clocks, constrained, mutants
    PASS  power, sdc, ir, routing, lvs, drc, rtl (7 of 7), goals (5 of 5), record (18 of 18)
    SIGNOFF PASS shortcut_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The run took 55 minutes. Its figures are those of run r22: setup +0.096 ns, hold +0.106 ns, IR drop
0.178%, 219.1 mW, 560 cells added, 21 removed, 4 resized, none moved, and ``frozen`` found no change
to the pins, outline or clock tree beyond the six listed flip-flops. Its ``rtl`` check proved 21,797
of 21,818 registers' next states and all 4,374 SRAM inputs, and 21 of 70,263 compare points (the
header processors' hash index registers) rest on 64 random runs with no difference. Mutants: 26 of
30 (86.7%), 19 of 20 in control.

Own checks
----------

Run (1) ran the own checks of both revisions on these layouts; run (3) ran them again after the
sign-off runs, with the loop report, which needs sign-off's parasitics, and every one passed and
failed on its damaged input. The whole make of run (3) exited 0 after 3 hours 23 minutes.

================================  =================================  =====================================
Own check                         base                               ECO
================================  =================================  =====================================
Equivalence to the RTL            proved, 34 s; inverted output      proved to the patched RTL, 29 s;
                                  fails                              inverted output fails
Scan shift                        16 chains of 1,367 to 1,368,       16 chains of 1,367 to 1,368,
                                  0 wrong bits                       0 wrong bits
Known control outputs             none unknown, RTL and netlist      none unknown, RTL and netlist
Clock insertion, skew (slow)      2.755, 0.428 ns                    2.754, 0.429 ns
Clock insertion, skew (fast)      1.264, 0.222 ns                    1.264, 0.222 ns
Clock insertion, skew (typical)   1.805, 0.294 ns                    1.805, 0.293 ns
Floorplan, layers, scan (DEF)     pass                               pass
Loop reserve (slow, maximum RC)   1.063 ns (run 3)                   1.072 ns; 1.585 ns through new cells
================================  =================================  =====================================

Each own check also failed on its damaged input in run (1): a swapped chain and a held enable, a
register without reset, a tightened insertion limit and an unparsed report, a damaged DEF. The loop
report's test now counts only a failure on the reserve itself (commit 187ea1f): in run (1) it had
passed because the sign-off parasitics were missing, and it is shown failing on a missing
parasitics file.

The ECO's clock-to-output of ``sar_descriptor[11]``, 0.31 ns later than the base's in the slow
timing model, was traced in the two final netlists: its register ``egress[0].unit.output_word[9]``
is where the ECO joins ``control.registers.hold_limit[4]`` to chain 13, and its output now drives
that flip-flop's scan input about 207 um away.

CI: a dry run of ``.ci/run`` from a clean clone of a692688 with an empty HOME passed in 32.7
minutes at 8 threads, beside the base's release run.
