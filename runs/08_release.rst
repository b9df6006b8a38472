Run 08: release 1.0
===================

Run 08 is one ``make signoff`` at commit 75dfaca in a fresh clone with an
empty build folder, every thread count pinned (8 for the OpenROAD stages, 12
for detailed routing, 8 for the ECO, 11 for the sign-off run). Its flow
files (``flow/``, ``constraints/``, ``rtl/``, ``design.json``, ``scripts/``,
``signoff/`` and the ``Makefile``) are those of 7fcce55, the commit of run
07e. It started at 22:20 and ended at 02:17, 3 h 57 min: the flow to GDS took
3 h 12 min and the sign-off run beside the project's checks 44.5 min.

The sign-off tool gave ``SIGNOFF PASS`` with ``signoff/pending`` empty, and
every project check passed on the final netlist and layout. On that build,
``signoff run signoff/bpu.toml --release`` passed, and so did ``make views``
and ``make views-check``. Commit 75dfaca is release 1.0.

The layout is run 07e's to the byte: ``5_route.odb`` has run 07's MD5
(11fb5b48...) and ``6_final.odb`` run 07e's (32ba4690...). Every stage
repeated exactly at its pinned thread count, as the flow expects.

Stage times
-----------

From the stage log (``reports/runtime.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - run 08
     - run 07
   * - synthesis
     - 0.8 min
     - 1.4 min
   * - floorplan
     - 1.6 min
     - 2.7 min
   * - placement
     - 14.1 min
     - 19.8 min
   * - clock tree and repair
     - 8.8 min
     - 10.9 min
   * - global route and repair
     - 16.1 min
     - 19.5 min
   * - detailed route
     - 141.3 min (passes of 35.6, 36.4, 30.0, 19.0, 7.1, 1.7, 0 and
       6.2 min; 17,994, 2,429, 1,717, 35, 5, 1, 1, 0 markers; peak
       26.5 GB)
     - 174.8 min (the same markers; peak 28.4 GB)
   * - ECO analysis at FF and SS
     - 2.1 and 1.9 min
     - 2.7 and 2.6 min
   * - ECO edit
     - 2.2 min (one SLVT driver, nothing routed)
     - nothing listed (1 s)
   * - fill and GDS
     - 3.5 min
     - 4.4 min
   * - sign-off run (11 jobs) beside the project's checks
     - 44.5 min
     - 54.1 min

Run 07 shared the machine with a CI trial, and its sign-off run with a
release trial. Run 08 shared it in its first hour with the views of run
07e's layout, for 30 minutes of global and detailed route with a trial of
the ECO route (below), and in its sign-off run with the release run and the
views, both on its own build.

Timing and cells
----------------

The ECO analysis read, from the run's log::

    eco: func hold 7.0 ps at FF
    eco: func setup 18.9 ps at SS
    eco: 0 hold endpoints under 5 ps at FF listed, 0 without setup room
    eco: 3 pins within 5 ps of their slew limit at SS, 1 drivers listed
    eco: 1 slew drivers take their _SL variant, 0 without one:
    eco edit: 1 slew drivers swapped, no hold endpoint, nothing routed, 2.1 min

The final netlist has 44,430 cells without taps and fill, 523 of them SLVT
(1.2%), 1,521 delay cells, and 412.5 mm of wire with 551,120 vias.

Sign-off run
------------

The tool's verdict, from ``build/signoff.log``::

    PASS  electrical   25 of 25 items passed, 810 s
    PASS  slack        96 of 96 items passed, 823 s
    PASS  power        5 of 5 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  ir           2 of 2 items passed, 1845 s
    PASS  sdc          44 of 44 items passed, 2660 s
    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off and the project's checks passed

Figures from the tool's report, the same as run 07e's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
   * - setup, func, SS
     - +18.9 ps (``u_nfp.ic_addr_q[12]_reg`` to a return-stack ICG enable)
   * - hold, worst of all modes and corners
     - +7.0 ps at FF (+17.6 at TT, +19.4 at SS), every mode
   * - slew, worst at SS
     - 310.2 ps (at most 320); 307.5 ps at FF
   * - removal and recovery of ``trst_n``, func, SS
     - +55.2 ps and +9.791 ns
   * - power at the workload, TT
     - 77.06 mW
   * - static IR drop
     - VDD 1.33% (9.33 mV), VSS 1.69% (11.9 mV)
   * - deck
     - 0 violations beyond the 14 rules that stock blocks break
   * - die
     - 23,685 um2 (goal 23,684 to 23,686)

The tool's ``record`` group wrote its 17 figures to ``runs/signoff.csv``
in run 08's clone; they equal, figure by figure, those committed from run
07e, so the file is unchanged.

Project checks
--------------

All ran on the final netlist and layout and passed, from the run's log::

    XCHECK PASS after 548 cycles, 198 blocks, 194 uBTB hits
    XCHECK rows after the table clear: 3584 checked, 0 not cleared in 0 macros, 0 with unknown bits
    XCHECK PASS after 547 cycles, 198 blocks, 194 uBTB hits   (netlist: unknown, random and all-ones macros)
    feed points in signoff/bpu.toml match the floorplan
    floorplan check: every target met   (52.85% utilization, 523 of 44430 cells SLVT)
    10626 scan flops, 10626 on chains of 664 to 665 flops (longest 0.15% over the shortest), 2 lockup latches
    SCAN PASS
    BIST clean macros: pass 1, no fail flag
    BIST stuck bit in macro 7: pass 0, fail flag 7 alone
    BIST stuck bit in macro 12: pass 0, fail flag 12 alone

The clock report (``scripts/clock_report.tcl``, extracted parasitics):
``clk`` reaches 10,402 registers at a mean of 285.4 ps with 38.8 ps of skew
at SS (178.0 ps and 26.5 ps at FF); ``ring_clk`` 11.5 ps and ``tck``
22.1 ps of skew at SS; the macros lead their launching registers by 43.5 to
78.2 ps at SS and 28.9 to 57.1 ps at FF.

The release run and the views
-----------------------------

``signoff run signoff/bpu.toml --release -j 4 --out build/signoff/release``
ran on run 08's build at 75dfaca beside its sign-off run::

    PASS  drc          3 of 3 items passed, 3278 s
    PASS  sdc          44 of 44 items passed, 5479 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 81.5 minutes, from 01:43 to 03:05.

``make views`` and ``make views-check`` ran on the same build at 75dfaca::

    LEF: 1594 signal pins and the supply pins compared with the layout's 1594 and the four models'
    LEF PASS
    VIEWS PASS func
    VIEWS PASS capture
    VIEWS PASS mbist
    VIEWS PASS shift
    views of 2026-12-22 01:42 in build/views, checked in 802 s
    VIEWS PASS

These models hold ``trst_n``'s recovery at the falling-edge TAP registers
against the first falling edge of ``tck`` (-207.1 ps at SS and -145.3 ps at FF, where flat timing reads +9,749.5 and +9,831.8 ps): pessimistic, so the
check passes, but a chip that times ``bpu`` by them sees a miss there. The
model step after the release (commit e9cfb9d) takes the multicycle path's
period off those checks; ``make views`` and ``make views-check`` at that commit on run
08's build (a clone whose build folder links run 08's databases) passed in
all four modes, checked in 866 s, with ``trst_n`` at +9,747.3 ps at SS and
+9,830.7 ps at FF against the same flat figures. The models of release 1.0
are the ones made at 75dfaca.

The ECO route trial
-------------------

No run since run 06 has needed an ECO route, so its route in one attempt was
tried on a copy of run 07's routed database (the same as run 08's) in a
clone at 75dfaca with the ECO's hold margin raised from 5 to 12 ps in
``flow/config.tcl``, an edit that was not committed (``make eco`` in that
clone). A first attempt beside run 08's detailed route was stopped at 30%
of its first pass, with 3 GB of the machine's memory left. The second ran
after run 08's sign-off, on the machine alone. From its log::

    eco: func hold 7.0 ps at FF
    eco: 34 hold endpoints under 12 ps at FF listed, 0 without setup room
    eco: 34 endpoints, 34 delay cells
    eco: 99 pins touched by their wires away from their access points: ...
    eco: 0 pins named by earlier attempts of this stage
    eco: 146 nets routed again
    [INFO DRT-0199]   Number of violations = 1746.
    [INFO DRT-0267] cpu time = 05:09:26, elapsed time = 00:40:31, memory = 22992.75 (MB), peak = 25099.14 (MB)

The first pass went over the whole die in 40.5 minutes and left 1,746
markers, where the routed database had none, so the pass reworked far more
than the 146 nets. No DRT-1231 stopped it. It was stopped early in the
second pass at the end of the session, so whether the ECO route finishes in
one attempt, and at what cost, is still not shown.

Not run
-------

- The ECO's detailed route in run 08: nothing was listed for hold. The trial
  above was stopped in its second pass.
- Stuck-at coverage: no ATPG tool is installed on this machine.
