# mandevilla-bpu

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, from a
fully associative micro-BTB in flops backed by six tagged tables and a base
table in 14 SRAM macros, and it accepts one resolved block from the back end.
It is one flat hard block, `bpu`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with full scan and memory BIST behind an IEEE 1149.1 TAP.

![bpu, release 1.1: macros, standard cells by unit, spare groups and signal pins](runs/12_units.png)

The picture is drawn by `flow/image_units.py` from run 12's final database,
release 1.1's layout. The 78 spare groups are magenta. Cells that synthesis
left without a unit name take the unit of the nearest named cells through
their nets. Release 1.0's picture is [runs/07_units.png](runs/07_units.png)
and its routed layout with M2 to M9 is [runs/07_route.png](runs/07_route.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
in [runs/](runs/README.rst).

## Status

**Release 1.2 is commit 81f511f.** Release 1.2 is release 1.1 changed in
metal alone: `CTRL` bit 3 becomes allocation disable, and the ring `ID`
and TAP `IDCODE` read 0x4D425012 and 0x3BD00A1F. Run 14 was one `make
signoff` from an empty build folder at that commit, with every thread
count pinned, in 2 h 17 min: it built release 1.1 (its databases equal to
run 12's byte for byte), signed it off (`SIGNOFF PASS`, 28 checks), then
made release 1.2's metal patch on release 1.1's final database in 5.4 min
and signed it off on its own configuration, `signoff/bpu_1_2.toml`
(`SIGNOFF PASS`, 29 checks, `signoff/pending` empty). `frozen` found no
change to ports, pins, pin order, outline, placement, base layers, clock
tree or M5 to M9 and V4 to V8, and no cell added, removed, resized or
moved; `equiv` proved the layout equal to the patched RTL's resynthesis
and `rtl` to the patched RTL. The patch uses three spares
(`spare_74_inv_0`, `spare_22_buf_0`, `spare_32_buf_0`), moves eleven pins
and routes seven nets on M2 to M4 with 45,898 held; the GDS differs from
release 1.1's on M1 to M4 and V1 to V3 alone. The allocation-disable net
runs in segments of 5.8, 39.1, 35.2 and 23.6 um with a worst slew of
47.2 ps at SS, and the patched paths have +387.7 ps of setup at SS and
+108.8 ps of hold at FF. Every project check passed on release 1.2's
netlist and layout: the four-state runs, the floorplan and clock report,
the spares (those in use driven, the reach of those left 19.36 um at
worst), the scan shift with chains equal to release 1.1's, and the BIST
reading `IDCODE` 0x3BD00A1F and naming macros 7 and 12
([runs/14_release.rst](runs/14_release.rst), figures in
[runs/signoff.csv](runs/signoff.csv), picture of the patch in
[runs/14_metal.png](runs/14_metal.png)). On that build `signoff run signoff/bpu_1_2.toml --release` passed (30
checks, `record` among them), and `make views-1-2` with `make
views-check-1-2` passed in all four modes; release 1.2's LEF is release
1.1's to the byte. Every
figure of the table below is the same on release 1.2 but for those that
the run record lists (wire 422.47 mm, the patched paths).

**Release 1.1 is commit ebf11fe.** Run 12 was one `make signoff` from an
empty build folder at that commit, with every thread count pinned, in
1 h 56 min: `SIGNOFF PASS` (28 checks, `signoff/pending` empty), and every
project check passed on its final netlist and layout: the four-state runs
with every macro row, the clock report, the floorplan, the feed points, the
spare reach, the scan shift and the BIST naming macros 7 and 12
([runs/12_release.rst](runs/12_release.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). On that build `signoff run
signoff/bpu.toml --release` passed (29 checks, `record` among them), and
`make views` with `make views-check` passed in all four modes; `make
check-pin-table` passes at the release commit. Release 1.1 adds to
1.0 the reserved `CTRL` bits 7:3, the revision and version from tie-cell
pairs (`ID` 0x4D425011, `IDCODE` 0x2BD00A1F), a kept AND on each slot's
allocation condition (+75.5 and +175.6 ps of setup at SS through them) and
78 spare groups of 13 cells, 1,014 cells counted apart from the planned
size, every standard cell within 20 um of each spare function. The figures
in this README are run 12's unless a row names another source.

Run 12's flow is run 11's (below) with the global-route repair working to a
10% slew margin and a 30 ps setup margin: in run 11 the ECO's bounded route,
which routes again the nets beside its new cells, took one 124-load net
from under the slew limit to 331.1 ps at FF and the worst setup slack from
+15.5 ps as routed to +1.2 ps. Run 12's worst slew is 295.2 ps.

**Release 1.0 is commit 75dfaca**, run 08's layout (run 07e's to the byte):
one `make signoff` from an empty build folder at that commit gave `SIGNOFF
PASS`, and its release run and views passed
([runs/08_release.rst](runs/08_release.rst)). Release 1.0 stays buildable
at its own commit. Run 10 (f9f7f8f) signed off 1.0's RTL with the ECO's
12 ps hold margin ([runs/10_signoff.rst](runs/10_signoff.rst)). Run 11
(6f91cf4 to 9eb081e) built release 1.1's RTL and spares, and failed
`electrical` on one net at FF ([runs/11_release.rst](runs/11_release.rst)).

Since release 1.0, commit e9cfb9d changed the step that writes the Liberty
models (their `trst_n` recovery arc, below), c349cab bounded the ECO's
route to the nets that the edit touched, f9f7f8f raised the ECO's hold
margin to 12 ps, 6f91cf4 changed the RTL and the placement for release
1.1, 8ce48fb lets a bounded route that leaves markers run again with the
held nets that they name, 9eb081e added the slew stage after the ECO, and
ebf11fe set the global-route margins. The commits after ebf11fe up to
81f511f add release 1.2 and change no input of release 1.1's databases,
which run 14 rebuilt at 81f511f equal to run 12's. The commits after
81f511f add the metal patch's picture, leave fill out of the floorplan
check's SLVT share (370 of 45,691 on run 14's databases before and after
fill, as in the table), and change documents and records.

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

Closed: the specification, interface and review table (with R2-5); the RTL
of every unit at full size, frozen and changed once for R2-5; the reference
model and a self-checking bench of twelve runs with coverage and mutants,
`test=tap_reset` among them; the four-state checks on the RTL and on the
netlist, which also hold every row of every macro to zero after the table
clear; constraints of all four modes, with `trst_n` timed as recovery and
removal against `tck` (at the falling-edge TAP registers against the second
falling edge, a multicycle path that `make prove-tap-release` proves safe
and that fails on three changed TAPs); the flow from synthesis to GDS with a
designed clock tree, scan stitched by placement and ordered by clock-tree
leaf after the tree, a detailed route, an ECO for hold and slew on the
routed database, fill and GDS; a power grid that meets the drop limit and
the deck; one `make signoff` from an empty build folder at one commit that
gives `SIGNOFF PASS` in under four hours (run 08); the hand-off views (`make
views`: GDS, LEF abstract, netlist, STIL scan description, an SDC per mode,
SPEF and a maximum and an early Liberty model per corner), whose models `make
views-check` holds to flat timing in all four modes; release 1.0 (run 08 at
75dfaca, its release run and its views); an ECO route bounded to the nets
that the edit touched, with every other wire held and shown unchanged, which
finished in one attempt (run 09: a trial at a 12 ps hold margin on run 08's
routed database; run 10: the same in one `make signoff` from an empty build
folder at f9f7f8f, `SIGNOFF PASS` with every project check passing); the
integration notes; CI. Release 1.1 (run 12 at ebf11fe, its release run
and its views): the RTL hooks with their bench checks, model, coverage and
mutants; the spare groups in the flow, with `make check-spares` on the
placed database in CI and on the final one in `make signoff`, and its
failing case; the slack report through the allocation gates (+75.5 ps at
SS); the scan description's spare flops; the ECO's second bounded attempt,
which cleared run 11's markers; the views check's handling of nets without
load; the global-route repair's slew and setup margins, which took run
11's slew miss away; the documents. Release 1.2 (run 14 at 81f511f,
its release run and its views): the RTL, bench and model as patches on
release 1.1's (`eco/`), with the design and bench checks on the patched
copy in CI; the metal patch on release 1.1's final database, every spare
and pin named, routed on M2 to M4 with every other wire held, timed at
both corners in every mode; the GDS comparison layer by layer with its
failing case on a moved M5 wire; release 1.2's sign-off configuration with
`frozen`; the project's checks on release 1.2's netlist and layout, the
spare check's handling of spares in use with its failing case in CI, and
the BIST's failing case on release 1.1's `IDCODE`; one `make signoff`
that builds and signs off both releases.

Open:

- Release 1.1's pins are placed by its own placement, on the same edges,
  layers and order as 1.0's but not at 1.0's positions, which the plan
  keeps. Holding them at 1.0's positions needs the pins placed from a
  committed list, which the flow does not yet do.

Listed weaknesses:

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
- One control mutant survives: `last_op` stuck at 1 where it steers the
  BIST's next state (`rtl/bpu_mbist.v` line 119). The sign-off tool did not
  decide it within its time; `make prove-mutants` proves with SymbiYosys that
  it changes no port of the BIST in any cycle after reset, and shows the same
  harness finding the difference of a mutant that does change one.
- A redirect target waits for a credit when three redirects of one thread
  meet a receiver that frees nothing in between (the interface states this).
- The bench has twelve runs, the sign-off tool's most; a new case must share
  a run.
- CI took 23.5 to 31.7 minutes on the machines of runs 08 to 10, over the
  20 aimed at. On the machine of runs 11 to 14, a trial of `.ci/run` from
  a clean clone at 6062632 with an empty home passed in 10.5 minutes,
  alone on the machine, with release 1.2's source checks and the spare
  check's case for spares in use in it (12.1 minutes at 1936a3e with one
  thread of another run beside it); placement takes about 6 minutes of it.
- No ATPG tool is installed on this machine, so stuck-at coverage is not
  measured.
- In release 1.1's placement the unused cell of each revision and version
  tie pair lies 48 to 173 um from the read logic, not beside it, because
  nothing pulls an unconnected cell toward its pair. Release 1.2's re-tied
  nets are therefore up to 188 um long (runs 13 and 14). They carry
  constants.
- In run 14 `5_1_grt.odb` differs from run 12's in bytes while its DEF,
  its guides and every later database are equal; which data differs was
  not found.
- The keep attribute on the synchronizer registers, which holds the
  reserved bits' flops, leaves twelve inverters that synthesis put on
  inverted flop outputs to drive the kept register names; they drive
  nothing (runs 11 and 12).
- After routing, the ECO's and the slew stage's slew repair only swaps a
  driver's Vt, which cannot help a net whose slew is the wire's (run 11:
  331.1 to 328.7 ps at FF). Since ebf11fe the global-route repair leaves
  10% of the limit for that step instead (run 12: worst 295.2 ps, nothing
  for the slew stage to swap). `flow/slew.tcl` repeats the ECO's reading
  of the slew report rather than sharing it, and `eco/metal_route.tcl`
  repeats the wire report of `flow/eco_route.tcl`, which stays as release
  1.1 built it.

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

## Building

The project needs the installed `signoff` command (the sign-off tool), Yosys,
SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7
platform (`$FLOW_HOME/platforms/asap7`), and installs `jq` and `make` itself.

    make ci              # the test command: what CI runs
    make place           # synthesis, floorplan, scan, placement into build/flow
    make check-floorplan # the placed design against the floorplan targets
    make signoff         # release 1.1's stages to GDS, sign-off run and checks, then release 1.2's
    make signoff-1-1     # release 1.1's sign-off run and the project's checks on its final layout
    make signoff-1-2     # release 1.2's resynthesis, metal patch, sign-off run and the project's checks on it
    make views           # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, scan description
    make views-check     # the Liberty models against flat timing at SS and FF, and the LEF's pins
    make views-1-2 views-check-1-2  # the same for release 1.2's layout, in build/views_1_2
    make picture         # macros, cells by unit and pins of the final layout
    scripts/xcheck.sh    # four-state run: no control output unknown after reset
    scripts/xcheck.sh netlist  # the same on the newest netlist, from unknown, random and all-ones macros
    scripts/scan_shift.sh    # shift through every chain of the newest netlist
    scripts/bist_netlist.sh  # memory BIST through the TAP on the newest netlist
    make prove-mutants       # SymbiYosys: the surviving BIST mutant changes no port
    make prove-tap-release   # Yosys: the trst_n multicycle path at the falling-edge TAP registers
    make check-eco-wires     # the ECO's wire procedures on the routed database (make test-eco-wires: their faulty run)
    make eco-src             # release 1.2's RTL, bench and model: release 1.1's with the patches in eco/, in build/eco/src
    make eco-bench           # design and bench checks of the sign-off tool on that copy
    make metal               # release 1.2's metal patch on release 1.1's final database
    make check-gds-layers    # release 1.1's and 1.2's GDS layer by layer: only M1 to M4 and V1 to V3 may differ
    make eco-signoff         # release 1.2's RTL synthesized, the metal patch and release 1.2's sign-off run

`make ci` runs three parts side by side: `signoff run signoff/bpu.toml
--only lock,design,bench,mutants`; the proofs of the surviving mutant and of
the `trst_n` multicycle path with their failing cases, the four-state
check on the RTL with its failing case, and release 1.2's patched sources
(`make eco-src`) with the design and bench checks on them, and the failing
cases of the patch and of the patched bench on release 1.1's RTL; and the
flow through global
placement, `signoff run --early` on the placed database, the floorplan check
with its failing case, the four-state check on the placed netlist with its
failing case, the scan shift on the placed netlist, and the power feed-point
check with its failing case.

`make signoff` builds both releases. For release 1.1 (`make signoff-1-1`)
it runs every stage to GDS, then `signoff run` with every group (recording
its figures in `runs/signoff.csv`), then the project's own checks on the
final netlist and layout: the four-state checks, the clock report, the
floorplan check, the feed-point check, the spares, the allocation gates'
timing, the scan shift and the memory BIST. For release 1.2 (`make
signoff-1-2`) it copies and patches the sources (`make eco-src`),
synthesizes the patched RTL for the equivalence check, makes the metal
patch on release 1.1's final database (`make metal`) and runs `signoff run
signoff/bpu_1_2.toml` with `--record`, with the project's checks on the
patch's netlist and layout beside it: the GDS layers against release 1.1's,
the four-state runs, the clock report, the floorplan check, the spares
(those that the patch uses driven, the reach of those left), the
allocation gates' timing, the scan shift with its chains compared with
release 1.1's, and the memory BIST with release 1.2's `IDCODE`, which must
fail with release 1.1's. Release 1.2 runs even when a check of release 1.1
fails, and the target fails if either does. Each sign-off run and its
project's checks run side by side. Run 14 took 2 h 17 min for both
releases from an empty build folder: 1 h 37 min to release 1.1's GDS,
53.9 min of it in detailed route on 12 threads, 17.7 min for release 1.1's
sign-off run, 5.7 min for release 1.2's sources, resynthesis and metal
patch, and 16.7 min for release 1.2's sign-off run. Run 12 took 1 h 56 min
for release 1.1 alone, and run 08 3 h 57 min on a slower machine. The feed points in `signoff/bpu.toml` are
written by `scripts/bump_sources.tcl` from the floorplan.

The release run is `signoff run signoff/bpu.toml --release` on the build of
`make signoff`, then `make views` and `make views-check`; on runs 08 and 12
they ran beside its sign-off run. Release 1.2's is `signoff run
signoff/bpu_1_2.toml --release -D flow=build/flow`, then `make views-1-2`
and `make views-check-1-2`, which ran after run 14's `make signoff`.
