# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu, run 05: macros, standard cells by unit and signal pins](runs/05_units.png)

The picture is drawn by `flow/image_units.py` from run 05's final database.
Cells that synthesis left without a unit name take the unit of the nearest
named cells through their nets. The routed layout with M2 to M9 is
[runs/05_route.png](runs/05_route.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Signed off at run 05, on the RTL before the TAP reset change.** Run 05
went through every group of `signoff run` in all four modes at SS, TT and
FF (`SIGNOFF PASS`, 28 checks, `signoff/pending` empty) and through the
project's own checks on its netlist and layout. Its layout was made at three
commits (floorplan and placement at 43bf9a7, clock tree and route at
cce1823, ECO, fill and GDS at 26a5fa5), and its sign-off run at 345b314
([runs/05_route.rst](runs/05_route.rst), figures in
[runs/signoff.csv](runs/signoff.csv)).

**The current RTL has no signed-off layout yet.** Review case R2-5 changed
the RTL after freeze (commit 293345a): `trst_n` now clears the TAP directly.
Run 06 was one `make signoff` from an empty build folder at commit 6219194
([runs/06_route.rst](runs/06_route.rst)). It reached the ECO's route after
4 h 45 min, with 1,586 delay cells against run 05's 4,472, and was stopped
there at the end of the session, so it has no GDS and no verdict. Its
detailed route took 3 h 39 min, and its floorplan had sized the outline from
the smaller netlist, off the frozen die (23,619 um2 against the locked
23,684 to 23,686). Both are fixed at the head of main (commits 255b164 and
8460fa9) and wait for the next `make signoff`.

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

Closed: the specification, interface and review table (with R2-5); the RTL
of every unit at full size, frozen and changed once for R2-5; the reference
model and a self-checking bench of twelve runs with coverage and mutants,
`test=tap_reset` among them; the four-state checks on the RTL and on the
netlist, which now also hold every row of every macro to zero after the
table clear; constraints of all four modes, with `trst_n` timed as recovery
and removal against `tck` (at the falling-edge TAP registers against the
second falling edge, a multicycle path that `make prove-tap-release`
proves safe and that fails on three changed TAPs); the flow from synthesis to GDS with a designed
clock tree, scan stitched by placement and ordered by clock-tree leaf after
the tree, a detailed route, a hold ECO that finds the pins the router would
stop on before it routes, fill and GDS; a power grid that meets the drop
limit and the deck; run 05's sign-off in all four modes; the hand-off views
(`make views`: GDS, LEF abstract, netlist, STIL scan description, an SDC
per mode, SPEF and a maximum and an early Liberty model per corner), whose
models `make views-check` holds to flat timing in all four modes, passing on
run 05's layout; the integration notes; CI.

Open:

- A signed-off layout of the current RTL. Run 06 stopped in its ECO route
  (above); the next `make signoff` starts from an empty build folder with
  the fixed outline.
- A `make signoff` within five hours. Run 06 needed 4 h 45 min to reach the
  ECO's route, 3 h 39 min of it in detailed route, because the leaf order
  lengthened the scan wires. The nearest-flop walk takes global-route
  wirelength back from 548.9 to 507.9 mm on the same placement (run 05:
  495.1 mm), which has not yet been through a detailed route.
- Release 1.0: the release run, `signoff run --release` on it, and `make
  views` with `make views-check` on its layout.

Listed weaknesses:

- The ECO's route goes over the whole die in every pass, about 45 minutes a
  pass on run 06's database, however few cells it adds. OpenROAD's detailed
  router has no region or incremental mode, so the ECO avoids the cost by
  leaving little to do (12 ps hold margin at global route), and it keeps the
  scripted retry on DRT-1231. The cause of DRT-1231 lies inside the router
  (runs/06_route.rst): a wire that the route stage split on a gcell line
  over a pin leaves an end on the pin in a box without the pin's access
  point.
- The views in build/views were written from run 05's layout, whose RTL
  predates R2-5, under the current constraints. Flat hold at `trst_n` is
  -12.2 ps at SS and -13.2 ps at FF there (no repair was made for a removal
  check that did not exist then); run 06 read +34.0 ps at global route.
- One control mutant survives: `last_op` stuck at 1 where it steers the
  BIST's next state (`rtl/bpu_mbist.v` line 119). The sign-off tool did not
  decide it within its time; `make prove-mutants` proves with SymbiYosys that
  it changes no port of the BIST in any cycle after reset, and shows the same
  harness finding the difference of a mutant that does change one.
- A redirect target waits for a credit when three redirects of one thread
  meet a receiver that frees nothing in between (the interface states this).
- The bench has twelve runs, the sign-off tool's most; a new case must share
  a run.
- No ATPG tool is installed on this machine, so stuck-at coverage is not
  measured.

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

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7
platform (`$FLOW_HOME/platforms/asap7`), and installs `jq` and `make` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    make signoff         # every stage to GDS, the sign-off run and the project's checks
    make views           # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, scan description
    make views-check     # the Liberty models against flat timing at SS and FF, and the LEF's pins
    make picture         # macros, cells by unit and pins of the final layout
    scripts/xcheck.sh    # four-state run: no control output unknown after reset
    scripts/xcheck.sh netlist  # the same on the newest netlist, from unknown, random and all-ones macros
    scripts/scan_shift.sh    # shift through every chain of the newest netlist
    scripts/bist_netlist.sh  # memory BIST through the TAP on the newest netlist
    make prove-mutants       # SymbiYosys: the surviving BIST mutant changes no port
    make prove-tap-release   # Yosys: the trst_n multicycle path at the falling-edge TAP registers

`make ci` runs three parts side by side: `signoff run signoff/bpu.toml
--only lock,design,bench,mutants`; the proofs of the surviving mutant and of
the `trst_n` multicycle path with their failing cases and the four-state
check on the RTL with its failing case; and the flow through global
placement, `signoff run --early` on the placed database, the floorplan check
with its failing case, the four-state check on the placed netlist with its
failing case, the scan shift on the placed netlist, and the power feed-point
check with its failing case.

`make signoff` runs every stage to GDS, then `signoff run` with every group
(recording its figures in `runs/signoff.csv`), then the project's own checks
on the final netlist and layout: the four-state checks, the clock report, the
floorplan check, the feed-point check, the scan shift and the memory BIST.
The sign-off run and the project's checks run side by side. Run 06 took
4 h 45 min to reach the ECO's route, 3 h 39 min of it in detailed route on
12 threads. The feed points in `signoff/bpu.toml` are written by
`scripts/bump_sources.tcl` from the floorplan.
