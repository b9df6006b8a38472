Run 12: release 1.1
===================

Run 12 is one ``make signoff`` at commit ebf11fe in a fresh clone with an
empty build folder, every thread count pinned (8 for the OpenROAD stages,
12 for detailed routing, 8 for the ECO, 11 for the sign-off run). Commit
ebf11fe is run 11's flow and RTL with two changes to the global-route
repair, both from run 11's findings:

- ``repair_design -slew_margin 10``: every net leaves global route at least
  10% (32 ps) under the kit's 320 ps slew limit. In run 11 the ECO's bounded
  route routed again a placement buffer's 124-load net (``net4367``) and
  took it from under the limit at both corners as routed to 331.1 ps at
  FF, where the loads' pins are about a fifth larger than at SS.
- a setup margin of 30 ps, the clock tree's, in place of 15: run 11's
  worst setup slack read +27.7 ps at global route, +15.5 ps as routed and
  +1.2 ps at sign-off. Timing its path on run 11's routed and final
  databases with the flow's extraction showed where the 14.3 ps went: two
  nets of the path (``_18899_`` and ``net2845``) were among the 1,449 that
  the ECO routed again beside its new cells, and came back longer (+3.4
  and +7.6 ps of wire and driver delay), and the launching clock arrived
  3.0 ps later, spread over the tree's top nets.

``make signoff`` started at 01:44 and ended at 03:40, 1 h 56 min: 1 h 36
min to GDS and 20.3 min for the sign-off run beside the project's checks.
The sign-off tool gave ``SIGNOFF PASS`` (28 checks) with
``signoff/pending`` empty, and every project check passed on the final
netlist and layout. ``--record`` renewed ``runs/signoff.csv``. This is
release 1.1.

The stages up to the clock tree have run 11's inputs, and ``4_cts.odb``
equals run 11's byte for byte. ``5_route.odb`` is 30cccc56..., the ECO's
database 2198c2d5..., the final database a2502854..., the final DEF
da025c4f... and the GDS f17af4da....

Stage times
-----------

From the stage log (``reports/runtime.txt``). The machine is run 11's.

.. list-table::
   :header-rows: 1

   * - stage
     - run 12
     - run 11
     - run 10
   * - synthesis
     - 0.4 min
     - 0.6 min
     - 1.3 min
   * - floorplan
     - 0.8 min
     - 1.1 min
     - 1.7 min
   * - placement, with the spare groups and scan stitch
     - 5.4 min
     - 8.2 min
     - 15.2 min
   * - clock tree and repair
     - 3.6 min
     - 5.4 min
     - 7.9 min
   * - global route and repair
     - 7.0 min
     - 8.3 min
     - 13.8 min
   * - detailed route
     - 53.5 min (passes of 12.3, 16.5, 13.5, 7.4 and 2.2 min; 18,406,
       2,322, 1,628, 27 and 0 markers; peak 26.8 GB)
     - 68.0 min
     - 133.6 min
   * - ECO analysis at FF and SS
     - 0.8 and 0.7 min
     - 0.8 and 0.8 min
     - 1.5 and 1.4 min
   * - ECO edit, bounded route and finish
     - 19.6 min (121 delay cells, one bounded attempt of 15.8 min)
     - 44.5 min (114 delay cells, two bounded attempts)
     - 30.8 min (34 delay cells, one bounded attempt)
   * - slew stage at SS and FF, and its swap
     - 0.8, 0.8 and 0.9 min (nothing listed)
     - 0.8, 0.8 and 1.0 min (one driver)
     - no stage
   * - fill and GDS
     - 1.5 min
     - 1.4 min
     - 3.2 min
   * - sign-off run beside the project's checks
     - 20.3 min (11 jobs, with the release run beside it)
     - about 20 min
     - 35.5 min

Global route
------------

From ``logs/5_1_grt.log``: the slew margin found 11 nets and put 20
buffers on them; the setup repair found 4 endpoints under 30 ps and swapped
12 cells' Vt; hold repair put 561 delay cells on 700 endpoints, as in run
11. The worst setup slack on global-route parasitics after repair was
+34.8 ps (run 11: +27.7)::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |       0 |      12 |        0 |      0 |     0 |    +0.0% |   34.756 |    -1799.0 |        0.0 |      0 | u_nfp.entry\[15\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 561 hold buffers.

ECO
---

From ``logs/5_3_eco_*.log``. The analysis read setup at +22.4 ps as routed
(run 11: +15.5) and no pin within 5 ps of the slew limit at SS::

    eco: func hold 5.4 ps at FF
    eco: func setup 22.4 ps at SS
    eco: 121 hold endpoints under 12 ps at FF listed, 0 without setup room
    eco: 0 pins within 5 ps of their slew limit at SS, 0 drivers listed
    eco: 121 endpoints, 121 delay cells
    eco: 1528 nets beside the 121 new cells
    eco: 1792 nets routed again
    eco route: 44111 nets held as fixed metal (987418 shapes), 1792 to route (0 of them released after markers), 24 others without wire, 0.4 min
    eco route: finished, 0 markers, 1792 nets routed with 44111 held, detailed route 15.8 min
    eco finish: 44111 nets away from the edit, 44111 with their wires as they were, 0 changed

The slew stage after it listed no driver at either corner::

    slew: 0 pins within 5 ps of their limit at SS, 0 drivers:
    slew: 0 pins within 5 ps of their limit at FF, 0 drivers:
    slew: 0 drivers take their _SL variant, 0 without one:

The ECO's route again cost setup: +22.4 ps before it, +16.3 ps at
sign-off. The worst path is a different one from run 11's, and its nets
were not traced to the ECO's routed list in this run.

Sign-off run
------------

From ``build/signoff.log``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 25 s
            note: the design has 36459 of the 100000 cells planned
    PASS  placement    4 of 4 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        17 of 17 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   25 of 25 items passed, 315 s
    PASS  corners      17 of 17 items passed, 316 s
    PASS  slack        96 of 96 items passed, 319 s
    PASS  macros       11 of 11 items passed, 350 s
    PASS  crossings    14 of 14 items passed, 366 s
    PASS  rtl          6 of 6 items passed, 387 s
    PASS  coverage     3 of 3 items passed, 408 s
    PASS  power        5 of 5 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  ir           2 of 2 items passed, 586 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  routing      6 of 6 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 707 s
            note: survivor 108 (control): rtl/bpu_mbist.v:119: u_mbist.last_op stuck at 1 as the condition of 'second_op_next = 1'b1;', in the logic of u_mbist.state_next
    PASS  exceptions   3 of 3 items passed, 1213 s
    PASS  clocks       44 of 44 items passed, 1213 s
    PASS  constrained  33 of 33 items passed, 1214 s
    PASS  sdc          44 of 44 items passed, 1216 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to check in
this configuration, the kit has no antenna rules, and ``record`` writes
rather than compares under ``--record``. The full log, with its notes, is
in the build folder and is not committed.

Against run 10 (the last signed-off run, release 1.0's flow) and run 11,
from the tool's report:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (f9f7f8f)
     - run 11 (9eb081e)
     - run 12 (ebf11fe)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, ``electrical``
     - SIGNOFF PASS
   * - setup, func, SS
     - +16.0 ps, ``u_nfp.ic_addr_q[12]_reg`` to the clock-gate enable of
       return-stack row 11
     - +1.2 ps, ``u_nfp.ftq_count_q[6]_reg`` to the clock-gate enable of
       return-stack 0, row 7
     - +16.3 ps, ``u_nfp.ic_addr_q[6]_reg`` to the clock-gate enable of
       return-stack 1, row 12; +278.7 ps at TT, +369.4 ps at FF
   * - setup through the allocation gates, func, SS
     - no gates
     - +80.7 ps (slot 0), +168.9 ps (slot 1)
     - +75.5 ps (slot 0, to ``u_update.g_entry[5].data[185]_reg``),
       +175.6 ps (slot 1, to ``u_update.g_entry[3].data[160]_reg``)
   * - hold, func
     - +11.0 ps at FF, +18.3 at TT, +20.6 at SS
     - +8.5 ps at FF, +18.7 at TT, +30.6 at SS
     - +7.8 ps at FF (``u_update.in_meta[288]_reg`` to
       ``u_update.g_entry[5].data[202]_reg``), +17.9 at TT and +30.4 at SS
       (a return-stack scan hop)
   * - slew, worst
     - 310.2 ps at SS, 307.3 at FF (at most 320)
     - 328.7 ps at FF, 314.4 at SS
     - 295.2 ps at SS and at FF, 281.8 at TT
   * - capacitance, worst
     - 22.85 fF (at most 23.04)
     - not recorded
     - 17.65 fF at FF
   * - static IR drop
     - VDD 1.33%, VSS 1.69% (11.9 mV)
     - 1.78% (12.5 mV), the worst rail
     - VDD 1.31% (9.2 mV), VSS 1.78% (12.5 mV)
   * - power at the workload, TT
     - 77.06 mW
     - 77.56 mW
     - 77.57 mW, 56.88 of it in the macros
   * - cell area
     - 7,540.9 um2
     - 7,711.8 um2
     - 7,715.1 um2
   * - wire
     - 412.79 mm
     - 421.90 mm
     - 421.99 mm, 572,468 vias
   * - cells without taps and fill
     - 44,464, 523 SLVT
     - 45,667, 362 SLVT
     - 45,691, 370 SLVT: 44,677 and 1,014 spare cells
   * - ECO
     - 34 delay cells, one bounded attempt
     - 114 delay cells, two bounded attempts
     - 121 delay cells, one bounded attempt
   * - detailed route
     - 133.6 min
     - 68.0 min
     - 53.5 min
   * - ``make signoff`` from an empty build folder
     - 4 h 06 min
     - not run at one commit
     - 1 h 56 min

Run 10 ran on another, slower machine; runs 11 and 12 on this one.

Project checks
--------------

All ran on the final netlist and layout beside the sign-off run and passed,
from the run's log::

    XCHECK PASS after 548 cycles, 198 blocks, 194 uBTB hits
    XCHECK rows after the table clear: 3584 checked, 0 not cleared in 0 macros, 0 with unknown bits
    feed points in signoff/bpu.toml match the floorplan
    ok   slvt: 370 of 45691 cells SLVT, 0.8% (at most 28%)
    floorplan check: every target met
    ok   groups: 78 groups, 1014 cells (inv 156, nand 156, nor 156, ao 78, oa 78, xor 78, buf 78, flop 156, tie 78)
    ok   reach: 44677 cells within 20.0 um of a spare of every function
    ok   flops: 156 spare flops (clk 150, ring_clk 6), stitched, D tied, none at the end of the 16 chains
    ok   gates: 780 spare gates with inputs tied low, outputs open and dont_touch
    SPARES PASS
    10797 scan flops, 10797 on chains of 674 to 675 flops (longest 0.15% over the shortest), 2 lockup latches
    SCAN PASS
    BIST IDCODE 2bd00a1f
    BIST clean macros: pass 1, no fail flag
    BIST stuck bit in macro 7: pass 0, fail flag 7 alone
    BIST stuck bit in macro 12: pass 0, fail flag 12 alone

The four-state run on the netlist ran from unknown, random and all-ones
macro contents, each clearing every macro row. The worst spare reach on the
final database is 19.36 um (``xor``, at a delay cell by the west edge).

The clock report (``scripts/clock_report.tcl``, extracted parasitics):
``clk`` reaches 10,562 registers at a mean of 291.2 ps with 32.6 ps of skew
at SS (182.6 and 24.0 ps at FF); ``ring_clk`` 7.6 ps and ``tck`` 23.3 ps of
skew at SS. The macros are clocked at 215.3 to 242.2 ps at SS and lead the
``clk`` registers by 49.0 to 75.9 ps (33.3 to 55.6 ps at FF).

Setup through the allocation gates at SS in func, on extracted parasitics
(``scripts/hook_timing.tcl``)::

    u_update.g_slot[0].u_alloc_gate/Y        slack    75.5 ps to u_update.g_entry[5].data[185]_reg/D
    u_update.g_slot[1].u_alloc_gate/Y        slack   175.6 ps to u_update.g_entry[3].data[160]_reg/D

The layout picture, ``runs/12_units.png`` (``make picture``), shows the 78
spare groups in magenta on their grid and in the seven bank channels.

The release run and the views
-----------------------------

``make views`` and ``make views-check`` ran on run 12's build after its
sign-off run, beside the release run, and passed in all four modes in
6.5 min::

    LEF PASS
    VIEWS PASS func
    VIEWS PASS capture
    VIEWS PASS mbist
    VIEWS PASS shift
    VIEWS PASS

Release 1.1's models carry the ``trst_n`` recovery arc that the
multicycle path sets: +9,757.6 ps at SS and +9,832.1 ps at FF, against
+9,759.5 and +9,833.1 ps in flat timing. The scan description names the
156 spare flops, each at its place on its chain.

``signoff run signoff/bpu.toml --release -j 4`` ran on the same build
from 03:21, when the GDS was written, beside the sign-off run of ``make
signoff``, and passed in 41.5 min::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check read ``runs/signoff.csv`` after the sign-off run had
renewed it from the same build, so it compared run 12 with itself.

Not run
-------

- Holding the pins at release 1.0's positions: the flow places them after
  the first global placement, so release 1.1's pins keep 1.0's edges,
  layers and order but not its positions. They equal run 11's.
- A trace of the ECO's setup cost on run 12's worst path (6.1 ps between
  the ECO's analysis and sign-off).
- The whole-die ECO fallback, which run 11 showed not to converge, was not
  needed and did not run.
