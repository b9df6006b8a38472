Runs 20 to 23: gated trees of BUFx12s, moved leaf buffers, and the redirect RTL of 9225f46
==========================================================================================

Run 19's sign-off misses pointed at the clock leaves and at the uBTB's
gated-clock buffers. This record covers the flow changes made for them and
the layout runs of the last redirect repair's RTL. None of these runs
reached sign-off.

The drop
--------

Run 19's worst VSS point (18.5 mV, 2.65% at 900 MHz) lay in the 8 um square
at 80 to 88 um east and 24 to 32 um north. From run 19's sign-off power per
instance, that square drew 0.58 mW, where the core's squares draw 0.1 to
0.2 mW. Most of it came from about 60 BUFx24s of the uBTB entries' gated
trees (the tree builder's root and level-two buffers, 17 to 27 uW each),
stacked in two columns at 82.5 and 86.6 um east beside the entries' clock
gates. Run 17, without the leaf split, had its worst VSS point on the same
spot (2.48%). So the cause is the stack of gated-tree buffers, and run 19's
BUFx24 copies only added to it.

Flow changes (8fa611d)
----------------------

- Every buffer below a clock gate becomes a BUFx12, which halves both its
  own power and the input load that it presents to the level above.
- A leaf buffer more than 10 um from the centre of its registers moves
  there, which takes the gated trees' leaf buffers out of the stack and
  shortens their leaves.
- Only leaves still wider than 50 um are split, into parts of 45 um. In
  run 19 the leaves of 50 um or less read at most 37.8 ps of clock slew at
  TT, but for one 25 um leaf at 58.7 ps. That leaf drives two clock gates
  in the stack, and its wire detours through it.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - commit, RTL, placement
     - tree stage
     - global route
     - end
   * - 20
     - 87e3579, 7a1e8a9, run 18's
     - 133 leaves split onto 247 BUFx12s; +30.7 / +5.0 ps
     - 28 overflowed gcells, 693.7 mm (GRT-0116)
     - failed
   * - 21
     - 8fa611d, 7a1e8a9, run 18's
     - 494 gated buffers made BUFx12, 125 leaf buffers moved, 70 leaves
       split onto 121 buffers; +31.8 ps
     - no overflow after all 30 extra iterations, 673.8 mm; -88.1 ps
       before repair
     - stopped in repair for run 22
   * - 22
     - 8fa611d, dc332aa, its own
     - 642 gated buffers, 104 moved, 18 split onto 29 buffers; +29.3 ps
     - no overflow after 8 iterations, 643.1 mm; -61.6 / -15.2 ps before
       repair, +4.2 / +10.3 ps after, 643 hold buffers
     - stopped in detailed route for the RTL of 9225f46
   * - 23
     - 9225f46 and later flow commits, its own placement
     - 450 gated buffers, 194 moved, 20 split onto 40 buffers; padding one
       BUFx16f stage to an estimated 315.0 ps at SS (aim 314.9)
     - see below
     -

In run 21, the worst path before repair started at a next-fetch PC
register whose leaf buffer, on the free tree, had moved 10 um or more, and
its input net then carried 95 ps of wire delay. Moving only the gated
trees' leaves (3b1dd2c) did not help on the RTL of 9225f46, though. Its
tree stage read -34.3 ps with 1,244 return-stack row endpoints below the
30 ps margin either way, and at ``-repair_tns 100`` the tree stage's repair
ran 31 minutes without finishing a pass. So every leaf moves again
(31a6a4c), and the tree stage's setup repair works on the worst path only
(c65ffd9), which met +19.1 / +3.2 ps in 8.8 minutes with 1,064 hold
buffers.

Run 23
------

Run 23 is ``make signoff`` at the commits named, every thread count
pinned, for the RTL of 9225f46. Synthesis, floorplan and placement ran at
9225f46 (the tree-stage and global-route changes after it are not inputs
to those stages), so the tree stage ran at c65ffd9 and global route at
1ce16f8.

The first global route left one gcell at (96.9, 42.75) um four tracks over
on M4 and on M6 after all 30 extra iterations (8 overflow, 694.7 mm of
wire). Run 20's worst gcell sat on the same spot, in the middle band that
the west-to-east nets cross. So global route now leaves up to two
overflowed gcells to the detailed router and stops on more (64dcd61). The
check reads the router's congestion report, which is written only when
some gcell overflows. A report of three gcells fails it, as it should. The
stage then repaired to +6.4 ps of setup and +12.0 ps of hold (801 hold
buffers), and stopped in the incremental route that closes the repair,
which had no allowance yet. At 1ce16f8, which gives it one, the stage
ended with no overflowed gcell after that route, no slew or load miss,
+2.4 ps of setup at SS and +9.1 ps of hold at FF, in 48.4 minutes.

Detailed route then took 101.7 minutes to no marker, with the one gcell
left over by global route among them:

.. code-block:: text

   violations after each pass: 24928 3966 3190 71 3 2 2 0
   Total wire length = 559078 um

The setup stage read -13.4 ps in func at SS as routed, against run 19's
-37.2, and its SLVT swaps took it to +5.3 ps (604, 17 and 0 cells in three
rounds), against run 19's +29.1.

.. code-block:: text

   setup: round 1, 344 endpoints under 15.0 ps, worst -13.4 ps, 604 cells to swap
   setup: round 2, 7 endpoints under 15.0 ps, worst -7.2 ps, 17 cells to swap
   setup: round 3, 3 endpoints under 15.0 ps, worst 5.3 ps, 0 cells to swap

Before repair, this global route read -229.7 ps at
``u_select.tr_target[9]_reg/D``. A second global route of the same
database on 6 threads read -76.6 ps, at a return-stack row. The worst path
there shows the structure behind the return-stack misses in every run
since run 17. The rows' clock gates hang on a shallow net of the free
tree (``clkbuf_2_1_0_clk``), so the rows' registers are clocked at 282 ps
against 408 ps at the next-fetch PC registers that launch their data.

.. code-block:: text

   clkbuf_leaf_254_clk_regs/Y (BUFx12)   402.3 ^   launch leaf
   u_nfp.ic_addr_q[16]_reg/CLK           408.5 ^
   u_ras.stack[1].row[4].u_gate.u_icg/GCLK  1228.1 ^   capture, next cycle
   u_ras.stack[1].row[4].data_q[14]_reg/CLK 1282.2 ^
   slack (VIOLATED)                       -76.6

The ECO and sign-off
--------------------

The ECO put 67 delay cells at 66 hold endpoints and a repeater on each of
19 slew drivers' nets, and routed 2,131 nets with the other 54,455 held:
one marker after the first bounded route (43.8 min), none after the
second (33.8 min). Run 23's RTL was replaced by 6d3e2a4's while the ECO
ran, so the layout was not taken through a whole sign-off run. Only
``power``, ``ir``, ``electrical`` and ``slack`` of the 1.0 GHz grade ran on
its final database (``--only``, 3 jobs):

.. list-table::
   :header-rows: 1

   * - check
     - run 23
     - run 19
   * - ``power``
     - passed
     - passed
   * - ``ir``, VSS
     - 2.45% against 2.4%, at ``clkbuf_0_u_nfp.entry[25].gated_clk``
       (82.89, 30.78) um
     - 2.94%, at a uBTB gated-tree buffer (83.27, 27.54) um
   * - ``electrical``, slew at SS
     - 70 pins over 320 ps, worst 375.3 ps
     - 2 pins, 337.4 ps
   * - ``slack``, setup at SS
     - -18.5 ps, ``u_nfp.ic_thread_q`` to ``u_nfp.pc_q[58]``, 4 endpoints
     - +33.1 ps

The BUFx12 gated trees took the drop from 2.94% to 2.45%, still on the
uBTB's gated-tree roots. The slew misses come from the ECO itself. Its
repeater drove every load of the listed net, so a BUFx4f took the place of
a BUFx24 on the clock gates' ``SE`` net (83 loads) and of a BUFx10 on a
select net of 105 loads. The ECO now cuts such a net's loads into groups
of up to 12, each with a repeater at its centre (b3f064a). On run 23's
setup database, with placement parasitics, that took the worst driver net
of the list from 187 to 100 ps. The setup miss was +5.3 ps before the ECO
(``eco_timing_SS.txt``). On its path an OA211x2 drives one load 60 um
away (39 fF, 178 ps of slew) on a net that the ECO's bounded route had
routed again (``eco_routed_nets.txt``).

Open
----

- No whole sign-off run was made on run 23. Its clock, drop at 900 MHz,
  DRC, LVS and record checks were not run.
- The return-stack rows' clock gates should take their clock from the
  registers' depth of the tree, not from a shallow net. The repairs meet
  the paths, at the cost of upsizing and SLVT cells.
- The spot at (96.9, 42.75) um overflows with every placement tried since
  run 17. It has not been relieved in the floorplan or by placement
  padding.
- The drop on VSS at the 1.0 GHz grade stayed over 2.4% with the BUFx12
  gated trees.
