Run 02: placement with 26 uBTB entries, from a clean clone
==========================================================

Commit 3edd1f4, ``bash .ci/run`` in a fresh clone with an empty ``HOME``.
It differs from run 01 in ``UBTB_ENTRIES``, now 26.

Synthesis gave 42,042 cells, 579 more than run 01. The outline grew with it
to 191.92 x 119.88 um at 52.99% utilization. Placement left 41,630 cells
without the 4,611 taps, of which 10,640 are sequential and 4,276 timing
repair buffers. The 16 chains hold 664 or 665 flops each.

Before repair, 1,731 endpoints missed the placer's 180 ps margin, most of them
in the uBTB. After repair the worst endpoint is a uBTB entry written by the
loop::

   u_nfp.entry[2].data_q[42]_reg/D (SDFHx1_ASAP7_75t_L) 1051.53  875.25  176.28 (MET)

so the two added entries cost about 6 ps on the loop at placement. The bench,
mutants, early sign-off and every floorplan target passed but one:

::

   FAIL pins: 1 of 1594 pins misplaced: {rst_n not above the east region}

The pin constraint for ``clk`` and ``rst_n`` began exactly at the east
region's west edge, and the placer put ``rst_n`` there. The constraint now
starts 10 um inside the region (commit following 3edd1f4). The whole CI run
took 21 minutes while other jobs shared the machine.

.. image:: 02_placement.png
