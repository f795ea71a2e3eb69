First route of the full design
==============================

Run r03 took the 4-processor netlist (commit 6727583) through floorplan, placement, scan
stitching, clock tree, routing and extraction. The core is 2,902.6 x 1,814.4 um at 62.0% starting
utilization, and the final cell and macro area is 3.87 mm2 (74% of the core). The router left no
violation, and 6 nets still break the antenna rule.

=========================  ============  ============
Stage                      WNS (ns)      TNS (ns)
=========================  ============  ============
placement                  -1.66         -8.43
after the clock tree       -0.13         -1.27
routed and extracted       -0.55         -142.16
=========================  ============  ============

The worst groups after extraction, from the flow's path report::

    Paths: read lookup.shortcut_ways.way[0].memory.memory worst setup slack -0.55
    Paths: read lookup.learp_ways.way[3].memory.memory worst setup slack -0.31
    Paths: SRAM address and data        worst setup slack -0.48
    Paths: header processors to egress  worst setup slack -0.41
    Paths: ordering loop                worst setup slack -0.44
    Paths: lookup to ordering           worst setup slack -0.45

The cache reads miss because their capture flip-flops sit too far from the macros' pins for a
clock-to-output of 5.15 to 5.5 ns, and the ordering loop has lost the reserve that trial synthesis
showed (2.14 ns) to wires across the lookup channel. The timing is not closed, so no sign-off run
was made on this layout. Clock insertion delay, skew and IR drop were not measured.
