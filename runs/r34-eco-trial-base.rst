Run r34: the hold-limit ECO on a base with room round the ordering controller
==============================================================================

Run r33 left the ECO revision 1.37 ns short on the base with the ordering mends. Run r34 laid out a
trial base with four sites of padding round every ordering controller cell (two in release 1.2's
base), made the metal revision on it, and ran the ECO on it eleven times (and once more on run r33's
base), changing the patched RTL and the ECO script between runs from the failing paths of the one
before. The ECO did not close, so
release 1.2 keeps run r33's base and metal layouts. The trial is kept on the branch ``eco-close``
(commits e4ba208 to b8b0fec and 3ce4c96), and as ``runs/r34/eco-close.diff`` against 7bbfa70, with
run r33's trials in ``runs/r34/eco-trials.diff`` against 455ec1a. Nothing of it is part of the flow
on ``main`` except the bench's new hold-limit sections (7bbfa70). All runs used 8 threads of the router.

Trial base
----------

``make gds`` with ``ordering_padding 4`` (e4ba208), then a whole ``signoff run ... -j 6``:

::

    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ======================  ======================
Figure                       Run r33 (455ec1a)       Trial base (e4ba208)
===========================  ======================  ======================
Flow setup, hold             +0.109 ns, +0.078 ns    +0.002 ns, +0.071 ns
Sign-off setup, hold         +0.139 ns, +0.088 ns    +0.032 ns, +0.074 ns
IR drop, power               0.251%, 227.7 mW        0.156%, 223.9 mW
Sign-off                     SIGNOFF PASS, 29        SIGNOFF PASS, 29
===========================  ======================  ======================

The metal revision's scripts failed twice on this base. Four branch pins lay on held Metal4 wires
between tracks and had no access point (DRT-0073), and once those were skipped, a tie net whose
inputs were all taken had base wires on Metal5, so routing it again would have changed a frozen
layer. The fixes of 6a0d43c and 4adff46 put a branch pin only on a wire that runs on a track of its
layer, and give up the spares of such a tie net before routing. The metal layout then reached GDS,
but its sign-off run failed: setup -0.948 ns from ``egress[1].unit.stored_count[1]`` to the spare
flip-flop ``spare_95_flop_0``, 11 endpoints. The same run also errored on its function checks,
because the patched metal sources had not been built in that checkout (``make m1-synth``), and its
rows were not kept.

ECO runs
--------

Setup is the ECO script's last routed figure at the slow corner, with the test controls free, or
where marked the worst slack of the saved layout timed again with the script's own parasitics.

===  ======================================================================  =========  ===========================================
Run  Change from the run before                                              Setup      Worst paths
===  ======================================================================  =========  ===========================================
1    Run r33's base. Registered flags, ORDER_CONFIG write flagged a word     -2.66,     289 cells legalized over 12 rows away
     ahead (``limit_armed``), so the write decode leaves the flags' path     stopped
2    Trial base, same RTL                                                    -1.36      reset recovery of ``hold_limit`` -1.33,
                                                                                        read path to ``reply_data`` -1.36
3    Compares against kept and written limit apart; new resets taken from    -1.06      decrement of the limit before the compare
     reset tree buffers one level up; six routed rounds
4    Compares against count plus one; a copy of the limit for READ_REG       -1.04      held counts' nets loaded by the compares
                                                                                        slow the decision paths
5    A buffer beside each base driver for its new loads                      -2.18,     476 buffers legalized far off
                                                                                        stopped
6    New loads of base flip-flops moved to their unused inverted outputs;    -0.52      flags -0.50, decision -0.45, reply -0.42
     buffer trees on new nets of more than 8 loads; one compare against
     the muxed limit
7    Bound of 63 for limit 0, so ``entry_room`` is the flag alone            -1.37      decision paths meet; zero test of the
                                                                                        written limit on the flags' path
8    Written bound registered from the input word, kept bound in the         -0.91      write decode and ripple compare
     ordering controller; only flip-flops under 1.0 ns moved
9    Write flag registered from the input handshake; the limit added to      -0.53      flags -0.53, reply -0.45, input to
     a reply behind the reply register                                                  ``limit_bound`` -0.32
10   Input-side flip-flops placed by their D drivers; routed repair with     -1.09      repair strung inverter pairs on the
     its last gasp                                                           (saved)    flags' paths
11   Last gasp left out again; step compares against kept and written        -0.87      incrementer and compare from the counts;
     bound apart                                                                        base tail registers -0.58
12   Closing count (bound less one) kept instead of the bound                -1.14      control parser's reply paths, 55
                                                                                        endpoints
===  ======================================================================  =========  ===========================================

Every form passed the ECO bench (14 runs) before its layout run. Two causes stayed through all of
them. The flags and compares sit in the full flush-entry region, and the netlist update places and
legalizes their gates up to 250 um from the counts and the flag flip-flops, so that weak gates
drive long wires that the repairs do not size or buffer. And the changes in the control parser
(the write flag, the readback) land in a region that has no padding: from run 7 on, 30 to 90 of
its cells were legalized over 12 rows away, and the base's reply and register-write paths lost
0.4 to 1.1 ns. Closing the ECO needs room in the control unit as well as round the ordering
controller, and a form of the flags whose new cells and loads stay beside the counts.

The trial base was not adopted: it gave nothing that the ECO could use, it cost the base 0.11 ns of
setup, and the metal revision failed on it.

Tests
-----

Three hand mutants of run 12's RTL passed all 14 bench runs: the written step compared against the
kept closing count, the write's compare as at-or-above in place of above, and the write flag without
the last-word test. The overflow run's hold-limit part now also raises the limit to one above a held
count, writes a limit around the decision of the frame that brings its entry up to it, at both
cycle parities, and sends a ``WRITE_REG`` of ``ORDER_CONFIG`` with a word too many (7bbfa70). Each
of the three mutants fails it (cycles 14034, 12466 and 14201), and the ECO revision of ``main``
passes all 14 runs with it. ``make eco-function`` on 7bbfa70 passed: lines 100%, branches 99.7%,
mutants 86.7% of 30 and 95% of 20 in control, the same survivors as in run r33.

Release 1.2's base and metal layouts
------------------------------------

The base and metal layouts of run r33 were built again on 7bbfa70 at 8 threads; the base's final DEF
equals run r33's (``runs/base-layout-1.2.sha256``). The kit's extra DRC rules ran once on each, in a
run of its own (``signoff run ... --only drc`` on a copy of the configuration with ``extra_rules =
true``):

::

    PASS  drc          3 of 3 items passed, 4128 s      (base: ran 862 KLayout rules, 0 violations)
    PASS  drc          3 of 3 items passed, 4253 s      (metal revision: ran 862 KLayout rules, 0 violations)

``make handoff-base`` and ``make handoff-m1`` built and checked both revisions' views, and a clean
run of ``.ci/run`` with an empty HOME passed in 14.5 minutes (2666d1d). A first whole sign-off run
of the base on 7bbfa70 was stopped by the machine's memory limit while both extra DRC runs were
going; the second, started after the base's extra DRC run had ended, passed:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shortcut_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run r33's (setup +0.139 ns, hold +0.088 ns, 227.7 mW), and
``scripts/guide_figures.py`` read the base revision's figures of the integration guide from it, the
views and the own clock report.

Not run
-------

No ECO layout of run r34 reached sign-off, equivalence or the own checks. The metal revision on the
trial base was not proved equal to its RTL.
