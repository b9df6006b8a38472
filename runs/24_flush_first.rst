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
