First layouts repaired at sign-off's corners
============================================

Run r12 is three layouts of the integrated design, each from a clean build at 7 or 8 threads. The
flow now repairs and reports the slow corner at maximum RC and hold at the fast corner at minimum
RC, as sign-off times them, buffers every port, repairs hold on the scan inputs, keeps the SRAM
clock taps within the fanout limit and gives them names of their own. The RTL has the hold bank's
second write register, the bank's own reset release and the request busy rule. The three layouts
differ only in the ordering loop:

- main (commit a9a596e): the ordering controller's split field selects and the flush-table keys in
  registers of their own, no fence;
- fence: the same RTL with the exclusive region round the ordering controller
  (``ordering_fence_box {800 845 1995 1440}``);
- old RTL: main with the ordering-loop merge taken back (commit 367a7a0, not on main).

=========================  ===============  ===============  ===============
Figure                     main             fence            old RTL
=========================  ===============  ===============  ===============
Placed WNS, ideal clocks   -0.04            -0.85            -0.91
Placed TNS                 -0.05            -10.81           -5.15
Key match to decision,     0.54 / 0.65      1.26 / 1.17      0.55 / 0.47
placed / after the tree
WNS after the tree         0.00             -0.94            0.00
Routed WNS                 -0.79            -1.58            -0.77
Routed TNS                 -84.09           -230.98          -104.21
Routed hold                +0.084           +0.023           +0.048
Overflow (tracks)          6,949            12,316           9,679
Router DRC, antennas       0, 0             0, 0             0, 0
Area (mm2)                 3.94             3.92             3.94
=========================  ===============  ===============  ===============

All figures are the layout tool's, with the slow corner at maximum RC. Main meets the placed
criterion of 5% of the period (WNS at least -0.32 ns) and keeps the ECO's 0.6 ns from key match to
decision once the tree is built. The fence doubles the overflow and loses 0.8 ns, so it stays off.
The old RTL routes no better than main, so the ordering-loop change is kept, and the RTL is frozen
at main's state.

Routing loses about 0.8 ns on every layout. The worst routed paths of main run from the lookup
block into the flush table's match registers (-0.77 ns) and from the flush entries' state into the
order FIFO entry (-0.79 ns). On each, a weak cell (``a22oi_1``, ``o21ai_1`` or ``nand4_1``) drives 0.06
to 0.09 pF with a slew of 0.7 to 1.6 ns, and the capture clock arrives 0.3 ns before the launch
clock. The routed repair extracts and tries four rounds, and undoes each since none gains overall,
so these cells must be mended before detailed routing: repair at global route with margin, and a
clock tree that does not put the lookup's registers late against the ordering controller's.

::

    [INFO RCX-0912] Round 2 undone: what it won weighs less than what it lost in total slack, hold or
    limits: setup slack -0.800, total -99.317, hold slack 0.106, pins at or over limits 405
    Paths: ordering loop                worst setup slack -0.79
    Paths: lookup to ordering           worst setup slack -0.77

Not run on these layouts: the own checks and the equivalence check (run on main's layout in r13).
