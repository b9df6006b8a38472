Run 01: first synthesis and placement
=====================================

Commit 853beb3, ``make place`` from a clean build folder, with
``UBTB_ENTRIES`` at 24.

Size
----

Synthesis at SS in LVT gave 41,463 cells, of which 10,452 are flops, 12 the
TAP's asynchronous flops, 62 clock gates and 5,226 ``BUFx2`` from ABC. After
the scan swap the cells cover 6,880 um2 and the macros 5,203 um2. Placement
left 41,209 cells without the 4,600 taps.

::

   core 191.052 x 119.340 um, aspect 1.601, die 193.212 x 121.500 um
   cells 6880.2 um2, macros 5203.0 um2, utilization 53.00%
   channel 8.0 um, macro zone 21.080 to 137.132 um, south row ends at 97.676 um

The count is short of the planned 50,000 placed cells, and the sizing
parameter can add only about 800 (DR-11). ``UBTB_ENTRIES`` went to 26, the
top of its range, and the planned size in the specification was corrected
rather than logic added.

Timing
------

Global placement with timing repair met the func mode at SS. The repair
targets a 180 ps margin so that no path exceeds the 870 ps budget of the
next-fetch loop, and the worst path is that loop::

   Startpoint: u_nfp.ic_addr_q[6]_reg
   Endpoint: u_nfp.pc_q[44]_reg
     71.3   71.3 v u_nfp.ic_addr_q[6]_reg/QN (SDFHx1_ASAP7_75t_L)
    ...
    406.3 v _40084_/Y (OR3x1_ASAP7_75t_L)          tag compare done
    554.1 v place3114/Y (BUFx5_ASAP7_75t_L)        match line, fanout 26
    869.5 ^ u_nfp.pc_q[44]_reg/D (SDFHx1_ASAP7_75t_L)
                             177.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - segment of the loop
     - ps
   * - clock to output and PC fanout buffers
     - 142
   * - uBTB tag compare
     - 264
   * - match-line fanout
     - 148
   * - entry select, slot priority and next-address mux
     - 315

The next endpoints are the return-stack entries (875 ps) and the path
history. SLVT was 273 of 41,209 cells (0.7%). The floorplan check passed on
every target, and the early sign-off passed lock, placement, sdc, constrained
and exceptions in all four modes.

Not run
-------

Hold, the clock tree, routing and every later check. The capture mode, where
``rst_n`` fans out to every flop within one core period, was not repaired by
the flow.

.. image:: 01_placement.png
