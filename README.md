# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu after global placement, run 01](runs/01_placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Not signed off.** The design has been taken through global placement; the
clock tree, routing, GDS and the full sign-off run are open. The RTL is not
frozen.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1111 ps | met at placement, worst slack +177 ps with ideal clocks | run 01, commit 853beb3 |
| hold at FF, 8 ps uncertainty | met | not timed yet | |
| throughput in the sustained workload | at least 990 blocks per 1000 cycles | 1000 | bench `test=workload`, commit 2a9b0f1 |
| back-end redirect to fetch address | at most 4 cycles | 3, 4 after one collision | bench assertion, `test=redirects` |
| table redirect to fetch address | at most 6 cycles after its block | 5, 6 after one collision | bench assertion, `test=redirects` |
| next-fetch loop | one cycle | one cycle; 870 ps at placement | bench, run 01 |
| outline | 1.6 : 1 at 53% starting utilization | 191.05 x 119.34 um, 1.601, 53.00% | run 01 |
| SLVT share | at most 28% of cells | 0.7% | run 01 |
| scan chains | 16, none over 2% longer than the shortest | 16 of 653 to 654 flops | run 01 |
| cells | about 50,000 planned | 41,209 placed without taps, with 24 uBTB entries | run 01 |
| static IR drop | 2.4% per rail at the workload | not measured | |
| line and branch coverage | 90% | 99.6% and 96% | sign-off coverage check, commit dbb6cba |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off mutants check, commit dbb6cba |

Closed: the specification, interface and review table; the RTL of every unit at
full size; the reference model and a self-checking bench of eleven runs that
passes with coverage and mutants; the four-state check; constraints of all
four modes; the flow through global placement with scan stitched; CI.

Open: the clock tree, routing, GDS and the sign-off run in all modes; hold at
the fast corner; power and IR drop; the scan shift and BIST simulations on the
final netlist; RTL freeze. Listed weaknesses:

- Two control mutants in the BIST survive (`rtl/bpu_mbist.v` lines 119 and
  162). The first cannot change any output after reset, which the tool did not
  prove within its time. The second shows only with a faulty macro, which the
  RTL bench does not model; the netlist BIST simulation with an injected fault
  is the test meant for it.
- A redirect target waits for a credit when three redirects of one thread meet
  a receiver that frees nothing in between (the interface states this).
- The capture mode is constrained but not yet repaired or timed by the flow.

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7
platform (`$FLOW_HOME/platforms/asap7`), and installs `jq` and `make` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    scripts/xcheck.sh    # four-state run: no control output unknown after reset

`make ci` runs `signoff run signoff/bpu.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and the floorplan check with its failing case.
