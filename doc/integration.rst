Shortcut engine integration guide
=================================

The shortcut engine is delivered as one hard block, ``shortcut_engine``, in IHP SG13G2. It has one
clock, one reset, 810 signal pins on its four edges and its supply on TopMetal1 straps. You place it
from its LEF abstract, time it at the top with its Liberty model, and reach its supply from
TopMetal2. The block uses Metal1 to TopMetal1, and TopMetal2 belongs to the top.

This guide describes release 1.3, which is in work on main. Its three revisions are laid out again
on a new base layout from the RTL with the ordering mends (run r38). All three are signed off with
``--record``. The release run from a clean checkout, which makes the release, has not been made.
`Release 1.3 base revision`_, `Release 1.3 ECO revision`_ and `Release 1.3 metal revision`_ give
their figures and what changed at the top since release 1.2. ``make guide-figures`` reads the
figures from the views, the final DEFs, the own clock reports and the sign-off reports
(``scripts/guide_figures.py``).

The other sections are kept as the record of the earlier releases. The sections from `Placing the
block`_ to `Spare cells`_ give the figures of release 1.1 (commit 5cc3354), whose two revisions were
laid out in run r27 and which the release run r28 rebuilt byte for byte from a clean checkout and
signed off under ``--release``. Only `Metal revision`_ differs, with the metal revision's first
layout, on release 1.1's base (run r32). `Release 1.2 base revision`_ and `Release 1.2 ECO
revision`_ give the figures of release 1.2 (commit 50162dc, release run r36), and `Changes from
release 1.0`_ what release 1.1 changed. Release 1.1 holds three ordering faults that release 1.2 mends (Shortcut engine interface,
sections Flush entries and Fallback flush), and release 1.2 holds faults of the port-owned flush
entries and of the order across two keys that release 1.3 mends (sections Flush entries and Order
and flush). The views of each release replace those of the release before as a whole, and must not
be mixed with them.

Views
-----

``make handoff`` builds the views of all three revisions, each from its own final layout, and then checks
them. The base revision's views are written to ``build/shortcut_engine/handoff/`` and the ECO
revision's to ``build/shortcut_engine_eco/handoff/``, with the same file names. ``make handoff-base``
and ``make handoff-eco`` build one revision each, and ``make handoff-m1`` the metal revision's
(`Metal revision`_).

=================================  =================================================================
File                               Content
=================================  =================================================================
``shortcut_engine.gds``            The layout, with the cells' and SRAMs' layouts merged
``shortcut_engine.lef``            The abstract: outline, signal and supply pins, blockages
``shortcut_engine_slow.lib``       Timing model at the slow corner
``shortcut_engine_typical.lib``    Timing model at the typical corner
``shortcut_engine_fast.lib``       Timing model at the fast corner
``shortcut_engine.v``              The final netlist, fill, tie and antenna cells included
``shortcut_engine.slow.spef``      Parasitics at maximum RC, for the slow corner
``shortcut_engine.typical.spef``   Parasitics at nominal RC, for the typical corner
``shortcut_engine.fast.spef``      Parasitics at minimum RC, for the fast corner
``shortcut_engine.func.sdc``       Constraints of the functional mode
``shortcut_engine.shift.sdc``      Constraints of the scan shift mode
=================================  =================================================================

The check reads the abstract back and holds its outline, pins, layers and blockages to the final
DEF, the netlist's ports and the pin sides of the floorplan. It finds every signal pin of the abstract
on metal of the GDS at the abstract's origin. It holds each model's pins to the netlist's ports,
requires the arcs to ``clk_core`` on every interface port, and requires the fast model's
clock-to-output delay to lie below the slow model's at every output. It also reads the ports of each
SPEF and the clock period of each mode's constraints. ``make handoff-test`` shows the check failing
on an abstract with one pin removed and on the slow model given as the fast one.

Placing the block
-----------------

The abstract's outline is the die, 2,935.04 x 1,841.96 um, with its origin at the die's lower left
corner. The GDS cell has its origin 0.08 um to the left of and 1.34 um below that corner, which the
abstract gives as ``FOREIGN shortcut_engine 0.080 1.340``. Place the block by its abstract, and the
GDS then falls on the same spot when the top's layout is merged.

The abstract blocks Metal1 to Metal5 over the whole die. TopMetal1 is blocked everywhere except on
the supply straps, which are the block's supply pins. You can route the top's signals and grid over
the block on TopMetal2 only. The pin sides below hold for the block in R0, with the MAC pins facing
west.

Ports
-----

The signal pins lie on the die edge, on Metal3 on the west and east edges and on Metal2 on the north
and south edges. Each pin is 0.72 by 0.2 um on Metal3 and 0.2 by 0.72 um on Metal2. The positions
below count from the die's lower left corner, and the abstract gives each pin's exact place. The
ports' functions and widths are given in the Shortcut engine interface, section Ports.

=====  ======  ==============================================  ====  ====================================
Edge   Layer   Ports                                           Pins  Span along the edge (um, run r27)
=====  ======  ==============================================  ====  ====================================
West   Metal3  ``mac_*``                                       288   y from 777.3 to 1,285.5
East   Metal3  ``sar_*``                                       416   y from 39.8 to 1,480.4
North  Metal2  ``ctrl_*``                                      70    x from 2,644.2 to 2,710.5
South  Metal2  ``clk_core``, ``rst_core_n``, ``scan_*``        36    x from 31.1 to 1,178.3
=====  ======  ==============================================  ====  ====================================

The positions are the pins' centres. The pins on the west and east edges lie on a grid of 0.84 um,
and those on the north and south edges on a grid of 0.96 um. The ``mac_*`` pins form one group. The
``sar_*`` pins form three groups, 106 pins from y = 39.8 to 450.6 um, 280 pins from y = 847.1 to
1,165.4 um, and the 30 pins ``sar_descriptor[2]`` to ``sar_descriptor[31]`` from y = 1,407.3 to
1,480.4 um. The pins of release 1.0 lay elsewhere on the same edges (see `Changes from release
1.0`_).

The north edge holds the ``ctrl_in_*`` pins first from the west and then the ``ctrl_out_*`` pins,
0.96 um apart over 66.2 um, east of the lookup SRAM rows. On the south edge ``clk_core`` lies at x =
1,178.3 um with ``scan_en`` beside it, and ``rst_core_n`` at x = 765.5 um with ``scan_mode`` beside
it. The ``scan_in`` pins lie in two groups, ``scan_in[0]`` and ``scan_in[10]`` to ``scan_in[14]``
from x = 31.1 to 35.9 um and the other ten from x = 1,154.3 to 1,163.0 um. The ``scan_out`` pins lie
from x = 721.4 to 753.0 um.

Clock
-----

``clk_core`` is the block's only clock. It runs at 155.52 MHz (6.430 ns) in the functional mode and
at 50 MHz (20 ns) in the scan shift mode. The block's tree starts at the ``clk_core`` pin and has
nine clock gates, one for each header processor, each egress scheduler and the lookup pipeline. The
SRAMs' clock pins are tapped ahead of the flip-flops.

The top balances its own registers that exchange data with the block against the block's insertion
delay. The timing models give that delay as the clock tree path from the ``clk_core`` pin to the
block's registers, and the project's own clock check reports it on the routed database. The own check
counts from the input of the ``sg13g2_buf_4`` that the constraints put in front of ``clk_core``, so
its figures include that buffer.

=========  ===============================  ===========================  ===========================
Corner     Model clock tree path (ns)       Own check, registers (ns)    Own check, SRAM clock pins
=========  ===============================  ===========================  ===========================
slow       1.843 to 2.382                   2.513 latest, skew 0.258     1.947 to 2.395 ns
typical    1.184 to 1.531                   1.598 latest, skew 0.156     1.234 to 1.515 ns
fast       0.808 to 1.041                   1.077 latest, skew 0.106     0.832 to 1.017 ns
=========  ===============================  ===========================  ===========================

The model figures are from run r27's views, at a ``clk_core`` slew of 0.1 ns. The own check's figures
are from run r27's ``make clock-report``. Sign-off's clock check of run r27 reads 0.248 ns of skew, and
a mean arrival of 2.275 ns at the registers at the slow corner. The specification's limits are 3.0 ns
of insertion delay and 0.6 ns of skew at every corner. The slow corner's insertion delay of 2.513 ns
lies 0.487 ns inside its limit.

Timing model
------------

Each model is one Liberty cell, ``shortcut_engine``, with its port arcs to ``clk_core``, the clock
tree paths, the minimum period and pulse width of ``clk_core``, and the pin capacitances and limits.
Each corner's model was written in a session that held that corner's views alone, because with
several corners loaded the fast model takes the slow corner's clock-to-output delays and hides hold
misses at the top.

=========  =====================  =====================  =================================  ==============================
Corner     Cells                  SRAMs                  Wires                              Model
=========  =====================  =====================  =================================  ==============================
slow       1.08 V, 125 C          1.08 V, 125 C          maximum RC, capacitance x 1.12     ``shortcut_engine_slow.lib``
typical    1.20 V, 25 C           1.20 V, 25 C           nominal RC                         ``shortcut_engine_typical.lib``
fast       1.32 V, -40 C          1.32 V, -55 C          minimum RC, capacitance x 0.88     ``shortcut_engine_fast.lib``
=========  =====================  =====================  =================================  ==============================

The models are written in the functional mode. They carry the block's 5% derates on its own clock
and data paths, and they leave out the clock uncertainty and the drivers at the ports, which the top
applies itself. Note that a derate that the top applies to every cell also scales the models'
clock-to-output arcs a second time. Set the block instance's cell derate to 1.0 to avoid that.

The arcs at the interface ports are given below at a ``clk_core`` slew and an input slew of 0.1 ns
(the tables' nearest point, 0.0966 ns) and a load of 23.4 fF. That load is a point of most output
tables, and the figures of the others (135 of 459 outputs in the slow model) are interpolated in
load between their two nearest points. A setup or hold figure is the time that the data
must arrive before, or stay after, the rising edge at the ``clk_core`` pin, and it already contains
the block's clock insertion delay. That is why the hold figures are large and the setup figures can
be negative.

========================================  ==================  ================  ================  ================
Ports                                     Arc                 Slow (ns)         Typical (ns)      Fast (ns)
========================================  ==================  ================  ================  ================
MAC inputs                                setup               -1.252 to 0.375   -0.812 to 0.122   -0.576 to 0.023
MAC inputs                                hold                0.807 to 1.675    0.612 to 1.079    0.481 to 0.757
``mac_ready``                             clock to output     3.143 to 3.354    2.007 to 2.119    1.361 to 1.407
SAR outputs                               clock to output     2.853 to 4.787    1.819 to 2.925    1.221 to 1.849
``sar_ready``                             setup               0.320 to 0.631    0.127 to 0.333    0.049 to 0.189
``sar_ready``                             hold                1.333 to 1.656    0.876 to 1.071    0.588 to 0.725
``ctrl_in_*``, ``ctrl_out_ready``         setup               -0.636 to 0.325   -0.450 to 0.088   -0.351 to -0.044
``ctrl_in_*``, ``ctrl_out_ready``         hold                0.184 to 1.232    0.225 to 0.843    0.261 to 0.608
``ctrl_out_*``, ``ctrl_in_ready``         clock to output     3.524 to 4.753    2.210 to 2.929    1.484 to 1.879
========================================  ==================  ================  ================  ================

The figures are from run r27's views. The minimum period of ``clk_core`` is 6.098 ns in the slow
model, 3.677 ns in the typical model and 2.393 ns in the fast model. The slow figure is the period
less the 0.2 ns uncertainty and the routed setup slack of 0.132 ns that the layout tool reads in run
r27. Sign-off read 0.081 ns of setup slack on the same layout, which gives 6.149 ns, so allow
0.051 ns more than the slow model states.

The models leave out the following, which you must cover at the top by other means:

- The scan shift mode. ``scan_en`` and ``scan_mode`` are held at 0, so ``scan_in``, ``scan_en`` and
  ``scan_mode`` have no arcs. Time the shift at the top with the netlist, the SPEF and the shift
  mode's constraints.
- The functional mode's false path to ``scan_out``. The models give ``scan_out`` clock-to-output
  arcs (3.116 to 4.826 ns at the slow corner in run r27), which the top can ignore outside shift.
- A hold check on ``rst_core_n``. Its only arc is a setup arc, from the one-period bound on the
  reset's wires (see `Reset`_).
- Bits 1:0 of each uplink's ``sar_descriptor``, which are tied to 0 and have no arcs.
- Power. The models hold no leakage or switching power.
- Paths inside the block, apart from the minimum period. Sign-off times those flat on the block. The
  SRAMs' timing rests on the kit's abstract SRAM models, so the figures that involve them are
  estimates.

Constraints
-----------

The two SDC files are the block's own constraints of each mode, written out against the routed
layout, and they need nothing but the views. They are the files to time the block alone with its
netlist and SPEF. At the top, use the models with the top's own constraints instead.

The port budgets count from the mean clock arrival at the block's registers. The written files give
that arrival as the clock pin of one register, ``hold.descriptor_first_cell[283]$_DFFE_PP0P_/CLK``
in the base revision of run r27, which is the register that the flow found nearest the mean arrival.
The ECO revision's files name another register (see `Revisions`_). The budgets themselves are
those of the Shortcut engine interface, section Ports. The sources of the two files are
``constraints/func.sdc`` and ``constraints/shift.sdc``.

=====================  ==========================================  ==========================================
Item                   Functional mode                             Scan shift mode
=====================  ==========================================  ==========================================
``clk_core`` period    6.430 ns                                    20 ns
Uncertainty            0.2 ns setup, 0.05 ns hold                  0.2 ns setup, 0.05 ns hold
``scan_en``            held at 0                                   held at 1
``scan_mode``          held at 0                                   held at 1
Port budgets           MAC 2.6 ns, SAR 2.9 ns, control 3.2 ns      8 ns at every port
Scan ports             not timed                                   8 ns
``rst_core_n``         6.430 ns to its loads, no hold check        6.430 ns to its loads, no hold check
Drive and load         ``sg13g2_buf_4`` at inputs, 10 fF outputs   ``sg13g2_buf_4`` at inputs, 10 fF outputs
Derates                5% early and late                           5% early and late
=====================  ==========================================  ==========================================

Supply
------

The block has two supply pins, ``VDD`` and ``VSS``, both on TopMetal1. Each is a set of vertical
straps, 2.2 um wide. The regular straps of the two nets alternate at a pitch of 75.6 um for each net,
so a ``VDD`` strap lies 37.8 um east of each ``VSS`` strap, and they run the height of the core.
Three shorter straps lie off that pitch beside the SRAMs: a ``VDD`` strap west of LE-ARP ways 0 and
2, a ``VSS`` strap in the gap between the LE-ARP ways, and a ``VSS`` strap in the gap between the two
columns of the hold buffer. These are pinned in pieces, so the ``VDD`` pin has 40 shapes and the
``VSS`` pin 44. The table gives the straps of run r27, with x at each strap's left edge. They are
the same as in release 1.0.

=====  ======  ==================  =========  ==============================================
Net    Straps  x (um)              Pitch      y (um)
=====  ======  ==================  =========  ==============================================
VDD    38      65.6 to 2,862.8     75.6 um    9.8 to 1,832.2
VSS    39      27.8 to 2,900.6     75.6 um    9.4 or 9.8 to 1,832.2 or 1,832.6
VDD    1       18.6                           1,449.6 to 1,617.1 and 1,668.8 to 1,832.2
VSS    1       903.2                          1,445.8 to 1,613.4 and 1,665.0 to 1,832.6
VSS    1       1,936.1                        9.4 to 192.1, 236.2 to 600.3 and 644.4 to 834.7
=====  ======  ==================  =========  ==============================================

Connect the straps from TopMetal2 straps across them, with TopVia2 vias where the two cross. The
SRAMs' array and periphery supplies are joined to ``VDD`` inside the block.

Sign-off run r27 reads 222.0 mW for the block at the typical corner, on the testbench's workload run.
The specification allows 3% of static IR drop on each rail, counted from the block's TopMetal1 pins.
At those 222.0 mW, run r27's static drop is 0.159% on ``VDD`` (1.90 mV) and 0.184% on ``VSS`` (2.21
mV), so the block uses about 0.18% of its 3%. The drop of the top's own grid from its bumps to the
block's TopMetal1 pins is the top's, and it adds to the block's. Sign-off holds every one of the 40
``VDD`` and 44 ``VSS`` pin shapes at the ideal supply, so connect every strap, and every piece of a
strap, to the top's grid. The worst points lie near the east edge: on ``VDD`` a flip-flop of egress
scheduler 3 at (2,734.5, 816.0) um, and on ``VSS`` a clock tree buffer at (2,731.4, 525.8) um.

Scan and test
-------------

The block has full scan with 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In run
r27 the chains hold 22,078 flip-flops, the 21,876 registers of the design and 202 spare flip-flops
(see `Spare cells`_), 1,379 on chains 0 and 8 and 1,380 on every other chain. They are
``sg13g2_sdfrbp_1`` cells, 441 of which are sized up to ``sg13g2_sdfrbp_2``. The chains were
stitched by location, so their order follows the placement, and the final netlist gives each chain's
order. The project's scan shift simulation passed through all 16 chains at 50 MHz in run r27.

==================  ===========  =============  ==========================================================
Mode                ``scan_en``  ``scan_mode``  Effect
==================  ===========  =============  ==========================================================
Functional          0            0              Normal operation, reset through the synchronizer
Scan shift          1            1              Chains shift, every clock gate open
Scan capture        0            1              Flip-flops load their functional inputs
==================  ===========  =============  ==========================================================

``scan_en`` is the shift enable of every scan flip-flop and the test enable of every clock gate.
``scan_mode`` takes the flip-flops' reset straight from ``rst_core_n`` instead of from the reset
synchronizer, so that the tester controls the reset. Tie both to 0 in the functional mode. Capture has
no constraints of its own. The SRAMs have no test access, because their BIST pins are tied off inside
the block, and the chains do not cover the memories.

Reset
-----

``rst_core_n`` is active low and is asserted asynchronously. Its release passes a two-stage
synchronizer inside the block, so you can release it without regard to ``clk_core``. Hold it low for
at least 4 rising edges of ``clk_core`` with the clock running. What a reset clears, when the ports
open again and the length rule are given in the Shortcut engine interface, section Reset. The wires
from ``rst_core_n`` to its loads are bounded to one period in both modes and have no hold check.
``mac_ready``, ``ctrl_in_ready``, ``sar_valid`` and ``ctrl_out_valid`` fall as ``rst_core_n`` falls,
not at a ``clk_core`` edge, so reset the MAC, SAR and host stream logic together with the block.

Fill and density
----------------

The block's rows hold filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) and no decap cells, and
its layout holds no metal fill. Metal fill and the kit's density rules are the top's. Fill the
block's area at the top, after the merge, on Metal1 to TopMetal1 over the block as over the rest of
the die, and run the density check on the merged layout. The block's own DRC runs are made on its
layout without fill, and they leave density out.

Revisions
---------

The block has two revisions with the same outline, pins, SRAM placement, clock tree and supply pins,
released in releases 1.0 and 1.1, and release 1.2 adds a third, the metal revision (`Metal
revision`_), with all three made on release 1.2's base layout (commit 50162dc).
The ECO revision adds a per-destination hold limit in ``ORDER_CONFIG`` bits 13:8, which are reserved
and read 0 in the base revision. Its function is specified in the Shortcut engine interface, section
ECO revision.

The figures below are of both revisions' layouts in run r27, the ECO revision's made by the ECO
script on the base layout. The two final DEFs have the same signal pins and supply shapes, and no
SRAM or clock tree cell differs between them. The changed instances were counted in the two final
DEFs, fill, decap and antenna cells left out, and they agree with the ECO step's own count.

==========================  =========================================  ============================================
Item                        Base revision, run r27                     ECO revision, run r27
==========================  =========================================  ============================================
``ORDER_CONFIG`` 13:8       reserved, read 0                           per-destination hold limit, 0 for none
Layout                      the flow's layout                          the base layout changed by the ECO script
Changed instances           none                                       721 added, 7 removed, 28 resized, 17 moved
Flip-flops                  21,876, and 202 spare flip-flops           21,882, the six new ones on existing clock
                                                                       leaves, and 202 spare flip-flops
Scan chains                 1,379 or 1,380 flip-flops                  chains 0 and 8 two longer and chains 6 and
                                                                       7 one longer, 1,380 or 1,381 flip-flops
Minimum period, slow model  6.098 ns                                   6.240 ns
Setup slack by sign-off     +0.081 ns                                  +0.015 ns
Sign-off                    SIGNOFF PASS                               SIGNOFF PASS
Views                       ``build/shortcut_engine/handoff/``         ``build/shortcut_engine_eco/handoff/``
==========================  =========================================  ============================================

Both revisions' views use the same file names and the same cell name, ``shortcut_engine``, so keep
them in their own folders and never mix the views of the two. Take the ECO revision's timing models,
netlist and SPEF from its own folder, because its cells and wires differ from the base revision's.
At the slow corner and the points of `Timing model`_, 1,104 of the 1,106 port arcs of the ECO
revision's model lie within 0.08 ns of the base revision's. The two others are those of
``ctrl_in_data[7]``, whose setup figure is 0.153 ns lower and whose hold figure is 0.144 ns higher
(1.232 ns at most over the group, as in the base), so hold that input as the ECO model states. The
ECO's repair sized that port's capture register, ``control.parser.word_data[7]``, up to
``sg13g2_sdfrbp_2``. The ECO model's slow minimum period of 6.240 ns is the layout tool's, which reads
0.010 ns of setup miss where sign-off reads +0.015 ns, so the model is 0.025 ns pessimistic. Its
written constraints give the port budgets' reference as ``egress[1].unit.stored[386]$_DFFE_PP0P_/CLK``.
The hand-off check passed on the views of both revisions.

The ECO revision's whole sign-off, run r27, ends SIGNOFF PASS with 0.184% static drop on ``VSS`` and
222.1 mW. On the same ECO layout the own clock report reads an insertion delay of 2.513 ns and a skew
of 0.258 ns at the slow corner with maximum RC, 1.077 and 0.106 ns at the fast corner and 1.598 and
0.156 ns at the typical corner, the same as the base, and the scan shift simulation passes through
all 16 chains (1,380 or 1,381 flip-flops, 0 wrong bits).

Metal revision
~~~~~~~~~~~~~~

The metal revision, ``shortcut_engine_m1`` (Shortcut engine interface, section Metal revision), is
the base revision's layout changed in the metal and via layers alone, on the spare cells that the
base holds (`Spare cells`_). The figures below are of its first layout, on release 1.1's base (run
r32: SIGNOFF PASS, 31 checks). Release 1.2 makes it again on its own base (run r33), with the same
function and masks, and its views and figures are not yet made. What it changes for the top:

- **Function.** Bit 0 of each uplink's descriptor (``sar_descriptor`` bits 0, 32, 64 and 96) is 1 on
  the sop word of a frame that leaves from the hold buffer, and 0 on every other word and in every
  cycle without a word; in the base and ECO revisions these bits are tied low. Bit 1 of each uplink
  stays 0. ``ID`` reads 0x5CE0_0002, against 0x5CE0_0001 in the base and ECO revisions, so software
  tells the revisions apart by it. Every other bit, word, cycle and order on the ports is the base's.
- **Masks.** Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ from the base's GDS; every
  layer below Metal1 and Via4, Metal5, TopVia1 and TopMetal1 are the base's (``make gds-layers``).
  No cell is added, moved, removed or resized; 106 spare cells in 14 groups are used.
- **Abstract.** Outline, pins, blockages and supply straps are the base's: sign-off's frozen check
  holds pins, outline and clock tree to the base's final DEF.
- **Timing model.** The four descriptor bits gain clock-to-output arcs, which the base's model lacks
  since they are tied there. At the points of `Timing model`_ they are 3.19 to 4.00 ns at the slow
  corner, 1.97 to 2.60 ns at the typical corner and 1.34 to 1.79 ns at the fast corner, within the
  range of the other SAR outputs (2.86 to 4.80 ns slow, 1.22 to 1.85 ns fast). Every arc that both
  models have lies within 0.09 ns of the base's; the largest change is the setup of
  ``sar_ready[2]``, 0.084 ns at the slow corner.
- **Views.** ``make handoff-m1`` builds its views into ``build/shortcut_engine_m1/handoff/`` with the
  base's file names and cell name, and the hand-off check passed on them. Keep them apart from the
  other revisions' views.

Run r32's sign-off of the metal revision reads setup +0.082 ns, hold +0.105 ns, 0.184% static drop
and 222.06 mW. The ECO revision does not carry this change: its descriptor bits 0, 32, 64
and 96 stay tied low and its ``ID`` reads 0x5CE0_0001.

Spare cells
-----------

The base revision's layout holds 101 groups of spare cells, 2,020 cells in all, so that a later fix
can be made in the metal layers alone while the base layers stay as they are. The figures in this
section are of the layout of run r27. Each group holds two scan
flip-flops (``sg13g2_sdfrbp_1``), two 2-input muxes, two NAND2, two NOR2, two inverters, one AOI
(``sg13g2_a21oi_1``), one OAI (``sg13g2_o21ai_1``), one XOR, one XNOR and one drive-4 buffer, with
four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that hold their inputs. The Shortcut engine
specification, section Spare cells, gives the reasons for this mix and the rule that places the
groups.

The groups lie on a grid of regions of 242.9 x 260.3 um over the logic, one near the centre of each
region and one in each quarter of the 16 regions where the ordering controller and the control
registers make up a quarter of the cells. No group lies over an SRAM, in an SRAM channel or in a gap
kept free for wires. ``build/shortcut_engine/reports/spare_cells.tsv`` lists each region with its
group count and each group with its box in um, and every spare instance and net is named with the
prefix ``spare`` and its group's number, such as ``spare_12_nand2_0``.

=====================  ===========================================================================
Pin                    Connection in the base layout
=====================  ===========================================================================
Gate inputs            A net of the group's ``sg13g2_tielo``, at most 8 inputs on each
Gate outputs           Unconnected
Flip-flop ``D``        A net of the group's ``sg13g2_tielo``
Flip-flop ``RESET_B``  The group's ``sg13g2_tiehi``, so the reset is inactive
Flip-flop ``CLK``      A leaf of the clock tree, with at most 8 sinks
Flip-flop ``SCE``      The ``scan_en`` tree
Flip-flop ``SCD``      The ``Q`` of the previous flip-flop of its scan chain, or a ``scan_in`` port
Flip-flop ``Q``        The next flip-flop's ``SCD``, or the buffer of a ``scan_out`` port
=====================  ===========================================================================

To use a spare in a metal-only change, you choose a group near the logic to be changed, cut the
branch of the tie net that reaches each input you need, and wire that input and the cell's output
in metal. Inputs that the fix does not use stay on their tie. A spare flip-flop already has its
clock on a leaf of the tree, its scan enable and its place in a chain, so you wire only its ``D``
and its ``Q``, and its ``Q`` keeps driving the next scan input. Its reset is tied inactive. If the
new bit needs the block's reset, cut ``RESET_B`` from the ``sg13g2_tiehi`` and join it to the reset
net of a neighbouring flip-flop. No cell is added, moved or resized, and the clock tree and the scan
chains stay as they are, so the change differs from the base only in the metal layers and in the
spares' connections. In its sign-off configuration, name the spares in the [frozen] table with
``except = ["spare*"]``.

The spare flip-flops add 202 places to the scan chains, which hold 1,379 or 1,380 flip-flops each in
this layout. In functional mode they load 0 on every clock. During scan shift they pass the pattern
on like any other flip-flop, so a test pattern must count them.

Release 1.2 base revision
-------------------------

Release 1.2's base revision is signed off (run r33: SIGNOFF PASS, setup +0.139 ns, hold +0.088 ns)
and released with release 1.2 (commit 50162dc, run r36). Its views, built by ``make handoff-base``
on commit 7bbfa70 from the layout of run r33 and checked, replace release 1.1's as a whole, and must
not be mixed with them. Its ports, outline, SRAM places and supply straps are those of release 1.1.
The table gives the figures that differ, read by ``make guide-figures`` from those views, the final
DEF, the own clock report and a whole sign-off run of that layout on 7bbfa70 (SIGNOFF PASS, 30
checks).

==============================  ===========================================  ======================================
Item                            Release 1.2 base (run r33)                   Release 1.1 base (run r27)
==============================  ===========================================  ======================================
``mac_*`` pins                  y from 830.3 to 1,338.5 um                   y from 777.3 to 1,285.5 um
``sar_*`` pins                  y from 51.6 to 1,492.2 um                    y from 39.8 to 1,480.4 um
``rst_core_n``, ``scan_out``    x = 580.2 um, x from 891.3 to 907.6 um       x = 765.5 um, x from 721.4 to 753.0 um
Clock insertion, slow           2.533 ns latest, skew 0.272 ns               2.513 ns latest, skew 0.258 ns
Clock insertion, fast           1.148 ns latest, skew 0.144 ns               1.077 ns latest, skew 0.106 ns
Model clock tree path, slow     1.755 to 2.416 ns                            1.843 to 2.382 ns
Minimum period, slow model      6.121 ns                                     6.098 ns
MAC inputs, slow setup, hold    -1.300 to 0.379 ns, 1.221 to 1.721 ns        -1.252 to 0.375 ns, 0.807 to 1.675 ns
SAR outputs, slow               2.798 to 3.514 ns clock to output            2.853 to 4.787 ns
``ctrl_in_*``, slow setup/hold  -1.232 to 0.505 ns, 0.959 to 1.645 ns        -0.636 to 0.325 ns, 0.184 to 1.232 ns
``ctrl_out_*``, slow            3.520 to 4.459 ns clock to output            3.524 to 4.753 ns
Power, static drop              227.7 mW, 0.251% on ``VDD``, 0.144% on       222.0 mW, 0.159% on ``VDD``, 0.184% on
                                ``VSS``                                      ``VSS``
Scan chains                     16 chains of 1,392 or 1,393 flip-flops       1,379 or 1,380 flip-flops
Spare cells                     140 groups, 2,800 cells, 280 flip-flops      101 groups, 2,020 cells
==============================  ===========================================  ======================================

Sign-off read 0.139 ns of setup slack where the slow model's layout session read 0.109 ns, so the
slow model is 0.030 ns pessimistic. The port arcs are at the points of `Timing model`_. The written
constraints give the port budgets' reference as ``processors[2].unit.credit_return[1]$_DFF_PP0_/CLK``.
The 39 added spare groups lie over the egress schedulers. The metal revision's views of release 1.2
(``make handoff-m1``) were built and checked too, but their figures are not read into this guide.

Release 1.2 ECO revision
------------------------

Release 1.2's ECO revision is signed off (run r35: SIGNOFF PASS, 30 checks, setup +0.117 ns, hold
+0.088 ns) and released with release 1.2 (commit 50162dc, run r36). Its function is that of
`Revisions`_: the hold limit in ``ORDER_CONFIG`` bits 13:8. It is made on release 1.2's base layout
(`Release 1.2 base revision`_) by the ECO script, which takes the ECO as a patch of the base's own
netlist: each flush entry's compare of its held count with the limit is ORed into the entry's full
flag, and the six limit registers with their load and readback are added beside ``timeout_limit``'s.
Its views, built by ``make handoff-eco`` on commit 78060fc from the layout of run r35 and checked,
replace release 1.1's ECO views as a whole, and must not be mixed with them or with the base
revision's. The table gives the figures read by ``make guide-figures`` from those views, the final
DEFs, the own clock reports and the sign-off runs of both revisions.

==============================  ==========================================  ==========================================
Item                            Release 1.2 ECO (run r35)                   Release 1.2 base (run r33)
==============================  ==========================================  ==========================================
Changed instances               617 added, 0 removed, 13 resized, 91 moved  none
Pins, supply shapes, SRAMs      the base's, 0 of 3,808 clock tree cells     the flow's layout
                                changed
Flip-flops on the scan chains   22,285, the six new ones on existing clock  22,279
                                leaves; 1,392 to 1,393 per chain
Clock insertion, slow           2.546 ns latest, skew 0.281 ns              2.533 ns latest, skew 0.272 ns
Clock insertion, fast           1.155 ns latest, skew 0.150 ns              1.148 ns latest, skew 0.144 ns
Minimum period, slow model      6.146 ns                                    6.121 ns
Setup slack by sign-off         +0.117 ns                                   +0.139 ns
Power, static drop              227.8 mW, 0.251% on ``VDD``, 0.144% on      227.7 mW, 0.251% on ``VDD``, 0.144% on
                                ``VSS``                                     ``VSS``
Sign-off                        SIGNOFF PASS                                SIGNOFF PASS
Views                           ``build/shortcut_engine_eco/handoff/``      ``build/shortcut_engine/handoff/``
==============================  ==========================================  ==========================================

At the slow corner and the points of `Timing model`_, none of the 1,106 port arcs of the ECO
revision's model lies more than 0.08 ns from the base revision's; the largest change is the clock to
output of ``ctrl_out_data[12]``, 0.072 ns later. Sign-off read 0.117 ns of setup slack where the slow
model's layout session read 0.084 ns, so the slow model is 0.033 ns pessimistic. The ECO model's
inputs and outputs without arcs to ``clk_core`` are the base's (the scan inputs, and the tied
descriptor bits). The hand-off check passed on the views.

Release 1.3 base revision
-------------------------

Release 1.3's base revision is laid out again from the RTL with the ordering mends (run r38, the
layout of commit 98f4fc6) and is signed off with ``--record`` (SIGNOFF PASS, 29 checks, setup
+0.178 ns, hold +0.080 ns). The release run from a clean checkout has not been made. Its views are
built by ``make handoff`` (``make handoff-base``) from main, and the hand-off check passed on them.
They replace release 1.2's views as a whole, and must not be mixed with them.

The outline (2,935.04 x 1,841.96 um, ``FOREIGN shortcut_engine 0.080 1.340``), the 810 signal pins
with their edges, layers and shapes, and the ``VDD`` and ``VSS`` straps of `Supply`_ with their 40
and 44 pin shapes are those of release 1.2. The pins were placed anew along their edges, so the
``mac_*``, ``sar_*``, ``rst_core_n``, ``scan_mode`` and ``scan_out`` pins lie elsewhere, and you must
route the top to the new abstract. The ``ctrl_*`` pins, ``clk_core``, ``scan_en`` and the
``scan_in`` pins lie where they did. The figures read from the views do not give the SRAM places,
which the abstract hides under its Metal1 to Metal5 blockage. The table gives the figures that
differ, read by ``make guide-figures`` from those views, the final DEF, the own clock report and
the sign-off report of that layout.

==============================  ===========================================  ======================================
Item                            Release 1.3 base (run r38)                   Release 1.2 base (run r33)
==============================  ===========================================  ======================================
``mac_*`` pins                  y from 564.0 to 1,077.2 um, 72 pins up to    y from 830.3 to 1,338.5 um
                                669.8 um and 216 from 691.7 um
``sar_*`` pins                  y from 65.0 to 1,414.9 um                    y from 51.6 to 1,492.2 um
``rst_core_n``, ``scan_out``    x = 672.4 um, x from 602.3 to 623.4 um       x = 580.2 um, x from 891.3 to 907.6 um
Clock insertion, slow           2.340 ns latest, skew 0.306 ns               2.533 ns latest, skew 0.272 ns
Clock insertion, fast           1.064 ns latest, skew 0.172 ns               1.148 ns latest, skew 0.144 ns
Model clock tree path, slow     1.540 to 2.232 ns                            1.755 to 2.416 ns
Minimum period, slow model      6.066 ns                                     6.121 ns
Setup slack by sign-off         +0.178 ns                                    +0.139 ns
MAC inputs, slow setup, hold    -1.153 to 0.910 ns, 0.879 to 1.545 ns        -1.300 to 0.379 ns, 1.221 to 1.721 ns
SAR outputs, slow               2.584 to 3.663 ns clock to output            2.798 to 3.514 ns
``ctrl_in_*``, slow setup/hold  -0.638 to 0.672 ns, -0.166 to 1.046 ns       -1.232 to 0.505 ns, 0.959 to 1.645 ns
``ctrl_out_*``, slow            3.676 to 4.645 ns clock to output            3.520 to 4.459 ns
Power, static drop              232.8 mW, 0.175% on ``VDD``, 0.128% on       227.7 mW, 0.251% on ``VDD``, 0.144% on
                                ``VSS``                                      ``VSS``
Scan chains                     16 chains of 1,434 or 1,435 flip-flops       1,392 or 1,393 flip-flops
Spare cells                     140 groups, 2,800 cells, 280 flip-flops      140 groups, 2,800 cells, 280 flip-flops
==============================  ===========================================  ======================================

``scan_mode`` lies beside ``rst_core_n``, at x = 670.5 um. The ``sar_*`` pins form two groups, 387
pins up to y = 1,135.2 um and 29 pins from y = 1,243.5 um. The second group holds ``sar_descriptor``
bits 0, 2 to 7, 12, 14 to 18, 21 to 33 and 96, and ``sar_data[45]`` and ``sar_data[47]``. Sign-off read 0.178 ns of setup slack where the slow model's layout
session read 0.164 ns, so the slow model is 0.014 ns pessimistic. Sign-off's clock check reads
0.296 ns of skew and a mean arrival of 2.060 ns at the registers at the slow corner. The port arcs
are at the points of `Timing model`_. Note that the hold figures of the control inputs now start
below zero at the slow corner. The written constraints give the port budgets' reference as
``control.parser.response_generation[1]$_DFF_PP0_/CLK``.

The block's function changes at the flush requests only (Shortcut engine interface, sections Order
and flush, Release and Host duties). A port's frames to an IPv4 destination can be held under the
destination's entry and under their DMAC's, so a ``FLUSH_REQUEST`` now also waits until the entries
of the other key kind that were in use at its entry's allocation or re-arm are released, and until
the frames that they released have been transferred at their SAR ports. A request can therefore
wait for your answers to requests sent before it. You must answer every request with its entry and
generation, also while you wait to answer others, and must not make an answer wait for a request
that has not been sent yet, because with the timeout off neither would ever come. ``ID`` reads
0x5CE0_0001 in the base and ECO revisions and 0x5CE0_0002 in the metal revision, as in release 1.2.

Release 1.3 ECO revision
------------------------

Release 1.3's ECO revision has the function of release 1.2's, the hold limit in ``ORDER_CONFIG``
bits 13:8 (`Revisions`_). It is made on release 1.3's base layout by the ECO script, which takes the
ECO as a patch of the base's own netlist as in release 1.2 (run r38, the layout of commit bdcdd72),
and is signed off with ``--record`` (SIGNOFF PASS, 30 checks, setup +0.090 ns, hold +0.080 ns, 90
cells moved or resized against the limit of 300). Its views, built by ``make handoff``
(``make handoff-eco``) from main and checked, replace release 1.2's ECO views as a whole, and must
not be mixed with them or with the base revision's. The table gives the figures read by ``make
guide-figures`` from those views, the final DEFs, the own clock reports and the sign-off reports of
both revisions, against release 1.2's ECO revision.

==============================  ================================  ==========================  ================================
Item                            Release 1.3 ECO (run r38)         Release 1.3 base (run r38)  Release 1.2 ECO (run r35)
==============================  ================================  ==========================  ================================
Changed instances               622 added, 0 removed, 12          none                        617 added, 0 removed, 13
                                resized, 78 moved                                             resized, 91 moved
Pins, supply shapes, SRAMs      the base's, 0 of 3,768 clock      the flow's layout           the base's, 0 of 3,808 clock
                                tree cells changed                                            tree cells changed
Flip-flops on the scan chains   22,963, the six new ones on       22,957, 1,434 or 1,435 per  22,285, 1,392 or 1,393 per
                                existing clock leaves, 1,435 or   chain                       chain
                                1,436 per chain
Clock insertion, slow           2.340 ns latest, skew 0.303 ns    2.340 ns, skew 0.306 ns     2.546 ns latest, skew 0.281 ns
Clock insertion, fast           1.064 ns latest, skew 0.171 ns    1.064 ns, skew 0.172 ns     1.155 ns latest, skew 0.150 ns
Minimum period, slow model      6.127 ns                          6.066 ns                    6.146 ns
Setup slack by sign-off         +0.090 ns                         +0.178 ns                   +0.117 ns
Power, static drop              232.9 mW, 0.175% on ``VDD``,      232.8 mW, the same drop     227.8 mW, 0.251% on ``VDD``,
                                0.128% on ``VSS``                                             0.144% on ``VSS``
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS                SIGNOFF PASS
Views                           ``build/shortcut_engine_eco/      ``build/shortcut_engine/    built on commit 78060fc
                                handoff/``                        handoff/``
==============================  ================================  ==========================  ================================

The ECO's six flip-flops join existing scan chains, so chains 0 and 10 are two flip-flops longer and
chains 5 and 6 one longer than the base's. At the slow corner and the points of `Timing model`_,
none of the 1,106 port arcs of the ECO revision's model lies more than 0.08 ns from the base
revision's. The largest change is the clock to output of ``ctrl_out_data[26]``, 0.028 ns later.
Sign-off read 0.090 ns of setup slack where the slow model's layout session read 0.103 ns, so the
slow model is 0.013 ns optimistic. Allow 6.140 ns where it states 6.127 ns. The ECO model's inputs
and outputs without arcs to ``clk_core`` are the base's (the scan inputs, and the tied descriptor
bits). Its written constraints give the port budgets' reference as
``egress[1].unit.stored[336]$_DFFE_PP0P_/CLK``.

Release 1.3 metal revision
--------------------------

Release 1.3's metal revision, ``shortcut_engine_m1``, has the function of `Metal revision`_: bit 0 of
each uplink's ``sar_descriptor`` flags the sop word of a frame that leaves from the hold buffer, and
``ID`` reads 0x5CE0_0002. It is release 1.3's base layout changed in the metal and via layers alone,
on the base's spare cells (run r38, the layout of commit bdcdd72). The nets that it taps in the base
are listed in ``flow/m1_taps.tcl``, which is written from release 1.3's base netlist and DEF. Its
views, built by ``make handoff`` (``make handoff-m1``) into ``build/shortcut_engine_m1/handoff/``
from main, passed the hand-off check. In their models the four bit-0 pins have clock-to-output arcs,
and only the four bit-1 pins are tied and have none. They replace release 1.2's metal revision views as a whole, and must not be mixed
with them or with the other revisions' views. Their port arcs are not read into this guide, since
``make guide-figures`` stops on the metal revision, whose descriptor bits have arcs that the base
lacks. It is signed off with ``--record`` (SIGNOFF PASS, 31 checks).

==============================  ==================================================================
Item                            Release 1.3 metal revision (run r38)
==============================  ==================================================================
Changed wiring                  144 nets routed whole and 40 branches, on Metal1 to Metal4
Setup by the layout tool        met, worst slack +0.08 ns (``spare_29_flop_0/D``)
Hold by the layout tool         met, worst slack +0.079 ns
Sign-off                        SIGNOFF PASS, 31 checks: setup +0.104 ns, hold +0.080 ns,
                                232.8 mW, IR drop 0.175%; frozen found no change in the base layers,
                                in the pins, outline and clock tree, or in Via4 and above
Views                           ``build/shortcut_engine_m1/handoff/``
==============================  ==================================================================

Changes from release 1.0
------------------------

Release 1.1 keeps the RTL, the ports, the pin sides and layers, the outline, the SRAM places, the
supply straps and the ECO revision's function of release 1.0. Its layouts are new, and its views must
replace those of 1.0 as a whole.

==========================  ==================================================================
Change                      What it means at the top
==========================  ==================================================================
Pin positions               The pins stay on their edges and layers, but the layout placed
                            them anew along the edges (`Ports`_). The ``mac_*`` pins span
                            y = 777.3 to 1,285.5 um (694.2 to 1,286.4 in 1.0), the ``sar_*``
                            pins y = 39.8 to 1,480.4 um (49.9 to 1,424.1), ``rst_core_n`` lies
                            at x = 765.5 um (643.6) and the ``scan_out`` pins at x = 721.4 to
                            753.0 um (957.5 to 1,009.4). Route the top to the new abstract.
Spare cell groups           See `Spare cells`_. The scan chains are longer by the spare
                            flip-flops, so scan patterns change.
Register names              Bits of unpacked arrays are named by one flat index, as the RTL
                            reader of sign-off counts them (``lookup.queue_request[121]`` in
                            place of ``lookup.queue_request[0][21]``). Scripts that name the
                            block's registers must use the new names.
Clock tree                  Long SRAM clock taps start at a buffer beside the tree's own
                            buffer, and full leaves beside the control registers and the
                            ordering controller are split. The insertion delay is lower.
Reset distribution          The core reset and each hold bank's reset reach their flip-flops
                            through planned buffer trees in place of repair's chains.
ECO revision's scan joins   The ECO's new flip-flops join the chains only behind registers that
                            drive no port, so no output's register gains a scan load. The
                            revisions' output arcs differ by 0.067 ns at most (`Revisions`_).
Timing models               New figures throughout (`Clock`_, `Timing model`_). The slow model's
                            minimum period is 6.098 ns in the base revision, against 6.091 ns.
==========================  ==================================================================
