Runs
====

Each row is one run of the flow or of a check on the full-size design. WNS and TNS are setup
figures at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns uncertainty, from the layout
tool's own timing unless the row says sign-off. Hold is the worst hold slack. Area is the cell and
macro area. A record of each run that decided something is beside this table.

=====  =========  ===============  ==========  ===========  =========  ========  =========  ===========  ==========================================
Run    Commit     Stage reached    WNS (ns)    TNS (ns)     Hold (ns)  Overflow  DRC        Area (mm2)   Decided
=====  =========  ===============  ==========  ===========  =========  ========  =========  ===========  ==========================================
r01    f97daf7    synthesis        +0.02 est.  n/a          n/a        n/a       n/a        3.85         8 processors give 145,523 cells
r02    340a1a4    synthesis        +0.03 est.  n/a          n/a        n/a       n/a        3.26         4 processors, 110,399 cells
r03    6727583    final            -0.55       -142.16      +0.11      0         0          3.87         first route: SRAM reads and loop miss
r04    0ef6e44    bench            n/a         n/a          n/a        n/a       n/a        n/a          model and RTL agree in every cycle
r05    cdbe0a0    sign-off bench   n/a         n/a          n/a        n/a       n/a        n/a          bench passes, mutants 60%
r06    72f021a    final            -0.01       -0.01        +0.10      0         0          3.87         SRAM flops at pins route clean
r07    0b40243    sign-off mutant  n/a         n/a          n/a        n/a       n/a        n/a          mutants 77%, control 80%
r08    0b40243    sign-off timing  -0.40 s/o   -18.95 s/o   -0.25 s/o  n/a       n/a        n/a          max RC repair, VC table clock
r09    8f02221    final (CI)       -1.03       -29.43       +0.09      6781      0          3.88         route loses 1 ns to overflow
r10    06fee7f    final (CI)       +0.05       0.00         +0.09      6188      0          3.88         routes clean; split select taken back
r11    06fee7f    sign-off, whole  -0.40 s/o   -18.95 s/o   -0.25 s/o  n/a       0 s/o      3.87         netlist names, ports, antennas, shift hold
r12    a9a596e    final            -0.79       -84.09       +0.08      6949      0          3.94         sign-off corners; no fence; loop RTL kept
r13    a9a596e    sign-off, whole  -0.80 s/o   -82.06 s/o   +0.09 s/o  6949      0 s/o      3.94         recovery, IR drop, repair stalls on SRAM pins
r14    02f3c9c    sign-off, whole  +0.23 s/o   0.00 s/o     +0.09 s/o  7621      0 s/o      3.96         SIGNOFF OPEN: only IR drop and mutants
r15    587710e    sign-off mutant  n/a         n/a          n/a        n/a       n/a        n/a          mutants 87%, control 95%, bar met
r16    fd18b54    final            0.00        0.00         +0.08      531       0          3.93         no core Metal5 straps, 100 um SRAM gaps
r17    1982926    sign-off, part   pass s/o    0.00 s/o     -0.01 s/o  531       n/a        3.93         IR 0.19%; port hold, SRAM load, loop 0.44
r18    3b546c1    sign-off, whole  +0.12 s/o   0.00 s/o     +0.11 s/o  432       0 s/o      3.93         SIGNOFF PASS, clean checkout; loop 1.06
r19    93ede4c    sign-off func.   n/a         n/a          n/a        n/a       n/a        n/a          ECO revision: bench passes, mutants 80%
r20    6435823    sign-off func.   n/a         n/a          n/a        n/a       n/a        n/a          ECO revision with the mutant tests: mutants 87%
r21    3e96237    ECO on r14, s/o  +0.10 s/o   0.00 s/o     +0.09 s/o  n/a       0 s/o      3.96         hold-limit ECO on the r14 base, 31 moved or resized
r22    d2021a3    ECO, s/o whole   +0.10 s/o   0.00 s/o     +0.11 s/o  n/a       0 s/o      3.93         ECO SIGNOFF PASS on r18, 4 resized
r23    a692688    release, both    +0.12 s/o   0.00 s/o     +0.11 s/o  432       0 s/o      3.93         release 1.0: both SIGNOFF PASS, --release
r24    721caff    final            0.00        0.00         +0.10      595       0          4.03         1.1 layout: spares, reset trees, clock 2.49 ns
r25    721caff    record, both     +0.13 s/o   0.00 s/o     +0.08 s/o  595       0 s/o      4.03         1.1 recorded: both SIGNOFF PASS, rtl proves all
r26    4fa3fd2    release, both    +0.13 s/o   0.00 s/o     +0.08 s/o  595       0 s/o      4.03         r25 layouts pass --release; superseded by r27
r27    af4e7a0    record, both     +0.08 s/o   0.00 s/o     +0.10 s/o  91        0 s/o      4.00         capacity cut once per gcell; 1.1 recorded
r28    5cc3354    release, both    +0.08 s/o   0.00 s/o     +0.10 s/o  91        0 s/o      4.00         release 1.1: both SIGNOFF PASS, --release
r29    b38d7ff    ECO, s/o part    +0.08 s/o   0.00 s/o     +0.10 s/o  n/a       0          4.00         ECO flops in free spans, limit paths +0.15
r30    b69b458    final, m1        -2.50       -13.30       +0.09      n/a       0          n/a          metal revision on 1.1's base: setup missed
r31    282fe10    s/o whole, m1    -0.05 s/o   -0.22 s/o    +0.10 s/o  n/a       3 s/o      n/a          m1 in pods: 28 pass; slack, routing fail
r32    9c8179e    s/o whole, m1    +0.08 s/o   0.00 s/o     +0.10 s/o  n/a       1 s/o      n/a          m1 closed in the flow; a router diode, 1 fault
r32    9d5dd68    record, m1, ECO  +0.08 s/o   0.00 s/o     +0.10 s/o  n/a       0 s/o      n/a          m1 31 and ECO 30 checks SIGNOFF PASS, recorded
r33    455ec1a    record, base     +0.14 s/o   0.00 s/o     +0.09 s/o  130       0 s/o      4.05         ordering mends laid out; frozen outline; base 29
r33    7353c63    final, m1        +0.11       0.00         +0.08      n/a       0          n/a          m1 on the new base: whole nets, tap origins
r33    676181e    record, m1       +0.14 s/o   0.00 s/o     +0.09 s/o  n/a       0 s/o      n/a          m1 31 checks SIGNOFF PASS, recorded
r33    455ec1a    ECO, final       -1.37       n/a          +0.08      n/a       0          n/a          ECO does not close: compares on a longer loop
r34    b8b0fec    ECO, routed      -0.52       n/a          +0.07      n/a       n/a        n/a          ECO on a padded trial base: best of 11, open
r35    d114f63+   record, ECO      +0.12 s/o   0.00 s/o     +0.09 s/o  n/a       0 s/o      4.06         ECO as a patch of the base netlist: SIGNOFF PASS
r36    50162dc    release, all 3   +0.12 s/o   0.00 s/o     +0.09 s/o  130       0 s/o      4.05         release 1.2: three SIGNOFF PASS, --release
r37    09745a2    final, base      +0.14       0.00         +0.09      383       0          4.04         conflict entries mended; base laid out again
r37    ce6e775    record, base     +0.16 s/o   0.00 s/o     +0.09 s/o  383       0 s/o      4.04         base 29 checks SIGNOFF PASS, recorded
r37    8625627    ECO, final       +0.11       0.00         +0.09      n/a       0          4.04         readback shapes; base cells freed under margin
r37    71b3e1d    record, ECO      +0.12 s/o   0.00 s/o     +0.09 s/o  n/a       0 s/o      4.04         ECO 30 checks SIGNOFF PASS, recorded
r37    ce6e775    final, m1        +0.02       0.00         +0.09      n/a       0          n/a          metal revision on the relaid base, 104 spares
r37    71b3e1d    record, m1       +0.10 s/o   0.00 s/o     +0.09 s/o  n/a       0 s/o      n/a          m1 31 checks SIGNOFF PASS, recorded
r38    4c2a767    final, base      +0.07       0.00         +0.07      1727      0          4.15         two-key wait; ECO on it misses by 0.40
r38    5ff0de0    final, base      +0.13       0.00         +0.08      2828      0          4.10         ECO reserve, padding, SRAM tiling; ECO +0.10
r38    98f4fc6    final, base      +0.16       0.00         +0.08      1508      0          4.10         metal revision reserve; the layout kept
r38    98f4fc6    record, base     +0.18 s/o   0.00 s/o     +0.08 s/o  1508      0 s/o      4.10         base 29 checks SIGNOFF PASS, recorded
r38    98f4fc6    ECO, final       +0.10       0.00         +0.08      n/a       0          4.12         ECO on the kept base, 90 moved or resized
r38    35c0822    record, ECO      +0.09 s/o   0.00 s/o     +0.08 s/o  n/a       0 s/o      4.12         ECO 30 checks SIGNOFF PASS, recorded
r38    f1048fe    final, m1        +0.08       0.00         +0.08      n/a       0          n/a          branch pins on tracks; antenna fails at s/o
r38    bdcdd72    record, m1       +0.10 s/o   0.00 s/o     +0.08 s/o  n/a       0 s/o      n/a          enable tapped ahead of buffers; 31 PASS
r39    e979741    sign-off func.   n/a         n/a          n/a        n/a       n/a        n/a          tests for two missed faults; faults 2 of 2
r39    e979741    sign-off, whole  +0.18 s/o   0.00 s/o     +0.08 s/o  1508      0 s/o      4.10         r38's base rebuilt equal; 31 checks PASS
=====  =========  ===============  ==========  ===========  =========  ========  =========  ===========  ==========================================

Runs r29 and r30 were made on commits of a session that did not land (b38d7ff, b69b458); their files
landed unchanged as be79efe and 449235b.

"est." is the synthesis tool's own estimate of the layout, and "s/o" a figure of the sign-off command. Overflow is the global router's, and DRC
counts the detailed router's violations.

``signoff.csv`` is generated: the sign-off command writes it with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``), and its check ``record`` then holds later runs to within 2% of it. The
committed file holds run r38's rows of the three revisions (the layouts of release 1.3, in work). The
metal revision's were written by its whole ``signoff run CONFIGURATION --record``; the base's and
the ECO's whole record runs passed, but their rows were lost before they were committed, and runs of
the checks that measure the figures (``--only`` with ``--record``) wrote them again, the same figures.
Run r37's rows stand in the file at commit b12e4e5. Release 1.2's rows, of runs r33 and
r35, stand in the file at commit 50162dc, release 1.1's ECO rows, of run r27, at commit 5cc3354, and
release 1.0's, of runs r18 and r22, at commit a692688.
