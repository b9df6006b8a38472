Run 05: a new power grid, and an ECO stage for hold
===================================================

Run 05 rebuilt every stage from the floorplan on: floorplan and placement at
commit 43bf9a7, the clock tree, global and detailed route at cce1823, whose
stage inputs are the same (synthesis had the same inputs as run 04 and was
kept). It answers run 04's three misses: the grid's DRC
rules and its static drop, with straps on every layer from M5 up, and hold,
with an ECO stage that edits the routed database as the router left it.

Power grid
----------

Run 04's grid took the current from 0.12 um M5 straps straight to a mesh of
1.6 um straps at a 12.8 um pitch on M8 and M9. The via stacks between them
needed M6 pads as tall as the M8 strap (M6.W.2) and cut M7 pads short at the
straps' ends (V7.M7.EN.1), and the drop was 5.2% and 5.4%. Reading the sign-off
tool's instance power showed that the 14 macros draw 56.9 of the 77.1 mW
(4.06 mW each: 2.56 mW by Liberty and the specification's 1.5 mW), all of it
through their M4 pins into the one or two M5 straps that crossed each macro.

The new grid was sized with a drop estimate before placing again
(``scripts/grid_estimate.tcl``): OpenROAD's analysis of the grid of
``flow/pdn.tcl`` rebuilt on a placed design, with an earlier run's instance
power, the specification's 1.5 mW on top of each macro and the bump feed
points. On run 04's layout and power it reads:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 04: M5 0.12 um pairs at 5.4 um, M8 and M9 1.6 um at 12.8 um
     - 5.18% (sign-off tool: 5.18%)
     - 5.41% (sign-off tool: 5.37%)
   * - run 05: as run 04 on M5; M6 0.544 um at 10.8 um; M7 0.544 um at
       2.7 um; M8 and M9 2.0 um at 6.0 um; over each macro, M5 at 1.08 um and
       M6 at 5.4 um
     - 1.31%
     - 1.70%

On the way there, an earlier form of the same estimate on run 04's placement
showed that M6 and M7 straps with the wide mesh took VSS from 5.2% to 2.1%,
the denser macro straps to 1.9%, and M7 at 2.7 um with the mesh's offset at
1.96 um to 1.6%. VSS stays the worse rail because it
has four bumps over the block against VDD's five, and the west VSS bump
carries most of the north-west and south-west macros. The kit's DRC deck
on the grid alone (M4 and up) found only the via-array rules that stock
grids break too.

Hold margins
------------

Run 04 repaired hold to +5.0 ps at global route and missed by 6.6 ps at
sign-off. Two wider margins failed before routing. At 20 ps on global-route
parasitics the resizer had 6,302 endpoints to mend and had not reached its
first progress line after 40 minutes, so the run was stopped. At 20 ps after
the tree it placed 9,492 delay cells, stopped on its buffer limit with the
scan inputs still 11 ps short, and failed the stage::

   final |       0 |    9492 |            0 |    +7.6% | -11.177 | -88.569 | u_update.wr_data[24]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

Both margins are back at 5 ps, and hold is closed after routing by the ECO
stage. Its first session extracts the routed design and lists each func
hold endpoint under 5 ps at FF with the number of delay cells (HB2xp67,
counted at 12 ps) that it needs; the second loads the routed database as the
router left it, places the cells, legalizes only them and routes the touched
nets again. Run 04's round edited the extracted database, which has lost the
router's patches, and its route reported 645,937 markers. On run 04's routed
database the new stage listed 471 endpoints (its timing had no wires, as
found later and described below) and placed 551 cells; its
trial route on 3 threads had 967 markers at 80% of its first pass after
64 minutes, when it was stopped to free the cores.

Routing
-------

The new grid costs M6 and M7 tracks, and global route still had no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              248071        124650           50.25%             0 /  0 /  0
   M3              432913        171058           39.51%             0 /  0 /  0
   M4              489055        181997           37.21%             0 /  0 /  0
   M5              563739         65377           11.60%             0 /  0 /  0
   M6              439723        143525           32.64%             0 /  0 /  0
   M7              282949          1440            0.51%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells without taps
     - run time (s)
   * - clock tree
     - +31.0
     - +2.6
     - 46,915
     - 644
   * - global route, after repair
     - +15.8
     - +4.5
     - 47,319
     - 1,077

The router's markers after each pass, against run 04:

.. list-table::
   :header-rows: 1

   * - pass
     - run 04
     - run 05
     - run 05 time (min, 12 threads)
   * - 0
     - 16,523
     - 16,667
     - 33
   * - 1
     - 2,023
     - 1,936
     - 46
   * - 2
     - 1,450
     - 1,439
     - 34
   * - 3 on
     - 17, 3, 3, 0
     - 23, 3, 3, 0
     -

Detailed route ended with no marker after 151 minutes, with a peak of
26.1 GB. Twelve threads gave the same pass times as run 04's eight: the
grid estimates, bench runs and a trial ECO shared the machine during the
first passes.

The ECO stage's first session then read the routed design at func setup
+260.4 ps at SS and hold -27.6 ps at FF by the flow's extraction, the same
worst figures as run 04, and listed 478 hold endpoints.

Sign-off on the routed layout
-----------------------------

The routed layout before the ECO, drawn from its GDS by
``flow/image_routed.py``; the M8 and M9 mesh covers most of the die:

.. image:: 05_route.png

The ECO stage's edit session stopped 21 minutes into its route::

   [ERROR DRT-1231] Pin u_select.f1_address\[137\]_reg/SE does not have access point

It had placed 563 delay cells at the 478 endpoints and released 925 nets.
The edit was changed to keep two free sites beside each new cell, on the
guess that a cell had been legalized against that register, and a route
that stops now passes the routed database on with the reason in the stage's
report. A later look at the placement showed no new cell within 2 um of the
register.

Meanwhile ``signoff run`` with every group ran on fill and GDS made from the
routed database before the ECO (the stage's own final script, on a copy of
``5_route.odb``, at commit 7cf1fb2 with the sign-off configuration's files
pointed at it), on 4 cores beside the ECO, in 96 minutes::

   PASS  lock, size, structure, design, placement, lvs, grid, equiv, bench,
         crossings, coverage, macros, power, parasitics, electrical,
         corners, rtl, routing, gatesim, mutants, exceptions, clocks,
         constrained, sdc, goals, record
   FAIL  slack        86 of 91 items passed
   FAIL  ir           2 of 4 items passed
   FAIL  drc          3 of 5 items passed
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF FAIL bpu (not signed off): 26 passed; failed: ir, drc, slack

The grid's misses are gone. ``ir`` and ``drc`` failed only on their pending
rows, which no longer had anything under them::

   fail pending/drop/VDD: nothing fails under the pending row bpu:ir:drop/VDD: remove the row
   fail pending/rule/M6.W.2: nothing fails under the pending row bpu:drc:rule/M6.W.2: remove the row

The drop is 1.31% on VDD (9.2 mV) and 1.70% on VSS (11.9 mV) at 77.2 mW,
against 2.4%, as the estimate had put it. The deck ran on 52 of the die's 260
windows and found no marker outside the rules that stock blocks break.
Setup is met at every corner in every mode. Hold at TT is met, and at FF it
misses by less than in run 04::

   fail hold/func/FF: -0.00396 ns (at least 0), u_mbist.read2_q_reg/QN to
        u_update.g_entry[0].data[230]_reg/SI; 11 of 21937 endpoints miss, by 0.02287 ns in all

Shift, capture and mbist miss the same 11 endpoints. ``signoff/pending``
now holds this one row; the rows of hold at TT, the two DRC rules and the
drop are removed, and with them this run's verdict would have been
``SIGNOFF OPEN`` with hold at FF its only miss.

The ECO's analysis
------------------

The first ECO analysis of run 05 read hold at FF 23 ps worse than the
sign-off tool (-27.6 ps against -4.0 ps) and listed 478 endpoints. The
reason was in the flow, not in the extraction rules. After
``extract_parasitics`` the timer reported::

   Found 48653 unannotated drivers.

In this OpenROAD the extracted parasitics reach the timer only through a
SPEF, and the stage had timed every net without its wire. The clock tree
then read 109 ps of insertion to ``u_mbist.read2_q_reg`` at FF, where the
sign-off tool reads 193 ps. The stage now writes the SPEF and reads it
back (``flow/extract.tcl``, with the kit's cut resistances as the sign-off
extraction sets them), and times each corner in a session of its own. On
the same routed database it then reads what the sign-off run read:

.. list-table::
   :header-rows: 1

   * - analysis
     - func hold at FF (ps)
     - endpoints under 0 / under 5 ps
     - func setup at SS (ps)
   * - without wires (first ECO)
     - -27.6
     - 103 / 478
     - +260.4
   * - through the SPEF
     - -4.0
     - 13 / 138
     - +36.1
   * - sign-off run, before the ECO
     - -4.0
     - 11 (in ``slack``)
     - +36.1

The views and the clock report extract the same way now. Run 04's views
had read their SPEF back, but the SDC views were written from a session
without wires, so their reference registers were picked from clock
arrivals without wires.

Pins without access point
-------------------------

The edit with 563 cells, padded, stopped on the same SE pin again. With that
pin's net cleared as well (926 nets), its route went on for 58 minutes and
stopped in its third pass on another register's scan enable::

   [ERROR DRT-1231] Pin u_update.g_entry\[5\].data\[107\]_reg/SE does not have access point

The edit with 138 cells, from the corrected analysis, stopped again on
``u_select.f1_address[137]_reg/SE`` 20 minutes in, so the pin fails in any
route of this database, whatever the edit. It is not beside a new cell, and
the edit does not touch its net. The stage now runs
the edit again while its route names such pins (``flow/eco_edit.sh``), each
time clearing the wires of the nets on every pin named so far, and the
router connects them afresh.

The ECO
-------

With both named pins' nets cleared, the edit routed clean. It placed 138
delay cells (HB2xp67) at the 138 endpoints that the corrected analysis
listed, one at each, and released 278 nets. The router's passes, on
8 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - markers
     - 757
     - 501
     - 497
     - 5
     - 0
   * - time (min)
     - 39
     - 41
     - 22
     - 22
     - 1

The edit session took 135.5 minutes with a peak of 25.3 GB, most of it in
the first two passes, which go over the whole die however small the change.
Fill and GDS followed in 3.7 minutes. The flow's own analysis of the ECO'd
database, one session per mode and corner with the SPEF read back:

.. list-table::
   :header-rows: 1

   * - mode
     - hold at FF (ps)
     - setup at SS (ps)
   * - func
     - +4.1 (before: -4.0)
     - +36.1 (before: +36.1)
   * - capture, mbist
     - +4.1
     -
   * - shift
     - +5.0
     -

Sign-off after the ECO
----------------------

``signoff run`` with every group, on 12 cores, took 46 minutes on fill and
GDS of the ECO'd database, with ``signoff/pending`` emptied::

   PASS  lock, size, structure, design, placement, bench, grid, coverage,
         crossings, equiv, lvs, rtl, parasitics, electrical, slack, corners,
         macros, gatesim, power, routing, drc, mutants, ir, exceptions,
         clocks, constrained, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after
   * - hold at FF, every mode (ps)
     - -4.0, 11 endpoints
     - +4.1
   * - hold at TT / SS (ps)
     - met
     - +9.5 / +17.3
   * - func setup at SS / TT / FF (ps)
     - +36.1 / +292.5 / +348.2
     - +36.1 / +292.1 / +347.9
   * - drop VDD / VSS
     - 1.31% / 1.70%
     - 1.31% / 1.70%
   * - power at TT (mW)
     - 77.2
     - 77.2
   * - cell area (um2)
     - 7,830.6
     - 7,840.3
   * - router markers; deck markers beyond the stock rules
     - 0; none
     - 0; none

The project's checks ran beside it on the same netlist and layout, each
passing: the four-state runs on the RTL and on the netlist from unknown,
random and all-ones macros, the feed points, the clock report (``clk``
303.3 ps mean and 57.5 ps skew at SS, macros 58 to 75 ps ahead), the
floorplan check (SLVT 444 of 47,443 cells), the scan shift (16 chains of 664
to 665 flops) and the memory BIST through the TAP (a stuck bit in macro 12
sets its flag alone).

Not run
-------

These steps are those of ``make signoff``, run as separate commands so that
the project's checks ran beside the sign-off run rather than after it; one
``make signoff`` of run 05 from an empty build folder has not been run.
``make views`` then wrote run 05's hand-off views, and ``make views-check``
fails on them::

   VIEWS FAIL: the model is optimistic by more than 3.0 ps at 871 ports at SS, by up to 271.0 ps at rst_n (and 1 more)

Flat, hold at FF is 5.2 ps at the least at an input and 34.2 ps at an
output; through the FF model outputs read up to 23.2 ps better
(doc/integration.rst, Timing models).
