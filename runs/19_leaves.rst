Run 19: split clock leaves, root padding and slew repair on the routed design
=============================================================================

Run 19 is ``make signoff`` at commit 6d4e7f8, every thread count pinned (8
for the OpenROAD stages, 12 for detailed route), for the layout of the RTL
at 7a1e8a9 with three flow changes aimed at run 17's misses: clock leaves
that spread over more than 40 um split onto copies of their buffer, the
root padding aimed by run 17's offset between the tree stage's estimate
and the extracted insertion, and the resizer's ``repair_design`` on the
routed parasitics in the ECO's edit, with a load margin at global route.

Synthesis, floorplan and placement are run 18's (``make signoff`` at
7a1e8a9, stopped in global route): those stages' files and settings are
the same at 6d4e7f8, so their saved databases and hashes were copied into
run 19's empty build folder and ``make`` took them as current. The tree
stage and everything after it ran at 6d4e7f8.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, 1000 ps (ps)
     - hold at FF (ps)
     - note
   * - placement, ideal clocks (run 18)
     - +111.2
     - not timed
     -
   * - tree stage, after repair
     - +30.3
     - +4.9
     - 29 leaves split onto 63 copies of their buffer; two padding stages,
       estimated mean clk insertion 342.5 ps at SS and 217.7 ps at FF
   * - global route, before repair
     - -36.2 at ``u_hist.fold_q[89]_reg/D``
     - -15.2 at a scan input
     - no overflow, 662.5 mm of global-route wire
   * - global route, after repair
     - -21.7 at ``u_ras.stack[0].row[7].data_q[29]_reg/D``
     - +11.4
     - 1,723 hold buffers; no slew or load miss after two slew rounds
   * - detailed route, setup stage
     - -37.2 before, +29.1 after 1,679 SLVT swaps in one round
     - -0.4
     - route 89.3 min: 25,134, 4,381, 3,740, ... 123, 10, 0 markers
   * - ECO
     - +29.1 before
     - 295 endpoints under 12 ps
     - 296 delay cells; ``repair_design`` added 16 buffers and resized one
       cell; 3 slew drivers took their SLVT variant; bounded route 23.7
       min, 3,252 nets, 0 markers
   * - sign-off, 1.0 GHz grade
     - +33.1, ``u_nfp.ic_addr_q[6]`` to ``u_hist.phist_q[1]_reg/D``
     - +6.2
     - every mode at SS, TT and FF met
   * - sign-off, 900 MHz
     - +144.1, the same path
     - +6.2
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL bpu_1ghz (not signed off): 24 passed; failed: routing; open: ir, clocks, electrical
   SIGNOFF FAIL bpu (not signed off): 24 passed; failed: routing, ir; open: clocks, electrical, record
   fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row bpu*:routing:rules/Corner_Spacing/M2: remove the row
   fail slew/func/SS: 2 pins over; worst _49164_/A 0.3374 ns (at most 0.32), _49136_/A 0.3374 ns (at most 0.32)
   fail drop/VSS: 2.6483 % (at most 2.4), 18.5 mV at clkbuf_2_0__f_u_nfp.entry[10].gated_clk (83.268, 27.54)
   fail slew/func/TT: 79.397 ps (at most 60), u_nfp.entry[24].data_q[66]_reg/CLK; 42 of 10839 pins over

The 1.0 GHz run read VSS 2.94% and VDD 2.31% at the same buffers; the
900 MHz run VDD 2.08%. ``routing`` fails only on the pending row of run
17's M2 marker, which this layout does not have: the row is removed. No
load is over its limit. The project's checks in the same ``make
signoff``: the clock report fails (below); the four-state check on the
final netlist, the floorplan, spares, feed points, LEF pins, scan shift,
BIST and lockstep pass.

Clock insertion:

.. code-block:: text

   clock     corner registers   mean ps    min ps    max ps  skew ps
   clk       slow      10590     318.8     285.8     356.8     71.0
   clk       fast      10590     203.3     186.2     231.7     45.6
   clock     corner   mean ps    1.2 ps    off ps
   clk       slow      318.8     291.2      27.6
   clk       fast      203.3     182.6      20.7

Causes, from the final database
-------------------------------

Each was read on run 19's layout, with the flow's own extraction at TT for
the clock pins (a session outside the flow, its SPEF not kept):

- Clock slew at TT. Of the 957 clock nets on register clock pins, the
  896 whose pins span 50 um or less (half-perimeter, driver included)
  read at most 58.7 ps; 16 of the 61 wider ones read over 50 ps and 8 over
  60, up to 79.4. The widest, ``u_nfp.entry[24]``'s
  11-register leaf of 78.2 um and the update entries' leaves of 75 to 80
  um, were not split. Each holds one of the tree builder's dummy loads,
  an inverter (``clkload*``) that drives nothing, and the split took a
  net with any load other than a register for a trunk net.
- Drop. The worst VSS and VDD points lie on uBTB gated-clock BUFx24s in
  the next-fetch unit's cells (83 to 100 um east, 27 um north), where 36
  of the 63 copies, all BUFx24s like the leaves they came from, were
  added. Clock power rose from 10.16 to 10.92 mW at 900 MHz over run 17,
  total power from 85.9 to 86.5 mW. Run 19's placement is also a new one
  (run 18's), so the copies are the likely cause, not a proved one.
- Slew. Both pins hang on ``place9153``'s two-load net. The ECO's
  analysis listed its driver (327.4 ps as extracted before the ECO), but
  ``repair_design`` left the net alone: it reported EST-0027 and sized
  from its own wire estimates, not from the SPEF that the session had
  read. The driver took its SLVT variant, and the ECO's route left the net
  at 337.4 ps.
- Insertion. The tree stage's estimate read 23.7 ps over the extracted
  mean at SS (342.5 against 318.8) and 14.4 at FF, against run 17's 45.4
  and 28.1. Padded by run 17's offset, the tree came out long.

What changed after it (0873044)
-------------------------------

- The leaf split takes dummy loads along with the registers, and every
  part's buffer, the leaf's own included, is a BUFx12; parts span at
  most 35 um. On run 18's placement the tree stage then split 133 leaves
  onto 247 new BUFx12s.
- The root padding aims by run 19's offset (23.7 and 14.4 ps): one stage
  on run 18's placement, 320.8 ps estimated at SS against an aim of 314.9.
- The ECO's edit puts a repeater (BUFx4f) halfway between each listed
  slew driver and the centre of its loads, driving all of them, in place
  of ``repair_design``; the list takes pins within 20 ps of the limit (8
  drivers on run 19's routed database, ``place9153`` among them). The
  edit's Vt swap looked cells up by names without the escapes that the
  database gives bracketed names, and skipped one such driver without a
  word in run 19; it now finds them, and stops on a name that is missing.

The ECO with repeaters was tried on a copy of run 19's routed database
(the stage's analysis, edit, bounded route and finish, then the slew
stage's SS listing, at 0873044): 8 repeaters and the 296 delay cells, a
bounded route of 27.8 min with 0 markers on 3,115 nets. By the flow's
extraction at SS, ``_49164_/A`` and ``_49136_/A`` then read 55.7 ps (337.4
at sign-off before), and the worst pin of the design 308.3 ps, at
``_80112_/A2`` and ``_80917_/A`` on ``place9383``'s net, which the ECO's
route had pushed up and which only the slew stage's Vt swap then meets.
That database was not signed off.

The tree-stage changes were then run at 87e3579 on run 18's placement
(``make grt`` in a build folder of its own): the tree stage split 133
leaves onto 247 BUFx12s, padded one stage to an estimated 320.8 ps at SS,
and met +30.7 ps of setup and +5.0 ps of hold after its repair, as in run
19. Global route then failed with congestion (GRT-0116): 28 overflowed
gcells, 16 of them on M4 and 10 on M6, on 693.7 mm of wire against run
19's 662.5 mm with no overflow. Each new buffer takes a branch of its
leaf's input net, a trunk net of the tree, so 247 more trunk branches
reach into the rows; where they crowd has not been read. The split at
this scale does not route as it stands.

Against release 1.2 and run 17 (900 MHz)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, release 1.2
     - run 17
     - run 19
   * - setup at SS, func
     - +16.3 ps
     - +129.3 ps
     - +144.1 ps
   * - hold at FF, func
     - +7.8 ps
     - +10.0 ps
     - +6.2 ps
   * - power at TT, workload
     - 77.6 mW
     - 85.9 mW
     - 86.5 mW
   * - IR drop, VDD and VSS
     - 1.31% and 1.78%
     - 1.58% and 2.23%
     - 2.08% and 2.65%
   * - mean clk insertion at SS and FF
     - 291.2 and 182.6 ps
     - 273.2 and 176.3 ps
     - 318.8 and 203.3 ps
   * - cell area
     - 7,715.1 um2
     - 8,972.2 um2
     - 8,945.6 um2
   * - wire
     - 422.0 mm
     - 552.2 mm
     - 542.9 mm

The picture ``runs/19_units.png`` is ``make picture`` on run 19's final
database.
