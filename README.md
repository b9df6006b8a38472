# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7, with full scan and memory BIST
behind an IEEE 1149.1 TAP. Release 2.0 is the core's 1.0 GHz speed grade
(SS, 0.63 V, 100 C), a drop-in for release 1.2 with its function, outline,
pins and clock insertion; the same layout is also signed off at the
specification's 900 MHz.

![bpu, run 24: macros, standard cells by unit, spare groups and signal pins](runs/24_units.png)

The picture is drawn by `flow/image_units.py` (`make picture`) from run
24's final database, the layout of this commit's RTL (Status, below). The
spare groups are magenta. Cells that synthesis left without a unit name
take the unit of the nearest named cells through their nets. Release
1.1's picture is [runs/12_units.png](runs/12_units.png) and release 1.0's
[runs/07_units.png](runs/07_units.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Release 2.0 is not signed off.** Run 24
([runs/24_flush_first.rst](runs/24_flush_first.rst)) laid out this
commit's RTL (6d3e2a4's; later commits change only the flow, the bench,
the documents and the records) in one `make signoff`, placement to
detailed route at a07d00e and the stages after it at b3f064a. Its sign-off
runs, at 78df150, met every check of both configurations but two. The
static drop on VSS is over its limit, and the 900 MHz record differs from release 1.2's, as any new layout's does. Both stand in
`signoff/pending`. The clock-pin slew row there no longer failed, so both
runs ended `SIGNOFF FAIL` on that row, with the drop open, and it was
removed. Run again on the same layout at 2cb0d30, the grade ended
`SIGNOFF OPEN` (28 checks passed, `ir` open) and 900 MHz `SIGNOFF OPEN`
(27 passed, `ir` and `record` open):

| check on run 24's layout | limit | 1.0 GHz grade | 900 MHz |
|---|---|---|---|
| setup at SS, every mode (sign-off `slack`) | 0 | +22.5 ps, to `u_nfp.pc_q[54]` | +133.5 ps |
| hold at FF, every mode | 0 | +9.7 ps, `u_update.g_entry[4].data[8]` | +9.7 ps |
| static IR drop on VSS (sign-off `ir`) | 2.4% | 2.73%, 19.1 mV | 2.45%, 17.2 mV |
| at | | `clkbuf_0_u_nfp.entry[17].gated_clk` (82.89, 29.7) um | the same |
| power at TT (sign-off `power`) | | 93.7 mW | 84.4 mW |
| slew, load, clocks, DRC, LVS, routing, equivalence, gate-level, bench, coverage, mutants, constraints | | pass | pass |
| `record` | within 2% of the recorded row | first row written (`--record`) | differs from release 1.2's (533.1 against 422.0 mm of wire) |
| mean clk insertion against release 1.2 (`scripts/clock_report.tcl`) | within 10 ps of 291.2 ps at SS and 182.6 at FF | 294.8 ps and 188.0 ps | |

The worst drop lies where twelve of the uBTB rows' clock gates and their
gated trees' root buffers stand within 4.7 by 6.5 um, the spot of runs 19
and 23's worst points. The BUFx12 gated trees (8fa611d) took it from run
19's 2.94% to run 23's 2.45% at the grade, and run 24 reads 2.73%.
Placing each row's gate beside its row has not been tried. Since run 19
the flow also moves leaf buffers to their registers, splits only leaves
wider than 50 um (run 19's clock-pin slew misses are gone), repairs the
tree stage's worst path only (c65ffd9), leaves up to two overflowed gcells
to the detailed router (64dcd61, 1ce16f8; run 24 had none), stops global
placement at 12% overflow (a07d00e, after run 24's first placement
diverged at 10 to 11% to 536 mm of wire), and gives a slew driver's loads
to repeaters in groups of up to 12 (b3f064a, after run 23's single
repeaters left 70 pins over the limit). Run 23
([runs/23_gated.rst](runs/23_gated.rst)) laid out the RTL before
(9225f46's), with a part of the grade's sign-off.

Run 24's timing through the stages, func mode:

| stage | setup at SS | hold at FF | note |
|---|---|---|---|
| placement, ideal clocks, 1000 ps | +94.4 ps | not timed | 399.4 mm after legalization |
| tree stage, after repair | +20.5 ps | | 1,137 hold buffers; 32 leaves split |
| global route, after repair | +30.9 ps | +12.0 ps | no overflow; 1,053 hold buffers |
| detailed route | +11.8 ps, then +24.8 ps | +3.3 ps | 0 markers, 531.6 mm; 75 SLVT swaps |
| sign-off, 1.0 GHz grade | +22.5 ps | +9.7 ps | 135 ECO delay cells |
| sign-off, 900 MHz | +133.5 ps | +9.7 ps | |

The coverage of this commit's RTL, by the sign-off tool's `coverage` check
with the bench of d7521dc (`--only lock,design,bench,mutants,coverage`),
is 99.73% of lines (743 of 745) and 97.63% of branches (411 of 421),
against 90% for each. The same call passes the bench (17 of 17) and
mutants (29 of 30, 20 of 20 in control, the survivor the same return-stack
gate term as before, proved equal by `make prove-mutants`).

Release 2.0 is the core's 1.0 GHz grade, built as a drop-in for release
1.2 with its outline, its pins (placed from `flow/pins.tcl`, release 1.2's
list, and compared with its LEF by `make check-lef-pins`) and its clock
insertion within 10 ps at SS and FF (`scripts/clock_report.tcl`), and with
release 1.2's function except in five cases of redirect selection that
release 1.2 gets wrong (*Interface of bpu*, opening and Collisions). `make
lockstep` compares the two RTLs at every output in every cycle after
giving release 1.2 the same repair: 13 runs equal over 91,791 `clk`
cycles (`scripts/lockstep.sh` at 6a17a71). The changes, each in [doc/design_review.rst](doc/design_review.rst)
(R4-1 to R4-4) and the specification's Release 2.0 section:

- release 1.2's RTL, bench and model patches folded into the sources; ring
  `ID` 0x4D425020 and `IDCODE` 0x4BD00A1F from tie-cell pairs, each pair
  placed side by side beside its read logic;
- the uBTB and return-stack row gates open on shallow registered terms and
  the row's write chooses new data or hold at D (R4-1); the uBTB training
  compare a cycle early, the lowest invalid row from its neighbour and the
  credit flags registered, all inside their stages;
- the 1.0 GHz grade's limits (`signoff/bpu_1ghz.limits.toml`) with
  `signoff/bpu_1ghz.toml`, and the 900 MHz configuration
  (`signoff/bpu.toml`, design description from `make design-900`, the
  constraints' period from `CLK_PERIOD`);
- clock gates of more than 60 registers split before the trees
  ([runs/15_tree.rst](runs/15_tree.rst));
- a second slew repair after the global route's incremental route, and a
  stage after detailed route (`5_2_setup`) in which the logic cells of func
  paths under 15 ps at SS take their SLVT variant.

The redirect selection was repaired for both releases' faults (RTL
freeze, below), with both cases in the bench's `test=credits` run.

**Release 1.2 is commit 81f511f** (run 14, [runs/14_release.rst](runs/14_release.rst)):
release 1.1 changed in metal alone, `SIGNOFF PASS` at 900 MHz with
`signoff/pending` empty. **Release 1.1 is commit ebf11fe** (run 12) and
**release 1.0 is commit 75dfaca** (run 08). Releases 1.1 and 1.2 build at
81f511f (Building, below). The table gives release 1.1's sign-off figures
(run 12), which release 1.2 shares but for its patched paths and its wire
(422.47 mm); release 1.2's re-timing at 1000 ps is
[runs/15_retime.rst](runs/15_retime.rst).

Release 1.1's sign-off at 900 MHz (run 12, ebf11fe), for comparison:

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1111 ps | met in every mode at every corner; func +16.3 ps at SS, to a return-stack clock-gate enable | sign-off `slack` |
| hold, 8 ps uncertainty | met at every corner | +7.8 ps at FF, +17.9 at TT, +30.4 at SS in every mode, after the ECO's 121 delay cells | sign-off `slack` |
| throughput in the sustained workload | at least 990 blocks per 1000 cycles | 1000 | bench `test=workload` in the sign-off run |
| back-end redirect to fetch address | at most 4 cycles | 3, 4 after one collision | bench assertion, `test=redirects` |
| table redirect to fetch address | at most 6 cycles after its block | 5, 6 after one collision | bench assertion, `test=redirects` |
| next-fetch loop | one cycle | one cycle | bench |
| outline | 1.6 : 1 at 53% starting utilization | core 191.92 x 119.88 um, 1.601; die 194.08 x 122.04 um (23,685 um2); 52.91% at the floorplan | `scripts/check_floorplan.tcl`, sign-off `goals` |
| SLVT share | at most 28% of cells | 370 of 45,691 (0.8%) | `scripts/check_floorplan.tcl` |
| macro clocks ahead of their launching registers | about 60 ps | 49.0 to 75.9 ps at SS and 33.3 to 55.6 ps at FF as routed | `scripts/clock_report.tcl` |
| scan chains | 16, none over 2% longer than the shortest | 16 of 674 to 675 flops (0.15%), two lockup latches; 156 spare flops on them, none at a chain's end | `scripts/scan_shift.sh`, `make check-spares` |
| spare cells | a group of each function within about 20 um of every cell | 78 groups (71 on 18 um tiles, one in each of the 7 bank channels), 1,014 cells; every cell within 20 um of each function, worst 19.36 um | `make check-spares` |
| cells | about 50,000 planned, corrected to 45,000 | 45,691 placed without taps and fill: 44,677 and 1,014 spare cells counted apart, 1,678 delay cells among the 44,677; the sign-off tool counts 36,459 logic cells | `scripts/check_floorplan.tcl`, sign-off `size` |
| routing | M1 to M7 signal with no overflow, M8 and M9 power | M2 to M7, no overflow at global route; no router marker after route or after the ECO; 422.0 mm of wire | run 12 record, sign-off `routing` |
| slew and capacitance | the kit's limits | within them at every corner: worst slew 295.2 ps at SS and FF; worst load 17.65 of 23.04 fF | sign-off `electrical` |
| DRC | clean | no marker beyond the rules that stock blocks break | sign-off `drc` |
| LVS | clean | pass (the kit has no LVS deck: the tool traces metal and vias to the cells' pins) | sign-off `lvs` |
| static IR drop | 2.4% per rail at the workload | 1.31% VDD (9.2 mV), 1.78% VSS (12.5 mV) at 77.6 mW | sign-off `ir` |
| equivalence, RTL to layout | proved | pass | sign-off `equiv`, `rtl` |
| constraints | every path constrained, exceptions and clocks sound | pass (`sdc`, `constrained`, `exceptions`, `clocks`) | sign-off |
| power at the workload | | 77.6 mW at TT, 56.9 of it in the macros (Liberty and the specification's 1.5 mW each) | sign-off `power` |
| line and branch coverage | 90% | 99.7% of lines, 97.5% of branches | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | sign-off `mutants` |
| scan shift on the final netlist | every chain intact | 16 chains, every pattern intact, pass | `scripts/scan_shift.sh` |
| memory BIST on the final netlist | passes, and names a faulty macro | passes; a stuck bit in macro 7 or 12 sets that macro's flag alone | `scripts/bist_netlist.sh` |
| four-state check on the final netlist | no control output unknown after reset | pass from unknown, random and all-ones macro contents | `scripts/xcheck.sh netlist` |
| clock insertion and skew (registers) | port registers within the tool's port-skew rule | `clk` 291.2 ps mean, 32.6 ps skew at SS (24.0 at FF); `ring_clk` 7.6 ps, `tck` 23.3 ps; port skew 10.2 ps | `scripts/clock_report.tcl`, sign-off `clocks` |

Closed: the specification, interface and review table (with R2-5 and R4-1
to R4-4); the RTL of every unit at full size, frozen and changed for R2-5,
for release 1.1's hooks and for release 2.0; the reference model and a
self-checking bench of twelve runs with coverage and mutants; the
four-state checks on the RTL and on the netlist; constraints of all four
modes at either core period, with `trst_n` timed as recovery and removal
against `tck` and the multicycle path at the falling-edge TAP registers
proved safe (`make prove-tap-release`); the flow from synthesis to GDS with
a designed clock tree, scan stitched by placement and ordered by clock-tree
leaf, a detailed route, an ECO for hold and slew on the routed database,
fill and GDS; a power grid that meets the drop limit and the deck; the
hand-off views and their check; releases 1.0, 1.1 and 1.2, each signed off
from one `make signoff` at its commit with its release run and views; the
integration notes; CI. For release 2.0: the folded sources, the row gates
and retiming, the identification from tie-cell pairs placed side by side
(on run 16's global-route database, the last measured, the cells of a pair lie at most
1.30 um apart and a driving cell at most 1.25 um from its read logic, by
`scripts/tie_pairs.tcl`, against 188 um in release 1.2), the lockstep
comparison with release 1.2's RTL and its failing case, the pins placed
from release 1.2's list with the LEF pin check and its failing case (the
open item of release 1.1 on pin positions), the clock report against
release 1.2's insertion with root padding in the tree stage, the split
clock gates, the 900 MHz configuration's design description and period
variable, and the BIST and four-state benches at 1.0 ns. For the redirect
faults of releases 1.2 and 2.0: the repaired selection (a queued back-end
redirect cancels its thread's table redirects, passes the other thread's
head that has no credit, replaces its thread's queued redirect, and gives
its flush first when its thread holds no `ftq_` credit), every case in the bench with
its failure on the RTL before the repair, the rules in the interface and
specification, and the lockstep comparison with the repair given to
release 1.2. Coverage in CI's sign-off call, and thirteen
corrections and added rules in the interface, specification and
integration notes.

Open:

- A signed-off layout: run 24's static drop on VSS is over 2.4% in both
  configurations (`signoff/pending`), and the 900 MHz record row is
  renewed only once release 2.0 is signed off.
- Release 2.0's release runs, views and their check, and the run record
  against run 14, which need a signed-off layout.
- The next-fetch loop is not placed as one region at the east edge: a
  fence for it stopped global placement with GPL-0301, since the other
  cells must fit outside it (runs/15_retime.rst), and the loop's paths are
  met without it at placement.

Listed weaknesses:

- The return-stack rows' clock gates hang on a shallow net of the free
  tree, so the rows' registers are clocked about 125 ps before the
  next-fetch PC registers that launch their data (run 23's global route:
  282 against 408 ps at SS), and every run's worst setup paths before
  repair end there. Repair meets them with upsizing and SLVT cells.
- Global route may leave up to two overflowed gcells to the detailed
  router (`global_routing(overflow_gcells)`). The spot at (96.9, 42.75) um,
  where west-to-east nets cross the middle band, overflowed with every
  placement since run 17 and has not been relieved by the floorplan.
- The tree builder's balancing does not follow the clock-gate split
  smoothly: on one placement 120 registers a gate gave 317.2 ps of mean
  insertion at SS, 80 gave 340.3 and 60 gave 304.9 (runs/15_tree.rst). The
  setting holds for this placement; a placement change needs the clock
  report read again.
- Two global routes of one database read +31.6 and -34.9 ps of setup at
  SS, so global route does not settle routed setup; the `5_2_setup` stage's
  SLVT swaps, at 15 ps of margin, take what detailed route leaves, and the
  hold ECO after it times the swapped layout.
- The return-stack row gates open on any waiting redirect of their
  thread, which opens them in some cycles that write nothing, and every
  uBTB row is clocked in every training cycle (R4-1); the hold muxes add
  about 8,000 cells, and the netlist fills 56.45% of the fixed core at the
  floorplan.

- Release 1.0's Liberty models, made at 75dfaca, time `trst_n`'s recovery
  at the falling-edge TAP registers against the first falling edge (-207.1 ps
  at SS, -145.3 ps at FF), since the model writer has no multicycle path:
  pessimistic, so `make views-check` passes, but a chip that times `bpu` by
  them sees a miss at `trst_n`. The model step since commit e9cfb9d takes the
  multicycle path's period off those checks, measured per arc on the flat
  design: on run 08's layout the models then read +9,747.3 ps at SS and
  +9,830.7 ps at FF against flat +9,749.5 and +9,831.8 ps, and release
  1.1's (run 12) +9,757.6 and +9,832.1 ps against +9,759.5 and +9,833.1
  ps; `make views-check` passes in all four modes (doc/integration.rst,
  Views).
- The integration notes at release 1.0's commit give run 05's pin
  positions, clock insertion and drop figures, which differ from run 08's
  (the flow places the pins). The LEF that `make views` writes from the
  layout, which `make views-check` holds to it, was right at that release.
  At release 1.1's commit the pin table is run 11's, equal to run 12's
  layout (`make check-pin-table` passes on it), but the clock insertion and
  drop figures there are still run 08's; the commits after it give run
  12's.
- The ECO's bounded route still takes about half an hour however small the
  edit (run 09: 31.5 minutes for 686 nets): the router's first pass builds a
  worker for every box of the die, and pin access is computed for every
  instance once the stored catalog is cleared. The flow clears it because a
  bounded route with the catalog in place stopped with a segmentation fault
  in the router while writing its access points back; which stored entry
  trips it was not found (runs/09_eco_route.rst). Run 10's took 24.4 min
  of detailed route for 686 nets, and run 12's 15.8 min for 1,792 nets on
  a faster machine.
- A bounded route that leaves markers runs again, up to three attempts,
  with the held nets that the markers name routed too (run 11: 4 markers
  between a new wire and a held one, cleared by the second attempt in
  16.2 min). After that it falls back to the whole-die route, which keeps
  the scripted retry on DRT-1231. In run 11 at 6f91cf4 that fallback left
  1,402 markers after each of its first two passes, 18 minutes each, and
  was stopped: it is not a working fallback. The
  cause of DRT-1231 lies inside the router (runs/06_route.rst): a wire that
  the route stage split on a gcell line over a pin leaves an end on the pin
  in a box without the pin's access point. The bounded route holds every
  other net as fixed metal and routes again the nets of pins found off their
  access points, so it leaves the router no such wire end; run 09 met no
  DRT-1231. The whole-die fallback has not been run to its end since run 06.
- The ECO's wire procedures read a wire's patches from its raw data, since the
  Tcl interface returns none; `make check-eco-wires` holds them to the DEF
  writer on run 08's routed database, but the segments and vias come from
  ODB's own path iterator, against which the special wires are checked.
- Setup at SS is small: +16.3 ps at sign-off in release 1.1 (run 12), to
  a clock-gate enable in the return stacks. The ECO's bounded route routes
  again the nets beside its delay cells (1,528 in run 12), and those come
  back longer: it took 6.1 ps from the worst path in run 12 and 14.3 ps in
  run 11. The global-route setup margin of 30 ps covers that step; the ECO
  does not time its own route.
- The mutant run on the repaired RTL (`make ci-bench` at 891601b) catches
  29 of 30 mutants and 20 of 20 in control. The survivor, `~rst_n` stuck
  at 1 in the clock-gate enable of thread 1's return-stack row 9, keeps that
  gate open, and the row holds at D unless written, so no bench can see
  it. `make prove-mutants` proves it equal to the RTL at the stack's ports
  by k-induction, under the relation that a restore of a thread comes only
  while that thread is pending, which it proves on `bpu_nfp` with
  `bpu_redirect`; a row with its restore term stuck at 0 must fail the same
  proof. The BIST mutant that survived in release 1.1 (`last_op` stuck at
  1) is caught at 1.0 ns, and its proof stays in the target.
- A redirect target waits for a credit when three redirects of one thread
  meet a receiver that frees nothing in between (the interface states this).
  A back-end redirect whose flush goes first does not meet the four-cycle
  limit: its target follows three cycles after the first credit that comes
  back, as long as the fetch target queue takes to return a dropped
  entry's credit (the bench's late queue, ten cycles: the target at
  *P* + 16; a credit taken back from a squashed block: *P* + 5 or *P* + 6). The rule relies on the queue never freeing a block younger than
  a redirected one before that redirect's flush, which the interface states
  as the queue's rule. The bench expects a squashed block's credit back at
  F3, which the interface does not state.
- Random traffic gives a flush before its target in 19 of seeds 4 to 100
  (36 times) and in one CI seed (seed 2); the directed cases in
  `test=credits` carry the rule. The case of a flush from the second queue
  entry does not check that both threads go on afterwards.
- The bench has twelve runs, the sign-off tool's most, so a new case shares
  a run: the redirect waits (a thread's own table redirect on the last
  credit, the redirected block freed one or three cycles before the
  redirect, two redirects of one thread on consecutive cycles at zero
  credits, a queue that returns a flush's credits ten cycles late, a
  replaced redirect beside the other thread's, and a redirect behind the
  other thread's) run in `test=credits` after a bench reset.
- When a thread's second waiting redirect (on the pins in cycle *P*)
  replaces its first, the replaced one's credit is on `be_redir_credit` in
  cycle *P* + 2, so a back end that registers it, as both ends of every
  link do, can send the other thread's redirect in *P* + 3 at the earliest,
  since it has spent both credits by then. The bench's back end sends it in
  *P* + 2, the cycle in which the credit is on the pins, and its check
  expects that cycle, so the bench is one cycle quicker than a registered
  back end there.
- CI took 23.5 to 31.7 minutes on the machines of runs 08 to 10,
  10.5 minutes at 6062632 on the machine of runs 11 to 14, and 31 minutes
  for the landing of 67efe3c. `.ci/run` from a fresh clone with an empty
  HOME passed at 7a1e8a9 in 15 min 56 s on this machine, beside run 17's
  sign-off runs, at 4dfab8c in 20 min 23 s, beside an 8-thread ECO
  trial, at ffd3dc3 in 21 min 46 s, beside run 23's global route, and at
  6a17a71 in 20 min 57 s, beside run 24's detailed route, and at 76e3878
  in 24 min 4 s, beside two sign-off runs.
- No ATPG tool is installed on this machine, so stuck-at coverage is not
  measured.
- The keep attribute on the synchronizer registers, which holds the
  reserved bits' flops, leaves twelve inverters that synthesis put on
  inverted flop outputs to drive the kept register names; they drive
  nothing (runs 11 and 12).
- After routing, the slew stage (after the ECO) only swaps a driver's Vt,
  which cannot help a net whose slew is the wire's; the ECO's repeaters
  come before the ECO's route, whose detours can push another net over
  (run 19: a listed net from 327.4 to 337.4 ps). In run 23 one repeater
  took all loads of a listed net, which left nets of 83 and 105 loads at
  375 ps; the loads now go to repeaters in groups of up to 12 (b3f064a). The global-route
  repair leaves 10% of the slew and load limits for that step.
  `flow/slew.tcl` repeats the ECO's reading of the slew report rather than
  sharing it.
- VDD drop at the 1.0 GHz grade passed in run 19 at 2.31% against 2.4%,
  at the same uBTB gated-clock buffers as the VSS miss.
- The tree stage's estimate of the mean clk insertion has read 16.0, 45.4
  and 23.7 ps over the extracted figure in runs 14, 17 and 19, as the
  tree's build changed, so the root padding's aim rests on the last run.

## RTL freeze

The RTL was frozen at commit 2a9b0f1: the sign-off run found nothing in the
logic that called for a change. The outline is fixed at a die of 194.076 x
122.040 um (23,685 um2) with a core of 191.916 x 119.880 um, which the
floorplan takes from its settings (444 rows of 3,554 sites). An RTL change
after freeze needs a reason from a report, a review finding or a failing
test.

One change has been made since, at commit 293345a, for review case R2-5:
`trst_n` clears the TAP directly instead of through a `tck` reset
synchronizer, so that the TAP leaves Test-Logic-Reset on the first `tck`
edge after the release with TMS held at 1. `test=tap_reset` failed on the
frozen RTL and passes on the change.

Release 1.1 changes the RTL a second time, because a change found after
the base layers are frozen must be made in metal alone, and the cells and
nets that such a change needs must already be in the base layers. `CTRL`
becomes 8 bits, with bits 7:3 reserved (read and write, reset 0, no
effect), each with its ring flop and a two-flop synchronizer into the core.
The revision (the low byte of the ring `ID`) and the version (bits 31:28 of
the TAP `IDCODE`) come from kit tie cells, one pair a bit, so that a later
release moves them in metal. Release 1.1 reads `ID` 0x4D425011 and
`IDCODE` 0x2BD00A1F. Each slot's allocation condition passes through a
kept 2-input AND whose other input is tied high, so that release 1.2 can
disable allocation through it. The function is 1.0's apart from the
revision fields and the reserved bits, and the outline, pin list and
constraints are as frozen (*Specification of mandevilla-bpu*, Spare cells
and changes in metal).

Release 2.0 changes the RTL a third time, for the 1.0 GHz grade: release
1.2's patches folded in, the row gates of R4-1, and retiming inside the
stages (the uBTB training compare a cycle early, the lowest invalid row
from its neighbour, the credit flags registered with their counts), with
no new stage. The outline, the pin list and the cycle latencies are as
frozen (*Specification of mandevilla-bpu*, Release 2.0).

The redirect selection changed at commit 8a8928e, because two bench cases
failed on it (both in `test=credits`). A thread whose table redirect
waited for the last queue credit hung behind it once its own back-end
redirect arrived, and one thread's back-end redirect waited behind the
other thread's that had no credit. A queued back-end redirect now cancels
its thread's table redirects at once, and the second queue entry passes a
head of the other thread that has no credit (*Interface of bpu*,
Collisions). Release 1.2 has both faults, so release 2.0 differs from it in
these cases, and `make lockstep` compares release 2.0 with release 1.2's
RTL after applying the same repair to it
(`tests/lockstep/redirect_repair.patch`).

It changed again at commits dc332aa and 9225f46 for two more cases of the
same causes, each a bench case that failed before (`test=credits`). A
thread hung when the queue had freed the redirected block and table
redirect targets held the thread's last `ftq_` credits, since only the
redirect's own flush could free another. And a thread's two waiting
back-end redirects held both link credits, so the other thread's redirect
could not reach the pins. A back-end redirect now takes the `ftq_` credit
that its own flush frees when the thread has younger blocks (the thread
owes it, up to three), and a thread's later back-end redirect replaces its
queued one, whose link credit returns at once (*Interface of bpu*, Link
protocol and Collisions). Release 1.2's copy in the lockstep comparison
takes the same change.

The owed credit broke the `ftq_` link's rule, since a target's transfer
then had a credit only if the queue returned one within four cycles of the
flush. At commit 6d3e2a4 such a back-end redirect gives its flush first,
with no target and no block started in that cycle, stays queued, and puts
its target on `ic_` once a credit is back (*Interface of bpu*, Link
protocol). The bench's queue now fails any `ftq_` transfer without a
credit, and its case of a queue that returns the dropped entries' credits
ten cycles late fails on 9225f46 and passes on 6d3e2a4.

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, git and
the ORFS ASAP7 platform (`$FLOW_HOME/platforms/asap7`), and installs `jq`,
`make`, `patch` and `perl` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    make signoff         # every stage to GDS, both sign-off runs and the project's checks
    make views           # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, scan description
    make views-check     # the Liberty models against flat timing at SS and FF, and the LEF's pins
    make check-lef-pins  # the hand-off LEF's pins against release 1.2's list (make test-lef-pins: its failing case)
    make lockstep        # release 1.2's RTL with the redirect repair and 2.0's side by side, every output every cycle (make test-lockstep)
    make design-900      # the 900 MHz configuration's design description, build/design_900mhz.json
    make picture         # macros, cells by unit and pins of the final layout
    make check-gds-layers GDS_CHANGED=FILE  # a changed GDS against the final one: only M1 to M4 and V1 to V3 may differ
    scripts/xcheck.sh    # four-state run: no control output unknown after reset
    scripts/xcheck.sh netlist  # the same on the newest netlist, from unknown, random and all-ones macros
    scripts/scan_shift.sh    # shift through every chain of the newest netlist
    scripts/bist_netlist.sh  # memory BIST through the TAP on the newest netlist
    scripts/clock_groups.tcl # clk arrival by clock gate on the tree stage's database (run by openroad)
    make prove-mutants       # SymbiYosys: the surviving BIST and return-stack mutants change no port
    make prove-tap-release   # Yosys: the trst_n multicycle path at the falling-edge TAP registers

Releases 1.1 and 1.2 build at commit 81f511f: `git checkout 81f511f`, then
`make signoff` builds release 1.1 and signs it off, then makes release 1.2's
change in metal on it and signs that off (run 14); `make views` and `make
views-1-2` write their views there. Release 1.0 builds at 75dfaca.

`make ci` runs three parts side by side: `signoff run signoff/bpu_1ghz.toml
--only lock,design,bench,mutants,coverage`; the proofs of the surviving mutants and
of the `trst_n` multicycle path with their failing cases, the four-state
check on the RTL with its failing case, and the lockstep comparison with
release 1.2's RTL with its failing case (it needs commit 81f511f in the
clone's history); and the flow through global placement, `signoff run
--early` on the placed database, the floorplan check with its failing case,
the spare checks with theirs, the four-state check on the placed netlist
with its failing case, the scan shift on the placed netlist, the power
feed-point check with its failing case, and the clock report's failing case.

`make signoff` runs every stage to GDS (synthesis, floorplan with scan,
placement, clock trees, global route, detailed route, the setup swaps, the
hold ECO, the slew stage, fill and GDS), then the 1.0 GHz grade's sign-off
run (`signoff run signoff/bpu_1ghz.toml`, recording its figures in
`runs/signoff.csv`) and the 900 MHz configuration's (`signoff run
signoff/bpu.toml`, with the design description of `make design-900`) side
by side, with the project's own checks on the final netlist and layout
beside them: the four-state checks, the feed points, the clock report with
the insertion against release 1.2's, the floorplan check, the spares, the
hand-off LEF's pins against release 1.2's with the check's failing case,
the scan shift, the memory BIST and the lockstep comparison. Each check runs
even when another fails, and the target fails at the end if any did. The
feed points in `signoff/bpu_common.toml` are written by
`scripts/bump_sources.tcl` from the floorplan.

The release run is `signoff run signoff/bpu_1ghz.toml --release` and
`signoff run signoff/bpu.toml --release` on the build of `make signoff`,
then `make views` and `make views-check`.
