Hold-limit ECO on the routed base
=================================

Run r21 lays the hold-limit ECO out on the routed r14 base (``build/shortcut_engine/route.odb``)
with ``make eco-gds FLOW_THREADS=3`` on commit 3e96237. The patched RTL comes from
``make eco-sources`` in ``build/eco/src``. It is synthesized with the base's script, so every register
keeps its name, and the ECO's layout lands in ``build/shortcut_engine_eco/`` under the base's file
names. The whole ECO step took about four minutes, and the final and stream steps another two.

The ECO step
------------

``flow/eco_chains.tcl`` writes each scan flip-flop of the base with the source of its scan input.
``flow/eco_netlist.tcl`` swaps the patched netlist's flip-flops to scan cells as the floorplan does,
gives each the base's cell and chain, and leaves the six new ones off every chain. The router's own
netlist update then compares that netlist with the routed base. Of 114,293 inputs of registers,
macros and ports, 29 get another signal. It brought in 202 gates of the new netlist and mended 10
signals, so the update added 353 cells and removed 13. Given the plain synthesized netlist instead, it
swapped all 21,876 scan flip-flops back and removed the scan enable tree, which is why the scan
netlist comes first.

``flow/eco.tcl`` then does the layout work in OpenROAD's terms:

- Every clock leaf near the ordering controller already drives 8 registers, the kit's fanout limit,
  so each new flip-flop goes to the registers of a leaf of its own clock with room, the leaf whose
  clock arrives earliest once each micron of distance is counted as 1 ps. The six went 359 to 471 um
  to leaves ``clknet_leaf_973``, ``1208``, ``1319``, ``1204``, ``1207`` and ``965``, now of 8, 8, 8, 8, 7
  and 8 registers. No cell of the clock tree is added, moved or resized, which the script checks after
  each step.
- Each new flip-flop takes its reset and scan enable from the nearest flip-flop whose pin has the
  same source, and joins the nearest direct link of a chain that is shortest at the time. Chains
  6, 8, 9, 10, 12 and 13 grew by one, to 1,367 to 1,368 flip-flops.
- The fill is lifted, the new and changed cells are legalized with every untouched cell locked,
  and repairs run with the untouched cells and nets marked dont_touch. Cells that a repair shifts
  aside are put back before each legalization.
- The changed nets are routed again between ``global_route -start_incremental`` and
  ``-end_incremental``, after ``odb::dbWire_destroy``, and ``detailed_route`` finishes them. Up to
  three rounds of repair on extracted wires follow. The second round freed the 78 untouched cells on
  the failing paths.
- Antenna diodes, then the fill again. Fillers that no new cell overlaps go back under their names,
  and 109,254 of 110,112 did.

``make eco-final`` and ``make eco-gds`` are the base's own final and stream steps in the ECO's folder.

Cause and fix of the two misses
-------------------------------

The first layouts missed setup by 0.38 ns. The new compare arrives from synthesis as a chain of four
``a221oi`` gates, each ``hold_limit`` bit drives 24 compares about 450 um from its flip-flop, and the
leaves with room are clocked up to 0.3 ns later than the ordering registers. The router's repair
stopped short because it weighs area against period. Its price of period was raised for the ECO
(``tools/hooks/eco_repair.tcl``), and the leaf choice now counts the clock's arrival as well as the
distance.

The first routed layout joined the new flip-flops to the chains next to them and left chains 10 and
11 three longer than the rest, which the routed floorplan check failed (spread 4). The chains are now
joined shortest first, at the cost of scan wires up to 902 um, and the check passes.

Results
-------

::

    ECO: the update added 353 cells, 6 of them flip-flops, and changed 0
    ECO: chains of 1367 to 1368 flip-flops
    ECO: routed setup slack 0.065 ns, hold slack 0.087 ns with the test controls free
    ECO: cells added 567, removed 11, moved 8, resized 23
    Paths: key match to decision        worst setup slack 0.66
    Paths: key match through the limit  worst setup slack 1.74

Sign-off ran ``--only frozen,goals,timing,placement,routing,antenna,grid,macros`` into
``build/signoff/eco-r17 (the folder of that run)``, and the other layout checks (power, ir) ran on the first routed layout,
whose cells differ only in the scan links, into ``build/signoff/eco-layout``.

======================================  ==============  ==============
Figure                                  r14 base        r21 ECO
======================================  ==============  ==============
Setup, slow, max RC (sign-off)          +0.232          +0.098
Hold (sign-off)                         +0.086          +0.085
Setup, layout tool, max RC              +0.146          +0.065
Key match to decision (layout tool)     0.75            0.66
Key match to decision (sign-off)        not read        0.667
Key match through the compare           none            1.772 (sign-off), 1.74 (layout tool)
Hold limit to decision (sign-off)       none            0.312
Cells added, removed                                    567, 11
Cells moved, resized                                    8, 23
Nets routed again (sign-off)                            1,266
Router violations, antennas             0, 0            0, 0
Insertion, skew at slow                 2.483, 0.340    2.483, 0.340
Scan chains                             1,367 to 1,368  1,367 to 1,368
Static IR drop, VDD / VSS               8.35% / 6.22%   8.35% / 6.22%
Power                                   227.2 mW        227.2 mW
======================================  ==============  ==============

The worst sign-off path runs from ``control.parser.word_data[11]`` to ``reply_data[0]``, the read-back
of the control registers, whose select the ECO widened. The key-match path through the new compare
runs from ``ordering.entry[21].table_entry.secondary_equal`` through the rebuilt ``nor4`` and ``nand4``
to ``ordering.decision[55]``. Its sign-off figure was read from sign-off's own extraction of this
layout with the functional constraints, outside the sign-off command, since its reports list only the
worst paths.

Sign-off's frozen check passed: pins, outline and clock tree are unchanged but for the six new
sinks, and the goal of at most 300 cells moved or resized reads 31. Placement, grid, antenna,
routing, macros and every timing check passed. The ECO's netlist was proved equal to the patched RTL
(``make eco-equivalence``, 37 s in the checker). The scan shift passed through all 16 chains with 0
wrong bits, the clock report passed at every corner, and the routed floorplan check passed
(``make scan-shift clock-report check-floorplan-routed FLOW_BUILD=build/shortcut_engine_eco``).

Failed or not checked
---------------------

- The static IR drop fails as on the base (8.35% on VDD against 3%). It belongs to the power grid,
  which the base is being laid out again for.
- The sign-off command's DRC and LVS decks, its logic checks (equiv, rtl, structure, crossings,
  gatesim) and the function group were not run on the ECO here. The bench of the ECO revision runs
  with ``make eco-bench``.
- ``make eco-equivalence-test``, ``known-outputs-netlist`` and the own checks' failing inputs were
  not run on the ECO layout.
- The script's own guards (clock tree unchanged, at most 300 cells moved or resized) were not shown
  failing on a damaged input.
- Setup margin is thin: 0.065 ns by the layout tool and 0.098 ns by sign-off, where the base's routed
  repair aimed at 0.1 ns. On a new base the repair may need its rounds or freed cells raised in
  ``flow/eco_settings.tcl``.
