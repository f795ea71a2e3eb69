Run r38: order across two keys, the three revisions laid out again
==================================================================

A port's frames to one IPv4 destination can be held under two keys, the destination and their DMAC.
An entry's request waited only for its own markers, put into the order FIFOs at its allocation or
re-arm, so frames that another entry held then, which enter an order FIFO only at that entry's
release, were ordered against nothing, and the port's later frames, held under the new entry or
forwarded after its release, could leave first (design review row I10). Commit 4c2a767 mends the
frozen RTL of every revision and the reference model: in the cycle after its allocation or re-arm
each entry loads the set of entries of the other key kind in use, an entry drops out of that set at
its next release, and the waiting entry then puts second markers into every order FIFO, behind the
released frames, before its request may go. An IPv4-keyed entry leaves out a MAC-keyed entry that
loads in the same cycle, which waits for it instead. This costs 26 flip-flops an entry, 624 in all
(Shortcut engine interface, sections Order and flush and Release).

Function
--------

The bench case ``paths`` gains a part "two keys" with four scenarios, in each of which a port's
frame A is held under one key and its next frame to the destination, B, is held under the other key
or forwarded: a release after another key's switch, then B held under that key (1) or forwarded
after that key's release (2); a fallback flush beside A held under its DMAC's entry (3); and another
port's switch to a new shortcut while A waits under its DMAC's entry (4). The case grows to 20,900
cycles. Each part alone fails on the RTL before the mend by the bench's own order check with 10
header processors::

    ERROR cycle 16367: order: frame 105 (out at cycle 16359 on uplink 0) left after frame 107 (out at cycle 16114 on uplink 1), which arrived later from port 0 to IPv4 c0a80781
    ERROR cycle 17736: order: frame 105 (out at cycle 17728 on uplink 0) left after frame 107 (out at cycle 17362 on uplink 1), which arrived later from port 0 to IPv4 c0a80782
    ERROR cycle 18478: order: frame 105 (out at cycle 18470 on uplink 1) left after frame 106 (out at cycle 18245 on uplink 1), which arrived later from port 0 to IPv4 c0a80783
    ERROR cycle 19638: order: frame 105 (out at cycle 19630 on uplink 1) left after frame 107 (out at cycle 19524 on uplink 2), which arrived later from port 2 to IPv4 c0a80784

and the reference model before the mend reports an order miss in each part. Against the new expected
files the whole case fails on the old RTL at cycle 10739, where an earlier part's request now waits.
The case ``flush`` keeps its races with the new rule: the entry number races put the IPv4 keys on
entries 4 and 5 between MAC-keyed pairs, and a last part holds a switch at the decision for a free
entry with a frame of its key behind it, which reads the switch's path-new clear and joins its entry
(one flush request). A first layout of the races with the IPv4 keys on entries 0 and 1 let the
sign-off's mutant of entry 5's MAC-key compare survive, and the mutants fell to 25 of 30 (83%);
with entry 5 IPv4-keyed again they are 26 of 30. All 14 bench runs pass, also with 10 header
processors; the ECO's and metal revision's benches pass 14 of 14 with their patches written again
(the ECO's model patch answers the destination's request before the router's in the part with an
IPv4-key entry at its limit, since the router's entry now waits for it).

Base layout
-----------

The change adds about 2,500 cells to the ordering controller, and the placer's density rose from
0.86 to 0.89. The first layouts, each of the committed RTL with ``make gds FLOW_THREADS=8``:

====  =========================================================  =============  ===============
Run   Change                                                     Base setup     ECO setup
====  =========================================================  =============  ===============
1     the new RTL                                                +0.072 ns      -0.398 ns
2     one site of padding round the control unit's registers     -0.11 ns       -0.135 ns
      and reply select
3     SRAM flip-flops tiled at their pins and held through       +0.129 ns      -2.220 ns
      legalization; readback gates packed at the reply select
4     a reserve in the base's repairs for the ECO's paths        +0.133 ns      +0.096 ns
5     the same for the metal revision's paths                    +0.164 ns      +0.103 ns
====  =========================================================  =============  ===============

- Run 1: the ECO missed on three families: the release's push through the limit compare (the base
  kept 0.51 ns from the held counts to the push, 0.84 ns in run r37), the readback into reply bits 8
  to 13 (no free site lay within 30 um of the reply select, and the readback gates were packed 123
  um away) and the load of the new registers. The ECO patch also needed two changes: a buffer
  between ``timeout_limit[0]`` and its load select, and a readback a221oi that the layout's repair
  had rebuilt under a name of its own.
- Run 2: with the padding the ECO packed its gates within 40 um and missed by 0.135 ns, but the
  base itself missed by 0.11 ns: legalization had moved three VC table captures 350 um from their
  SRAM's pins.
- Run 3: the tiling kept every SRAM flip-flop within 18 um of its pins' mean x, but the held counts
  kept only 0.15 ns to the push. The ECO read -1.009 ns at its first routed timing, on the base's
  gates from the full flags to the push, and -2.220 ns after its three repair rounds.
- Run 4: ``flow/eco_reserve.tcl`` holds the paths that the ECO lengthens shorter than the clock in
  the base's place, clock tree and route repairs (held counts to the push and the decision 0.8 ns,
  the timeout's load 0.6 ns, reply bits 8 to 13 0.4 ns). The base kept 0.95 ns to the push and the
  ECO closed, but the metal revision missed by 0.60 ns into reply bit 0 and by 0.48 ns into its
  skid bits behind uplink 0's clock gate enable, a nand3_1 that its tap gave 0.14 pF of wire. Its
  router had first stopped on two branch pins off their tracks.
- Run 5, the layout kept: the reserve also holds reply bits 0 and 1 0.9 ns and the egress clock gate
  enables 1.2 ns short. The base kept 1.12 ns into reply bits 0 and 1 and 1.51 ns into the enables.

=====================================  ======================  ======================
Figure                                 Run r37                 Run r38
=====================================  ======================  ======================
Synthesized cells, registers           113,654, 22,047         116,901, 22,677
Placement density                      0.86                    0.90
Flow setup, hold                       +0.137 ns, +0.087 ns    +0.164 ns, +0.078 ns
First global route overflow            383 tracks, 326 edges   1,508 tracks, 1,213 edges
Sign-off setup, hold                   +0.164 ns, +0.087 ns    +0.178 ns, +0.080 ns
IR drop                                0.175% (2.10 mV)        0.175% (2.10 mV)
Power                                  229.8 mW                232.8 mW
Sign-off                               SIGNOFF PASS, 29        SIGNOFF PASS, 29
=====================================  ======================  ======================

The layout is the same at run 5 in a folder of its own and again in ``build/shortcut_engine``
(final DEF, netlist and routed database byte-equal), so the flow repeats at 8 threads.

::

    SIGNOFF PASS shortcut_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's worst setup path is the VC table's read into ``lookup.vc_capture[5]``, the worst hold
path a hold bank's write data into its SRAM. Lines 100% (1,713), branches 99.7% (778 of 780),
mutants 87% of 30 and 95% of 20 in control, with the survivors of run r25 and processor 1's credit
return. LVS compared 204,337 instances, 168,852 nets and 812 ports. ``runs/base-layout-1.3.sha256``
holds this layout's checksums.

ECO revision
------------

The ECO patch needed two changes on this base (commit 6c1f5c1): the layout's repair had put a buffer
between ``timeout_limit[0]`` and its load select, and rebuilt the readback's a221oi under a name of
its own. The new gates are packed beside their logic; a gate that drives base logic is no longer
pulled towards the new flip-flops, so the readback gates stand at the reply select (commit 5ff0de0).
On run 5's base the routed repair rounds read -0.198, +0.020, +0.103 and +0.103 ns: 622 cells added
(478 of the patch), 78 moved and 12 resized, none removed. The scan joins reach up to 809 um.

::

    SIGNOFF PASS shortcut_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures: setup +0.090 ns (the phase register into the VC table's enable), hold +0.080 ns,
90 cells moved or resized (limit 300), 232.9 mW, lines 100% (1,718), branches 99.7% (778 of 780),
mutants 87% and 95%, and frozen found no change in pins, outline or clock tree. The equivalence
checker proved the ECO's final netlist equal to the patched RTL in 26 s and failed on an inverted
output as it must. The own checks passed and failed on their damaged inputs (scan shift over 16
chains of 1,435 to 1,436 flip-flops), and the loop report reads 1.778 ns from the key match to the
decision, also through the 934 cells between the hold limit and the decision.

Metal revision
--------------

``make m1-taps`` found the taps again on this base. Three changes were needed:

- Run 4's base: the router stopped on two branch pins laid over held wires off their layer's tracks
  (DRT-0073, no access point). Branch points now lie only on on-track wires (commit 53a17e4).
- Run 5's base: one tapped net held no on-track Metal2 to Metal4 wire of 2 um and had Metal5 wiring,
  so that it could be neither branched nor routed whole. A net without such a wire now takes the
  nearest on-track wire with 100 nm beside the pin (commit f1048fe).
- The first sign-off of the result failed one antenna rule: uplink 0's clock gate enable had a repair
  buffer 300 um from the gate with its wire on Metal5, and the branch from that wire's Metal4 joined
  its strong tap's gate to the driver only through Metal5 (ratio 242 against 200). The enable tap now
  follows back through plain buffers to the logic's own net, on Metal2 and Metal3 beside its driver
  (commit bdcdd72). The router's own antenna check had found nothing on either layout.

The metal revision then routed in three rounds on its spares: 101 spares in 17 groups, 144 nets
routed whole and 40 branches on Metal1 to Metal4, 0 router violations, final setup met.

::

    SIGNOFF PASS shortcut_engine_m1: 31 passed; not applicable: rebuilt, levels, record

Sign-off's figures: setup +0.104 ns (processor 3's sop into a spare flip-flop of the held-frame
flag), hold +0.080 ns, 232.8 mW, lines 100% (1,727), branches 99.7% (789 of 791), mutants 87% and
95%, faults 3 of 3, and frozen found 0 changes in the base layers, pins, outline, clock tree, Via4,
Metal5, TopVia1 and TopMetal1. ``make gds-layers`` found Metal1 to Metal4 and Via1 to Via3 changed
and no base layer, and failed on a copy with one cell moved; ``make m1-taps-check`` found the
committed taps the base's.

Protocol models
---------------

Both Murphi models carry the wait as a rule under test, ``OTHER_KIND_WAIT``, and pass with it (the
message model, with a key D whose frames carry DMAC A and 3 descriptors, 5,037,681 states in 187 s;
the pipeline model 496,558 states in 101 s). Without it the message model meets the first two cases
of design review row I10 and the pipeline model the third; the fourth needs a second DMAC, which
neither model has, and the bench's ``paths`` run covers it. The pipeline model now follows the
lookup engine's stages: a frame's path is chosen once the decision stage is empty and merges the
queued path-new clear, as the RTL's compare does. The second switch of M that it reported at 3
descriptors in run r37 came from its own earlier read without that merge, not from the design, and
the specification's statement that every write is merged into the reads issued before it holds
(Shortcut engine specification, section Release of the ordering controller).

Views, checks and CI
--------------------

``make equivalence`` proved the base's final netlist equal to the RTL in 28 s and failed on an
inverted ``mac_ready[0]``; the metal revision's took 1,117 s at 8 threads beside other runs, and its
test failed as it must. The own checks of the three revisions passed and each failed on its damaged
input: scan shift over 16 chains (1,434 to 1,435 flip-flops in the base and the metal revision), no
unknown control output, clock insertion 2.340 ns and skew 0.306 ns at the slow corner in the base,
the floorplan check, the spares, and loop reserves of 1.866 ns (base) and 1.778 ns (ECO).
``make handoff`` built the views of the three revisions and the hand-off check passed on each;
``make handoff-test`` failed on its damaged views. ``make base-layout`` holds the base to
``runs/base-layout-1.3.sha256``, ``make gds-layers`` passed, and ``make doc-picture`` drew the
README's picture. The bench passes 14 of 14 runs, also with 10 header processors; the ECO's and metal
revision's 14 of 14. A run of ``.ci/run`` on a clean clone of 05238e2 with an empty HOME passed in
14.9 minutes at 8 threads, beside the extra DRC run of the base.

Found and not mended
--------------------

- The order guarantee for an IPv4 destination still assumes one DMAC for a port's frames to it while
  they take no shortcut. Frames on a new shortcut with two DMACs can be held under two MAC-keyed
  entries, which do not wait for each other, and leave out of order (found by reasoning, not run).
- The layout's reserves are sized on this run's trials. A base laid out again can leave less on a
  path that they do not name.

Not run or not met
------------------

- The release run from a clean checkout, which makes release 1.3.
- The kit's extra DRC rules on the ECO and metal revisions' layouts. On the base's layout they passed
  (``signoff run`` on a build-folder copy of its configuration with ``extra_rules = true``, ``--only
  drc -j 3``): 862 rules, 0 markers, in 82 minutes beside the other runs.
- The integration guide's port arcs of the metal revision, which ``scripts/guide_figures.py`` does
  not read.
