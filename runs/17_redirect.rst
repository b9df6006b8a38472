Run 17: the layout of the redirect repair
=========================================

Run 17 is ``make signoff`` from an empty build folder at commit 8a8928e,
the RTL with the redirect repair, every thread count pinned (8 for the
OpenROAD stages, 12 for detailed route). It was stopped twice and resumed
each time from the last saved stage at a later commit:

- at 8a8928e from 04:02:39: synthesis, floorplan, placement, the tree
  stage and its repair, then a global route that did not converge and was
  stopped at 05:30 after 73 minutes (below);
- at e354380 from 05:30:41: global route with lower layer adjustments,
  detailed route and the setup stage, then the ECO's SS session stopped
  on a variable name (below);
- at f68da44 from 07:17:28: the ECO, the slew stage, fill, GDS, both
  sign-off runs and the project's checks.

The stages before each resumption have the same inputs at the later
commits (the flow hashes each stage's files and settings, and those
commits change only the bench, documents, proofs, the global-route
settings and ``flow/eco.tcl``), so the build is the one that ``make
signoff`` at f68da44 makes, with the stopped global route left out.

Global route
------------

The first global route, with the layer adjustments of runs 12 to 16
(M2 0.55, M3 0.45, M4 0.25, M5 to M7 0.15), ran its 30 extra iterations
and then started the router's own fallback, which drops the non-default
rule of one clock net and runs 30 more:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_nfp.entry\[17\].gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_nfp.entry\[16\].gated_clk

After four such rounds in 73 minutes it was stopped. A trial of the same
database with every clock-net rule removed and ``-allow_congestion`` showed
where the overflow stood: 72 gcells, each one horizontal track over on M2,
M4 or M6 (capacity 12 to 19, usage one more), all in one column at
x = 92.9 to 93.5 um from y = 35 to 80 um and beside the south row's east
end, where the west-to-east nets cross the middle band. That trial read
-149.6 ps of setup before repair on 731.4 mm of wire. A second trial with
every adjustment 0.1 lower (M2 0.45, M3 0.35, M4 0.2, M5 to M7 0.1)
routed with no overflow after 12 extra iterations, in 3 min 11 s, at
34.7% of the resources, on 674.3 mm of wire and at -23.2 ps before repair.
The flow took those adjustments (e354380) and kept the clock-net rules:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              316878        173995           54.91%             0 /  0 /  0
   M4              493895        230390           46.65%             0 /  0 /  0
   M6              500069        203386           40.67%             0 /  0 /  0
   Total          2718905        949116           34.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 672213 um
   [INFO GRT-0303] Global routing runtime = 00:02:41

Detailed route then took 82.2 minutes on 12 threads: 24,308 markers after
the first pass (17.9 min), 4,071 after the second (23.0 min), 3,198
after the third, and none after the last.

The ECO's variable
------------------

The setup stage's settings are an array, ``setup(margin)`` and the rest,
in ``flow/config.tcl``. The ECO stage, which reads the same settings, kept
its SS setup figure in a scalar of that name and stopped:

.. code-block:: text

   Error: eco.tcl, 110 can't set "setup": variable is array

f68da44 names the figure ``setup_slack``.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, 1000 ps (ps)
     - hold at FF (ps)
     - note
   * - placement, ideal clocks
     - +120.1 at ``u_nfp.ic_addr_q[33]_reg/D``
     - not timed
     -
   * - tree stage, after repair
     - +33.4
     - -4.8 at a scan input
     - 1,568 hold buffers; mean clk insertion 318.6 ps at SS and 204.4 ps
       at FF, estimated, 11.4 ps over the stage's aim of 307.2
   * - global route, before repair
     - -52.0 at ``u_ras.stack[0].row[5].data_q[30]_reg/D``
     - -23.3 at a scan input
     -
   * - global route, after repair
     - +9.6
     - +10.5
     - 614 more hold buffers (2,182 in all); 8 pins over the slew limit
       before the last of three slew rounds
   * - detailed route, setup stage
     - -20.6 before, +17.6 after 299 SLVT swaps in three rounds
     - +3.0
     - 67 endpoints under 15 ps in the first round, 2 in the second
   * - ECO
     - +17.6 before
     - 53 endpoints under 12 ps
     - 53 delay cells; 4 slew drivers take their SLVT variant
   * - sign-off, 1.0 GHz grade
     - +18.3 at ``u_nfp.pc_q[54]_reg/D``, from ``u_nfp.ic_thread_q``
     - +10.0 at ``u_update.g_entry[2].data[287]_reg/D``
     - every mode at SS, TT and FF met (``slack``, 96 of 96 items)

Why the middle band crowded
---------------------------

The repair gives ``bpu_nfp`` the queue's second entry (203 bits) beside
the head. The picture (``runs/17_units.png``) shows where that puts new
wire: the queue (``u_redirect``, yellow) sits at the west edge under the
T1 and T2 banks, near its pins, and the next-fetch selection (``u_nfp``,
blue) fills the south-east of the middle band. The second entry's 203
nets now cross the die from west to east as the head's already did, and
the column where the global route ran one track short lies on that path,
beside the south row's east end. Run 16 at 3dd95eb, without those nets,
routed with the old adjustments.

Sign-off
--------

Both sign-off runs read run 17's final layout (f68da44's sources):

.. code-block:: text

   SIGNOFF FAIL bpu_1ghz (not signed off): 23 passed; failed: routing, ir, drc, clocks, electrical
   SIGNOFF FAIL bpu (not signed off): 24 passed; failed: routing, drc, clocks, electrical, record
   fail slew/func/SS: 4 pins over; worst _65077_/A 0.3456 ns (at most 0.32), _82394_/A1 0.3365 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _65666_/Y 23.53 fF (at most 23.04)
   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net11254 and net6998 at 117.603 44.883 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (117.60, 44.88) in bpu
   fail slew/func/TT: 87.307 ps (at most 60), u_nfp.entry[15].data_q[84]_reg/CLK; 41 of 10839 pins over
   fail drop/VSS: 2.4829 % (at most 2.4), 17.4 mV at clkbuf_leaf_25_clk (82.89, 28.62)

The slew and load misses are the kind that the post-route stages cannot
mend, since they only swap a driver's Vt (the slew stage listed three
drivers with no faster variant). The M2 marker is one that neither
detailed route nor the ECO's bounded route reported. The clock pins over
60 ps at TT are leaves of uBTB entries. The 900 MHz run's ``record`` check
compares with release 1.2's row in ``runs/signoff.csv``, which this new
layout cannot match. Everything else passed in both runs: setup and hold in
every mode at SS, TT and FF, equivalence, LVS, gate-level simulation,
crossings, the constraints' checks, bench, coverage (99.73% of lines,
97.58% of branches) and mutants (29 of 30, the survivor proved).

Against release 1.2 (run 14, 900 MHz):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, release 1.2, 900 MHz
     - run 17, 900 MHz
     - run 17, 1.0 GHz grade
   * - setup at SS, func
     - +16.3 ps
     - +129.3 ps
     - +18.3 ps
   * - hold at FF, func
     - +7.8 ps
     - +10.0 ps
     - +10.0 ps
   * - power at TT, workload
     - 77.6 mW, 56.9 in the macros
     - 85.9 mW, 56.9 in the macros
     - 95.3 mW, 63.1 in the macros
   * - IR drop, VDD and VSS
     - 1.31% and 1.78%
     - 1.58% and 2.23%
     - 1.76% and 2.48%
   * - mean clk insertion at SS and FF
     - 291.2 and 182.6 ps
     - 273.2 and 176.3 ps
     - the same
   * - clk skew at SS
     - 32.6 ps
     - 73.1 ps
     - the same
   * - cell area
     - 7,715.1 um2
     - 8,972.2 um2
     - the same
   * - wire
     - 422.0 mm
     - 552.2 mm
     - the same
   * - SLVT cells
     - 370 (0.8%)
     - 3,505 of 56,687 (6.2%)
     - the same
   * - detailed route
     - 53.9 min
     - 82.2 min
     - the same

The project's checks
--------------------

On run 17's final netlist and layout the scan shift (16 chains of 676 to
677 flops, two lockup latches), the memory BIST (clean, and a stuck bit
in macro 7 or 12 setting that flag alone), the lockstep comparison (13
runs, 82,995 cycles), the spares, the floorplan (56.63% at the floorplan,
6.2% SLVT), the feed points and the LEF's pins against release 1.2's
passed. Two failed:

- ``scripts/clock_report.tcl``: mean clk insertion 273.2 ps at SS, 18.0 ps
  under release 1.2's 291.2 ps (10 ps allowed), and 176.3 ps at FF (-6.3
  ps). The tree stage's estimate had read 318.6 ps, 11.4 ps over its aim,
  so it added no padding; the routed tree came out 45.4 ps shorter than
  the estimate, where run 14's offset was 16.0 ps.
- ``scripts/xcheck.sh netlist``: unknown control outputs from cycle 338,
  then the watchdog, from unknown, random and all-ones macros. A trace of
  the unknown run found the first unknown at an ``OR3x1`` whose output is
  ``~second_go``. Synthesis had split ``second_valid_q & (second_thread !=
  head_thread)`` into two terms, one in the head's thread bit and one in
  its inverse; with ``second_valid_q`` at 0 the OR of the two is 1 for
  either value, but the simulator takes the bit and its inverse as two
  unknowns. The head's and second entry's thread bits held x because the
  queue loads the west register's record on an idle link, where the bench
  drives x. With the netlist's ``be_redir_thread`` held at 0 the same run
  passed. Commit 7a1e8a9 holds the thread bit at 0 while
  ``be_redir_valid`` is low; the netlist synthesized from that RTL passes
  from all three starts, and so does its placed netlist in CI.

What was not run
----------------

The release runs, ``make views`` and ``make views-check``, ``--record``
into the committed ``runs/signoff.csv``, the macro-path, leakage, slack
group and tie-pair scripts on the final database, and any ECO for the
misses above: run 17 is not the layout of the RTL that follows it, so its
misses are mended in the next layout rather than on this database.
