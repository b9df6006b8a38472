# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu after global placement, run 02](runs/02_placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Not signed off.** The design has been taken through the clock tree and
global route with timing met at both corners in func mode; the first detailed
route had not converged when these figures were taken, so there is no GDS and
no sign-off verdict yet. The RTL is not frozen. Figures come from the runs in
[runs/](runs/README.rst) and from sign-off checks at the commits named.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1111 ps | met at global route, worst slack +17 ps in func (estimated parasitics) | run 03, commit ef487a0 |
| hold at FF, 8 ps uncertainty | met | +5.0 ps in func at global route | run 03 |
| other modes (shift, capture, mbist) | met | no violating path at global route | run 03 |
| throughput in the sustained workload | at least 990 blocks per 1000 cycles | 1000 | bench `test=workload`, commit 2a9b0f1 |
| back-end redirect to fetch address | at most 4 cycles | 3, 4 after one collision | bench assertion, `test=redirects` |
| table redirect to fetch address | at most 6 cycles after its block | 5, 6 after one collision | bench assertion, `test=redirects` |
| next-fetch loop | one cycle | one cycle; 875 ps at placement | bench; run 02 |
| outline | 1.6 : 1 at 53% starting utilization | 191.92 x 119.88 um, 1.601, 52.99% | run 02 |
| SLVT share | at most 28% of cells | 0.9% | run 03 |
| macro clocks ahead of their launching registers | about 60 ps | 53 to 78 ps at SS; no hold buffer on a macro input | run 03 |
| clock skew (registers) | port registers within the tool's rule | clk 58 ps at SS, port registers within 31 ps of the mean | run 03 |
| scan chains | 16, none over 2% longer than the shortest | 16 of 664 to 665 flops, two lockup latches; shift passes on the placed netlist | run 02, `scripts/scan_shift.sh` |
| memory BIST on the netlist | passes and names a failing macro | passes; a stuck bit in T4 bank 1 or base bank 0 sets only that flag | placed netlist, `scripts/bist_netlist.sh` |
| cells | about 50,000 planned, corrected to 45,000 | 47,369 without taps at global route | run 03 |
| routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 routed, no overflow at global route | run 03 |
| static IR drop | 2.4% per rail at the workload | not measured | |
| line and branch coverage | 90% | 99.6% and 96% | sign-off coverage check, commit dbb6cba |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off mutants check, commit dbb6cba |

Closed: the specification, interface and review table; the RTL of every unit at
full size; the reference model and a self-checking bench of eleven runs that
passes with coverage and mutants; the four-state check; constraints of all
four modes; the flow through global route with a designed clock tree and
scan stitched by placement; the scan shift and netlist BIST checks; CI.

Open: a converged detailed route, fill, GDS and the sign-off run in every
mode; IR drop and power; the scan and BIST checks on the final netlist; the
hand-off views; RTL freeze. Listed weaknesses:

- The first detailed route converged slowly, with 3,566 markers after its
  third pass, mostly end-of-line and spacing on M2 and M3 while M5 and M7
  stayed nearly empty (run 03); it was stopped before it finished.
- Two control mutants in the BIST survive (`rtl/bpu_mbist.v` lines 119 and
  162). The first cannot change any output after reset, which the tool did not
  prove within its time. The second shows only with a faulty macro, which the
  RTL bench does not model; the netlist BIST simulation with an injected fault
  is the test meant for it.
- A redirect target waits for a credit when three redirects of one thread meet
  a receiver that frees nothing in between (the interface states this).
- The bump feed points in `signoff/bpu.toml` were computed once from the
  outline and typed in; the script that computes them is not in the
  repository yet.

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7
platform (`$FLOW_HOME/platforms/asap7`), and installs `jq` and `make` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    make signoff         # every stage to GDS, the sign-off run and the project's checks
    make views           # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
    scripts/xcheck.sh    # four-state run: no control output unknown after reset
    scripts/xcheck.sh netlist  # the same on the newest netlist, from unknown, random and all-ones macros
    scripts/scan_shift.sh    # shift through every chain of the newest netlist
    scripts/bist_netlist.sh  # memory BIST through the TAP on the newest netlist

`make ci` runs `signoff run signoff/bpu.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database, the floorplan check with its failing case, the four-state check
with its failing case and the scan shift on the placed netlist.
