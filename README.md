# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu as routed, run 05 before its ECO: M2 to M9](runs/05_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Not signed off** (`SIGNOFF OPEN`). Run 04 (commit 718909a) took the
design from an empty build folder to GDS and through `make signoff` in all
four modes at SS, TT and FF; its figures are in
[runs/signoff.csv](runs/signoff.csv) and
[runs/04_signoff.rst](runs/04_signoff.rst). It missed hold, two DRC rules
in the power grid's via stacks and the static drop.

Run 05 (commit cce1823, [runs/05_route.rst](runs/05_route.rst)) rebuilt the
layout with a new power grid. The sign-off command, run with every group on
its routed layout before the ECO, passes the drop (1.31% and 1.70% against
2.4%) and the deck, and misses only hold at FF, by 4.0 ps on 11 scan
inputs; that is the one row left in `signoff/pending`, and every other
check passes. The ECO stage that is to close hold stopped twice on a pin
without access point, and `make signoff` has not been run on run 05. The rows below give run 05 where
the row says so and run 04 otherwise. The RTL is frozen (below).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1111 ps | met in every mode at every corner (sign-off) | runs 04 and 05 |
| hold, 8 ps uncertainty | met at every corner | met at TT; -4.0 ps at FF on 11 endpoints in every mode, before the ECO | run 05, sign-off `slack` |
| throughput in the sustained workload | at least 990 blocks per 1000 cycles | 1000 | bench `test=workload`, commit 2a9b0f1 |
| back-end redirect to fetch address | at most 4 cycles | 3, 4 after one collision | bench assertion, `test=redirects` |
| table redirect to fetch address | at most 6 cycles after its block | 5, 6 after one collision | bench assertion, `test=redirects` |
| next-fetch loop | one cycle | one cycle | bench |
| outline | 1.6 : 1 at 53% starting utilization | core 191.92 x 119.88 um, 1.601, 52.99%; die 194.08 x 122.04 um | run 04 |
| SLVT share | at most 28% of cells | 445 of 47,308 (0.9%) | run 04 |
| macro clocks ahead of their launching registers | about 60 ps | 57 to 76 ps at SS and 39 to 56 ps at FF as routed; no hold buffer on a macro input | run 04, `scripts/clock_report.tcl` |
| scan chains | 16, none over 2% longer than the shortest | 16 of 664 to 665 flops, two lockup latches | run 04 |
| cells | about 50,000 planned, corrected to 45,000 | 47,308 without taps and fill; the sign-off tool counts 36,650 | run 04 |
| routing | M1 to M7 signal with no overflow, M8 and M9 power | M2 to M7, no overflow at global route, no router marker | run 04 |
| DRC | clean | no marker beyond the rules that stock blocks break, on 52 of 260 windows | run 05 before the ECO, sign-off `drc` |
| LVS | clean | pass (the kit has no LVS deck: the tool traces metal and vias to the cells' pins) | run 04 |
| static IR drop | 2.4% per rail at the workload | 1.31% VDD, 1.70% VSS at 77.2 mW | run 05 before the ECO, sign-off `ir` |
| equivalence, RTL to layout | proved | pass in functional mode | run 04, sign-off `equiv`, `rtl` |
| constraints | every path constrained, exceptions and clocks sound | pass (`sdc`, `constrained`, `exceptions`, `clocks`) | run 04 |
| power at the workload | | 77.1 mW at TT | run 04, sign-off `power` |
| line and branch coverage | 90% | pass | run 04, sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | sign-off `mutants` (`--only mutants`), commit 5a4ae9d |
| scan shift on the final netlist | every chain intact | 16 chains of 664 to 665 flops (0.15% spread), two lockup latches, pass | run 04, `scripts/scan_shift.sh` |
| memory BIST on the final netlist | passes, and names a faulty macro | passes; a stuck bit in macro 12 sets its flag alone | run 04, `scripts/bist_netlist.sh` |
| four-state check on the final netlist | no control output unknown after reset | pass from unknown, random and all-ones macro contents | run 04, `scripts/xcheck.sh netlist` |
| clock insertion and skew (registers) | port registers within the tool's port-skew rule | `clk` 301.5 ps mean, 56.7 ps skew at SS (46.9 at FF); `ring_clk` 11.5 ps, `tck` 19.5 ps; the tool's clock checks pass | run 04, `scripts/clock_report.tcl` |

Closed: the specification, interface and review table; the RTL of every unit
at full size, frozen; the reference model and a self-checking bench of eleven
runs with coverage and mutants; the four-state checks on the RTL and on the
netlist; constraints of all four modes; the flow from synthesis to GDS with a
designed clock tree, scan stitched by placement, a detailed route with no
marker, fill and GDS; the sign-off run in all four modes; a power grid that
meets the drop limit and the deck (run 05); CI.

Open: hold at FF, and `make signoff` of run 05 with its ECO. The hand-off views
of run 04 were written by `make views` (GDS, LEF, netlist, an SDC per mode,
and Liberty and SPEF at SS and FF, each corner in a session of its own);
they have not been checked against flat timing of the block, nor written for
run 05. Listed weaknesses:

- The ECO stage has not yet finished a route. Its analysis timed the
  design without wires until commit 26a5fa5 (extracted parasitics reach the
  timer only through a SPEF here), and so listed 478 endpoints where sign-off
  misses 11; it now reads what sign-off reads and lists 138. Every route of
  run 05's database stops on DRT-1231 at `u_select.f1_address[137]_reg/SE`,
  which no edit touches; the stage now clears the nets of such pins and
  routes again.
- The Liberty models that `make views` writes are optimistic against flat
  timing (`make views-check` fails on run 04's): inputs by up to 28.5 ps in
  setup at SS, outputs by up to 23.2 ps in hold at FF, and through the FF
  model two flat hold misses read as met. The level above must time the
  block from its netlist and SPEF (doc/integration.rst, Timing models).
- Detailed routing takes about 2.5 hours (run 04 on 8 threads, run 05 on
  12), most of it in the first three passes on M2 and M3, so a run to GDS
  takes about four hours and a sign-off run almost two more.
- One control mutant survives: `last_op` stuck at 1 where it steers the
  BIST's next state (`rtl/bpu_mbist.v` line 119). The sign-off tool did not
  decide it within its time; `make prove-mutants` proves with SymbiYosys that
  it changes no port of the BIST in any cycle after reset, and shows the same
  harness finding the difference of a mutant that does change one.
- A redirect target waits for a credit when three redirects of one thread
  meet a receiver that frees nothing in between (the interface states this).
- The netlist four-state runs read only the rows that two trained blocks
  reach, on thread 0; a missed clear of other rows would not show there.

## RTL freeze

The RTL is frozen at commit 2a9b0f1, the last change to `rtl/`: the sign-off
run found nothing in the logic that calls for a change. The outline is fixed
at a die of 194.076 x 122.040 um (23,685 um2) with a core of 191.916 x
119.880 um. From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7
platform (`$FLOW_HOME/platforms/asap7`), and installs `jq` and `make` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    make signoff         # every stage to GDS, the sign-off run and the project's checks
    make views           # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
    make views-check     # the Liberty models of build/views against flat timing at SS and FF
    scripts/xcheck.sh    # four-state run: no control output unknown after reset
    scripts/xcheck.sh netlist  # the same on the newest netlist, from unknown, random and all-ones macros
    scripts/scan_shift.sh    # shift through every chain of the newest netlist
    scripts/bist_netlist.sh  # memory BIST through the TAP on the newest netlist
    make prove-mutants       # SymbiYosys: the surviving BIST mutant changes no port

`make ci` runs `signoff run signoff/bpu.toml --only lock,design,bench,mutants`,
the proof of the surviving mutant with its failing case, the flow through global placement, `signoff run --early` on the placed
database, the floorplan check with its failing case, the four-state checks
on the RTL and the placed netlist with their failing cases, the scan shift
on the placed netlist, and the power feed-point check with its failing case.

`make signoff` runs every stage to GDS, then `signoff run` with every group
(recording its figures in `runs/signoff.csv`), then the project's own checks
on the final netlist and layout: the four-state checks, the clock report, the
floorplan check, the feed-point check, the scan shift and the memory BIST.
A full run takes about four hours on 8 threads, 2.5 of them in detailed
route. The feed points in `signoff/bpu.toml` are written by
`scripts/bump_sources.tcl` from the floorplan.
