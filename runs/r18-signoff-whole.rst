Whole sign-off run: SIGNOFF PASS
================================

Run r18 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit 3b546c1 with
an empty build folder: the flow from the frozen RTL to GDS in 7 minutes at 8 threads, the whole
sign-off command in 52 minutes, then the equivalence check and the project's own checks with their
failing inputs. The whole make took 70 minutes. The layout has the grid and routing gaps of r16,
the port budget, SRAM read load and decision register fixes of r17, and no clock buffer left
without a load (24 removed).

::

    N/A   frozen, rebuilt
    PASS  lock, design, bench, size, coverage, placement, grid, structure, antenna, crossings
    PASS  macros, equiv, parasitics, corners, slack (39 of 39), electrical (19 of 19), exceptions
    PASS  clocks, constrained, sdc, power, gatesim (24 of 24), ir, routing, lvs, mutants, rtl, drc
    PASS  goals
    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure (sign-off unless noted)         r14              r18
=====================================  ===============  ===============
Setup, slow, maximum RC                +0.232 ns        +0.124 ns
Hold                                   +0.086 ns        +0.106 ns
Recovery, removal (worst)              pass             +0.832, +0.278 ns
Static IR drop, VDD / VSS              8.35% / 6.22%    0.178% / 0.101%
Power                                  227.2 mW         219.0 mW
Cell area                              2.556 mm2        2.528 mm2
Utilization                            74.5%            74.0%
Clock skew (sign-off), latency         n/a              0.404, 2.304 ns
Mutants, control mutants               80%, 90%         90%, 95%
Overflow, first global route (flow)    7,621            432
Key match to decision, slow max RC     not read         1.063 ns
=====================================  ===============  ===============

``runs/signoff.csv`` now holds this run's figures. The worst setup path runs from a header
processor's output register to an egress output word (``processors[3].unit.out_data[49]`` to
``egress[1].unit.output_word[79]``), and the worst hold at the fast corner is 0.106 ns. The
worst static drop is 2.13 mV at an egress clock leaf on VDD and 1.21 mV on VSS, against the plan's
estimate of 0.6 mV for an average rail, since clock leaves draw the most current.

The key-match-to-decision figure comes from ``make loop-report`` (scripts/loop_report.tcl), which
times the final layout in OpenSTA with sign-off's slow-corner parasitics and the functional
constraints. Its worst path:

::

    Startpoint: ordering.entry[20].table_entry.primary_equal$_DFFE_PP0P_
    Endpoint: ordering.descriptor_link$_DFF_PP0_
         4    0.111    0.364    0.404    5.139 ^ _12743_/X (sg13g2_and2_2)
         2    0.148    0.476    0.573    6.472 ^ load_slew135396/X (sg13g2_buf_2)
         1    0.006    0.131    0.180    6.933 ^ ordering._14055_/Y (sg13g2_a21oi_1)
                       0.091    0.000    7.169 ^ ordering.descriptor_link$_DFF_PP0_/D (sg13g2_sdfrbp_1)
                                         8.232   data required time
                                         1.063   slack (MET)

Own checks on this layout, all passed, and each failed on its damaged input:

=========  ==========  ==============  ===========  ===========================
Corner     Registers   Insertion (ns)  Skew (ns)    SRAM clock pins (ns)
=========  ==========  ==============  ===========  ===========================
slow       21,876      2.755           0.428        1.852 to 2.333
fast       21,876      1.264           0.222        0.849 to 1.034
typical    21,876      1.805           0.294        1.212 to 1.496
=========  ==========  ==============  ===========  ===========================

The equivalence checker proved the final netlist equal to the RTL in 31 s. The scan shift passed
through all 16 chains (1,367 to 1,368 flip-flops), no control output was unknown in 630 cycles
after reset on the RTL or the final netlist, and the routed floorplan check passed at 74.0%
placed utilization.

Hold bank resets. Each bank's reset release register drives 835 reset pins through the scan bypass
multiplexer and 149 to 168 buffers that repair put in, at most 8 loads each, 12 to 20 buffers deep
(counted in the final netlist). Sign-off's worst recovery is 0.832 ns at the slow corner (a lookup
capture register, from the core reset synchronizer; every hold bank's recovery is above it), and
its worst removal is bank 3's, 0.761 ns slow, 0.449 ns typical and 0.278 ns fast.

Not checked: the kit's extra DRC rules and density (sign-off leaves them out above 10,000 cells),
the inside of the SRAMs (the kit's black boxes in DRC and LVS). At the end of the placement stage,
before the clock tree, the flow's own setup read -1.58 ns (ideal clocks), on the hold banks'
reset nets, which repair strings as chains of up to 30 buffers, and on the egress; the tree's
repair closes them (0.00 ns), and sign-off's recovery and removal pass with the margins above.
The slow-corner insertion delay of 2.755 ns leaves 0.245 ns to the specification's 3.0 ns.
