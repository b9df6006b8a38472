Run 13: release 1.2's metal patch on release 1.1's layout, a trial
==================================================================

Run 13 tries release 1.2 on run 12's final database, release 1.1, before
the one ``make signoff`` that will build both. A copy of run 12's build
folder took ``make metal`` with the files of commit 3cc0013, and then the
sign-off run of release 1.2's own configuration (``make eco-signoff``), on
this machine with every thread count pinned (8 for OpenROAD, 11 jobs for the sign-off
run). The patched RTL, bench and model are release 1.1's with
``eco/rtl.patch`` and ``eco/bench.patch`` applied to a copy.

The sign-off tool gave ``SIGNOFF PASS`` on release 1.2's configuration
(29 checks, ``signoff/pending`` empty): ``frozen`` found no cell added,
removed, resized or moved, the base layers, pins, outline and clock tree
unchanged and no change on M5 to M9 or V4 to V8, ``equiv`` proved the
layout equal to the patched RTL's resynthesis, ``rtl`` to the patched RTL,
and the timing, electrical, DRC, LVS and IR checks passed as on release
1.1. This is a trial, not release 1.2: it started from a copy of run 12's
build folder, not from an empty one, and the project's own checks did not
run on its netlist.

The patch
---------

The synchronized ``CTRL`` bit 3 is the kept net ``u_cfg_sync.stage2_q[3]``,
driven by an inverter (``_67827_``) that synthesis put on the stage-2
flop's ``QN`` and that had no load in release 1.1. The flop's ``QN`` is
already the inverse of the bit, but it also drives the scan input of
``u_update.wr_data[218]_reg``, and tapping it would load and route again a
scan net, so a spare inverter beside the flop makes the inverse instead.
Two spare buffers carry it west along the middle band to input ``B`` of
both allocation gates. From ``reports/metal_plan.txt`` and the timing
reports at SS and FF (func, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - net
     - from
     - to
     - Manhattan
     - routed
     - slew SS / FF
   * - ``u_cfg_sync.stage2_q[3]``
     - ``_67827_/Y``
     - ``spare_74_inv_0/A`` (``INVx2``, 60.59, 21.87 um)
     - 5.7 um
     - 5.8 um
     - 33.5 / 17.0 ps
   * - ``eco_ctrl3_n_1``
     - ``spare_74_inv_0/Y``
     - ``spare_22_buf_0/A`` (``BUFx4f``, 44.71, 44.28 um)
     - 38.3 um
     - 39.1 um
     - 47.2 / 27.5 ps
   * - ``eco_ctrl3_n_2``
     - ``spare_22_buf_0/Y``
     - ``spare_32_buf_0/A`` (``BUFx4f``, 27.81, 60.48 um)
     - 33.4 um
     - 35.2 um
     - 32.0 / 22.2 ps
   * - ``eco_ctrl3_n_3``
     - ``spare_32_buf_0/Y``
     - ``B`` of ``u_update.g_slot[0].u_alloc_gate`` and of
       ``u_update.g_slot[1].u_alloc_gate``
     - 12.6 and 19.7 um
     - 23.6 um
     - 22.8 / 13.8 ps

The route from the ring stop's channel to the gates is 103.7 um, not the
plan's 150 um, and no segment is over 40 um. The revision and version each
move one reading pin to the other cell of its tie pair: ``_39750_/A1``
from ``u_ring.g_revision[0].high`` to ``.low`` (52.0 um routed),
``_39744_/B2`` from ``u_ring.g_revision[1].low`` to ``.high`` (136.4 um)
and ``_39809_/A`` from ``u_tap.g_version[0].low`` to ``.high``
(188.3 um). ``eco/metal_changes.tcl`` names every spare and pin.

Timing through the patched paths in func (the same in capture and mbist;
shift times no path through the gates), from ``make metal``::

    setup u_update.g_slot[0].u_alloc_gate/B      slack   387.7 ps at SS
    setup u_update.g_slot[1].u_alloc_gate/B      slack   477.6 ps at SS
    hold  u_update.g_slot[0].u_alloc_gate/B      slack   114.4 ps at FF from u_cfg_sync.stage2_q[3]_reg/QN to u_update.g_entry[4].data[38]_reg/D
    hold  u_update.g_slot[1].u_alloc_gate/B      slack   108.8 ps at FF from u_cfg_sync.stage2_q[3]_reg/QN to u_update.g_entry[4].data[55]_reg/D

Edit and route
--------------

No instance is added, removed, moved or resized, fill included: the edit
moves eleven pins between nets. A pin taken off a net takes with it the
piece of wire that reached it, walked back from the pin's access via to the
first junction; every net that lost a pin keeps no open end and stays in
one piece. The nets that gained a pin had no wire in release 1.1, so none
needed a branch added to an existing wire. The route session holds every
other net as fixed metal and routes on M2 to M4 alone, with the clock
layers lowered too, since global routing takes the higher top of the two
ranges. From ``logs/6_1_metal.log``::

    metal route: 45898 nets held as fixed metal (1128797 shapes), 7 to route, 25 others without wire, 0.4 min
    metal route: finished, 0 markers, 7 nets routed with 45898 held, detailed route 1.6 min
    frozen layers (M5, M6, M7, M8, M9) and their vias: shapes unchanged
    wires: 7 nets written, 45898 other nets as after the edit, 0 changed
    metal netlist check passed

The whole of ``make metal`` took about 7 minutes, with a peak of 7.1 GB in
the route. It ran twice, the second time after a comment changed in the
route script, and gave the same database to the byte (``6_1_metal.odb``
789347c4...), which is also the database of the first trial of these
scripts in another build folder. ``make check-gds-layers`` then compared the GDS of release 1.1
and of the patch::

    19/0     M1 drawing         differs    1525207   1525209       9  13.0
    20/0     M2 drawing         differs     755388    755625     287  21.8
    21/0     V1 drawing         differs    2045607   2045609      18   8.5
    25/0     V2 drawing         differs     326716    326872     176   8.8
    30/0     M3 drawing         differs     643591    643915     352  17.8
    35/0     V3 drawing         differs     117783    117839      56   5.8
    40/0     M4 drawing         differs     229108    229192      84   8.5
    GDS LAYERS PASS: 47 layers in 101.5 s, 7 differ, all on M1 M2 M3 M4 V1 V2 V3

M1 differs by the landing pads of the new vias on the moved pins. ``make
test-metal`` and ``make test-gds-layers`` fail as they should on their bad
inputs (release 1.1's netlist, a pin moved without its wire, a trunk pruned
with its branch, a changed M5 shape).

Sign-off run
------------

From ``build/signoff_1_2.log`` of the second run, with ``--record``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  bench        17 of 17 items passed, 102 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  frozen       17 of 17 items passed, 165 s
    PASS  crossings    14 of 14 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   25 of 25 items passed, 210 s
    PASS  corners      17 of 17 items passed, 212 s
    PASS  slack        96 of 96 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  macros       11 of 11 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  power        5 of 5 items passed, 406 s
    PASS  routing      6 of 6 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  drc          3 of 3 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 629 s
    PASS  exceptions   3 of 3 items passed, 1027 s
    PASS  clocks       44 of 44 items passed, 1027 s
    PASS  constrained  33 of 33 items passed, 1028 s
    PASS  sdc          44 of 44 items passed, 1030 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` counts 15 nets routed again: the 7 routed nets and the 8 that
lost a pin. Its items, from the report::

    ports | 0 changes            placement | 0 changes      layer/M5 to M9 | 0 changes
    pins | 0 changes             base_layers | 0 changes    layer/V4 to V8 | 0 changes
    pin_order | 0 changes        clock_tree | 0 changes
    outline | 0 changes

The first sign-off run, without ``--record``, passed the same 29 checks
and failed ``record``, since ``runs/signoff.csv`` had no row for
``bpu_1_2``; ``make eco-signoff`` now records, as ``make signoff`` does,
and ``runs/signoff.csv`` carries ``bpu_1_2``'s rows from this trial.
``equiv`` proved 10,719 registers and 702 outputs against the resynthesis
(42,215 cells), and ``rtl`` 10,820 registers against the patched RTL.

Against release 1.1 (run 12), the design-wide figures are the same: setup
+16.3 ps at SS, hold +7.8 ps at FF, worst slew 295.2 ps, IR drop 1.78%,
77.57 mW and a cell area of 7,715.1 um2. Wire grew from 421.99 to
422.47 mm, the 0.48 mm of the seven new nets.

Findings
--------

- In release 1.1's placement the unused cell of each revision and version
  tie pair is not beside its read logic, as the specification intends, but
  48 to 173 um away, because nothing pulls an unconnected cell toward its
  pair. The re-tied nets are therefore long (up to 188 um). They carry a
  constant, so no timing check applies, but the change costs more metal
  than it should.
- The patch never needed a branch on a net that already had a wire, and
  the route session stops if such a net comes up.
- ``make metal`` times func mode; shift, capture and mbist were timed by
  hand with ``METAL_MODE``.

Not run
-------

- One ``make signoff`` from an empty build folder at one commit that builds
  release 1.1 and then the patch; this run started from a copy of run 12's
  build folder.
- The release run of release 1.2's configuration, its views, the project's
  checks on its netlist (four-state runs, scan shift, BIST, spare reach of
  what is left) and ``--record``.
