Run 07: one make signoff from an empty build folder
===================================================

Run 07 is one ``make signoff`` at commit fc33485 in a fresh clone with an
empty build folder, every thread count pinned (8 for the OpenROAD stages, 12
for detailed routing, 8 for the ECO, 11 for the sign-off run). Against run
06 it carries the frozen outline taken from the settings (8460fa9), the scan
chains walked from the nearest flop within each clock-tree leaf group
(255b164), and ``trst_n`` within half the ``tck`` period with its recovery
at the falling-edge TAP registers timed against the second falling edge
(1fd192a, fc33485). It started at 15:40 and ended at 20:34, 4 h 54 min: the
flow to GDS took 3 h 59 min and the sign-off run beside the project's checks
55 min.

The sign-off tool gave ``SIGNOFF FAIL``: 27 groups passed and one failed,
``electrical``, on three pins of one net at 320.2 ps against the 320 ps slew
limit at SS. Every project check on the final netlist and layout passed.
The ECO now repairs that class (commit 7fcce55), and the ECO, fill, GDS and
sign-off stages ran again on run 07's routed database at that commit; that
repeat is the last section below.

Stage times
-----------

From the stage log (``reports/runtime.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - run 07
     - run 06
   * - synthesis
     - 1.4 min
     - 1.1 min
   * - floorplan
     - 2.7 min
     - 2.0 min
   * - placement
     - 19.8 min
     - 18.2 min
   * - clock tree and repair
     - 10.9 min
     - 11.0 min
   * - global route and repair
     - 19.5 min
     - 27.5 min
   * - detailed route
     - 174.8 min (passes of 37, 53, 42, 23, 8, 1.5, 0 and 6 min; 17,994,
       2,429, 1,717, 35, 5, 1, 1, 0 markers; peak 28.4 GB)
     - 219.3 min (18,467, 2,637, 1,932, 77, 7, 0 markers)
   * - ECO analysis at FF and SS
     - 2.7 and 2.6 min
     - 2.1 and 2.2 min
   * - ECO edit and route
     - nothing listed, the routed database passed on (1 s)
     - stopped in its route
   * - fill and GDS
     - 4.4 min
     - not reached
   * - sign-off run (11 jobs) beside the project's checks
     - 54.1 min
     - not reached

The floorplan and placement ran while a CI trial from a clean clone shared
the machine at low priority, and the sign-off run while a trial of the
release run and the views shared it, so those three figures are longer than
on an idle machine.

The nearest-flop walk took global-route wirelength to 509.9 mm (run 06:
548.9 mm, run 05: 495.1 mm), and detailed routing ended at 412.5 mm of wire
and 551,120 vias, 44 minutes sooner than run 06.

Timing and cells
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
     - run 07
   * - delay cells after the clock tree stage
     - 4,068
     - 960
     - 1,074
   * - delay cells after the global route stage
     - 4,472
     - 1,586
     - 1,521
   * - cells after global route (report_cell_usage, taps included)
     - 51,930
     - 49,132
     - 49,055
   * - setup at SS, global route (flow)
     - +15.8 ps
     - +15.4 ps
     - +3.6 ps (an ICG enable in the return stacks)
   * - hold at FF, global route (flow)
     - +4.5 ps
     - +10.2 ps
     - +10.9 ps
   * - setup at SS, routed, ECO analysis (extracted)
     - +36.1 ps
     - +20.8 ps
     - +18.9 ps
   * - hold at FF, routed, ECO analysis (extracted)
     - -4.0 ps, 138 endpoints under 5 ps
     - -6.3 ps, 12 endpoints under 5 ps
     - +7.0 ps, none under 5 ps
   * - delay cells added by the ECO
     - 138
     - (stopped)
     - 0
   * - cells in the final netlist, taps and fill aside
     - 47,443
     - not reached
     - 44,430 (cell area 7,538.4 um2, 522 SLVT)

Run 07's ECO had nothing to do, so its route did not run: whether an ECO
route now finishes in one attempt is still shown only by run 06's, which
passed 30% of its first pass with the 90 found pins cleared and no DRT-1231
before it was stopped.

The trst_n release
------------------

``trst_n`` is timed within half the ``tck`` period after the rising edge, the
locked budget of the south edge's test pins. At the registers on the falling
edge (instruction update, MBIST_CTRL update, TDO) that budget ends at the
falling edge itself, so their recovery read -181 ps on run 06's global
route. The constraints time it against the next falling edge, one period
later (``set_multicycle_path -setup 2``, removal unchanged). ``make
prove-tap-release`` proves with Yosys that in Test-Logic-Reset, where TMS at
1 holds the controller while ``trst_n`` rises, the instruction and BIST
start registers load their reset values on a falling edge whatever every
other register and input holds, and that no cell reads the TDO register, so
the first falling edge gives the same values whether the clear or the clock
wins. The same checks fail on three TAPs changed to break them. The sign-off
run lists the multicycle paths among those that need the project's proof.

Sign-off run
------------

The tool's verdict and failing group, from ``build/signoff.log``::

    FAIL  electrical   21 of 25 items passed, 1080 s
            fail slew/func/SS: 3 pins over; worst _46115_/B 0.3202 ns (at most 0.32), _45712_/B 0.3202 ns (at most 0.32)
            (the same three pins in shift, capture and mbist)
    PASS  slack        96 of 96 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  clocks       44 of 44 items passed, 3242 s
    SIGNOFF FAIL bpu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three pins are the loads of ``net4267``: a ``BUFx3`` placement buffer at
x = 37 um drives 3 gates at x = 180 um through 143 um of wire (39.3 fF). The
global route stage's repair estimated its far-end slew just under the limit,
and the routed extraction put it 0.2 ps over. Slew at TT (292 ps) and FF
(307.5 ps) stayed within the limit.

Everything else passed, with these figures from the tool's report:

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 05
   * - setup, func, SS
     - +18.9 ps (``u_nfp.ic_addr_q[12]_reg`` to a return-stack ICG enable)
     - +36.1 ps
   * - hold, worst of all modes and corners
     - +7.0 ps
     - +4.1 ps at FF
   * - removal and recovery of ``trst_n``, func, SS
     - +55.2 ps and +9.791 ns
     - (a synchronized reset then)
   * - wire
     - 412.5 mm, 551,120 vias
     - 397.4 mm
   * - power at the workload, TT
     - 77.06 mW, 56.88 of it in the macros
     - 77.2 mW
   * - static IR drop
     - VDD 1.33% (9.33 mV), VSS 1.69% (11.9 mV)
     - 1.31%, 1.70%
   * - deck
     - 0 violations beyond the 14 rules that stock blocks break
     - the same
   * - die
     - 23,685 um2 (goal 23,684 to 23,686)
     - 23,685 um2
   * - port-register skew, clk, SS
     - 13.5 ps (at most 55.6)
     - within the rule

The tool's ``record`` group wrote 17 figures to ``runs/signoff.csv`` at
this run; the file committed is the ECO repeat's (below).

Project checks
--------------

All ran on the final netlist and layout and passed, from the run's log::

    XCHECK PASS after 548 cycles, 198 blocks, 194 uBTB hits
    XCHECK PASS after 547 cycles, 198 blocks, 194 uBTB hits   (netlist: unknown, random and all-ones macros)
    10626 scan flops, 10626 on chains of 664 to 665 flops (longest 0.15% over the shortest), 2 lockup latches
    SCAN PASS
    BIST clean macros: pass 1, no fail flag
    BIST stuck bit in macro 7: pass 0, fail flag 7 alone
    BIST stuck bit in macro 12: pass 0, fail flag 12 alone

The clock report (``scripts/clock_report.tcl``, extracted parasitics): ``clk``
reaches 10,402 registers at a mean of 285.4 ps with 38.8 ps of skew at SS
(178.0 ps and 26.5 ps at FF); the macros lead their launching registers by
43.5 to 78.2 ps at SS and 28.9 to 57.1 ps at FF. The floorplan check and the
feed-point check passed.

The ECO repeat (run 07e)
------------------------

The ECO's analysis at SS now lists the drivers of every pin within 5 ps of
the kit's 320 ps slew limit, and the edit session gives each the SLVT
variant of its cell. The kit's SLVT and LVT views of a cell have the same
size and pins and differ only in the implant layer, so no wire changes and
nothing is routed. On run 07's routed database with its own extraction, the
SLVT ``BUFx3`` takes the three pins from 320.2 ps to 303.7 ps and leaves setup
at +18.9 ps.

The build folder of run 07 was copied and ``make signoff`` run in a clone at
commit 7fcce55. The stages up to route kept their databases (their inputs
did not change), and the ECO, fill, GDS and sign-off run ran again.

From the repeat's log (ECO edit 1.6 min, fill and GDS 3.0 min, then the
sign-off run beside the project's checks, 48 min)::

    eco: func hold 7.0 ps at FF
    eco: func setup 18.9 ps at SS
    eco: 0 hold endpoints under 5 ps at FF listed, 0 without setup room
    eco: 3 pins within 5 ps of their slew limit at SS, 1 drivers listed
    eco: 1 slew drivers take their _SL variant, 0 without one:
    eco edit: 1 slew drivers swapped, no hold endpoint, nothing routed, 1.6 min
    PASS  electrical   25 of 25 items passed, 519 s
    PASS  slack        96 of 96 items passed, 528 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  sdc          44 of 44 items passed, 2019 s
    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off and the project's checks passed

Every other figure of the sign-off run is run 07's: the swap changed no
wire and no delay the tool reports to the 0.1 ps shown (setup +18.9 ps, hold
+7.0 ps, 77.06 mW, IR drop 1.33% and 1.69%). The project's checks passed
again on the new netlist and layout: the four-state runs, the clock report,
the floorplan check (523 of 44,430 cells SLVT), the feed points, the scan
shift and the memory BIST with macros 7 and 12 named. ``runs/signoff.csv``
holds the repeat's 17 figures.

``make views`` and ``make views-check`` then ran on the repeat's layout and
passed in all four modes (``VIEWS PASS``, 555 s for the check). The models
are nowhere optimistic. At ``trst_n`` they are pessimistic by one ``tck``
period: the model writer has no multicycle path, so the models hold the
recovery at the falling-edge TAP registers against the first falling edge,
-207.1 ps at SS and -145.3 ps at FF, where flat timing reads +9.79 ns. A
chip that times ``bpu`` by its models would see that miss; the arc is open
(*Integration of bpu*, Weaknesses).

``signoff run signoff/bpu.toml --release`` ran on the repeat's build at
7fcce55 beside its sign-off run, on 4 jobs, and passed in 72 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It is not the release run: the build it judged comes from two commits.

Not run
-------

- The ECO's detailed route: nothing was listed for hold.
- Run 07 is one ``make signoff`` from an empty build folder at one commit,
  but its verdict is FAIL; the repeat that passes ran only the ECO and later
  stages, at a second commit, on run 07's routed database. A clean run at a
  commit whose flow files are 7fcce55's has not been made; the stages repeat
  exactly at their pinned thread counts, so it is expected to give run
  07e's layout, but that is not shown.
- The release run on a clean build, and the tag of release 1.0.
