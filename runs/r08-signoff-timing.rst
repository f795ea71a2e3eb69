Sign-off timing of the first clean route
========================================

Run r08 is the sign-off command's timing group (``--only timing``) on a copy of r06's routed
database, netlist and parasitics, made with commit 0b40243. It differs from the layout tool's own
report in three ways.

::

    fail setup/func/slow_1p08V_125C: -0.39971 ns, lookup.learp_ways.captured[3][19]$_DFF_PP0_/Q
         to lookup.vc_table.memory/A_ADDR[7]; 189 of 44206 endpoints miss, by 18.95 ns in all
    fail hold/shift/slow_1p08V_125C: -0.2484 ns, scan_in[11] to
         hold.banks[2].unit.captured_data[26]$_DFF_PP0_/SCD; 5 of 44221 endpoints miss
    fail slow_1p08V_125C: 23 of 133279 loaded nets have no or partial parasitics: sram_clock_0 ...
    fail port_buffers: 145 ports meet logic with no buffer or pad between
    fail fanout/func/slow_1p08V_125C: clkbuf_7_9_0_clk_core/X 9 (at most 8)

The layout tool read -0.01 ns where sign-off reads -0.40 ns. Sign-off times the slow corner with
maximum RC (the rule deck's capacitance times 1.12) while the flow repairs at nominal RC, and the
worst paths end at the VC table's address, which is clocked early with the other SRAMs, and at the
ordering controller's match registers. The 23 SRAM clock nets that the clock stage adds by hand
carry no parasitics in sign-off's extraction, so their wiring must be checked. Scan shift misses
hold from ``scan_in`` straight into the first flip-flop of each chain, because the flow repairs hold
in the functional mode only. The ports still have no buffer of their own.

Fixes for the next layout: repair at the corner sign-off uses (maximum RC at the slow corner),
leave the VC table out of the early SRAM clock since its read has 0.48 ns to spare, route and check
the SRAM clock nets, repair shift-mode hold on the scan inputs, buffer the ports, and bound the clock
buffers' fanout at 8.
