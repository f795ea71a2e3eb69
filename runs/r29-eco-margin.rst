ECO setup margin
================

Run r29 lays the hold-limit ECO out again on release 1.1's routed base with ``make eco-route
eco-final`` on commit b38d7ff (a commit of a session that did not land; the same ECO script landed as be79efe), and judges it with ``signoff run signoff/shortcut_engine_eco.toml -j 4
--only parasitics,slack,electrical`` and ``--only frozen,goals``. The base's build folder is a copy of
run r28's, whose layout is byte-equal to what this checkout builds, and was not laid out again
(``make -n eco-route`` names no base stage). The ECO's route and final steps give byte-equal DEF,
parasitics and netlist at ``FLOW_THREADS=4`` and ``8``.

Cause
-----

In release 1.1 the ECO's worst setup path was the release's thinnest, from run r28's sign-off report
(``build/signoff/shortcut_engine_eco/timing/func/slow_1p08V_125C/setup.rpt``):

::

    2.4425 ^ control.registers.hold_limit[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_2)
    2.8990 v control.registers.hold_limit[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_2)
    2.9931 ^ rebuffer180800/Y (sg13g2_inv_8)
    3.0940 v rebuffer180803/Y (sg13g2_inv_16)
    3.1965 ^ rebuffer180806/Y (sg13g2_inv_16)
    ...
    7.9841 v ordering.order_push[3]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
    0.0148   slack (MET)

Each ``hold_limit`` bit drives the compares of all 24 flush entries, 28 to 52 loads whose centre lies
near (810, 1160) um. The six flip-flops stood at (959, 1089) and (1041 to 1127, 1327 to 1357) um,
about 400 um from their loads for five of them, and their buffers wandered between: bit 1's three
inverters stand at (966, 1085), (822, 1119) and (821, 1312) um before its compare at (708, 1142) um.
The ECO script had moved each flip-flop to the registers of the clock leaf that it chose, but the
legalizer then put it elsewhere, because a flip-flop is 18 to 19 um wide and the whitespace beside
the ordering controller lies in gaps of a few microns (in 450 by 200 um around the loads, 5 gaps of
19.2 um or more against 2,464 narrower ones). The route log said so:

::

    [WARNING DPL-9537] On the routed layout 35 cell(s) moved over 12 rows,
      control.registers.hold_limit\[0\]$_DFFE_PP0P_ by 326.2 um, since no place was free nearer.

Where each flip-flop ended, and with it the shape of its buffer tree, follows from which gaps happen
to be free, which is why the margin moved by tenths of a nanosecond with base changes that do not
touch this logic.

Fix
---

``flow/eco.tcl`` now finds the free spans of the base's rows (fill counted as free, blockages not),
and puts each new flip-flop into the span nearest the centre of its loads, with 1 um of room, taken
in whole sites, so that the repair's larger size still fits (``eco_flop_margin``). The leaf is then
chosen for that place as before, by its clock arrival and its distance at 1 ps per micron. The
legalizer shifts the flip-flops by 4 um at most. The six now stand 55 to 182 um from the centres of
their loads, on leaves 22 to 107 um away that drive 5 to 7 registers. The ECO stage also reports the new flip-flops' paths,
and the key match through the new logic to any register: that path reaches the entries' own
registers, not the decision registers, so the report limited to those had found none.

Tries that did not go in, each a whole ECO step, with the stage's setup slack:

- The leaf chosen for the centre of the loads, the flip-flop still left to the legalizer: -0.163 ns,
  a flip-flop moved 283 um.
- That, with the base's gates within 20 um of each flip-flop free to give way: -0.236 ns, 114 cells
  moved, and the repair's buffers still scattered.
- The flip-flops in spans, and the 364 other new gates also put into the nearest spans: +0.052 ns.
- Five repair rounds on extracted wires instead of three: +0.069 ns, unchanged.
- Room beside the flip-flops of 1, 2, 3 and 5 um not rounded to whole sites (commit b0b6d6a had
  1 um): +0.069, +0.104, +0.077 and +0.070 ns. At 1 um sign-off gave +0.0986 ns on the hold-limit
  paths and 15 cells moved or resized.

These show that the result still scatters by about 0.04 ns with small changes, through the
legalization of the other new gates and the repairs that follow. It no longer scatters by tenths.

Results
-------

::

    ECO: control.registers.hold_limit\[0\]$_DFFE_PP0P_ placed 54.7 um from the centre of its loads on
      clock leaf clknet_leaf_568_clk_core_room, 22.3 um away, now of 5 registers, clock at 2.422 ns
    ECO: routed setup slack 0.101 ns, hold slack 0.093 ns with the test controls free
    ECO: cells added 650, removed 7, moved 1, resized 1
    Paths: key match to decision        worst setup slack 1.37
    Paths: new flip-flops onward        worst setup slack 0.10
    Paths: key match through the limit  worst setup slack 0.96

Sign-off's worst setup path of the ECO is now the base's own worst path, ``processors[0].unit.out_data[10]``
to ``egress[0].unit.skid[140]``, at the base's slack. Of the five worst setup paths, four are the
base's own, and the hold-limit paths follow at +0.1537 ns (``hold_limit[2]`` to
``ordering.order_entry[155]``). The new worst hold path, at the fast corner, is the scan link into
``hold_limit[3]`` from ``control.flow_held_destination[25]``, 21 um away.

======================================  ==============  ==============  ==============
Figure                                  r28 base        r28 ECO         r29 ECO
======================================  ==============  ==============  ==============
Setup, slow, max RC (sign-off)          +0.0807 ns      +0.0148 ns      +0.0807 ns
Hold-limit paths, setup (sign-off)      n/a             +0.0148 ns      +0.1537 ns
Hold, fast corner (sign-off)            +0.1039 ns      +0.1039 ns      +0.0995 ns
Setup, layout tool, test controls free  n/a             -0.010 ns       +0.101 ns
Added, removed, moved, resized          n/a             721, 7, 17, 28  650, 7, 1, 1
Frozen pins, outline, clock tree        n/a             0 changes       0 changes
======================================  ==============  ==============  ==============

``parasitics``, ``slack`` and ``electrical`` passed (3 of 3, 39 of 39 and 19 of 19 items), and
``frozen`` passed with the goal ``eco_cells_moved_resized`` at 2 of at most 300. ``make
eco-equivalence`` proved the final netlist equal to the patched RTL.

Not checked
-----------

No whole sign-off run was made. The goals on the bench's figures and the die area had no figure in a
run of ``frozen,goals`` alone, and the stream, DRC, LVS, antenna, power and IR drop checks, the own
checks (scan shift, floorplan and chains, spares, loop report) and the hand-off were not run on this
layout. The figures differ from ``runs/signoff.csv`` by more than the 2% that ``record`` allows (setup,
hold, moved and resized cells), so the file must be written again by a recording run before a
release run.
