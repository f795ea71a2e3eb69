Power grid and routing gaps
===========================

Run r16 is the flow of commit fd18b54 at 8 threads, from the frozen RTL to GDS in 7 minutes, the
layout that sign-off run r17 then judges. It answers r14's two layout misses, the static drop of
8.35% and a global route that overflowed by 7,621 tracks.

Static drop
-----------

Sign-off's voltage files of r14 show where the drop accrued. The map below draws the worst drop of
each pixel on VDD, full red at 100 mV. It is not spread over the die, as a sparse grid would give,
but sits on single rows, one in every 40.

.. image:: r16/drop-vdd-r14.png

Those rows are the rails under the core's Metal5 straps. Counting the Metal1-to-Metal2 cuts that
carry current in r14's current file, an ordinary VDD rail across the core has 38 via stacks, one at
each TopMetal1 strap of its net, while every rail under a Metal5 strap has one or two. The grid
builder joined such a rail to the Metal5 strap above it, by one stack for each piece of the strap,
and then left out the rail's own stacks to the TopMetal1 straps. A rail fed at one point over 2.9 mm
carries up to 1.2 mA through that stack (1.197 mA in r14's file) and drops i r L^2 / 2, about 0.1 V.

The core's Metal5 straps were taken out (flow/grid.tcl), so every rail keeps its stacks. Sign-off's
own drop script, run on the placed layouts with r14's instance power, gives:

===============================  ===============  ===============
Drop at placement                r14 grid         r16 grid
===============================  ===============  ===============
VDD                              5.49%            0.10%
VSS                              4.63%            0.07%
===============================  ===============  ===============

The plan's power grid section derives the budget (0.6 mV estimated), and run r17 gives the routed
figure.

Congestion
----------

The maps show the overflow of each gcell edge in the stage's last global route, full red at 6
tracks over. In r14, 5,375 of 7,116 tracks of overflow (75%, almost all of it upright) lay within
the 20 um halos of the SRAMs, in the 40 um gaps between two macros of a row and west of the lookup
rows. Every wire between the lookup channel and the logic below, and between the upper hold channel
and the ordering controller, must pass there, since the macros close Metal1 to Metal4 and Metal5
runs across. The gaps have no cells, yet the global layer adjustment cut Metal2 to 35% of its
tracks there for pin access. A gap gcell had 25 to 27 tracks and 31 to 33 wires with the
adjustment lowered alone, so the gaps were also too narrow.

.. image:: r16/congestion-r14.png

The gaps are now 100 um wide between the macros of a row and 60 um west of the lookup rows, and
hard blockages keep cells out of them (flow/floorplan.tcl). Metal2 to Metal5 keep a base share of
0.15 everywhere, and the rows of cells alone take the cut to 0.65 on Metal2 and 0.5 on Metal3, as
region adjustments over every rectangle outside the macros, halos and gaps
(flow/routing_capacity.tcl). With wider gaps that still held cells, the gaps stayed full (3,824
tracks), so the blockages are needed.

.. image:: r16/congestion-r16.png

=====================================  ===============  ===============
Figure (layout tool)                   r14              r16
=====================================  ===============  ===============
Overflow, first global route           7,621            531
Setup at global route, before repair   -2.25 ns         +0.02 ns
Key match to decision, after the tree  0.65 ns          0.60 ns
Setup, routed at maximum RC            +0.146 ns        0.00 ns (met)
Hold, routed                           +0.087 ns        +0.079 ns
Router violations, antennas            0, 0             0, 0
=====================================  ===============  ===============

The overflow left over lies above the west hold column, among the ordering controller's cells and
the lookup-to-ordering wires, and along the north edge of that column. Detailed routing ends with
no violation. The routed repair now keeps 0.08 ns of hold (``routed_hold_margin``).

The maps are drawn by ``scripts/layout_maps.py`` from the router's congestion report and sign-off's
voltage file. The drop figures at placement come from sign-off's IR script run outside sign-off on
the placed DEF, which is not a sign-off result.
