Run 24: the layout of 6d3e2a4's RTL
===================================

Run 24 lays out the RTL of 6d3e2a4, in which a back-end redirect whose
thread holds no ``ftq_`` credit gives its flush first and its target once a
credit is back. It is ``make signoff`` with every thread count pinned.
Synthesis and floorplan ran at 6d3e2a4, placement, the tree stage, global
route and detailed route at a07d00e, and the stages from the setup stage
on at b3f064a (the ECO's grouped slew repeaters).

Placement
---------

The first placement, with the placer stopping at 10% overflow, diverged in
its last 40 iterations. Overflow sat between 10 and 11% while the density
penalty grew, and the wire length rose from 360 to 536 mm:

.. code-block:: text

   iteration  overflow  HPWL (um)
         400    0.1182  3.597011e+05
         420    0.1072  4.078350e+05
         441    0.0989  5.356827e+05

The tree stage then split 126 leaves onto 236 buffers, estimated the
insertion 29.1 ps long at SS, and its repair stopped at -15.0 ps. That
attempt was stopped. The placer now stops at 12% overflow (a07d00e). With
the same netlist and threads the trace is the same up to there, so it
stopped at iteration 399 with 358.9 mm.

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL after legalization
     - setup at SS, ideal clocks, after repair
   * - run 23 (9225f46, 10%)
     - 400.8 mm
     - +55.9 ps
   * - run 24, first (10%)
     - 572.7 mm
     - +19.6 ps
   * - run 24 (12%)
     - 399.4 mm
     - +94.4 ps, at ``u_nfp.ic_addr_q[8]``

Tree stage and global route
---------------------------

The tree stage made 538 gated-tree buffers BUFx12s, moved 105 leaf
buffers and split 32 leaves onto 56 buffers. It estimated the registers'
mean insertion at 317.1 ps at SS and 200.3 ps at FF, within 3.0 ps of the
aim, so no padding went in. Its repair left +20.5 ps of setup with 1,137
hold buffers. Global route overflowed no gcell before or after its repair,
which reached +30.9 ps of setup at SS and +12.0 ps of hold at FF with 1,053
hold buffers, in 26.3 minutes (run 23: +2.4 / +9.1 ps in 48.4 minutes).

Detailed route and setup
------------------------

Detailed route took 111.6 minutes to no marker, with 531.6 mm of wire
(run 23: 101.7 minutes, 559.1 mm):

.. code-block:: text

   violations after each pass: 23269 3702 2802 61 12 11 11 0

The setup stage read +11.8 ps in func at SS as routed, and its SLVT swaps
took it to +24.8 ps (75 cells in two rounds; run 23: -13.4 to +5.3 ps with
621 cells).

.. code-block:: text

   setup: round 1, 6 endpoints under 15.0 ps, worst 11.8 ps, 59 cells to swap
   setup: round 2, 4 endpoints under 15.0 ps, worst 4.7 ps, 16 cells to swap
   setup: round 3, 0 endpoints under 15.0 ps, worst 24.8 ps, 0 cells to swap

The flow's make was stopped by mistake during detailed route. The router
went on to its end and saved its database, and ``make signoff`` resumed
from the setup stage, so ``reports/runtime.txt`` lacks the route's line.

The ECO and sign-off
--------------------

The ECO read +3.3 ps of hold at FF and +24.8 ps of setup at SS. It put 135
delay cells at 135 endpoints, and 7 repeaters on the nets of 5 slew
drivers, one net's loads in groups of up to 12. The bounded route routed
2,203 nets with the other 53,991 held, to no marker in 27.2 minutes (the
edit session 33.5 minutes in all). The slew stage after it found one pin
within 20 ps of the limit at SS, and none at FF.

The project's checks passed on the final layout: four-state runs on the
RTL and netlist, feed points, floorplan (3,607 of 56,127 cells SLVT, 6.4%),
spares, LEF pins against release 1.2's and their failing case, scan shift
(16 chains of 676 to 677 flops, 2 lockup latches), BIST with macros 7 and
12 named, and the lockstep comparison (13 runs equal over 91,791 cycles).
The clock report met release 1.2's insertion within 10 ps:

.. code-block:: text

   clock     corner registers   mean ps    min ps    max ps  skew ps
   clk       slow      10588     294.8     268.6     331.3     62.7
   clk       fast      10588     188.0     168.2     216.4     48.2

Sign-off's worst slack, the same in func, capture and mbist:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
   * - 1.0 GHz grade
     - +22.5 ps, ``u_nfp.pc_q[54]``
     - +9.7 ps, ``u_update.g_entry[4].data[8]``
   * - 900 MHz
     - +133.5 ps, ``u_nfp.pc_q[54]``
     - +9.7 ps

Slew passed in every mode (run 23: 70 pins over), as did DRC, LVS,
routing, equivalence, the RTL match, gate-level simulation, the bench,
coverage and mutants. The static drop on VSS did not:

.. code-block:: text

   fail drop/VSS: 2.7253 % (at most 2.4), 19.1 mV at clkbuf_0_u_nfp.entry[17].gated_clk (82.89, 29.7)   1.0 GHz grade
   fail drop/VSS: 2.452 % (at most 2.4), 17.2 mV at clkbuf_0_u_nfp.entry[17].gated_clk (82.89, 29.7)    900 MHz

Twelve of the uBTB rows' clock gates and their gated trees' root buffers
(BUFx12) stand within 4.7 by 6.5 um at 82.5 to 87.2 um east and 25.6 to
32.1 um north, in the same spot as runs 19 and 23's worst points. Making
the gated trees BUFx12s lowered the drop there from run 19's 2.94% to run
23's 2.45% at the grade, and run 24 reads 2.73% on its own placement.
Placing each row's gate beside its row, or a partial placement blockage
over that spot, has not been tried.

Both sign-off runs, at 78df150, ended ``SIGNOFF FAIL`` with the drop open
and one failure: the pending row for clock-pin slew at TT, which no longer
failed (every clock check passed), so the row was removed. The 900 MHz
run's record differs from release 1.2's recorded row (cell area 8,815.9
against 7,715.1 um2, wire 533.1 against 422.0 mm, power 84.4 against
77.6 mW at TT), and the grade's run wrote the grade's first row to
``runs/signoff.csv`` (93.7 mW). Both runs again on the same layout at
2cb0d30, with that row gone and no ``--record``:

.. code-block:: text

   SIGNOFF OPEN bpu_1ghz (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bpu (not signed off): 27 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

- The VSS drop at the uBTB rows' clock gates, over 2.4% in both
  configurations.
- Release 2.0's release runs, views and record, which need a signed-off
  layout.
