Run 06: one make signoff from an empty build folder, stopped in the ECO
=======================================================================

Run 06 is one ``make signoff`` at commit 6219194 in a fresh clone with an
empty build folder, every thread count pinned (8 for the OpenROAD stages, 12
for detailed routing, 8 for the ECO, 11 for the sign-off run). It carries
three changes against run 05: the TAP reset from ``trst_n`` itself (review
case R2-5), scan chains ordered by clock-tree leaf with the macro clock
buffers fed through a tap buffer, and an ECO that finds the pins the router
would stop on before it routes. It reached the ECO's route after 4 h 45 min
and was stopped there at the end of the session, so it has no GDS and no
sign-off verdict. It also showed that its floorplan had drifted off the frozen
outline, so its layout could not have been signed off as it stands.

TAP reset
---------

``test=tap_reset`` raises ``trst_n`` with TMS at 1, with ``tck`` running and
once with ``tck`` stopped, applies TMS = 0, 1, 1, 0, 0 and reads the state
after each edge from TDO. On the frozen RTL it failed as the review said::

    BENCH FAIL: ... tck running while trst_n rises: after rising edge 1 (TMS 0) it is in no state of the standard, expected RUN_TEST_IDLE
    ... after rising edge 5 (TMS 01100) it is in UPDATE_DR or RUN_TEST_IDLE or UPDATE_IR, expected SHIFT_IR ...
    BENCH FAIL: 10 errors in tap_reset

The TAP's asynchronous clears now come from ``trst_n`` directly, and the
constraints time its release as recovery and removal against ``tck``. The
bench passes 12 of 12 runs on the new RTL. Run 06 gave ``trst_n`` a quarter
period after the rising edge, which the sign-off tool's early run on run
06's placement rejects: the locked budget of the south edge's test pins is
half the period. The constraints now give it half the period, like TMS and
TDI. Its recovery at the TAP flops on the falling edge (instruction update,
MBIST_CTRL update, TDO) is then checked against that falling edge, inside
the budget, and cannot be met as timed. Those flops take their reset values
again in Test-Logic-Reset, or drive TDO, which is not read there, so the
release is safe; the exception and its proof are still to be written.

Hold cells
----------

Hold at FF was read on run 05's tree before any repair (the tree stage's
saved database, func mode, placement parasitics). Of 3,841 endpoints under
the 5 ps margin, 2,608 were scan inputs, 799 were fed from ports and 434
were other registers. Every one of the 2,593 flop-to-flop scan hops among
them joined two different leaf nets of the clock tree: the chains ran in
narrow slabs by x, across the tree's leaf clusters, so only 3,824 of the
10,612 hops stayed on one leaf. A hop between leaves sees their skew and the
derates of both branches, and with no skew at all it still had only about
1 ps of slack.

The skew between leaves came mostly from the macro clocks. Their bank
buffers hung on the top net of the register tree, ``clknet_0_clk_regs``,
with stubs running to the tables, and that net's west half reached its
first buffer 44.5 ps after the driver while the east half took 5.8 ps.
Register arrivals at FF spread from 236.8 to 317.9 ps.

The clock tree stage now deals the core flops out again once the tree is
built (``flow/scan_order.tcl``): leaf groups by x into the chains' slabs,
the chains keeping their lengths, head flops and lockup latches. Each bank
buffer is fed by a tap buffer beside its tree net's driver, so the tree net
sees one pin. On run 05's placement:

.. list-table::
   :header-rows: 1

   * - after the tree, before repair
     - run 05
     - scan order and tap buffers
   * - hops on one leaf net
     - 3,824 of 10,612
     - 9,788
   * - hold endpoints under 5 ps at FF
     - 3,841 (2,608 scan inputs, 799 from ports, 434 other)
     - 1,560 (175, 789, 596)
   * - delay cells inserted by the tree stage
     - 4,068
     - 1,008
   * - macro lead at SS
     - 48 to 72 ps
     - 53 to 75 ps

With far fewer endpoints, the global-route repair margin went from 5 to
12 ps, so that routing leaves the ECO little to do.

Pins without access point
-------------------------

Every detailed route of run 05's routed database stopped on DRT-1231 at
``u_select.f1_address[137]_reg/SE``. The router's preferred access point of
that pin is the same in both sessions (M1 at 159.597, 61.605 um, after
``pin_access`` again on the routed database), so the access points are not
what changed. What stops the router is a 3 nm piece of M2,
``( 159597 61605 ) ( 159600 * )``, that the route stage left on the pin
where it split the wire at a gcell line (x = 159.600 um). The router works
in boxes of whole gcells; in the box east of that line it finds the wire's
end on the pin, looks for the pin's access points inside the box only, finds
none and stops. The route stage never ran a box with its edge there after the
split, but the first pass of any later route does. This lies inside the
router. The ECO stage now finds such pins itself (``flow/eco_access.tcl``):
on run 05's routed database it lists 84 pins whose wire ends fall in
different gcell spans, the two pins that stopped every ECO route among them,
and their nets are routed again with the edit. The scripted retry stays.

Stage times
-----------

From the stage log (``reports/runtime.txt``), started at 09:36:

.. list-table::
   :header-rows: 1

   * - stage
     - run 06
     - run 05
   * - synthesis
     - 1.1 min
     - (kept from run 04)
   * - floorplan
     - 2.0 min
     - 1.8 to 2.8 min
   * - placement
     - 18.2 min
     - 18.2 to 19.9 min
   * - clock tree and repair
     - 11.0 min
     - 10.7 min
   * - global route and repair
     - 27.5 min (11 extra congestion iterations, repair 10.1 min)
     - 18.0 min
   * - detailed route
     - 219.3 min (passes of 45, 70, 45, 30 and 10 min; 18,467, 2,637,
       1,932, 77, 7, 0 markers)
     - 151.5 min (16,667, 1,936, 1,439, 23, 3, 3, 0 markers)
   * - ECO analysis at FF and SS
     - 2.1 and 2.2 min
     - 3.2 and 3.2 min
   * - ECO edit and route
     - stopped at 30% of the first pass: 12 delay cells, 101 nets routed
       again
     - 135.6 min, the fifth attempt

Detailed routing took 68 minutes longer than run 05's. The leaf order made
the scan hops longer: their driver-to-pin distance was 27.6 mm as stitched
and 58.7 mm after ordering, because each leaf group was walked by y and the
chain jumped back between groups that overlap in y. Global routing read
548.9 mm of wire against run 05's 495.1 mm, with M4 at 42.8% against 37.2%.
Walking each group from the flop nearest the last one taken (commit
255b164) brings the hops to 37.7 mm and global routing to 507.9 mm on run
06's own placement, with 1,490 delay cells in all, setup +10.9 ps and hold
+9.8 ps after repair. That has not been through a detailed route yet.

Timing and cells
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - delay cells after the clock tree stage
     - 4,068
     - 960
   * - delay cells after the global route stage
     - 4,472
     - 1,586
   * - cells after global route (report_cell_usage, taps included)
     - 51,930
     - 49,132
   * - macro lead at SS, clock tree stage
     - 48 to 72 ps
     - 45 to 68 ps
   * - setup at SS, global route (flow)
     - +15.8 ps
     - +15.4 ps
   * - hold at FF, global route (flow)
     - +4.5 ps
     - +10.2 ps
   * - setup at SS, routed, ECO analysis (extracted)
     - +36.1 ps
     - +20.8 ps
   * - hold at FF, routed, ECO analysis (extracted)
     - -4.0 ps, 138 endpoints under 5 ps
     - -6.3 ps, 12 endpoints under 5 ps
   * - pins off their access points, found before the ECO route
     - (not looked for; two named by earlier routes)
     - 90
   * - removal of ``trst_n`` at the TAP, FF, global route
     - (bounded as a reset, no removal check)
     - +34.0 ps

From the run's log, at the end of the route and in the ECO::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 219.2 min
    eco: func hold -6.3 ps at FF
    eco: func setup 20.8 ps at SS
    eco: 12 hold endpoints under 5 ps at FF listed, 0 without setup room
    eco: 12 endpoints, 12 delay cells
    eco: 90 pins touched by their wires away from their access points: u_ftq_link.record_q\[141\]_reg/SI, ...
    eco: 0 pins named by earlier attempts of this stage
    eco: 101 nets routed again

The ECO's route started its first pass at 14:33, after 12 minutes of pin
access, with the 12 cells and 101 nets cleared, the 90 found pins among
them. It passed 30% of that pass after 14.7 minutes with no DRT-1231, where
run 05's routes stopped about ten minutes in. It was stopped there at the
end of the session, so whether it routes in one attempt is not known.

Outline
-------

The floorplan sized the core from the netlist at 53% utilization. The TAP
reset change removed two flops and their logic, so run 06's core came out
191.376 um wide and its die 193.536 x 122.040 um, 23,619 um2, where the
locked goal is 23,684 to 23,686 um2. The sign-off run's goals check would
have failed, and so would the feed-point check, since the M9 straps move
with the outline. The floorplan now takes the frozen outline from the
settings (444 rows of 3,554 sites, commit 8460fa9). On run 06's netlist that
gives the frozen die of 194.076 x 122.040 um at 52.85% starting
utilization.

Not run
-------

The ECO's route, fill and GDS, the sign-off run and the project's checks on
the final netlist and layout did not run: the run was stopped first. The run
took longer than the five hours that a release run may take, and its
outline was off the frozen one. The next run starts from an empty build
folder with the fixed outline and the nearest-flop scan walk.
