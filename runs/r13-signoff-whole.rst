Whole sign-off run at RTL freeze
================================

Run r13 is the whole sign-off command, both modes and every corner, on r12's main layout (commit
a9a596e, the frozen RTL), with ``--record``. It took 55 minutes beside other runs and ended in
SIGNOFF FAIL with 24 checks passed. The netlist faults of r11 are gone: with distinct names for the
SRAM clock taps and their nets, every check that reads the layout's netlist ran.

::

    PASS  lock, design, bench, size, coverage, placement, grid, antenna, crossings, macros
    PASS  equiv, rtl, gatesim (24 of 24), parasitics, corners, power (223 mW), clocks
    PASS  constrained, sdc, exceptions, routing, lvs, drc, goals
    FAIL  structure    8 constant outputs not listed under [[allow]]: sar_descriptor[0], [1], [32], ...
    FAIL  slack        recovery/func/slow: -0.33412 ns, hold.banks[1].unit.reset_release.stage/Q to
                       hold.banks[1].unit.fetched_next[2]/RESET_B; 65 of 21876 endpoints miss
                       recovery/shift/slow: -0.2322 ns, rst_core_n to the same pins; 12 endpoints
                       setup/func/slow: -0.80213 ns, ordering.entry[20].table_entry.state[0]/Q to
                       ordering.order_entry[65]/D; 271 of 45054 endpoints miss, by 82.06 ns in all
    FAIL  electrical   capacitance: lookup.shortcut_ways.captured[1][9]/Q 349.1 fF (at most 300)
    FAIL  ir           drop/VDD: 6.8932 % (at most 3), 82.7 mV at (30.22, 1375.43)
                       drop/VSS: 6.6849 % (at most 3), 80.2 mV at (2916.45, 1145.55)
    OPEN  mutants      23 of 30 on this commit (24 of 30 on main with the later flush stimulus)

=========================  ==========================================================================
Figure                     r13
=========================  ==========================================================================
Setup, func, slow          -0.802 ns, 271 endpoints, TNS -82.06 ns
Recovery, slow             -0.334 ns (func), -0.232 ns (shift), hold bank 1
Hold                       +0.092 ns
Static IR drop             6.89% VDD, 6.68% VSS
Power                      223.5 mW
Die, core, cell area       5.406, 5.311, 2.537 mm2
Wire length                9.895 m
DRC, LVS                   0, clean (SRAMs as the kit's black boxes, extra rules off)
=========================  ==========================================================================

Causes and fixes:

- The constant outputs are the two reserved bits of each uplink's descriptor, which the interface
  specifies as 0. They are now listed under ``[[allow]]`` with that reason.
- The setup miss is r12's: the routed repair undid each of its rounds because 405 SRAM read data
  pins stood over the flow platform's broken capacitance limit (6.4e-14 pF), so no round could
  count as a gain. The flow now reads copies of those views without that limit and closes the
  routed repair at the platform's via values before the LEF's, and r14 routes with no setup miss
  by the layout tool at maximum RC.
- The recovery miss is the hold bank's own reset release. The layout's repair drove the register's
  net through a chain of over 25 buffers, more than 4 ns long, to the bank's flip-flops. It needs a buffer tree
  on those nets, not a chain.
- The capacitance miss is a capture flip-flop of a shortcut way that drives a long net at the
  slow corner with maximum RC, which the layout tool's repair saw under the limit.
- The static IR drop is the power grid's: Metal5 straps every 40 rows and the TopMetal1 straps are
  too far apart for 223 mW. The worst points lie in the header processors on the west edge and at
  the output buffers on the east edge. It stays open in ``signoff/pending`` until the grid is made
  denser.

Own checks on this layout: the scan shift through all 16 chains (1,367 to 1,368 flip-flops) passed
at 50 MHz, no control output was unknown after reset on the RTL or the netlist, and the routed
floorplan check passed. The clock report stopped, since the final stage no longer wrote the
nominal SPEF that it reads; that stage writes it again from commit c7def9c.
