Run r30: first layouts of the metal revision
============================================

Commit b69b458 (a commit of a session that did not land; the same files landed in 449235b), working copy with the release 1.1 base rebuilt at 8 threads (`make gds`; final DEF
byte-equal to run r28's, GDS equal but for its dates). The metal revision's stage
(`make m1-final FLOW_THREADS=8`) reads the base's routed database, connects spare cells and routes
the changed nets with every other net held.

Taps. `scripts/m1_taps.py` evaluates every net of the base's final netlist over 6,144 random register
states and inputs and finds, per uplink, the bank's pop, the scheduler's chosen sop (equal to the
bank's wherever a word is taken), the skid buffer's empty and full flags, the output load and the
clock gate's enable, and for the identity the select of address 0x000 and the reply register's load.
No single net gives the bank's sop (synthesis merged it into the scheduler's choice), so the flag is
the pop AND the chosen sop. The skid entries' loads exist in no single net either, so the skid bits
are written in the RTL patch as the spares build them: the second loads while busy and not full, the
first while busy unless a word waits. The bench passes with that form (13 of 13, `make m1-bench`).

Routing. Every other net is written as special wiring into a scratch copy, with a pin of its own laid
over a held wire where a tapped net gains a branch, so that the router never lands on the via that
the held net already has on a cell pin. Rounds skip spares whose pins the router could not reach and
branch points that met another net:

======  ===================================================  ==========
Round   Router violations on changed nets                    Skipped
======  ===================================================  ==========
1       5 (2 Metal1 spacings at spare mux pins, 3 shorts)    5 spares
2       1 (short with a hold bank's net)                     1 spare
3       0
======  ===================================================  ==========

The splice reports 131 nets routed whole, 42 branches, on Metal1 to Metal4 and Via1 to Via3, and
138,282 nets, the components, pins and supply wiring as in the base.

Timing. The first layout, with each tap's buffer taken near the uplink's skid buffer, missed setup by
5.86 ns: the egress[1] clock gate's enable (a nand3_1) drove 0.33 pF to a spare inverter 750 um away.
Taking each tap's buffer nearest to its driver and the enable through a spare drive-4 buffer gave:

=========================  ==========  ==========
Figure (flow, slow)        First       Second
=========================  ==========  ==========
Setup worst slack (ns)     -5.86       -2.50
Setup total (ns)           -435.8      -13.30
Hold worst slack (ns)      +0.09       +0.09
Spare cells used           89          93
=========================  ==========  ==========

The worst paths end at the new flip-flops of uplinks 1 and 3 (spare groups 78, 17, 11, 42), whose
taps lie 130 to 660 um from the skid buffer, and at egress[3]'s skid buffer (-0.14 ns).

Equivalence. \`make m1-equivalence\` proves the second layout's final netlist equal to the patched RTL
from reset, with scan held off (714 s, verdict EQUIVALENT), so every tap found by its function holds.
Its test on a netlist with one inverted output (\`make m1-equivalence-test\`) was not run.

Masks. \`make gds-layers\` on the two final streams (10 s):

    Changed layers: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 49/0 Via3.drawing, 50/0 Metal4.drawing
    Masks to be made: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
    GDS layer comparison passed: 7 metal and via layers differ, no base layer

Not run: sign-off of the metal revision, its own checks and hand-off views.
