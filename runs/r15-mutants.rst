Better tests for the mutant survivors of r14
============================================

Run r15 is the sign-off command's function checks on commit 587710e, after new stimulus in the
flush, control and errors cases. The RTL, the draw and its seed are those of r14, so the same 30
mutants over all modules and 20 in control logic were drawn. The command was::

    signoff run signoff/shortcut_engine.toml --only design,bench,coverage,mutants --out build/signoff/r15

It ran on three cores beside other jobs. The mutant check now passes both bars::

    PASS  mutants      2 of 2 items passed, 901 s
          all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
          control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
          survivor 0 (all): rtl/lookup_engine.sv:532: lookup.b_evict inverted in 'end else if (compare_now) begin'
          survivor 8 (all): rtl/control_registers.sv:87: control.registers.event_error_frame is never reset
          survivor 9 (all): rtl/table_write_slot.sv:64: control.write_slot.token_vc_index is never reset
          survivor 27 (all): rtl/flush_entry.sv:100: ordering.entry[0].table_entry.primary_pick_equal is never reset
          survivor 105 (control): rtl/header_processor.sv:162: '|credit_return' stuck at 0, in the logic of processors[1].unit.busy

The same command on the r14 tests (commit 98c8250, folder ``build/signoff/base``) gave 24 of 30 and
18 of 20, as r14 did. A run on commit 6d138fc, before the mutant row came off ``signoff/pending``,
caught the same 26 and failed only on that row, since sign-off fails a pending row under which nothing
fails.

=====================  ============  ============
Draw                   r14           r15
=====================  ============  ============
all modules (30)       24 (80%)      26 (86.7%)
control logic (20)     18 (90%)      19 (95%)
=====================  ============  ============

Caught survivors
----------------

Survivor 28 inverts bit 0 of one entry's constant in the ``park_entry`` select, so an install parked
behind that entry waits for the entry below it. Installs parked behind entries 1, 3, 5 and 7 had left
it alive. The mutant was run alone in the sign-off command's mutant build against cases that parked
behind one entry at a time. Entries 7, 9, 13, 15, 17, 19, 21 and 23 left it alive and entry 11
caught it, so the select is entry 11's. The flush case now fills all 24 entries with MAC keys in
LE-ARP way 1, which the case leaves empty, and parks an install behind each odd entry from 9 to 23
while the even entry below is in use. ``test=flush`` catches it.

Survivor 19 of this draw is not the write-through read that the r14 row named. It ties the read
enable of shortcut way 1 low, so that way never reads. No case read a shortcut from way 1. The control
case now sends frames from 6 cycles before to 13 cycles after shortcut installs into both ways, as it
did for the four LE-ARP ways, and a second frame 45 cycles after each install, which reads the SRAM
and not the bypass. ``test=control`` catches it.

Control survivor 103 loads ``b_replaced`` in every cycle but the compare, so an install takes its
replaced bit from the capture registers one cycle early, when they still hold the previous shortcut
read. In the old replaced case the frame read just before the install had the same destination, which
gave the same bit. The flush case now installs a settled shortcut again right behind a frame to
another shortcut index while its router's MAC is under flush. The next frame to the destination must
switch under the IPv4 key. With the mutant it joins the router's MAC entry. ``test=flush`` catches it.

Remaining survivors
-------------------

Each survivor below was run against the new cases in the sign-off command's mutant build, or planted
by hand in a scratch copy of the RTL, and all runs passed. None of them can change a port under the
specification's inputs.

=============================  ===========================================  ===============================================
Survivor                       Stimulus tried                               Why no port shows it
=============================  ===========================================  ===============================================
0, ``b_evict`` hold value      An evicting install waits 58 decision        The inverted hold value is wrong only in even
inverted                       cycles for a free entry with all 24 in use   cycles, and every reader (``need_entry``, the
                               (``test=flush``)                             re-arm and the allocation) is gated by the odd
                                                                            decision phase.
8, ``event_error_frame`` not   A 4-cycle reset that falls 0.2 of a period   Without its reset the register loads the
reset                          after the error count reaches the register   cleared count at the first of the reset's
                               (``test=errors``, seen in a waveform)        four edges. Only a reset shorter than one edge
                                                                            could show it, which the specification's
                                                                            minimum of four edges rules out.
9, ``token_vc_index`` not      Resets with an install parked, from zeros    It is read only for a token, and every token
reset                          and from random flip-flops (``test=reset``)  follows a load that sets it.
27, entry 0's                  The same random-start reset run              The select is read only while the entry is
``primary_pick_equal`` not                                                  valid, and an entry becomes valid only at a
reset                                                                       decision whose item passed a compare, which
                                                                            loads the register.
105, ``|credit_return`` off    None can reach it                            A credit return always comes with an occupied
the clock-gate enable                                                       frame slot or a frame end, which keep the
                                                                            gate open. This was proved as an assertion in
                                                                            a scratch copy of ``header_processor`` with
                                                                            the bench's clock-gate model, by SymbiYosys
                                                                            with ABC's PDR engine in 2 s. The weaker claim
                                                                            without the occupied slot fails there in 15
                                                                            steps.
Write-through read in a        The cache SRAM wrapper's read enable tied    The written data reaches the capture registers
cache's write slot (not        high in a scratch copy, all 13 runs, with    only in the cycle after a compare with no new
drawn in r15)                  the LE-ARP and shortcut probes               read, and the next read overwrites them before
                                                                            any compare.
=============================  ===========================================  ===============================================

Run time
--------

The cases grew from 58,538 to 65,488 cycles over the 12 runs in sign-off's list (417 to 461 us
simulated), and each run stays under 1.3 s. At three cores on a loaded machine the function checks
took:

===========  ====================  ====================
Check        r14 tests (base)      r15
===========  ====================  ====================
design       4 s                   4 s
bench        86 s                  136 s
coverage     90 s                  140 s
mutants      983 s                 901 s
whole call   16 min 25 s           15 min 3 s
===========  ====================  ====================

The bench and coverage times are mostly the simulator's build and moved with the machine's load
(load average 2 to 17), not with the longer cases. Coverage is unchanged: 1,651 of 1,651 lines and 756 of
758 branches.

Not checked: the gate-level runs and the rest of the sign-off command were not run on this commit.
The proof of survivor 105 and the planted write-through read stayed in scratch folders outside the
repository.
