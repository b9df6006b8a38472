Run 14: releases 1.1 and 1.2 in one make signoff
=================================================

Run 14 is one ``make signoff`` at commit 81f511f in a fresh clone with an
empty build folder, every thread count pinned (8 for the OpenROAD stages
and the metal patch, 12 for detailed routing, 8 for the ECO, 11 for each
sign-off run). Since 81f511f, ``make signoff`` builds release 1.1 and then
release 1.2: ``make signoff-1-1`` runs every stage to GDS and release 1.1's
sign-off run beside the project's checks, as run 12 did, and ``make
signoff-1-2`` copies and patches the sources, synthesizes the patched RTL,
makes the metal patch on release 1.1's final database and runs release
1.2's sign-off run (``signoff/bpu_1_2.toml``, ``--record``) beside the
project's checks on the patch's netlist and layout.

``make signoff`` started at 06:57:46 and ended at 09:14:55, 2 h 17 min:

- 1 h 37 min to release 1.1's GDS (08:34:41);
- 17.7 min for release 1.1's sign-off run beside its checks;
- 0.3 min to copy and patch the sources and synthesize the patched RTL
  (42,229 cells);
- 5.4 min for the metal patch (``make metal``, 08:52:47 to 08:58:10),
  of which 3.7 min to the patched database and its GDS and 1.7 min for the
  timing of the patched nets at two corners in four modes;
- 16.7 min for release 1.2's sign-off run beside its checks.

Both sign-off runs gave ``SIGNOFF PASS`` with ``signoff/pending`` empty:
release 1.1's configuration 28 checks, release 1.2's 29 (``frozen``
among them). Every project check passed on both releases' netlists and
layouts. This is release 1.2, and release 1.1 rebuilt at the same commit.

Release 1.1 rebuilt
-------------------

Release 1.1's databases are run 12's: ``1_synth.v`` to ``4_cts.odb``,
``5_route.odb`` (30cccc56...), the ECO's ``5_3_eco.odb`` (2198c2d5...)
and ``6_final.odb`` (a2502854...) are equal to run 12's byte for byte.
Two files differ in bytes only: ``5_1_grt.odb`` (its DEF and its routing
guides, written out from both runs, are equal), and the GDS, whose 906
differing bytes are the dates in the library's and the 152 cells' headers
(same size, 93,617,428 bytes). The detailed route repeated run 12's passes
(18,406, 2,322, 1,628, 27 and 0 markers) and the ECO its 121 delay cells
in one bounded attempt. Release 1.1's sign-off figures are run 12's to the
last digit that the tool writes (``runs/signoff.csv`` did not change under
``--record``): setup +16.3 ps at SS, hold +7.8 ps at FF, worst slew
295.2 ps, IR drop 1.31% and 1.78%, 77.57 mW.

Stage times, from ``reports/runtime.txt`` and the file times, on run 12's
machine:

.. list-table::
   :header-rows: 1

   * - stage
     - run 14
     - run 12
   * - synthesis, floorplan
     - 0.4, 0.9 min
     - 0.4, 0.8 min
   * - placement, clock tree, global route
     - 6.6, 4.2, 7.8 min
     - 5.4, 3.6, 7.0 min
   * - detailed route
     - 53.9 min (passes of 12.6, 16.1, 13.1, 8.2 and 2.2 min; peak
       27.2 GB)
     - 53.5 min
   * - ECO analysis, edit, bounded route and finish
     - 0.8, 0.8 and 18.0 min (bounded route 14.4 min)
     - 0.8, 0.7 and 19.6 min (15.8 min)
   * - slew stage, fill and GDS
     - 2.2, 1.4 min
     - 2.5, 1.5 min
   * - release 1.1's sign-off run beside its checks
     - 17.7 min
     - 20.3 min (with the release run beside it)
   * - release 1.2: sources, synthesis, metal patch
     - 0.3 and 5.4 min
     - no stage
   * - release 1.2's sign-off run beside its checks
     - 16.7 min
     - no stage
   * - ``make signoff``
     - 2 h 17 min
     - 1 h 56 min

Placement to global route ran 0.6 to 1.2 min slower than in run 12 with
the same results; the cause was not traced.

The metal patch
---------------

``make metal`` took release 1.1's final database and wrote
``6_1_metal.odb`` (789347c4..., the same as run 13's trial), its DEF, GDS
and netlist. ``eco/metal_changes.tcl`` names every spare and pin.

Spares used, from ``logs/6_1_metal.log``:

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - cell
     - position (um)
   * - ``spare_74_inv_0``
     - 74, bank channel
     - ``INVx2_ASAP7_75t_L``
     - 60.59, 21.87
   * - ``spare_22_buf_0``
     - 22
     - ``BUFx4f_ASAP7_75t_L``
     - 44.71, 44.28
   * - ``spare_32_buf_0``
     - 32
     - ``BUFx4f_ASAP7_75t_L``
     - 27.81, 60.48

Nets touched: eleven pins moved between nets, three nets created
(``eco_ctrl3_n_1`` to ``_3``), seven nets routed on M2 to M4 (the four
segments of the allocation-disable net and the three re-tied
identification nets), and eight nets that lost a pin pruned of the wire
that reached it (the three spares' tie-low nets, the two gates' tie-high
nets and three identification tie nets). No instance was added, removed,
moved or resized, fill included (367,341 instances before and after).
The route held 45,898 nets as fixed metal and left no marker::

    instances: 367341, none added, removed, moved or resized
    wires: 8 nets pruned, 45895 others as they were
    metal route: 45898 nets held as fixed metal (1128797 shapes), 7 to route, 25 others without wire, 0.4 min
    metal route: finished, 0 markers, 7 nets routed with 45898 held, detailed route 1.5 min
    wires: 7 nets written, 45898 other nets as after the edit, 0 changed
    frozen layers (M5, M6, M7, M8, M9) and their vias: shapes unchanged
    metal netlist check passed

Segments of the allocation-disable net, from
``reports/metal_timing_SS_func.txt`` and ``_FF_func.txt`` (extracted
parasitics, slew at the loads against the 320 ps limit):

.. list-table::
   :header-rows: 1

   * - net
     - from
     - to
     - Manhattan
     - routed
     - slew SS / FF
   * - ``u_cfg_sync.stage2_q[3]``
     - ``_67827_/Y``
     - ``spare_74_inv_0/A``
     - 5.7 um
     - 5.8 um
     - 33.5 / 17.0 ps
   * - ``eco_ctrl3_n_1``
     - ``spare_74_inv_0/Y``
     - ``spare_22_buf_0/A``
     - 38.3 um
     - 39.1 um
     - 47.2 / 27.5 ps
   * - ``eco_ctrl3_n_2``
     - ``spare_22_buf_0/Y``
     - ``spare_32_buf_0/A``
     - 33.4 um
     - 35.2 um
     - 32.0 / 22.2 ps
   * - ``eco_ctrl3_n_3``
     - ``spare_32_buf_0/Y``
     - ``B`` of ``u_update.g_slot[0].u_alloc_gate`` and
       ``u_update.g_slot[1].u_alloc_gate``
     - 12.6 and 19.7 um
     - 23.6 um
     - 22.3 and 22.8 / 12.9 and 13.8 ps

The re-tied identification nets are 52.0 um (``u_ring.g_revision[0].low``
to ``_39750_/A1``), 136.4 um (``u_ring.g_revision[1].high`` to
``_39744_/B2``) and 188.3 um (``u_tap.g_version[0].high`` to
``_39809_/A``) routed. The revision reads 0x12 and the version 0x3 on the
patched netlist.

Masks changed, from ``make signoff``'s layer comparison of release 1.1's
and 1.2's GDS (shape counts, then the shapes in the XOR)::

    19/0     M1 drawing         differs    1525207   1525209       9
    20/0     M2 drawing         differs     755388    755625     287
    21/0     V1 drawing         differs    2045607   2045609      18
    25/0     V2 drawing         differs     326716    326872     176
    30/0     M3 drawing         differs     643591    643915     352
    35/0     V3 drawing         differs     117783    117839      56
    40/0     M4 drawing         differs     229108    229192      84
    GDS LAYERS PASS: 47 layers in 90.3 s, 7 differ, all on M1 M2 M3 M4 V1 V2 V3

M1 differs by the landing pads of the new vias on the moved pins. Every
other layer, the base layers, M5 to M9 and V4 to V8 among them, is the
same. The picture, ``runs/14_metal.png`` (``make metal-picture``), shows
the seven routed nets and the three spares on the die: the
allocation-disable net from the ring stop's bank channel north and west to
the update unit's gates, and the three long identification nets.

Timing of the patched paths
---------------------------

From ``reports/metal_timing_<corner>_<mode>.txt`` (extracted parasitics).
The capture and mbist modes give the same slacks as func at both corners;
shift times no path through the gates, whose scan enable holds the
registers' data inputs out of the path.

.. list-table::
   :header-rows: 1

   * - path through
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``u_update.g_slot[0].u_alloc_gate/B`` (patched)
     - +387.7 ps
     - +238.1 ps
     - +711.2 ps
     - +114.4 ps
   * - ``u_update.g_slot[1].u_alloc_gate/B`` (patched)
     - +477.6 ps
     - +223.3 ps
     - +754.8 ps
     - +108.8 ps
   * - ``u_update.g_slot[0].u_alloc_gate/A``
     - +75.4 ps (1.1: +75.5)
     - +239.8 ps
     - +545.1 ps
     - +114.1 ps
   * - ``u_update.g_slot[1].u_alloc_gate/A``
     - +175.4 ps (1.1: +175.6)
     - +194.5 ps
     - +600.0 ps
     - +85.9 ps

The patched paths start at ``u_cfg_sync.stage2_q[3]_reg``, the second
flop of bit 3's synchronizer, and end at the update entries' data
registers.

Release 1.2's sign-off run
--------------------------

From ``build/signoff_1_2.log``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  bench        17 of 17 items passed, 111 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  frozen       17 of 17 items passed, 150 s
    PASS  crossings    14 of 14 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   25 of 25 items passed, 194 s
    PASS  corners      17 of 17 items passed, 198 s
    PASS  slack        96 of 96 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  macros       11 of 11 items passed, 360 s
    PASS  power        5 of 5 items passed, 507 s
    PASS  rtl          6 of 6 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  drc          3 of 3 items passed, 522 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 616 s
    PASS  exceptions   3 of 3 items passed, 999 s
    PASS  constrained  33 of 33 items passed, 1000 s
    PASS  clocks       44 of 44 items passed, 1000 s
    PASS  sdc          44 of 44 items passed, 1002 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` against release 1.1's final database found 0 changes in each of
its 17 items: ports, pins, pin order, outline, placement, base layers,
clock tree, and M5 to M9 and V4 to V8 each. The goals of no cell added,
removed, resized or moved read 0. ``equiv`` proved 702 outputs, 10,719
registers and 626 macro inputs of the layout equal to the patched RTL's
resynthesis, and ``rtl`` 702 outputs and 10,820 registers equal to the
patched RTL. ``coverage`` on the patched RTL read 99.7% of lines (719 of
721) and 97.5% of branches (392 of 402), and ``mutants`` 30 of 30 caught,
19 of 20 in control, with mutant 108 of the BIST surviving as in release
1.1; the bench, with release 1.2's allocation case in ``test=one_bank``,
passed its 17 items. The sign-off tool counts 36,384 logic cells in
release 1.2's design, against 36,459 in release 1.1's, though no placed
cell was added or removed (``frozen``, goals): it counts them, buffers and
ties aside, in the netlist that ``synth`` names, which for release 1.2 is
the patched RTL's resynthesis for ``equiv`` (42,215 cells against 1.1's
41,681), not the layout.

Project checks on release 1.2
-----------------------------

All ran beside the sign-off run on ``6_1_metal.v`` and ``6_1_metal.odb``
and passed, from the run's log::

    GDS LAYERS PASS: 47 layers in 90.3 s, 7 differ, all on M1 M2 M3 M4 V1 V2 V3
    XCHECK rows after the table clear: 3584 checked, 0 not cleared in 0 macros, 0 with unknown bits
    XCHECK PASS after 547 cycles, 198 blocks, 194 uBTB hits
    floorplan check: every target met
    ok   groups: 78 groups, 1014 cells (inv 156, nand 156, nor 156, ao 78, oa 78, xor 78, buf 78, flop 156, tie 78)
    ok   reach: 44677 cells within 20.0 um of a spare of every function left (3 in use and not counted)
    ok   flops: 156 spare flops (clk 150, ring_clk 6), stitched, D tied, none at the end of the 16 chains
    ok   gates: 777 spare gates with inputs tied low, outputs open and dont_touch; 3 in use, driven by logic, driving loads and dont_touch
    SPARES PASS
    u_update.g_slot[0].u_alloc_gate/Y        slack    75.4 ps to u_update.g_entry[5].data[185]_reg/D
    u_update.g_slot[1].u_alloc_gate/Y        slack   175.4 ps to u_update.g_entry[3].data[160]_reg/D
    10797 scan flops, 10797 on chains of 674 to 675 flops (longest 0.15% over the shortest), 2 lockup latches
    SCAN PASS
    scan chains of release 1.2 equal to release 1.1's
    BIST IDCODE 3bd00a1f
    BIST clean macros: pass 1, no fail flag
    BIST stuck bit in macro 7: pass 0, fail flag 7 alone
    BIST stuck bit in macro 12: pass 0, fail flag 12 alone
    BIST fails as it should on release 1.2 with release 1.1's IDCODE

The four-state runs started from unknown, random and all-ones macro
contents, each clearing every macro row. The scan comparison is of the
chain order that the trace writes for each netlist, flop by flop. The
spare reach counts only the spares left: the worst is still 19.36 um
(``xor``) and the worst to an inverter 17.63 um and to a buffer 17.82 um,
as in release 1.1. The clock report reads release 1.1's figures (``clk``
291.2 ps mean and 32.6 ps skew at SS, 182.6 and 24.0 ps at FF).

Release 1.1 against release 1.2
-------------------------------

From the two sign-off runs' reports and the project's checks in run 14:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``frozen`` added)
   * - ``ID``, ``IDCODE``
     - 0x4D425011, 0x2BD00A1F
     - 0x4D425012, 0x3BD00A1F
   * - ``CTRL`` bit 3
     - reserved
     - allocation disable
   * - setup, func, SS
     - +16.33 ps (``u_nfp.ic_addr_q[6]_reg`` to the clock-gate enable of
       return-stack 1, row 12)
     - +16.33 ps, the same path
   * - hold, FF
     - +7.82 ps
     - +7.82 ps, the same path
   * - setup through the allocation gates, SS
     - +75.5 and +175.6 ps (input A)
     - +75.4 and +175.4 ps (input A); +387.7 and +477.6 ps (input B,
       patched)
   * - worst output setup, SS
     - +286.7 ps (``ic_addr[24]``)
     - +289.3 ps (``ic_addr[24]``)
   * - worst slew, capacitance
     - 295.2 ps, 17.65 fF
     - 295.2 ps, 17.65 fF; 47.2 ps on the patched nets
   * - static IR drop
     - VDD 1.31%, VSS 1.78%
     - VDD 1.31%, VSS 1.78%
   * - power at the workload, TT
     - 77.57 mW
     - 77.57 mW
   * - cell area
     - 7,715.1 um2
     - 7,715.1 um2
   * - placed cells without taps and fill
     - 45,691, 1,014 of them spares
     - 45,691, 3 spares in use
   * - wire
     - 421.99 mm
     - 422.47 mm
   * - signal nets
     - 45,927
     - 45,930 (three created)
   * - synthesized cells (the tool's count)
     - 41,681
     - 42,215 (the patched RTL's resynthesis, for ``equiv``)
   * - layers that differ from release 1.1
     - none
     - M1 to M4, V1 to V3
   * - coverage, mutants
     - 99.7% lines, 97.5% branches; 30 of 30, 19 of 20 in control
     - the same on the patched RTL
   * - time
     - 1 h 37 min to GDS, 17.7 min sign-off
     - 5.7 min to the patch and its timing, 16.7 min sign-off

Of the 96 ``slack`` items, 57 differ from release 1.1's, by at most
2.6 ps. Inside the block the differences are fractions of a picosecond,
since extraction sees the new and pruned wires beside their neighbours.
The port paths moved most, for another reason: the constraints set the
port budgets of ``clk`` against the register whose clock arrival is
nearest the mean of the ``clk`` registers, and on release 1.2's
extraction that register is ``u_nfp.entry[0].data_q[0]_reg`` in place of
``u_update.wr_data[112]_reg`` (the sign-off run's ``sta.tsv`` for func at
SS). The output paths of ``clk`` therefore moved by the difference of the
two registers' clock arrivals: the worst output setup at SS by +2.6 ps,
and the worst output hold at SS, +89.9 ps to ``ftq_valid`` in release
1.1, is now +92.0 ps to ``ring_out_valid``, a ``ring_clk`` port, in every
mode.

The release run and the views
-----------------------------

``make views-1-2`` and ``make views-check-1-2`` ran on run 14's build
after its ``make signoff``, beside the release run, in 6.5 and 4.4 min,
and passed in all four modes::

    LEF PASS
    VIEWS PASS func
    VIEWS PASS capture
    VIEWS PASS mbist
    VIEWS PASS shift
    VIEWS PASS

Release 1.2's LEF abstract is release 1.1's (run 12's ``make views``) to
the byte, and so is its scan description. Its netlist differs in the
changed connections (14 lines), and its Liberty models in the timing
values, by fractions of a picosecond on most arcs. Its models carry the
``trst_n`` recovery arc as 1.1's do: +9,757.6 ps at SS and +9,832.1 ps at
FF. The SDCs that ``make views`` writes name a different ``clk``
reference register for the port delays (``u_nfp.entry[0].data_q[0]_reg``
in place of ``u_update.wr_data[112]_reg``, the register whose clock
arrival the timer picks at the layout's mean), with the same delays.

``signoff run signoff/bpu_1_2.toml --release -j 8 -D flow=build/flow``
ran on the same build from 09:15, after ``make signoff``, beside the
views, and passed in 29.4 min::

    PASS  frozen       17 of 17 items passed, 147 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpu_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check read ``runs/signoff.csv`` as ``make signoff``'s
``--record`` had left it, so it compared run 14's release 1.2 with itself;
those rows equal run 13's, and the file did not change. The release run of
release 1.1's configuration was not repeated: run 12's release run stands
for those databases, which run 14 rebuilt to the byte.

Findings
--------

- The floorplan check on release 1.2's final database counted the fill
  cells among the cells of its SLVT share (1,365 of 362,716, 0.4%), while
  release 1.1's check runs on the ECO's database before fill (370 of
  45,691, 0.8%). After run 14 the check leaves fill out as it leaves taps
  out; run again at that commit on run 14's ``5_3_eco.odb``,
  ``6_final.odb`` and ``6_1_metal.odb`` it reads 370 of 45,691 (0.8%) on
  each, and ``make test-check-floorplan`` still fails as it should.
- Release 1.1's unused tie cells lie 48 to 173 um from their read logic,
  so the re-tied identification nets are up to 188 um long (run 13).
- ``5_1_grt.odb`` differs from run 12's in bytes though its DEF and guides
  are equal; the databases after it are equal, so the difference is in
  data that detailed routing does not read. Which data was not found.

Not run
-------

- Release 1.1's release run and views at 81f511f: its databases are run
  12's, whose release run and views passed.
