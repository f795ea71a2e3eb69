Routed design with SRAM capture flip-flops at the pins
======================================================

Run r06 (commit 72f021a) repeated the flow after three changes that r03 called for. The flip-flops
wired straight to an SRAM output are moved after global placement to the first row in front of the
macro's pins. Soft placement blockages keep other logic out of the SRAM channels, since 1,838 nets
had to leave the hold-buffer channels and the first 4-processor route failed there. The SRAM clock
pins are tapped three levels up the tree, each through its own buffer, so that the SRAMs are
clocked early as the plan asks.

=========================  ============  ============  ============
Stage                      WNS (ns)      TNS (ns)      Hold (ns)
=========================  ============  ============  ============
placement, ideal clocks    -1.66         -8.43
after the clock tree       -0.11         -0.87         +0.10
routed and extracted       -0.01         -0.01         +0.10
=========================  ============  ============  ============

The groups after extraction, from the flow's path report::

    Paths: read lookup.learp_ways.way[1].memory.memory worst setup slack -0.01
    Paths: read lookup.shortcut_ways.way[0].memory.memory worst setup slack 0.01
    Paths: SRAM address and data        worst setup slack 0.06
    Paths: header processors to egress  worst setup slack 0.19
    Paths: ordering loop                worst setup slack 0.04
    Paths: lookup to ordering           worst setup slack 0.06

The router left no violation, and two nets on ``ctrl_in_data`` still break the antenna rule. The
clock tree gives 1.82 to 2.08 ns of insertion delay and 259 ps of skew at the slow corner by the
layout tool's report. Placement alone still misses by 1.66 ns with ideal clocks, because the SRAM
clock and the repairs after the tree are not in it.

Still open after this run: the ordering loop keeps 0.04 ns where the ECO needs 0.6 ns; the core grid
has no Metal5 straps, because the grid generator could not join them to the rails (PDN-0179); 403
capacitance limits on SRAM outputs come from the macros' own Liberty limit, which no cell meets; no
GDS was written and no whole sign-off run was made, so these figures are the layout tool's and not
sign-off's.
