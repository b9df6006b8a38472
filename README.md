# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu as signed off, run 05: M2 to M9](runs/05_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Signed off** (`SIGNOFF PASS`). Run 05 went through every group of
`signoff run` in all four modes at SS, TT and FF, 28 checks passing and
`signoff/pending` empty, and through the project's own checks on its netlist
and layout (four-state, clock report, floorplan, feed points, scan shift,
memory BIST). Its layout was made at three commits: floorplan and placement
at 43bf9a7, clock tree and route at cce1823, and the ECO, fill and GDS at
26a5fa5. The sign-off run was made at commit 345b314 with the pending list
emptied, which is committed with its record in
[runs/05_route.rst](runs/05_route.rst), and its figures are in
[runs/signoff.csv](runs/signoff.csv). Run 04 (commit 718909a,
[runs/04_signoff.rst](runs/04_signoff.rst)) was the first `make signoff`
from an empty build folder. It missed hold, two DRC rules in the power
grid's via stacks and the static drop, and run 05's grid and ECO closed
them. The RTL is frozen (below).

The rows below give run 05 unless they name another source.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1111 ps | met in every mode at every corner; func +36.1 ps at SS | sign-off `slack` |
| hold, 8 ps uncertainty | met at every corner | +4.1 ps at FF, +9.5 at TT, +17.3 at SS in every mode, after the ECO's 138 delay cells | sign-off `slack` |
| throughput in the sustained workload | at least 990 blocks per 1000 cycles | 1000 | bench `test=workload`, commit 2a9b0f1 |
| back-end redirect to fetch address | at most 4 cycles | 3, 4 after one collision | bench assertion, `test=redirects` |
| table redirect to fetch address | at most 6 cycles after its block | 5, 6 after one collision | bench assertion, `test=redirects` |
| next-fetch loop | one cycle | one cycle | bench |
| outline | 1.6 : 1 at 53% starting utilization | core 191.92 x 119.88 um, 1.601; die 194.08 x 122.04 um | `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 444 of 47,443 (0.9%) | `scripts/check_floorplan.tcl` |
| macro clocks ahead of their launching registers | about 60 ps | 58 to 75 ps at SS and 37 to 51 ps at FF as routed | `scripts/clock_report.tcl` |
| scan chains | 16, none over 2% longer than the shortest | 16 of 664 to 665 flops (0.15%), two lockup latches | `scripts/scan_shift.sh` |
| cells | about 50,000 planned, corrected to 45,000 | 47,443 placed without taps and fill; the sign-off tool counts 36,650 logic cells | `scripts/check_floorplan.tcl`, sign-off `size` |
| routing | M1 to M7 signal with no overflow, M8 and M9 power | M2 to M7, no overflow at global route; no router marker after route and ECO | run 05 record, sign-off `routing` |
| DRC | clean | no marker beyond the rules that stock blocks break | sign-off `drc` |
| LVS | clean | pass (the kit has no LVS deck: the tool traces metal and vias to the cells' pins) | sign-off `lvs` |
| static IR drop | 2.4% per rail at the workload | 1.31% VDD (9.2 mV), 1.70% VSS (11.9 mV) at 77.2 mW | sign-off `ir` |
| equivalence, RTL to layout | proved | pass | sign-off `equiv`, `rtl` |
| constraints | every path constrained, exceptions and clocks sound | pass (`sdc`, `constrained`, `exceptions`, `clocks`) | sign-off |
| power at the workload | | 77.2 mW at TT, 56.9 of it in the macros (Liberty and the specification's 1.5 mW each) | sign-off `power` |
| line and branch coverage | 90% | pass | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | sign-off `mutants` (`--only mutants`), commit 5a4ae9d |
| scan shift on the final netlist | every chain intact | 16 chains, every pattern intact, pass | `scripts/scan_shift.sh` |
| memory BIST on the final netlist | passes, and names a faulty macro | passes; a stuck bit in macro 12 sets its flag alone | `scripts/bist_netlist.sh` |
| four-state check on the final netlist | no control output unknown after reset | pass from unknown, random and all-ones macro contents | `scripts/xcheck.sh netlist` |
| clock insertion and skew (registers) | port registers within the tool's port-skew rule | `clk` 303.3 ps mean, 57.5 ps skew at SS (45.2 at FF); `ring_clk` 11.5 ps, `tck` 19.4 ps; the tool's clock checks pass | `scripts/clock_report.tcl` |

Closed: the specification, interface and review table; the RTL of every unit
at full size, frozen; the reference model and a self-checking bench of eleven
runs with coverage and mutants; the four-state checks on the RTL and on the
netlist; constraints of all four modes; the flow from synthesis to GDS with a
designed clock tree, scan stitched by placement, a detailed route with no
marker, a hold ECO on the routed layout, fill and GDS; a power grid that
meets the drop limit and the deck; the sign-off run in all four modes, which
passes; CI.

Open: the hand-off views of run 05 (`make views`: GDS, LEF, netlist, an
SDC per mode, and Liberty and SPEF at SS and FF, each corner in a session of
its own) are written, but their Liberty models fail the comparison with flat
timing. Listed weaknesses:

- The Liberty models that `make views` writes are optimistic against flat
  timing (`make views-check` fails on run 05's): inputs by up to 28.0 ps in
  setup at SS and 14.7 ps in hold at FF, outputs by up to 23.2 ps in hold at
  FF, and the reset inputs by up to 271.0 ps. The level above must time the
  block from its netlist and SPEF (doc/integration.rst, Timing models).
- Every detailed route of run 05's database stops on DRT-1231 (a pin without
  access point) at `u_select.f1_address[137]_reg/SE`, a scan enable that no
  edit touches, and the ECO's first route stopped on a second one. The ECO
  stage clears the nets of the pins that a stopped route names and runs
  again, each attempt costing up to an hour; run 05's ECO was routed with
  both nets cleared from the start, since earlier routes of the same
  database had named them.
- The ECO's route takes about two hours for 138 cells, because its first
  passes go over the whole die.
- Detailed routing takes about 2.5 hours (run 04 on 8 threads, run 05 on
  12), most of it in the first three passes on M2 and M3, so a run to GDS
  with its ECO takes about six hours and a sign-off run one more.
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
A full run takes about seven hours on 8 threads, 2.5 of them in detailed
route. The feed points in `signoff/bpu.toml` are written by
`scripts/bump_sources.tcl` from the floorplan.
