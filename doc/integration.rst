Shortcut engine integration guide
=================================

The shortcut engine is delivered as one hard block, ``shortcut_engine``, in IHP SG13G2. It has one
clock, one reset, 810 signal pins on its four edges and its supply on TopMetal1 straps. You place it
from its LEF abstract, time it at the top with its Liberty model, and reach its supply from
TopMetal2. The block uses Metal1 to TopMetal1, and TopMetal2 belongs to the top.

The figures in this guide are of the base revision's layout of run r14 (commit 328fd79), from which
``make handoff-base`` built the views. That layout is not signed off, because its static IR drop and
its mutant figure are still open.

Views
-----

``make handoff`` builds the views of both revisions, each from its own final layout, and then checks
them. The base revision's views are written to ``build/shortcut_engine/handoff/`` and the ECO
revision's to ``build/shortcut_engine_eco/handoff/``, with the same file names. ``make handoff-base``
and ``make handoff-eco`` build one revision each.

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
Edge   Layer   Ports                                           Pins  Span along the edge (um, run r14)
=====  ======  ==============================================  ====  ====================================
West   Metal3  ``mac_*``                                       288   y from 656.3 to 1,256.2
East   Metal3  ``sar_*``                                       416   y from 59.9 to 1,545.2
North  Metal2  ``ctrl_*``                                      70    x from 2,484.9 to 2,551.1
South  Metal2  ``clk_core``, ``rst_core_n``, ``scan_*``        36    x from 30.2 to 1,238.8
=====  ======  ==============================================  ====  ====================================

In run r14 the north edge holds the ``ctrl_in_*`` pins first from the west and then the
``ctrl_out_*`` pins, at a pitch of about 0.96 um. On the south edge ``clk_core`` lies at x = 1,238.8
um with ``scan_en`` beside it, ``rst_core_n`` at x = 710.8 um with ``scan_mode`` beside it, the
``scan_in`` pins from x = 30.2 to 1,222.5 um and the ``scan_out`` pins from x = 896.1 to 1,052.6 um.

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
slow       1.648 to 2.368                   2.483 latest, skew 0.340     1.740 to 2.239 ns
typical    1.090 to 1.524                   1.583 latest, skew 0.205     1.127 to 1.454 ns
fast       0.757 to 1.054                   1.086 latest, skew 0.145     0.776 to 1.010 ns
=========  ===============================  ===========================  ===========================

The model figures are from run r14's views, at a ``clk_core`` slew of 0.1 ns. The own check's figures
are from run r14's ``make clock-report``. The specification's limits are 3.0 ns of insertion delay
and 0.6 ns of skew at every corner.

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

The arcs at the interface ports are given below at a ``clk_core`` slew of 0.1 ns and a load of 23.4
fF, the tables' nearest points. A setup or hold figure is the time that the data must arrive before,
or stay after, the rising edge at the ``clk_core`` pin, and it already contains the block's clock
insertion delay. That is why the hold figures are large and the setup figures can be negative.

========================================  ==================  ================  ================  ================
Ports                                     Arc                 Slow (ns)         Typical (ns)      Fast (ns)
========================================  ==================  ================  ================  ================
MAC inputs                                setup               -1.229 to 0.558   -0.818 to 0.248   -0.587 to 0.087
MAC inputs                                hold                1.085 to 1.637    0.749 to 1.068    0.552 to 0.749
``mac_ready``                             clock to output     2.683 to 2.864    1.734 to 1.839    1.198 to 1.249
SAR outputs                               clock to output     2.735 to 4.264    1.763 to 2.659    1.204 to 1.732
``sar_ready``                             setup               0.545 to 0.863    0.250 to 0.430    0.083 to 0.224
``sar_ready``                             hold                1.302 to 1.484    0.871 to 0.985    0.623 to 0.698
``ctrl_in_*``, ``ctrl_out_ready``         setup               -1.090 to 0.388   -0.749 to 0.163   -0.546 to 0.054
``ctrl_in_*``, ``ctrl_out_ready``         hold                0.387 to 1.469    0.353 to 0.992    0.337 to 0.716
``ctrl_out_*``, ``ctrl_in_ready``         clock to output     3.157 to 4.258    1.992 to 2.662    1.346 to 1.746
========================================  ==================  ================  ================  ================

The figures are from run r14's views. The minimum period of ``clk_core`` in the slow model is 6.084
ns, which is the period less the routed setup slack of run r14 and the uncertainty.

The models leave out the following, which you must cover at the top by other means:

- The scan shift mode. ``scan_en`` and ``scan_mode`` are held at 0, so ``scan_in``, ``scan_en`` and
  ``scan_mode`` have no arcs. Time the shift at the top with the netlist, the SPEF and the shift
  mode's constraints.
- The functional mode's false path to ``scan_out``. The models give ``scan_out`` clock-to-output
  arcs (2.802 to 4.371 ns at the slow corner in run r14), which the top can ignore outside shift.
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
that arrival as the clock pin of one register, ``processors[1].unit.out_to_bank[1]$_DFFE_PP0P_/CLK``
in run r14, which is the register nearest the mean at the slow corner. The budgets themselves are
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
straps, 2.2 um wide, that run from about y = 9.4 um to y = 1,832.6 um. The 38 ``VDD`` straps start at
x = 65.6 um and the 39 ``VSS`` straps at x = 27.8 um, each net at a pitch of 75.6 um, so a ``VDD``
strap lies 37.8 um east of each ``VSS`` strap. These are run r14's straps. Connect them from TopMetal2
straps across them, with TopVia2 vias where the two cross. The SRAMs' array and periphery supplies are
joined to ``VDD`` inside the block.

Sign-off run r14 reads 227.2 mW for the block. The specification allows 3% of static IR drop on each
rail, counted from the block's TopMetal1 pins, and the top's grid from the pads to those pins has a
share of its own.

**Placeholder: the static IR drop that the block uses of its 3% on each rail, with the run that
measured it, is entered here once the changed power grid is signed off.**

Scan and test
-------------

The block has full scan with 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and in
run r14 each chain holds 1,367 or 1,368 flip-flops of ``sg13g2_sdfrbp_1``. The chains were stitched
by location, so their order follows the placement, and the final netlist gives each chain's order. The
project's scan shift simulation passed through all 16 chains at 50 MHz in run r14.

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

Revisions
---------

The block has two revisions with the same outline, pins, SRAM placement, clock tree and supply pins.
The ECO revision adds a per-destination hold limit in ``ORDER_CONFIG`` bits 13:8, which are reserved
and read 0 in the base revision. Its function is specified in the Shortcut engine interface, section
ECO revision.

=========================  ==========================================  ==========================================
Item                       Base revision                               ECO revision
=========================  ==========================================  ==========================================
``ORDER_CONFIG`` 13:8      reserved, read 0                            per-destination hold limit, 0 for none
Layout                     the flow's layout                           the base layout changed by the ECO script
Changed instances          none                                        added cells, at most 300 moved or resized
Flip-flops                 21,876 (run r14)                            six more, on existing clock leaves
Scan chains                1,367 or 1,368 flip-flops (run r14)         the six new flip-flops join existing
                                                                       chains
Views                      ``build/shortcut_engine/handoff/``          ``build/shortcut_engine_eco/handoff/``
=========================  ==========================================  ==========================================

Both revisions' views use the same file names and the same cell name, ``shortcut_engine``, so keep
them in their own folders and never mix the views of the two. Take the ECO revision's timing models,
netlist and SPEF from its own folder, because its cells and wires differ from the base revision's.
No view of the ECO revision had been built when the figures of this guide were taken, and ``make
handoff`` fails until the ECO revision's final layout exists.
