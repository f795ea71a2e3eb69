Whole sign-off run on the new grid, cut short
=============================================

Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 1982926 (the r16
layout and the tests of r15). The operating system stopped the sign-off command for want of memory
after its IR check, while other sign-off runs of the ECO revision shared the machine, so routing,
rtl, drc, lvs, goals and the record were not run and no verdict was given. The checks that did run
decided the next layout.

::

    PASS  lock, design, bench, size, coverage, placement, structure, grid, antenna, crossings
    PASS  equiv, macros, parasitics, corners, mutants, gatesim (24 of 24), power, exceptions
    PASS  constrained, clocks, sdc
    PASS  ir           VDD 0.19% (2.26 mV), VSS 0.10% (1.19 mV)
    FAIL  slack        hold/func/fast_1p32V_m40C: -0.008068 ns, ctrl_in_data[5] to
                       control.parser.word_data[5]$_DFF_PP0_/D; 2 of 45049 endpoints miss
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 13 pins over; worst
                       lookup.shortcut_ways.way[0].memory.memory/A_DOUT[31] 84.56 fF (at most 64)

The static drop is closed: 0.19% on VDD and 0.10% on VSS against 3%, from 8.35% and 6.22% on r14.
The mutant check passes with the tests of r15 (26 of 30, 19 of 20 in control).

Causes and fixes
----------------

Hold at the fast corner. The port budgets count from the clock arrival at the registers, and the
constraints choose the reference register when they are read. The flow read them before the clock
tree's wires had parasitics, and chose a register whose fast-corner arrival was 1.09 ns, while
sign-off, timing the fast corner alone on extracted wires, counts from one at 0.857 ns. The flow's
hold on the two control inputs was therefore 0.23 ns better than sign-off's. The route and final
stages now read the constraints again once the tree's wires are estimated or extracted, and the
input ports' minimum delays move by any gap left between the shared reference and the fast
corner's own (flow/port_budgets.tcl; 0.000 to 0.005 ns on the next layout).

Read data load. The flow read the single-port SRAMs' timing views without their read data
capacitance limit, which the platform writes as 6.4e-14 pF. Sign-off holds those pins to the kit's
64 fF. Legalization had pushed some of the shortcut ways' capture flip-flops past the end of the
lookup channel, up to 430 um from their pins, and nothing repaired those nets. The flow's copy of
the views now carries the limit as 0.064 pF.

Loop reserve. Timed with sign-off's own libraries, parasitics and constraints at the slow corner
with maximum RC (sign-off's timing script with a report of the key-match-to-decision paths added),
the loop kept only 0.44 ns on this layout. Timing-driven placement had pulled the decision register
``descriptor_link_tail[5]`` a millimetre from the ordering controller toward its loads in the hold
buffer, so the loop's last gate drove 0.27 pF. The 46 decision registers now go to the cells that
drive them after global placement (flow/ordering_region.tcl).

The next layout, commit f9796d3, passed sign-off's slack and electrical checks run alone:

=====================================  ===============  ===============
Figure                                 r17 (1982926)    f9796d3
=====================================  ===============  ===============
Setup, sign-off                        pass             +0.146 ns
Hold, sign-off                         -0.008 ns        +0.090 ns
SRAM read data pins over 64 fF         13               0
Key match to decision, sign-off        0.44 ns          0.94 ns
=====================================  ===============  ===============

The loop figures come from ``report_checks`` run in sign-off's timing setup outside the sign-off
command, not from a check that the command makes.
