Run 03: clock tree, global route and the first detailed route
=============================================================

The clock-tree and route stages were written on top of run 02 and run stage
by stage into one database. Their scripts are those of commit ef487a0; the
database went through placement with the SDC before that commit's change to
the asynchronous inputs, which touches no path that placement repairs.

Clock tree
----------

The tree is built on M5 with ``BUFx12`` branches. The macros' clock pins are
taken off the register tree, and each table pair's channel gets a buffer that
drives both banks from a tree net chosen to arrive about 60 ps ahead of the
registers::

   register mean latency 312.2 ps at the slow corner, macro target 252.2 ps
   t1    clknet_0_clk                       242.9 ps,  69.3 ps ahead of the registers
   t2    clknet_0_clk_regs                  266.0 ps,  46.2 ps ahead of the registers

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean latency / skew (ps)
     - FF mean latency / skew (ps)
   * - ``clk``
     - 327.5 / 58.0
     - 211.0 / 44.0
   * - ``ring_clk``
     - 93.5 / 11.1
     - 57.0 / 2.5
   * - ``tck``
     - 177.7 / 17.7
     - 108.4 / 10.2

Every ``clk`` register on a port path lies within 31 ps of the mean. The
worst clock-pin slew at TT is 48.5 ps against the 60 ps limit.

Two repairs decided the hold closure. With ``scan_en`` and ``test_mode`` left
free, hold repair timed them as data and reached -1,393 ps on 19,516
endpoints; func mode alone suffices, because the scan flop checks SI against
its clock whatever SE holds. With plain buffers and a 15 ps margin it stopped
at RSZ-0060 after 9,488 buffers; the kit's ``HB`` delay cells with a 5 ps
margin closed it. The route stage's repair left 4,534 of them, none on a macro
input (DR-3); almost all sit on scan inputs and port inputs.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              446968        191354           42.81%             0 /  0 /  0
   M3              590128        195468           33.12%             0 /  0 /  0
   M4              470572        148836           31.63%             0 /  0 /  0
   M5              469756         42788            9.11%             0 /  0 /  0
   M6              407669        111945           27.46%             0 /  0 /  0
   M7              434767          1246            0.29%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells without taps
   * - clock tree
     - +31.0
     - +2.6
     - 46,915
   * - global route, before repair
     - -40.4 (uBTB clock-gate enables)
     - -12.8
     -
   * - global route, after repair
     - +17.0
     - +5.0
     - 47,369

The other modes at global route had no violating path: shift +293 ps setup
and +5.2 ps hold at FF, capture and mbist as func. Capture mode first failed
252 reset paths by 73 ps, because the asynchronous inputs took the reference
register's 367 ps of clock latency into their 1,111 ps bound; they now count
from the clock's source edge in every mode. SLVT is 449 of 47,369 cells
(0.9%).

Detailed route
--------------

The router's violation count fell slowly::

   [INFO DRT-0199]   Number of violations = 25363.    (pass 0)
   [INFO DRT-0199]   Number of violations = 4995.     (pass 1)
   [INFO DRT-0199]   Number of violations = 3566.     (pass 2)
       Completing 60% with 1815 violations.            (pass 3)

Each pass took about 25 minutes on 8 threads. The run was stopped in pass 3
and wrote no database, so fill, GDS and the sign-off run were not reached.
The markers after pass 2 were local, on the lowest routing layers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     58      0     30      0
   EOL                  0    198      0     28      0     49      0      3
   Metal Spacing       57     59      0    854      0    105      0     12
   Recheck              9    201      0    128      0     11      0      0
   Short                0    161      5    131      0    125      0      0
   eolKeepOut           0    927      0    139      0    251      0      9

Global route had used M2 at 43% and M3 at 33%, but M5 at only 9% and M7 at
0.3%, and detailed route laid 92 um of M2 and 122 um of M3 for every 24 um
of M5. The thin M5 grid straps at a 2.16 um pitch take much of M5, and the
layer adjustment of 0.25 on every layer leaves the router to crowd M2 and
M3 under the dense east region. The next run raises the adjustment on M2
and M3, widens the M5 strap pitch, and judges the change at global route
before routing again.
