Integration notes
=================

``bpu`` is one hard block per core, 96 copies on the die. It is delivered as
GDS, an abstract LEF, Liberty and SPEF for the slow and fast corners, the
final netlist and the SDC of each mode, all built by ``make views``, each
corner in a session of its own. This page lists
what the core around it must provide.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as tall. Its west edge faces the
back end, its east edge the instruction cache and the fetch target queue.
``clk`` and ``rst_n`` enter on the north edge above the east region, and the
ring, TAP and scan pins on the south edge. Signal pins are on M4 and M6 on the
west and east edges and on M5 and M7 on the others. The block routes signals
on M1 to M7 and its power mesh on M8 and M9 (2.0 um straps, a VDD and VSS
pair every 6.0 um on each), with power straps on M5 to M7 as well. The mesh
leaves 1.0 um between straps, so the core does not route over the block.

Power
-----

VDD and VSS are fed from the bumps above the block, at a 50 um pitch in a
checkerboard, straight into the block's M9 straps. The block's static drop
budget is 2.4% of the supply at the sustained workload (3% at 1.25 times it).
Any drop in the core grid above the bumps comes on top and belongs to the
core's own budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - the core provides
   * - ``clk``
     - the core clock, 1111 ps, from the core's clock tree at the block's pin
   * - ``ring_clk``
     - the configuration ring clock, 8 ns, asynchronous
   * - ``tck``
     - the test clock of the core's TAP chain, 20 ns
   * - ``rst_n``
     - the core reset, shared with the back end, the instruction cache and
       the fetch target queue, so that every link restarts together
   * - ``ring_rst_n``
     - the ring reset, common to every stop of the ring
   * - ``trst_n``
     - the TAP reset of the chip's 1149.1 chain

After ``rst_n`` rises the block clears its tables for 256 cycles and only
then grants credits on ``be_redir_`` and ``upd_``. A thread starts when the
back end sends its first redirect.

Link partners
-------------

Every data port is a valid/credit link registered at both ends. The back end
must hold at most two back-end redirects and six updates outstanding. The
instruction cache must hold eight requests per thread and the fetch target
queue sixteen blocks per thread, and each must return the credit of every
entry that a flush drops, once. ``ring_stop_id`` is tied to the core's number
on the ring.

Test
----

The 16 scan chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` and are
shifted at 50 MHz with ``test_mode`` and ``scan_en`` at 1. The TAP joins the
core's 1149.1 chain between ``tdi`` and ``tdo``; its instructions are in the
interface document. Memory BIST is started with ``MBIST_CTRL`` and read with
``MBIST_STATUS``, and runs at the functional core clock.

Timing models
-------------

``make views-check`` compares the Liberty models with flat timing of the
block in the functional mode, setup at SS and hold at FF, port by port. Each
port is timed once on the netlist with its SPEF and once through the model,
which is placed in a wrapper with the same ports. The wrapper takes the
handed-off SDC, except that a port delay given against a register's clock
pin is moved by that pin's clock arrival in the flat run, and these
constraints give the flat slacks again on the netlist to within 0.01 ps. The
model may be optimistic by 3 ps at most at any port, under half the 8 ps hold
uncertainty, so that it cannot hide a real violation at the level above, and
its pessimism is reported beside it. ``make test-views-check`` runs the same
comparison on copies of the models with one input's setup and hold checks
30 ps short, which must fail and show those 30 ps.

On run 05's views the check fails. The models are optimistic at every
port at FF and at most inputs at SS: inputs by up to 28.0 ps in setup and
4.7 to 14.7 ps in hold, outputs by 6.7 to 23.2 ps in hold, and the reset and
stop-ID inputs by up to 271.0 ps in setup, whose flat bound ignores the
clock latency. The checks in the models carry no on-chip variation, and each
output has only its latest clock-to-output arrival, so hold at the level
above sees the slow path. Flat, the block meets hold at FF at every port
(5.2 ps at the least at an input), but through the model a miss of up to
23 ps at the level above would read as met. Until the models pass, the level
above must time the block from its netlist and SPEF and use the models for
planning only.
