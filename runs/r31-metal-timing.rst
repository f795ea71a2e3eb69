Run r31: the metal revision's layout in pods, and its first whole sign-off
===========================================================================

Commit 282fe10 on the release 1.1 base, rebuilt at 8 threads in this run's build folder (``make gds``;
``make base-layout`` passed: final DEF and GDS equal to release 1.1's record, the GDS with its dates
cleared). The metal revision was laid out with ``make m1-final m1-gds FLOW_THREADS=8`` and judged with
``signoff run signoff/shortcut_engine_m1.toml -j 8`` (not ``--record``).

Causes found in run r30's layout
--------------------------------

Run r30 missed setup by 2.50 ns at the new flip-flops. Its paths showed three causes:

- Weak cells drove long wires. An xnor2 used as a tap's inverter drove 0.18 pF (2.04 ns), a nor2
  forming the flag drove three loads in two groups 250 um apart (1.37 to 1.71 ns), and mux2 cells
  drove their flip-flops in other groups (0.97 ns).
- Each uplink's logic was spread over three or four groups, because the script took every cell
  nearest one anchor, and uplinks 1 and 3, whose groups share one column, took each other's.
- The late sop passed five gates to the first skid bit.

What the layout script does now
-------------------------------

- Two pods per uplink: the skid bits' flip-flops are the free pair of one group nearest to the
  midpoint of the sop's and the output load's drivers, the output bit's the nearest other free
  flip-flop, and each bit's logic lies beside its flip-flop. Each pod forms its own flag.
- The logic reads the pop, sop, empty flag, output load and clock-gate enable inverted, so that every
  tap's first stage is an inverter, taken nearest to its driver once the pods have their cells. The
  sop passes two gates to each skid bit: the flag is NOR(NOT pop, NOT sop), and the first skid bit's
  value NOT((NOT pop OR NOT sop) AND NAND(full, second bit)).
- A tap whose driver lies more than 400 um from a pod (250 um for the sop) takes a spare drive-4
  buffer within 200 um of its driver, the buffers shared out among all uplinks' taps nearest first,
  and each pod that reads it inverted gets an inverter of its own, kept before the first stages.
- A hold whose group has no usable mux2 left is made of an xor2, a nand2 and an xnor2 of the group.
- Taps avoid the nets of the base's setup paths with less than 0.5 ns of slack
  (``flow/m1_critical.tcl``, ``make m1-critical``), where another net of the function exists.

Flow figures of the layouts on the way, slow corner, worst setup slack: -2.50 ns (r30), -2.30 (pods),
-0.61 (buffers shared out, taps built after the pods), -0.23 (holds from xor2 cells), -0.15 and then
-0.05 ns (pods' inverters kept first). Mux outputs next to a neighbouring mux, inverter outputs in
some orientations and a flip-flop's Q_N were shut in by the base's wiring, which the routing rounds
found and skipped (up to eight rounds now).

Result
------

=====================================  ==================================================================
Item                                   Result
=====================================  ==================================================================
Spare cells used                       105, the layout step's count (12 flip-flops)
Changed nets                           146 routed whole and 42 branches, Metal1 to Metal4, Via1 to Via3
Setup, flow, slow corner               -0.047 ns, TNS -0.21 ns, on the base's egress[3] skid paths
Hold, flow                             +0.093 ns
Sign-off                               SIGNOFF FAIL: 28 checks passed; routing, slack, faults and
                                       record failed
=====================================  ==================================================================

Sign-off's failures, as it gave them:

::

    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.05056 ns (at least 0), sar_ready[3] to
                       egress[3].unit.skid[175]$_DFFE_PP0P_/D; 9 of 45268 endpoints miss, by 0.2166 ns in all
    FAIL  routing      fail rules/Min_Area/Metal1: 3 ... _06805_ at 2576.640 1181.880 um,
                       egress[3].unit._00230_ at 2768.160 146.160 um, egress[3].unit._00237_ at 2796.000 585.060 um
    FAIL  faults       fail held_flag_without_valid: no item of bench went from pass to fail
    ERROR record       runs/signoff.csv has no row for shortcut_engine_m1

The setup miss lies on base paths from ``sar_ready[3]`` through ``egress[3].unit._00237_``, the output
load that uplink 3's tap loads; that net's own paths were not among those with less than 0.5 ns. The
three Min_Area faults are Metal1 pieces of branch nets at spare pins, which the router's check of the
scratch layout did not report. The fault ``held_flag_without_valid`` made the flush item of its own
bench run fail (``BENCH FAIL`` after cycle 5000 with 0 failures counted, 51 frames in and 50 out),
yet sign-off's faults check reports no item going from pass to fail; the cause is not found yet.
``record`` needs a recording run.

Passed, among others: frozen (base layers, pins, outline, clock tree against the base's final DEF,
and Via4, Metal5, TopVia1 and TopMetal1 unchanged), equiv, rtl, lvs, drc, ir, power, antenna,
electrical, clocks, gatesim, bench (15 of 15), coverage and mutants. Hold +0.102 ns, power 222.06 mW.

Not done in this run: the equivalence checker's own proof of the final netlist (one try ran out of
its 900 s budget with no answer, at 6 threads beside the sign-off run, and was not repeated), its test
on an inverted output, the own checks and the hand-off views of the metal revision.

A try after this run, not committed: taps kept off the base's paths with less than 0.7 ns, a tapped
net without a wire long enough for a branch pin routed again whole, and a branch fault away from its
pin skipping the nearest spare of its net. It routed in five rounds but missed setup by 1.83 ns in
the flow, so it was dropped and the scripts stay as at commit 282fe10.
