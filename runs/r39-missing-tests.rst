Run r39: tests for two one-line faults that passed every test
=============================================================

Two one-line changes of the RTL passed every bench run of commit 6fa7ce1. The RTL is not changed
for them. The bench cases ``control`` and ``errors`` gain a part each that makes the change show at
the ports of ``shortcut_engine``, and both changes are planted in the sign-off command's ``faults``
check, which ``make function`` and so CI now run.

The faults
----------

``tests/faults/evicted_key_way.patch`` changes line 503 of ``rtl/lookup_engine.sv``::

    assign old_key = token_shortcut ? {16'h0000, shortcut_data[token_way[1]][63:32]} : learp_data[token_way][63:16];

The control unit gives the shortcut table's way in bit 0 of ``token_way`` and holds bit 1 at 0, so
the changed line takes way 0's destination as the key that every shortcut table write overwrites.
That key decides whether an install evicts and names the fallback flush of an eviction. It differs
from the true key only for a write into way 1 while way 0 holds another destination. Before this
run no case made such a write over a live entry: the random cases install and invalidate
shortcuts in way 0 only, and the control case's probes put each destination into either way at an
index of its own.

``tests/faults/skid_cut_mark_lost.patch`` removes line 128 of ``rtl/mac_ingress.sv``::

    first_abort <= second_abort;

A sop inside a frame is taken with a cut mark, and the head sends an empty end word with error to
the open frame before the sop leaves. Without the line, a word that moves from the second skid word
to the head loses its mark. Before this run every cutting sop reached the head directly: no port
waited at the head while the next word in its skid was a cutting sop.

On commit 6fa7ce1's cases, each fault, applied to a clone, passed all 14 runs of ``tb/run.sh``.
The reference model, run on all 13 of those cases with a count of each condition, met neither: no
shortcut write into way 1 over a live entry while way 0 held another destination, and no head pop
that moved a cut word from the second skid word.

New parts
---------

``control``, from cycle 12700 (the case grows from 12,500 to 14,100 cycles): three destinations J,
K and L share one shortcut index that no earlier destination of the case uses. J is installed in way
0 and K in way 1, and frames go to both. K is invalidated in way 1, installed there again, and
overwritten by an install of L; each eviction sends a fallback request whose destination is K. L is
then installed over itself, which evicts nothing. Frames to J, K and L follow each write, and the
flush request counter is read at the end. The writer counts the writes into way 1 over a live
entry while way 0 holds another live destination and stops if it meets none: 2 evictions and 1
install over itself. Before the part, entry 10's request after its re-arm is now answered, so that
no entry is in use when the part starts; until then, the IPv4-keyed entries of J and K would wait
for it (Shortcut engine interface, section Order and flush) and send no request.

``errors``, from cycle 4000 (the case grows from 4,200 to 4,400 cycles): after the table clear that
follows the case's last reset, all four ports send a one-word frame and then a 64-byte frame in the
same cycle. The ports wait in turn for a header processor, so on three of them the second frame's
sop, with its cut mark, waits in the second skid word until the first word leaves. The writer
counts the head pops that move a marked word from the second skid word to the head and stops if it
meets none: 3. The four cut frames leave with error, and the error and frame counters are read.

Results
-------

- ``python3 model/write_cases.py`` wrote both cases with every race met; ``control`` 288 frames in
  and out, ``errors`` 25 frames in and 24 out (one frame is lost to the case's reset, as before).
- ``tb/run.sh``: 14 of 14 runs pass, and 14 of 14 with 10 header processors
  (``tb/run.sh --processors 10``).
- With the fault applied, ``tb/run.sh test=control test=errors``::

      evicted_key_way:     FAIL test=control (0 s, exit 0) MISMATCH cycle 13018 ctrl_out_data expected c0a80a30 got c0a80900
      skid_cut_mark_lost:  FAIL test=errors (0 s, exit 0) MISMATCH cycle 4008 mac_ready[1] expected 1 got 0

  The first is the second word of K's fallback request, which names J. The other run passes in each.
- The ECO revision's and the metal revision's cases were written again (``make eco-cases``,
  ``make m1-cases``; the ECO's patch did not change, since its cases differ from the base's only in
  ``overflow``). Both benches pass 14 of 14. Each fault applied to each revision's patched sources
  fails the same run at the same cycle with the same mismatch.
- ``make function`` (sign-off command, lock, design, bench, coverage, mutants and faults): SIGNOFF
  PARTIAL with all six passed in 5 min 19 s. Bench 15 of 15 items, lines 100% (1,713 of 1,713),
  branches 99.7% (778 of 780), mutants 87% of 30 (26) and 95% of 20 in control (19), and faults 2
  of 2. The survivors are mutants 0 (``lookup.b_evict``), 8 (``event_error_frame``), 9
  (``token_vc_index``) and 27 (``primary_pick_equal``), which runs r15, r25 and r33 argue, and in
  control 107, processor 1's ``credit_return`` stuck at 0.
- The ``faults`` check first failed on item names that did not exist (``bench:test=control``); the
  bench's items are ``run/test=NAME``.

Layouts and sign-off
--------------------

No RTL changed, so the layouts are run r38's. On a new machine with an empty build folder, ``make
final`` at 8 threads laid the base out again in 6 minutes, and ``make base-layout`` found its final
DEF and GDS equal to ``runs/base-layout-1.3.sha256``. ``make eco-gds`` and ``make m1-gds`` made the
ECO and metal revisions on it (3 and 5 minutes), and ``make m1-synth`` the metal revision's
synthesized reference.

Base, whole run at ``-j 8`` on commit e979741 (32 minutes)::

    SIGNOFF PASS shortcut_engine: 31 passed; not applicable: frozen, rebuilt, levels

The figures are run r38's: setup +0.178 ns, hold +0.080 ns, 232.8 mW, 116,890 synthesized cells,
and ``record`` passed all 17 items against ``runs/signoff.csv``. ``faults`` passed 2 of 2 (40 s),
``gatesim`` 24 of 24 with the new cases on the synthesized and final netlists, ``bench`` 15 of 15,
lines 100% (1,713), branches 99.7% (778 of 780), mutants 87% of 30 and 95% of 20 in control. The
29 checks of run r38's record run did not count ``record``, which ``--record`` writes, or
``faults``, which the configuration did not have.

The ECO and metal revisions were not signed off in whole runs. Their ``gatesim`` passed 24 of 24
each with the new cases (``signoff run CONFIGURATION --only gatesim``; the metal revision's first
try failed on its missing synthesized netlist, and passed after ``make m1-synth``). ``make
eco-function``: lock, design, bench 15 of 15, lines 100% (1,718), branches 99.7% (778 of 780),
mutants 87% of 30 and 95% of 20 in control, the same five survivors as the base. ``make
m1-function``: the same checks pass, lines 100% (1,727), branches 99.7% (789 of 791), mutants 87%
and 95% with the same survivors; the metal revision's own ``faults`` passed 3 of 3 on its new cases
(``--only faults``, 103 s).

CI
--

A clean clone of e979741, run as ``.ci/run`` with an empty HOME and an empty build folder, passed in
17.7 minutes at 8 threads, beside the metal revision's function and faults runs; its ``make
function`` passed the faults check with the rest.
