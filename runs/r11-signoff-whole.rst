First whole sign-off run
========================

Run r11 is the whole sign-off command, both modes and every corner, on r10's routed layout (CI's
flow at commit 06fee7f, GDS from ``make gds``), from a copy of the repository at ab62a96. It took 70
minutes and ended in SIGNOFF FAIL. The lock check had nothing to compare in that copy and was
N/A, and CI compares it on every landing.

::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      ctrl_in_data[23] on Metal5 at hold165702/A (ratio 932.36, at most 200.00),
                       ctrl_in_data[6] on Metal5 at hold165703/A (ratio 973.56, at most 200.00)
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
                       final.v:617233: ERROR: Cannot add cell `\sram_clock_0' because a signal with
                       the same name was already created
    FAIL  parasitics   23 of 133279 loaded nets have no or partial parasitics: sram_clock_0, ...
    FAIL  slack        hold/shift/slow_1p08V_125C: -0.2484 ns, scan_in[11] to
                       hold.banks[2].unit.captured_data[26]$_DFF_PP0_/SCD
                       setup/func/slow_1p08V_125C: -0.39971 ns, lookup.learp_ways.captured[3][19]
                       to lookup.vc_table.memory/A_ADDR[7]; 189 of 44206 endpoints miss
    FAIL  electrical   capacitance: rebuffer138807/Y 322.7 fF (at most 300)
                       fanout: clkbuf_7_9_0_clk_core/X 9 (at most 8), both modes, every corner
                       port_buffers: 145 ports meet logic with no buffer or pad between
    PASS  clocks, constrained, sdc, exceptions, corners, macros
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed (SRAMs as the kit's black boxes)
    PASS  drc          3 of 3 items passed (extra rules off, density not checked)
    OPEN  mutants      23 of 30 (listed)
    ERROR record       runs/signoff.csv has no row for shortcut_engine

=========================  ==========================================================================
Figure                     r11
=========================  ==========================================================================
Setup, func, slow          -0.400 ns, 189 endpoints, TNS -18.95 ns
Hold, shift, slow          -0.248 ns, 5 endpoints (func hold passes)
Die area                   5.361 mm2 (core 5.266 mm2)
Cell area                  2.473 mm2
Wire length                9.689 m
DRC, LVS                   0, clean
=========================  ==========================================================================

Most of the errors have one cause. The clock stage gives each SRAM clock tap buffer and its new
net the same name (``sram_clock_N``), so the netlist that sign-off writes from the DEF declares a
wire and a cell of one name, which its netlist reader refuses. Every check that reads that
netlist (rtl, structure, crossings, equiv, power, ir and the gate-level bench) stopped there, and
the same 23 nets were the ones left without parasitics. The antenna misses are two control inputs
whose hold buffers lie far from the north edge, with the whole wire on the gate, which a buffer at
each port removes. The setup, shift hold, fanout and port buffer misses are those that r08 found
on r06's layout, since r10 was made by the same flow.

Fixes for the next layout: distinct names for the tap buffers and their nets, a buffer at every
port, repair at maximum RC, hold repair of the shift paths, and the clock buffers' fanout held at
8. The run also shows what already holds: placement, the power grid's connections, routing, DRC
and LVS pass at full size, and coverage passes its bar. IR drop and power were not measured,
since they stopped at the netlist.
