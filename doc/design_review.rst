Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added five
more cases (R2-1 to R2-5). The plan for the releases after 1.0, spare cells
and a change in metal alone, was reviewed in the same way (R3-1 to R3-5),
and so was the plan for release 2.0, the 1.0 GHz grade (R4-1 to R4-4).
Each finding below has the fix that the specification now carries and the
test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``) in the top-level testbench, and the
last column says whether the covering test or run is in place.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 28 20 9

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - high
     - With the ``upd_`` link registered at both ends, a credit returns after
       four cycles, so two credits carry one update every two cycles and the
       workload cannot update every cycle.
     - Six credited update entries: four for the round trip and two for bank
       waits. The oldest entry whose bank is free is written first.
     - ``test=workload`` (an update offered every cycle, accepted rate
       checked); the round trip is stated in the interface.
     - in place
   * - DR-2
     - high
     - With the bank chosen by address bit 5, two threads looping in bank 0
       make every update wait, and fetch falls to 889 blocks per 1,000 cycles.
     - Updates write only changed entries; the measured window streams
       updates into the bank not being read; the hold bounds the wait
       elsewhere.
     - ``test=workload`` prints ``blocks_per_kcycle``; ``test=one_bank``
       checks the bounded wait and that no update is lost.
     - in place
   * - DR-3
     - high
     - Clocking the macros late moves their capture edge later, so their
       50 ps input hold needs about 4,300 delay buffers.
     - The macros are clocked about 60 ps early, so clock-to-output covers the
       hold.
     - Placed and routed hold at FF on the macro inputs, with the hold-buffer
       count in the run record. Run 08 (release 1.0) as routed: macros 43.5
       to 78.2 ps ahead at SS, 1,521 delay cells of which none on a macro
       input, and hold met at every corner in its sign-off run. Run
       04: macros 48 to 72 ps ahead of their
       registers at SS, 4,473 hold buffers of which none on a macro input,
       and no macro input among the sign-off tool's hold misses.
     - in place
   * - DR-4
     - high
     - A ``tck``-clocked synchronizer cannot reset the TAP with ``tck``
       stopped, rising-edge flops cannot give the falling-edge TDO, and a start
       bit that powers up at 1 would run BIST on live tables.
     - ``trst_n`` clears the TAP asynchronously (directly since R2-5);
       falling-edge TDO and update stages, kept out of the chains.
     - ``test=tap_bist`` holds ``trst_n`` low with ``tck`` stopped and checks
       the TAP state and that BIST does not start.
     - in place
   * - DR-5
     - medium
     - A call or return that the uBTB missed leaves the return stack one entry
       off after the redirect, and every later return mispredicts.
     - ``be_redir_`` carries the kind and return address; the stack applies
       the push or pop after the restore.
     - ``test=returns``: a missed call and a missed return, each followed by a
       correctly predicted return.
     - in place
   * - DR-6
     - medium
     - With the instruction cache stalled and credits at zero, a back-end
       redirect target cannot leave within four cycles.
     - Two credits per thread on ``ic_`` and ``ftq_`` are kept for redirect
       targets, and every redirect carries a flush.
     - ``test=redirects`` asserts the four-cycle limit with credits at zero for
       ordinary blocks.
     - in place
   * - DR-7
     - medium
     - A core reset alone, with updates buffered and credits out, leaves the
       credit counts wrong, and a transfer in the first cycle after reset is
       lost.
     - ``rst_n`` is shared with the link partners; senders restart at zero,
       and receivers grant credits only once their logic is ready.
     - ``test=resets``: each domain reset alone in mid-traffic, and a transfer
       attempted in the first cycle after each reset.
     - in place
   * - DR-8
     - medium
     - The macros start with random contents, so lookups read X and the
       four-state check fails.
     - After each core reset the BIST address counter writes zeros to every
       row before credits are granted.
     - ``test=resets`` checks that no credit appears during the clear. The
       four-state Icarus run (``make xcheck``) trains two blocks into the
       uBTB, so that later lookups hit and the table contents decide their
       redirects. ``make xcheck-netlist`` repeats it on the placed or final
       netlist from unknown, random and all-ones macro contents, and
       ``make test-xcheck-netlist`` shows the runs from unknown and all-ones
       contents failing when the macros ignore writes.
     - in place
   * - DR-9
     - medium
     - The outline sized from all 50,000 placed cells gives a smaller core
       than planned, and the north row may not fit.
     - The outline comes from the first synthesized netlist with scan flops
       swapped in; channels shrink before a pair moves.
     - The floorplan check in CI (utilization, aspect ratio, macro fit and
       orientation).
     - in place
   * - DR-10
     - medium
     - The uBTB and return stacks need about 2,000 um2, so the next-fetch loop
       spans about 60 um rather than 40.
     - The loop is budgeted across 55 um at the east edge, with queue indices
       and training outside it.
     - Placed timing of the loop at SS in the placement run record.
     - in place (run 01)
   * - DR-11
     - medium
     - ``UBTB_ENTRIES`` can take out about 3,200 cells but add only about 800,
       so it cannot correct a short first synthesis.
     - The parameter corrects an overshoot only; a shortfall corrects the
       planned size in the specification.
     - The first synthesis cell count and the chosen parameter in the run
       record.
     - in place (run 01)
   * - DR-12
     - low
     - Two redirects, or a redirect and the bank hold, meet in one cycle, and
       only one fetch address leaves per cycle.
     - Priority: a table redirect that has waited once, the back-end
       redirect at the head of the queue, the second queued back-end redirect
       when it belongs to the other thread, fresh table redirect, ordinary
       block. A queued back-end redirect cancels its own thread's table
       redirects, and replaces a queued one of its own thread, so one thread
       never holds both link credits. The hold never delays a redirect.
     - ``test=redirects``, both redirects in one cycle; ``test=credits``, a
       back-end redirect while its own thread's table redirect waits for the
       last queue credit, one behind the other thread's queued redirect
       that has no credit, and the other thread's redirect while a thread's
       second waiting redirect replaces its first.
     - in place
   * - R2-1
     - medium
     - A flush that sets the credit count back to full overfills the receiver
       when the redirected block was the last one taken, or counts a credit
       already on its way twice; restoring only dropped entries leaves a
       target waiting at zero.
     - The receiver returns the credit of each dropped entry once, through the
       ordinary credit path, and two credits per thread stay reserved for
       redirect targets. A target waits only after three redirects of one
       thread with nothing freed, which is stated in the interface. A
       back-end redirect never waits for a credit that only its own flush
       can free: with younger blocks held and no ``ftq_`` credit it gives
       its flush first, and its target follows on the first credit that
       comes back.
     - ``test=credits`` (the redirected block freed one or three cycles
       before the redirect, with table redirect targets on the last credits,
       two redirects of one thread on consecutive cycles at zero credits,
       and a queue that returns the dropped entries' credits late) and
       ``test=redirects``.
     - in place
   * - R2-2
     - medium
     - A table redirect of one thread and a back-end flush of the other need
       the same ``ftq_redir_`` port in one cycle.
     - The back-end flush has its own ``ftq_flush_*`` signals, and both may be
       asserted in one cycle.
     - ``test=redirects``.
     - in place
   * - R2-3
     - medium
     - Two back-end redirects in consecutive cycles push a table redirect of
       the other thread to seven cycles.
     - A table redirect that has waited once wins over a back-end redirect,
       which then leaves at *R* + 3, still within four cycles. A back-end
       redirect cancels its own thread's table redirects, so with two threads
       neither kind waits twice.
     - ``test=redirects``, two back-end redirects in consecutive cycles.
     - in place
   * - R2-4
     - medium
     - The ring port has no credit, so a message sent in the first ring cycle
       after reset, or to a stop in reset, is lost.
     - The ring links carry credits, granted only after the synchronized ring
       reset ends; a message held in the stop at reset is lost, and the ring
       reset is common to every stop.
     - ``test=resets`` and ``test=ring``.
     - in place
   * - R2-5
     - medium
     - With ``trst_n`` released through a ``tck`` synchronizer, the TAP leaves
       Test-Logic-Reset two ``tck`` edges after the pin rises. A tester that
       raises ``trst_n`` with TMS at 1 and then applies TMS = 0, 1, 1, 0, 0
       ends in Run-Test/Idle, where every other TAP on the same TMS is in
       Shift-IR.
     - The TAP's asynchronous clears come from ``trst_n`` itself. TMS is held
       at 1 while ``trst_n`` rises, so the release edge keeps the state.
       ``trst_n`` is timed as recovery and removal against ``tck``; at the
       falling-edge registers its recovery counts to the second falling
       edge, which ``make prove-tap-release`` proves safe. RTL change after
       freeze.
     - ``test=tap_reset`` (the state after each of the five edges, with
       ``tck`` running and stopped while ``trst_n`` rises); sign-off ``slack``
       for recovery and removal; ``make prove-tap-release``.
     - in place: the bench passes; run 08's sign-off run passes with
       removal +55.2 ps and recovery +9.79 ns at SS (func); the proof passes
       and fails on its three changed TAPs
   * - R3-1
     - high
     - The ``CTRL`` bit 3 net of release 1.2 runs about 150 um from the
       synchronizer by the ring stop to the update unit in the west strip. A
       spare flop or gate driving it alone is weaker than the buffer that
       gave 320.2 ps of slew on 143 um in run 07, and release 1.2 may add
       or resize no cell, so the slew check fails.
     - Every spare group holds a strong buffer (``BUFx4f``), and the net
       runs through spare buffers in segments of at most about 50 um.
     - Sign-off ``electrical`` on release 1.2's layout; release 1.2's run
       record gives the net's segments, their lengths and slews.
     - in place for release 1.2 (run 14, 81f511f, SIGNOFF PASS): the net
       runs through ``spare_74_inv_0``, ``spare_22_buf_0`` and
       ``spare_32_buf_0`` in segments of 5.8, 39.1, 35.2 and 23.6 um
       routed, worst slew 47.2 ps at SS and 27.5 ps at FF, and
       ``electrical`` passed (run 13's trial gave the same)
   * - R3-2
     - high
     - No single net enables allocation. Each slot's ``wrong`` feeds six
       allocation and six decrement terms, flat synthesis need not keep a
       net for it, and a spare gate 15 to 20 um away adds about 40 to 60 ps
       to a full-cycle path that a change in metal cannot repair.
     - Release 1.1 passes each slot's allocation condition through a kept
       ``AND2x2`` whose second input is on a tie-high cell, sized and timed
       in the base layers. RTL change for release 1.1.
     - Release 1.1's run record gives the setup slack through the
       allocation gates at SS; release 1.2's timing of the patched paths in
       every mode.
     - release 1.1 (run 12, ebf11fe, SIGNOFF PASS): +75.5 and +175.6 ps
       at SS through the two gates on the final layout (run 11: +80.7 and
       +168.9 ps); release 1.2 (run 14, 81f511f, SIGNOFF PASS): through
       input ``B`` of the patched gates +387.7 and +477.6 ps of setup at SS
       and +108.8 ps of hold at FF at worst, the same in func, capture and
       mbist, and no path in shift; through input ``A`` +75.4 and +175.4 ps
       at SS. Release 2.0 makes the allocation disable ordinary logic, and
       the gates and their tie-highs are gone
   * - R3-3
     - high
     - The ECO stage replaces each touched net's whole wire and routes it on
       M2 to M7, and routes again the nets of pins found off their access
       points, so M5 to M9 change and the ``frozen`` check fails. Lowering
       the top routing layer on a routed database stops at DRT-0155.
     - Release 1.2's ECO routes in a session of its own with the signal
       layers limited to M2 to M4, keeping each touched net's wire and
       routing only its new branches. Its shapes are compared layer by layer
       with release 1.1's before sign-off.
     - Release 1.2's ECO route, and a layer-by-layer comparison of the
       release 1.1 and 1.2 GDS, seen to fail once on a changed M5 shape;
       sign-off ``frozen`` with the held masks named.
     - in place for release 1.2 (run 14, 81f511f, SIGNOFF PASS): 7 nets
       routed on M2 to M4 with 45,898 held, no marker; the layer
       comparison in ``make signoff`` found only M1 to M4 and V1 to V3
       changed, and ``make test-gds-layers`` fails as it should on a moved
       M5 wire; ``frozen`` passed with 0 changes in each of its 17 items
   * - R3-4
     - medium
     - A synchronizer built from spare flops escapes the shift-mode hold
       exception on ``u_cfg_sync.stage1_q*`` and the crossing entries of the
       ring's ``ctrl_q`` flops. A spare flop at a chain's end drives
       ``scan_out``, so using it would change the scan description.
     - Reserved ``CTRL`` bits 7:3 in release 1.1, each with its ring flop
       and its synchronizer in ``u_cfg_sync``, which the crossing entries
       and the shift exception cover, so release 1.2 adds no crossing. No
       spare flop ends a chain. RTL change for release 1.1.
     - Sign-off ``crossings`` and shift timing; the scan description and
       ``make check-spares``, which finds no spare flop at a chain's end.
     - in place for release 1.1 (run 12, ebf11fe): ``crossings`` and
       ``slack`` in shift passed, the scan description names 156 spare
       flops, none at a chain's end, and ``make check-spares`` passed on
       the final database; release 1.2 (run 14) used no spare flop, added
       no crossing (``crossings`` passed) and kept release 1.1's chains
       flop for flop
   * - R3-5
     - medium
     - Tiles of 20 um leave a corner 20 um from its group, and the macro
       rows, which block M1 to M4, leave at least four of the seven bank
       channels (8 x 42 um) without a group. Registers in those channels are
       then about 45 um of routed length from a spare.
     - One more group at mid-height in each bank channel, and tiles of
       18 um, since 20 um tiles left cells at the core edges 20.3 um from a
       group's farthest function. The reach is stated as routed length on
       M2 to M4, at most 20 um.
     - ``make check-spares`` on the placed and the final database, and
       ``make test-check-spares``, with one channel group removed, which
       must fail.
     - in place for release 1.1 (run 12, ebf11fe): every cell within
       20 um of each function on the final database (worst 19.36 um;
       18.98 um placed in run 11, whose placement run 12 repeats); the
       failing case fails as it should in CI. Release 1.2 (run 14): the
       spares left after the patch still reach every cell within 20 um
       (worst 19.36 um)
   * - R4-1
     - high
     - At 1.0 GHz the uBTB row gate enables fail. They carry the row's write
       after the tag compare and the choice of victim, and an enable must
       settle before the clock edge at the gate, which comes earlier than
       the edge at the row's flops. The worst,
       ``u_nfp.entry[15].u_gate.u_icg/ENA``, had +34.8 ps at global route in
       run 12 and is about -76 ps at 1.0 ns. A registered enable writes the
       row a cycle late and fails the bench's three-cycle training check.
       Clocking the rows late takes the time from the next-fetch loop, which
       launches from the same rows, and clocking them early has the wrong
       sign. The return-stack rows, whose enable waits for the push decision
       behind the next-fetch select, have the same trade.
     - Each row's gate opens on a shallow registered term, and the deep
       term chooses new data or hold at each flop's D input, timed at the
       row's own edge, so the row is written in the same cycle. A uBTB row
       opens on ``trn_valid`` (or reset). A stack row opens on the F0
       thread's push row (the F0 thread and its pointer + 1 equal to the
       row) or on any waiting redirect of its thread (``restore_pending``,
       from ``waiting_valid_q``, ``be_pending`` and ``tr_valid``). The stack
       enable thus uses the set of waiting redirects rather than the exact
       restore terms, which also depend on credits, priority and epoch, and
       opens in some cycles that write nothing. No skew is put on the rows.
       The hold muxes cost about 790 um2 of cell area (12.7% more
       standard-cell area, about 8,000 cells), so the netlist fills 56.45%
       of the fixed core at the floorplan, and every uBTB row is now
       clocked in every training cycle. RTL change for release 2.0.
     - ``test=returns`` and the bench's three-cycle uBTB training check,
       unchanged; the lockstep comparison (R4-2); the floorplan check
       (the core's 444 rows of 3,554 sites, utilization at most 62%);
       placed and signed-off timing of the row enables and D inputs at SS;
       the clock power and the drop in the run record.
     - in place: the bench passes on the RTL of 68ee005, ``make lockstep``
       passes (R4-2), and the floorplan check runs in CI. In the trials of
       runs 15a and 15b the tree stage's worst setup at SS was +31.9 ps at
       a stack row gate enable without the row gates and +61.4 ps at a
       stack row's D input with them.
       Signed-off timing, clock power and drop: release run (to come)
   * - R4-2
     - high
     - A stack row written a cycle late changes what the ports see: a lone
       thread's call followed at once by its return reads a stale top and
       fetches another address than release 1.2. ``equiv`` and ``rtl``
       compare release 2.0 only with its own RTL, and the locked bench
       cannot grow, so sign-off need not catch it. The review took the
       locked ``test=returns`` run to pass such a fault, because the other
       thread keeps a thread's return two cycles behind its call.
     - Release 2.0's ports are cycle-equal to release 1.2's, apart from
       three cases of redirect selection (*Specification of
       mandevilla-bpu*, Release 2.0). ``scripts/lockstep.sh`` builds release
       1.2's RTL (commit 81f511f's rtl/ with its eco/rtl.patch and
       ``tests/lockstep/redirect_repair.patch``, which gives it release
       2.0's redirect selection, and with release 2.0's revision and
       version) and release 2.0's side by side in one wrapper, runs the
       bench's twelve runs and a lone thread's call followed at once by its
       return (``tests/lockstep/lone_return_tb.sv``), and compares every
       output 1 ps after both edges of ``clk``, ``ring_clk`` and ``tck``.
       The fault turned out to fail the locked ``test=returns`` run on the
       bench's own checks too, because that run holds a call that arrives
       as a table-redirect target followed at once by the same thread's
       return. The sequence that the locked runs may not cover is the lone
       bench's second round, in which the call and the return are both
       ordinary predicted blocks.
     - ``make lockstep`` in ``make signoff`` and in CI; ``make
       test-lockstep``, which writes a pushed row a cycle late
       (``tests/cases/lockstep_ras_late.sed``) and must fail, first at
       ``ic_addr`` in the lone return and in that bench's own check.
     - in place: on the RTL of 9225f46 with the bench of 0ea24d4 (CI at
       that commit) the 13 runs are equal over 88,511 ``clk`` cycles, and
       the fault fails 4 of
       the 13 (``test=returns``,
       ``test=ring``, ``test=random +seed=3`` and the lone return). The
       comparison in a full ``make signoff``: release run (to come)
   * - R4-3
     - medium
     - The drop-in claim holds for the pins only. The chip balances its
       tree to the block's ``clk`` insertion (291.2 ps at SS and 182.6 ps
       at FF in release 1.2, run 14), and an SLVT tree 30 to 40 ps shorter
       takes that time from the back end's 560 ps at the west inputs and
       from the neighbours' hold at FF.
     - The mean ``clk`` insertion at the registers stays within 10 ps of
       release 1.2's at SS and at FF. ``scripts/clock_report.tcl`` compares
       it with those figures and fails beyond 10 ps. The tree stage pads the
       clock root with buffer stages when its estimate is short of release
       1.2's figure plus the estimate's known offset (16.0 ps at SS). The
       pins are placed from ``flow/pins.tcl``, which
       ``scripts/pin_list.tcl`` generated from release 1.2's LEF (1,594
       signal pins with their positions, layers and order), by
       ``flow/place_pins.tcl``, because ``place_pin`` rounds the 69 nm deep
       M6 and M7 pins to 70 nm. ``make check-lef-pins`` compares the
       hand-off LEF's pins with the list.
     - ``scripts/clock_report.tcl`` in ``make signoff``, and ``make
       test-clock-report``, which must fail on the placed design; ``make
       check-lef-pins`` in ``make signoff``, and ``make test-lef-pins``,
       which must fail on a copy with ``ic_addr[5]`` moved 48 nm.
     - in place: the checks and their failing cases. The insertion at both
       corners, the padding and the LEF comparison on release 2.0's layout:
       release run (to come)
   * - R4-4
     - medium
     - The plan put the BIST mux in F2 with a 218 ps read and called the
       BIST select static in func. The mux is on ``ce``, ``we``, address and
       write data, so it is in F1, the stage whose time the macros' early
       clock (49 to 76 ps ahead) takes. The read is about 240 ps at SS with
       the constraints' 10% derate on the typical-only fakeram Liberty. The select is held
       through the 256-cycle table clear after every core reset, so case
       analysis in func would leave its fall untimed, and that fall starts
       the first access after reset.
     - The BIST mux and the macros' early clock are budgeted in F1, and F2
       holds about 240 ps of read, then the bank select and tag compare
       (*Specification of mandevilla-bpu*, Budgets). The BIST select
       (``u_mbist.select_q``) stays timed in func and capture, with case
       analysis only in mbist (``constraints/bpu.sdc``), where the macro
       paths are timed at 1.0 ns from the BIST's registers.
     - Sign-off ``slack`` and ``exceptions`` in func, capture and mbist at
       1.0 ns (``signoff/bpu_1ghz.toml``); the run record gives the slack of
       the F1 and F2 macro paths.
     - in place: the constraints. Slack and exceptions at 1.0 ns, and the
       F1 and F2 macro paths' slack: release run (to come)
