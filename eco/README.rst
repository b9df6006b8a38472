Release 1.2 sources
===================

Release 1.2 is a change in metal alone on release 1.1's layout
(*Specification of mandevilla-bpu*, Release 1.2). Release 1.1's RTL, bench,
model and flow stay as they are in the tree, so ``make`` still rebuilds 1.1.
Release 1.2's sources are a copy of them with two patches applied:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - ``CTRL`` bit 3 from ``u_cfg_sync`` into the update unit as
       ``cfg_alloc_off``, inverted once and wired to input ``B`` of both
       ``u_alloc_gate`` in place of ``u_alloc_tie``; revision ``0x12`` and
       version ``0x3``
   * - ``bench.patch``
     - the testbench and reference model of release 1.2
   * - ``apply.sh``
     - makes the copy and applies the patches
   * - ``bpu_rtl.toml``
     - sign-off configuration for the design and bench checks on the copy

``make eco-src`` writes the copy to build/eco/src. It holds rtl/, model/,
tb/, tests/, constraints/, signoff/, doc/, flow/, design.json and the
configurations of eco/, since the sign-off tool's design check reads the
specification and the flow configuration that design.json names. Each run
starts from a fresh copy, builds it beside the old one and moves it in only
when every patch has applied with no fuzz, so a patch that no longer matches
release 1.1 fails the target and leaves no copy. ``make test-eco-src`` shows
that failure on an RTL patch with one changed context line. Without
``bench.patch`` the copy keeps release 1.1's bench and model, and says so.

Design and bench on the copy
----------------------------

design.json names the RTL relative to the project's root, so the sign-off
tool must run from the copy's root to read the patched files:

.. code-block:: sh

   make eco-src
   cd build/eco/src
   signoff run eco/bpu_rtl.toml -j 4 --only design,bench --out ../signoff_rtl

bpu_rtl.toml includes the locked limits and carries the macro models and
the scan ports of signoff/bpu.toml, and nothing that depends on a layout.

Release 1.1's bench fails on the patched RTL, as it must. Its runs
``test=resets`` and ``test=tap_bist`` read ``IDCODE`` ``0x3BD0_0A1F`` where
they expect ``0x2BD0_0A1F``, and ``test=ring`` reads ``ID`` ``0x4D42_5012``
for ``0x4D42_5011``. The ring run also writes ``CTRL`` = ``0xFFFF_FFFF`` in
mid-traffic and expects the reserved bits to change nothing, so its table
checks fail once bit 3 stops allocation. With input ``B`` held at 1 in the
patched RTL only the identification checks fail, and with the revision and
version of 1.1 only the ring run's table checks fail.

Synthesis of the patched RTL
----------------------------

The flow synthesizes the copy without a change to flow/, from the project's
root:

.. code-block:: sh

   make synth FLOW_BUILD=build/eco/flow \
     DESIGN_FILES="$(jq -r '.files[]' design.json | sed 's|^|build/eco/src/|')"

The netlist keeps ``u_update.g_slot[0].u_alloc_gate``,
``u_update.g_slot[1].u_alloc_gate``, both ``u_alloc_tie`` (with open
outputs), all twelve ``u_tie_high`` and ``u_tie_low`` pairs and the 24
``u_cfg_sync`` flops by name. Input ``B`` of both gates takes ``QN`` of
``u_cfg_sync.stage2_q[3]_reg``, which is the inverse of the bit, so the
function is that of the spare inverter in the change in metal. The same
command with release 1.1's RTL gives release 1.1's synthesized netlist to
the byte.

Sign-off configuration of the ECO
---------------------------------

signoff/bpu_1_2.toml is release 1.2's configuration, run from the
project's root. It includes the same locked limits and
build/eco/common.toml, which ``make eco-src`` writes from signoff/bpu.toml
without its design and files, so every mode, crossing, macro,
``[[inserted]]``, ``[[allow]]`` and ``[power]`` entry is release 1.1's.
``make eco-src`` also writes build/eco/design.json, design.json with the
RTL, bench and model taken from the patched copy. The rest is release
1.2's own:

* ``[files]``: ``synth`` is the patched RTL synthesized by the flow's own
  script (``make eco-synth``, build/eco/flow/1_synth.v), and ``odb`` and
  ``gds`` are the metal patch's database and GDS (``make metal``, in the
  flow's build folder, which ``-D flow=...`` names). ``equiv`` then
  compares the patched layout's netlist with that resynthesis, and ``rtl``
  with the patched RTL.
* ``[frozen]``: ``start`` is release 1.1's final database, ``keep`` holds
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
  ``base_layers`` and ``clock_tree``, and ``layers`` names ``M5`` to ``M9``
  and ``V4`` to ``V8``, the masks that the change holds. ``logic`` and
  ``netlist`` are left out, because the change alters the logic of both
  allocation gates and of three identification bits.
* goals of no cell added, removed, resized or moved.

``make eco-signoff`` synthesizes the patched copy, runs the metal patch on
release 1.1's final database if it is not there, and then the sign-off run
with ``--record``, whose log is build/signoff_1_2.log. ``make signoff``
runs the same steps after release 1.1's sign-off (``make signoff-1-2``),
with the project's checks on the patch's netlist and layout beside the
sign-off run.
