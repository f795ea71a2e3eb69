ECO revision, function checks
=============================

Run r19 is the sign-off command's function checks on the ECO revision, the hold limit, at commit
93ede4c. The revision is the frozen sources with the patches of ``eco/`` applied in
``build/eco/src`` by ``make eco-sources``. The command was::

    signoff run signoff/shortcut_engine_eco.toml -j 2 --only lock,design,bench,coverage,mutants \
      --out build/signoff/eco-function

It ended as follows, after 27 minutes, 23 of them in the mutant check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 116 s
    FAIL  mutants      1 of 2 items passed, 1401 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    figures: bench_frames_per_kcycle=442 bench_latency_cycles=16

With the miss listed in ``signoff/pending`` a second run of the same command at commit 85d1c9b
gave the same figures and ended ``OPEN  mutants`` and ``SIGNOFF PARTIAL shortcut_engine_eco (not
signed off): 4 passed; open: mutants``.

The six survivors of the main draw are those of the base revision (run r14): ``b_evict``'s hold
path, the lost resets of ``event_error_frame``, ``token_vc_index`` and entry 0's
``primary_pick_equal``, a cache's write enable stuck in the write slot, and the select of
``park_entry``. No mutant of either draw lies in the lines that the ECO adds. Five faults planted
by hand in those lines were each caught, by the overflow, control or smoke run: the compare as
``>`` instead of ``>=``, the compare without its test for a limit of 0, bit 5 of the limit not
written, the limit missing from the read-back of ``ORDER_CONFIG``, and a reset value of 1. The
base RTL against the ECO's cases fails the overflow run at cycle 3937 and the control run at cycle
996.

==============================  ===============  ===============
Figure                          Base, r14        ECO, r19
==============================  ===============  ===============
Bench runs in sign-off          12 of 12         12 of 12
``eco-bench`` / ``bench`` runs  13 of 13         13 of 13
Frames per 1000 cycles          442              442
Latency (cycles)                16               16
Lines covered                   1,651 (100%)     1,656 (100%)
Branches covered                756 of 758       756 of 758
Mutants, all modules            24 of 30         24 of 30
Mutants, control logic          18 of 20         18 of 20
==============================  ===============  ===============

The first attempt failed in the mutant check before any mutant was drawn::

    ERROR mutants      0 of 1 items passed, 173 s
            error run: with no mutant on, run test=reset,verilator+rand+reset+2,verilator+seed+5,
            cases=cases of shortcut_engine_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL, after: MISMATCH cycle 872 sar_data[3] expected 110300a0c90000f5 got
            110334caf54f2e22

The bench's copy of that build failed 5 of 30 start seeds, while the RTL and a flattened netlist
without mutant selects passed all 30. A probe showed the cause. From a random start the reset
synchronizer's output fell during the simulator's time-0 evaluation, which is no edge to a
flip-flop whose reset net the mutant harness passes through an OR with the mutant select (here
``processors[0].unit.write_pointer``, selected by mutant 75). Processor 0's gated clock stayed off
through the reset, so the pointer kept its start value 14, and the first frame on that processor left
without its first two words. The
bench now starts with the reset released for three clock cycles and then asserts it, so its fall is
an edge everywhere. The same build then passed 40 of 40 seeds. The base revision's bench has the
same exposure and passes the check only because its draw of start values misses it.

The Murphi models of the ECO revision (``make eco-model``) pass: the message model with 2,154,322
states in 70 s and the pipeline model with the hold limit with 434,090 states in 241 s. Every rule
under test, the new ``LIMIT_DROPS`` included, gives its counterexample (``make eco-model-faults``).
Gate-level simulation, equivalence and the layout checks of the ECO revision were not run, because
its netlist and layout come from the layout ECO.

Run r20 repeated these checks at commit 6435823, after the base revision's mutant tests of run r15
were merged and the ECO cases written again from them (``make eco-cases``). All five checks pass:
12 of 12 bench runs, 442 frames per 1000 cycles and 16 cycles, 100% of 1,656 lines and 756 of 758
branches, 26 of 30 mutants (86.7%) and 19 of 20 in control.
