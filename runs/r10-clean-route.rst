Clean route without the split field select
==========================================

Run r10 is the same flow as r09 on the same commit with the ordering controller's split field
select taken back (commit 06fee7f), at 8 threads from a clean build. It routes with positive slack
by the layout tool's timing at nominal RC.

=========================  ==========  ==========  ============  ============
Stage                      r09 WNS     r10 WNS     r10 TNS       r10 hold
=========================  ==========  ==========  ============  ============
placement, ideal clocks    -0.98       -2.28       -16.18
after the clock tree       0.00        -1.04       -37.72        +0.10
routed and extracted       -1.03       +0.05       0.00          +0.09
=========================  ==========  ==========  ============  ============

::

    Route check:   setup WNS 0.0547 ns, TNS 0.0000 ns, hold WNS 0.0859 ns
    Paths: ordering loop                worst setup slack 0.05
    Paths: lookup to ordering           worst setup slack 0.24
    Paths: header processors to egress  worst setup slack 0.10
    Paths: read lookup.learp_ways.way[1].memory.memory worst setup slack 0.11

The two runs rank the other way round at each stage, so the difference lies in one placement each
and not in the RTL change, which is logically the same. The run with the clean route is kept. The
router left no violation and no antenna violation, and global routing still overflowed by about
6,200 tracks, which the route stage's repair worked round. Clock insertion delay is up to 2.40 ns
at the slow corner.

Still open: the ordering loop keeps 0.05 ns routed against the 0.6 ns ECO reserve (0.47 ns on the
key-match path after the tree); sign-off times maximum RC and read 0.4 ns worse than the layout
tool on r06 (r08), so this layout is not expected to pass sign-off's setup check yet; IR drop,
DRC and LVS were not run.
