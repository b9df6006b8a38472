Run 11: the base layers of release 1.1, not signed off
=====================================================

Run 11 builds release 1.1: the RTL with the reserved ``CTRL`` bits, the
revision and version tie cells and the allocation gates, and the flow with
78 spare groups placed after global placement. It ran in a fresh clone with
an empty build folder, every thread count pinned (8 for the OpenROAD
stages, 12 for detailed routing, 8 for the ECO, 11 for the sign-off run).

``make signoff`` at commit 6f91cf4 started at 20:46 and reached the ECO's
route in 1 h 40 min. There the bounded route left 4 markers on M2, all in
one place: a new wire of ``net4344`` against the end of a held wire of
``net2994`` at (94.02, 53.03) um, which the router, holding ``net2994`` as
fixed metal, could not move in its last 42 passes. The whole-die route that follows
such a bounded route left 1,402 markers after its first pass and the same
1,402 after its second, 18 minutes each, and was stopped at 23:25. Commit
8ce48fb gives the bounded route up to two more attempts, each with the held
nets that the markers name routed too. ``make signoff`` at 8ce48fb then ran
in the same build folder at 23:27. Every stage before the ECO has the same
inputs at both commits, so their hashes stood and only the ECO and the
stages after it ran again (``5_route.odb`` 5a51e1ab... at both). That
run reached GDS at 00:15, and the sign-off tool gave ``SIGNOFF FAIL`` on
``electrical`` alone: 20 pins of one net, a placement buffer
(``place4367``, ``BUFx10``) driving 124 ``AND2x2`` inputs, at 331.1 ps of
slew at FF against the kit's 320 ps, in every mode. The same net reads
314.4 ps at SS, and the ECO's slew look runs at SS alone with a 5 ps
margin, so it passed the net over. Every other check of the sign-off run
and every project check beside it passed.

Commit 9eb081e adds a stage after the ECO that lists such drivers at SS
and at FF and gives them their SLVT variant. It swapped ``place4367`` and
took the net to 328.7 ps at FF, not under the limit: the slew is the
wire's, and a faster driver does little for it. ``make signoff`` at
9eb081e was stopped at the start of its sign-off run, and the sign-off run
was made again on its own on that layout (without ``--record``), with the
same verdict (below). Release 1.1 is therefore not made: no layout of
run 11 is signed off, the release run was stopped with the sign-off run
that it ran beside, and ``runs/signoff.csv`` keeps run 10's figures.

Stage times
-----------

From the stage log (``reports/runtime.txt``). The machine is faster than
run 10's: detailed route took half the time with the same thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 10
   * - synthesis
     - 0.6 min
     - 1.3 min
   * - floorplan
     - 1.1 min
     - 1.7 min
   * - placement, with the spare groups and scan stitch
     - 8.2 min
     - 15.2 min
   * - clock tree and repair
     - 5.4 min
     - 7.9 min
   * - global route and repair
     - 8.3 min
     - 13.8 min
   * - detailed route
     - 68.0 min (passes of 13.0, 19.1, 17.1, 10.5, 4.9 and 0.1 min;
       18,094, 2,359, 1,579, 63, 6, 2 and 0 markers; peak 27.4 GB)
     - 133.6 min
   * - ECO analysis at FF and SS
     - 0.8 and 0.8 min (at 8ce48fb)
     - 1.5 and 1.4 min
   * - ECO edit, bounded route and finish
     - 44.5 min at 8ce48fb (114 delay cells, one SLVT driver, two bounded
       attempts of 24.0 and 16.2 min); at 6f91cf4 the stage was stopped
       after 24.0 min of bounded route and 40 min of whole-die route
     - 30.8 min (34 delay cells, one bounded attempt)
   * - fill and GDS
     - 1.4 min
     - 3.2 min
   * - sign-off run beside the project's checks
     - about 20 min at 8ce48fb (11 jobs, with the release run and the views
       beside it); 18.9 min at 9eb081e (13 jobs, alone)
     - 35.5 min

Spare groups and chains
-----------------------

From the placement log and ``make check-spares`` on the final database::

    spares: 78 groups (71 on tiles, 7 in channels), 1014 cells, 6 ring_clk flops
    scan stitch: 10797 flops in 16 chains of 674 to 675, 2 lockup latches

    ok   groups: 78 groups, 1014 cells (inv 156, nand 156, nor 156, ao 78, oa 78, xor 78, buf 78, flop 156, tie 78)
    ok   reach: 44653 cells within 20.0 um of a spare of every function
         inv  worst 17.63 um at u_nfp.entry\[22\].data_q\[56\]_reg (141.99, 18.50)
    ok   flops: 156 spare flops (clk 150, ring_clk 6), stitched, D tied, none at the end of the 16 chains
    ok   gates: 780 spare gates with inputs tied low, outputs open and dont_touch
    SPARES PASS

The layout picture, ``runs/11_units.png`` (``make picture`` on 8ce48fb's
final database), shows the groups in magenta, on their grid and in the
channels.

The groups sit on tiles of 18 um, not 20: with 20 um tiles a trial
placement at 6f91cf4's RTL left 16 cells at the core edges 20.1 to 20.3 um
from a group's farthest function, and 18 um tiles give at most 19.0 um
here (the worst function, ``xor``, at 18.98 um on the placed database). The
three groups in the tiles that hold the ring stop put their six
flops on ``ring_clk``; they head chain 0 with the ring's own flops.

ECO
---

The analysis read the routed database as the sign-off tool's corners do,
one corner a session, and listed 114 endpoints under the 12 ps margin at FF,
against 34 in run 10: the spare flops add 156 scan hops and their
neighbours' nets run a little longer. From ``logs/5_3_eco_*.log`` at
8ce48fb::

    eco: func hold 5.9 ps at FF
    eco: func setup 15.5 ps at SS
    eco: 114 hold endpoints under 12 ps at FF listed, 0 without setup room
    eco: 1 slew drivers take their _SL variant, 0 without one:
    eco: 114 endpoints, 114 delay cells
    eco: 1449 nets beside the 114 new cells
    eco: 1709 nets routed again
    eco route: 44170 nets held as fixed metal (989857 shapes), 1709 to route (0 of them released after markers), 24 others without wire, 0.4 min
    eco route: finished, 4 markers, 1709 nets routed with 44170 held, detailed route 24.0 min
    eco edit: bounded route attempt 2, with the held nets that the markers name: net2994
    eco route: 44169 nets held as fixed metal (989612 shapes), 1710 to route (1 of them released after markers), 24 others without wire, 0.4 min
    [INFO DRT-0199]   Number of violations = 4918.
    [INFO DRT-0199]   Number of violations = 919.
    [INFO DRT-0199]   Number of violations = 485.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: finished, 0 markers, 1710 nets routed with 44169 held, detailed route 16.2 min
    eco finish: 44169 nets away from the edit, 44169 with their wires as they were, 0 changed

The 24 nets without wire have one pin each, read from the final
database: the twelve open outputs of the revision and version tie pairs,
and twelve inverters that synthesis put on the inverted outputs of
synchronizer flops to drive their kept register names, which nothing reads
(``u_cfg_sync`` ``stage2_q[3]`` to ``[7]`` among them, the reserved bits,
and six other ``u_cfg_sync`` bits and ``u_done_sync.stage2_q``, whose flops
have other loads). The ECO gave ``5_3_eco.odb`` 61503b6d..., the final database
07d4dfa8... and the final DEF 31d36312....

At 6f91cf4 the first attempt was the same to the marker. The whole-die
route that then ran is the fallback that had not run to its end since
run 06, and its second pass repaired none of its first pass's 1,402
markers (167 on M1, 351 on M2, 146 on M3, 577 on M4, 116 on M5, 41 on M6
and 1 on M7). It stays behind the bounded attempts, still unproven.

Sign-off run
------------

The sign-off run on 9eb081e's layout, from its log::

    FAIL  electrical   21 of 25 items passed, 269 s
            fail slew/func/FF: 17 pins over; worst _56173_/B 0.3287 ns (at most 0.32), _56233_/B 0.3286 ns (at most 0.32)
    PASS  slack        96 of 96 items passed, 272 s
    PASS  drc          3 of 3 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  routing      6 of 6 items passed, 551 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  sdc          44 of 44 items passed, 1129 s
    SIGNOFF FAIL bpu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The same four slew items failed on 8ce48fb's layout, 20 pins at 331.1 ps,
and its other checks passed. ``record`` passed: every main figure lies
within 2% of run 10's in ``runs/signoff.csv`` (for a slack, 2% of the
period), although setup lost 14.8 ps.

Against run 10, from the tool's report on 9eb081e's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (f9f7f8f)
     - run 11 (9eb081e)
   * - setup, func, SS
     - +16.0 ps, ``u_nfp.ic_addr_q[12]_reg`` to the clock-gate enable of
       return-stack row 11
     - +1.2 ps, ``u_nfp.ftq_count_q[6]_reg`` to the clock-gate enable of
       return-stack 0, row 7; the ECO's analysis had read +15.5 ps before
       its edit
   * - setup through the allocation gates, func, SS
     - no gates
     - +80.7 ps (slot 0) and +168.9 ps (slot 1), on 8ce48fb's layout
   * - hold, func
     - +11.0 ps at FF, +18.3 at TT, +20.6 at SS
     - +8.5 ps at FF, +18.7 at TT, +30.6 at SS
   * - slew, worst
     - 310.2 ps at SS, 307.3 at FF (at most 320)
     - 328.7 ps at FF on one net (331.1 before its driver went to SLVT),
       314.4 at SS
   * - static IR drop
     - VDD 1.33%, VSS 1.69% (11.9 mV)
     - 1.78% (12.5 mV), the worst rail that the tool reports
   * - power at the workload, TT
     - 77.06 mW
     - 77.56 mW
   * - cell area
     - 7,540.9 um2
     - 7,711.8 um2
   * - wire
     - 412.79 mm
     - 421.90 mm
   * - cells without taps and fill
     - 44,464, 523 SLVT
     - 45,667, 362 SLVT: 44,653 and 1,014 spare cells
   * - ECO
     - 34 delay cells, one bounded attempt
     - 114 delay cells, two bounded attempts
   * - detailed route
     - 133.6 min
     - 68.0 min, on a faster machine

The setup path crosses from the next-fetch predictor's FTQ count through
placement buffers of 42 and 39 loads to a return-stack clock gate, and two
of its steps take about 160 ps each: a ``BUFx2`` placement buffer driving
ten loads, and an ``OA211x2`` behind the 39-load buffer. It met timing, but the
margin that run 10 had is gone, and what took it (the spare groups'
displacement, the ECO's detours, or the extraction gap between the ECO's
analysis and the sign-off tool) was not found in this session.

Project checks
--------------

All ran on 8ce48fb's final netlist and layout beside its sign-off run and
passed, from the run's log::

    XCHECK PASS after 548 cycles, 198 blocks, 194 uBTB hits
    XCHECK rows after the table clear: 3584 checked, 0 not cleared in 0 macros, 0 with unknown bits
    feed points in signoff/bpu.toml match the floorplan
    ok   slvt: 361 of 45667 cells SLVT, 0.8% (at most 28%)
    floorplan check: every target met
    SPARES PASS
    10797 scan flops, 10797 on chains of 674 to 675 flops (longest 0.15% over the shortest), 2 lockup latches
    SCAN PASS
    BIST IDCODE 2bd00a1f
    BIST clean macros: pass 1, no fail flag
    BIST stuck bit in macro 7: pass 0, fail flag 7 alone
    BIST stuck bit in macro 12: pass 0, fail flag 12 alone

The clock report: ``clk`` reaches 10,562 registers at a mean of 290.9 ps
with 31.4 ps of skew at SS (182.3 and 22.9 ps at FF); ``ring_clk`` 8.2 ps
and ``tck`` 23.2 ps of skew at SS. The macros lead the ``clk`` registers by
47.9 to 75.5 ps at SS and 33.2 to 55.3 ps at FF.

Setup through the allocation gates at SS in func, on extracted parasitics
(``scripts/hook_timing.tcl``)::

    u_update.g_slot[0].u_alloc_gate/Y        slack    80.7 ps to u_update.g_entry[5].data[175]_reg/D
    u_update.g_slot[1].u_alloc_gate/Y        slack   168.9 ps to u_update.g_entry[0].data[159]_reg/D

A gate in a spare group 15 to 20 um away would cost about 40 to 60 ps on
such a path, so 80.7 ps leaves room for release 1.2 to drive the gate's
second input from a spare.

The release run and the views
-----------------------------

``signoff run signoff/bpu.toml --release -j 4`` started beside 8ce48fb's
sign-off run and was stopped with it once ``electrical`` had failed; it had
passed ``coverage``, ``routing`` and ``power`` by then. ``make views`` on
8ce48fb's layout wrote every view, and ``make views-check`` passed the LEF
and then stopped: the flat timing sessions found 24 nets of the netlist
without parasitics, the one-pin nets above, which have no wire and so no
SPEF entry. The check now counts drivers of nets without load apart; with
that change it passed in all four modes on the same views::

    LEF PASS
    VIEWS PASS func
    VIEWS PASS capture
    VIEWS PASS mbist
    VIEWS PASS shift
    VIEWS PASS

The pin positions differ from release 1.0's: the flow places the pins after
the first global placement, and the synthesized netlist changed. The edges,
layers and order hold, and ``doc/integration.rst`` now carries run 11's pin
table, which ``make check-pin-table`` holds to this layout.

Not run
-------

- A layout that meets the slew limit at FF. The fix that the miss calls for
  was not run: a slew margin at global-route repair that covers FF, whose
  pins are larger, and a repair after the ECO that splits such a net
  rather than only swapping its driver's Vt.
- The release run to its end, and the views of 9eb081e's layout.
- ``--record``: ``runs/signoff.csv`` keeps run 10's figures.
- One ``make signoff`` from an empty build folder at one commit: the
  stages up to detailed route ran at 6f91cf4, the ECO at 8ce48fb and the
  slew stage at 9eb081e, each commit leaving the earlier stages' inputs as
  they were.

A CI trial at 6f91cf4 stopped after 12 minutes in ``make
test-check-floorplan``, whose failing case moved a spare cell (fixed in
d0a681e). After the run, ``.ci/run`` from a clean clone at df652af with an
empty home passed in 11.7 minutes, alone on the machine.
