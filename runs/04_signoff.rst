Run 04: full pass to GDS and the sign-off run
=============================================

Run 04 took every stage from synthesis to GDS in an empty build folder, then
``signoff run signoff/bpu.toml`` with every group and the project's own
checks. The stages through detailed route ran at commit aff68af; the
commits up to 718909a changed only the ECO stage after them, and
``make signoff`` at 718909a redid the ECO stage (which now passes the routed
database through), fill, GDS and the sign-off run. It follows run 03, whose detailed route had
not converged.

Routing fix
-----------

Run 03's router markers were end-of-line and spacing on M2 and M3, where the
thin M5 grid straps at a 2.16 um pitch drop a column of via stacks to the
rails and the flat 0.25 layer adjustment left M2 and M3 as crowded as the
layers above were empty. Run 04 puts the straps at the kit's 5.4 um pitch and
holds back 0.55 of M2, 0.45 of M3, 0.25 of M4 and 0.15 of M5 to M7 in global
route.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              248034        125453           50.58%             0 /  0 /  0
   M3              432689        173842           40.18%             0 /  0 /  0
   M4              488887        187857           38.43%             0 /  0 /  0
   M5              593443         65088           10.97%             0 /  0 /  0
   M6              487989        135925           27.85%             0 /  0 /  0
   M7              499000          1951            0.39%             0 /  0 /  0

M2 demand fell from 191,354 to 125,453 and moved to M4. The router's markers
after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - run 03
     - run 04
     - run 04 time (min, 8 threads)
   * - 0
     - 25,363
     - 16,523
     - 38
   * - 1
     - 4,995
     - 2,023
     - 46
   * - 2
     - 3,566
     - 1,450
     - 34
   * - 3
     - stopped
     - 17
     - 22
   * - 4 to 6
     -
     - 3, 3, 0
     - 3

Detailed route took 2 h 27 min on 8 threads with a peak of 20.8 GB, and
ended with no marker. M2 carried 68 mm of wire after the first pass, against
92 mm per 24 mm of M5 in run 03.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells without taps
     - run time (s)
   * - placement (estimated wires, ideal clocks)
     - +166.9
     - not timed
     - 41,660
     - 866
   * - clock tree
     - +31.0
     - +2.6
     - 46,915
     - 491
   * - global route, before repair
     - -20.8
     - -10.5
     -
     -
   * - global route, after repair
     - +18.2
     - +5.0
     - 47,322
     - 886
   * - detailed route, flow extraction
     - +260.4
     - -27.6
     - 47,308
     - 9,185
   * - sign-off, func
     - +36.0
     - -6.6 (21 endpoints)
     - 47,308
     - 2,310 (whole run)

The flow's extraction and the sign-off tool's agree on the sign but not on
the size of the hold misses: the flow's reads -27.6 ps at about 100 scan
inputs, the tool's -6.6 ps at 21. For setup the flow's report after routing
named no clock-gate enable and read +260 ps at the registers, while the tool
reads +36.0 ps at SS on a return-stack clock gate's enable, fed from
``u_nfp.ic_addr_q[16]_reg`` through 16 levels of logic. Global route had put
the same kind of path at +18 ps. Setup is met at every corner in every mode:
the worst is +36.0 ps at SS in func, capture and mbist, and +322 ps in
shift.

The final layout, drawn from the GDS by ``flow/image_routed.py``:

.. image:: 04_final.png

Sign-off
--------

``signoff run signoff/bpu.toml -j 8`` on this layout gave::

   PASS  lock, size, structure, placement, design, grid, lvs, crossings,
         coverage, equiv, bench, macros, parasitics, electrical, corners,
         power, routing, rtl, gatesim, mutants
   FAIL  slack        82 of 90 items passed
   FAIL  drc          3 of 5 items passed
   FAIL  ir           0 of 2 items passed
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)

   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   levels (no hardened block), faults (none listed)
   ERROR record (runs/signoff.csv had no row yet)

The run took 100 minutes on 8 cores, 75 of them in the constraint audits,
which walk every port in every mode one at a time. The tool's figures::

   die_area_um2=23685 core_area_um2=23007 cell_area_um2=7830.6
   wire_length_um=3.9818e+05 power_mw=77.135 period_ns=1.111 setup_slack_ns=0.0359
   bench_blocks_per_kcycle=1000

This first sign-off run was made by hand on the layout from the routed
database, before the ECO stage passed it on. ``make signoff`` at 718909a then
rebuilt fill and GDS (the same 90,395,946 bytes) and ran it again with
``--record``. It gave the same lines and figures, with each miss marked open
against ``signoff/pending``, and ended::

   SIGNOFF OPEN bpu (not signed off): 25 passed; open: ir, drc, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

Each miss stands in ``signoff/pending`` with its figure.

Hold. The tool's lines::

   fail hold/func/FF: -0.00655 ns (at least 0), u_update.wr_data[155]_reg/QN to
        u_update.g_entry[1].data[176]_reg/SI; 21 of 21937 endpoints miss, by 0.03326 ns in all
   fail hold/func/TT: -0.002458 ns (at least 0), ...; 2 of 21937 endpoints miss

Shift, capture and mbist miss the same endpoints by the same amounts, since
they share the tree. The five worst are scan inputs of the update buffer's
entry registers, fed straight from a neighbour's output. The capture clock
reaches them through a clock gate and its buffer, and routed parasitics moved
that branch later than global route had estimated. Hold was repaired at
global route with a 5 ps margin. The ECO stage was meant to close it on the
routed database: its round put 168 delay cells beside the endpoints that the
flow's extraction reported, but the incremental detailed route then reported
645,937 markers a third of the way through the die, and was stopped. The
round had worked on the database after extraction, which drops the router's
patches, and that is the likeliest cause of the markers. The repair round is
now off (``eco(repair)`` in the flow settings) and the stage
passes the routed database through. The next run should raise the hold margin
at global route to cover the 20 ps that routing costs here, and the ECO round
needs its incremental route fixed before it is turned on again.

DRC. Two rules of the kit's deck fail::

   fail rule/M6.W.2: 145 of 'Max. vertical width of M6 : 640nm' at (136.38, 29.88),
        (141.78, 29.88), (136.57, 33.08) and 142 more
   fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite
        sides : 11nm' at (6.78, 93.10), (1.38, 93.10), (6.97, 85.06) and 18 more

The M6 markers repeat at the 5.4 um pitch of the M5 straps along the 1.6 um
M8 straps, so they are taken to be the M6 pads of the via stacks from M5 to M8,
which are as tall as the M8 strap. The V7 markers lie at the west end of M8
straps. The grid needs M6 and M7 straps no wider than 0.64 um between M5 and
M8, which would also carry current (below). Signal routing has no marker.

Static drop. Both rails miss the 2.4% limit by more than double::

   fail drop/VDD: 5.1754 % (at most 2.4), 36.2 mV at u_tables.u_t3_bank0.u_ram (77.419, 100.128)
   fail drop/VSS: 5.3679 % (at most 2.4), 37.6 mV at place3632 (36.477, 101.52)

The worst points lie in the north macro row, where the rails are cut by the
macros and the cells in the channels hang on the M5 straps alone, and the
VSS point is 40 um from its nearest bump. The current goes from the 0.12 um M5
straps straight to the M8 and M9 mesh at a 12.8 um pitch. Wider M5 straps over
the macro rows and M6 and M7 straps are the fix to try first, judged by the
tool's drop at global route before routing again.

Not run or not reached
----------------------

``make views`` wrote the hand-off views of this layout: GDS, abstract LEF,
netlist, an SDC per mode, and Liberty and SPEF at SS and FF, each corner in
a session of its own. They were not compared with flat timing of the block.
The ECO stage made no repair, and there was no second route.
