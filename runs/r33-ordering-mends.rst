Run r33: the ordering mends laid out again, the base and metal revisions signed off
===================================================================================

Three ordering faults were mended in the frozen RTL (commit c7e4bc1, Shortcut engine interface,
sections Flush entries and Fallback flush, and review rows I5 to I7): a pending flush entry's VC now
belongs to the port whose frame fills it, a ``WRITE_VC``'s decision writes no cache and reports no
write, and a frame with a group DMAC is compared with no flush entry. The bench case ``paths``
holds all three and fails on the RTL before the mends at cycle 1100, with only the port-owned
entries at cycle 4416, and without the ``WRITE_VC`` mend at cycle 7213. The base was then laid out
again from the mended RTL (``make gds FLOW_THREADS=8``), the ECO and metal revisions were made on it,
and the base and metal revisions were judged with ``signoff run ... -j 8 --record``.

Function
--------

``signoff run signoff/shortcut_engine.toml --only lock,design,bench,coverage,mutants`` on c7e4bc1,
and again in the base's whole run:

===========================  =====================  =====================
Check                        Release 1.1 (r28)      Run r33
===========================  =====================  =====================
Bench runs                   12 of 12               12 of 12 (``paths`` in place of ``smoke``)
Lines                        100% of 1,651          100%
Branches                     99.7% (756 of 758)     99.7% (762 of 764)
Mutants                      27 of 30, 19 of 20     26 of 30, 19 of 20
===========================  =====================  =====================

The survivors are mutants 0, 8, 9 and 27 of the whole draw and 106 of the control draw, the same
places as in run r25: ``lookup.b_evict`` inverted when not loaded, ``event_error_frame``,
``token_vc_index`` and ``primary_pick_equal`` never reset, and ``credit_return`` stuck at 0 in a busy
rule that no stimulus reaches. Run r25 argues each. ``primary_pick_equal`` is now also split by the
entry's owner, and is still loaded at every compare before a decision reads it. The Murphi models
pass (message model 2,412,492 states, pipeline model 530,170, ECO pipeline model 452,610), and
every rule turned off gives its counterexample, among them the new owned-VC rule. The markers rule
fails first on either of two counterexamples, depending on the thread count, and ``model.mk`` now
takes both.

Header processor rate
---------------------

``tb/run.sh --processors N test=workload`` on 39baf46, four ports of back-to-back 64-byte frames to
four LLC/SNAP shortcut VCs: 442 frames per 1000 cycles with 4 processors and 496 with 5, 6, 7, 8, 9
and 10. The limits are 444 (4 / 9 a cycle) and 500 (one lookup every 2 cycles). The requirement of a
new frame every 8 cycles, so that 8 processors carry one frame a cycle, is not met; the README lists
it as a miss.

Base layout
-----------

The first layout of the mended RTL failed sign-off's ``goals``: its die was 5.4297 mm2 against the
specification's 5.4065 mm2, because the floorplan sized the core from the synthesized area, which the
mends had grown by 0.8%. The floorplan now lays the frozen core of 6,073 sites by 482 rows whatever
the area, and the floorplan check holds it there (455ec1a). The spare groups are also doubled over
the egress schedulers, where the metal revision's change falls (140 groups, 2,800 cells, 2.00% of
the placed cells).

=====================================  ======================  ======================
Figure                                 Release 1.1 (r27, r28)  Run r33 (455ec1a)
=====================================  ======================  ======================
Synthesized cells, registers           111,826, 21,876         112,665, 21,999
Flow setup, hold                       met, +0.10 ns           +0.109 ns, +0.078 ns
First global route overflow            91 tracks               130 tracks on 126 edges
Sign-off setup, hold                   +0.081 ns, +0.104 ns    +0.139 ns, +0.088 ns
IR drop                                0.184%                  0.251% (3.01 mV)
Power                                  222.0 mW                227.7 mW
Clock insertion, skew (slow)           2.513 ns, 0.258 ns      2.533 ns, 0.272 ns
Ordering loop reserve                  1.443 ns                0.688 ns (at least 0.6)
Sign-off                               SIGNOFF PASS, 29        SIGNOFF PASS, 29
=====================================  ======================  ======================

::

    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The loop reserve fell because the port-owned entries add the other-port reduction beside the
path-new bit. ``make equivalence`` proved the final netlist equal to the RTL in 20 s and failed on
an inverted ``mac_ready[0]`` as it must; every own check passed and failed on its damaged input
(scan shift over 16 chains of 1,392 to 1,393 flip-flops, known outputs, clock, floorplan, spares,
loop). ``runs/base-layout-1.2.sha256`` holds this layout's checksums.

ECO revision
------------

The hold-limit ECO does not close on this base. Its 24 compares of an entry's held count with the
limit lie on the decision path, which the port-owned entries have made longer, and the worst paths
run from the count or limit registers through a compare of six to seven gates into the decision
(``ordering.entry[9].table_entry.count[1]`` to ``ordering.order_entry[193]``).

==========================================================================  ==================
ECO layout on this base                                                     Setup after repair
==========================================================================  ==================
Script of release 1.1 and run r29 (flip-flops 300 um off, in free spans)    -1.37 ns
Flip-flops beside their loads, row neighbours slid aside (74 cells)         -2.60 ns
Flip-flops in the places of removed spare flip-flops                        -1.34 ns
Limit flags registered a cycle ahead (30 flip-flops, 670 to 1,010 cells)    not routable
The same on a trial base with 4 sites of padding round the ordering cells   -1.79 ns
==========================================================================  ==================

The registered flags take the compare off the decision path, but their cells do not fit the
ordering controller's region: the legalizer moved up to 310 of them 120 to 360 um away, and with
more padding in the base (3 sites, a trial layout) 143 still moved, and the detailed route left
over 1,000 violations. With 4 sites of padding (a second trial base, whose own setup fell to +0.002
ns) the registered flags route, 60 cells still legalized far off, and the ECO ends at -1.79 ns on a
new path: from the control parser's write decode through the next limit's compare into a flag
(``control.parser.word_count[2]`` to ``ordering.limit_reached[19]``). The trials are kept on the
branch ``eco-trials`` (2caf9fd, d9966d8) and are not part of the flow. The ECO's function is unchanged: its bench passes all 14 runs with the mends, and
``signoff run signoff/shortcut_engine_eco.toml --only lock,design,bench,coverage,mutants`` passed
(lines 100%, branches 99.7%, mutants 87% of 30 and 95% of 20 in control).

Metal revision
--------------

The metal revision's scripts first failed on this base: a tap net had no Metal2 to Metal4 wire long
enough for a branch pin, and once that net was routed whole, uplink 3's clock-gate enable tap lost
3 ns through a first stage 355 um from the pods. The fixes of 7353c63 route such a net whole,
place a tap's first stage at its origin (the driver, or a load nearer the pods), skip every spare
under a violation in the next round, and write the spliced layout's own DRC report. Flow setup
went from -3.17 ns to +0.108 ns, hold +0.079 ns, with 114 spares in 20 groups, 163 nets routed
whole and 41 branches on Metal1 to Metal4. ``make m1-equivalence`` proved the final netlist equal to
the patched RTL (18 min at 8 threads), and the same check failed on an inverted ``mac_ready[0]`` as
it must. ``make gds-layers`` gives the masks Metal1 to Metal4 and Via1 to Via3 and no base layer,
and ``make m1-taps-check`` finds the committed taps equal to the base's.

::

    PASS  frozen       8 of 8 items passed, 921 s
    PASS  faults       3 of 3 items passed, 72 s
    SIGNOFF PASS shortcut_engine_m1: 31 passed; not applicable: rebuilt, levels, record

Sign-off's figures: setup +0.138 ns, hold +0.089 ns, IR drop 0.257% (3.09 mV), 227.7 mW, lines
100%, branches 99.7%, mutants 87% and 95%; frozen found 0 changes in the base layers, pins,
outline, clock tree, Via4, Metal5, TopVia1 and TopMetal1. ``make handoff-base`` and ``make
handoff-m1`` built both revisions' views and their checks passed. Every own check of the metal
revision passed and failed on its damaged input (scan shift, known outputs, clock, floorplan,
spares with the used list, loop 0.688 ns).

Not run or not met
------------------

- The ECO revision's layout and sign-off, above.
- The integration guide's figures of the new layouts, the ECO revision's views, and the kit's extra
  DRC rules on the metal revision's new layout.
- The release run from a clean checkout.
