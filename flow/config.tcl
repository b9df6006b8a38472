# Flow settings of bpu, by stage. Times in ps, lengths in um.

# Kit
set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(row_height) 0.270
set kit(site_width) 0.054
set kit(macros) {fakeram7_256x34 fakeram7_256x32}
set kit(threads) 8

# LVT comes first: it gives the flops, clock buffers and ties. SLVT is only
# for the paths that need it, and the project check holds it to 28% of cells.
set kit(vt) {L SL}
set kit(corner) SS

# Synthesis
set synth(top) bpu
set synth(clock_period) 1000
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set synth(vt) {L}
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(driver) BUFx2_ASAP7_75t_L
set synth(load) 3.9

# Scan
set scan(chains) 16
set scan(flop_map) {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan(lockup_latch) DLLx1_ASAP7_75t_L
set scan(head_chains) {ring_clk 0 tck 1}

# Floorplan: outline, fixed at RTL freeze at 53% starting utilization and
# 1.6:1 (a core of 191.916 x 119.880 um, a die of 194.076 x 122.040 um)
set floorplan(utilization) 0.53
set floorplan(aspect_ratio) 1.6
set floorplan(core_rows) 444
set floorplan(core_sites) 3554
set floorplan(core_margin) 1.08

# Floorplan: regions, west to east
set floorplan(west_strip) 20.0
set floorplan(east_region) 55.0
set floorplan(channel) 8.0
set floorplan(channel_min) 6.0
set floorplan(macro_halo) 1.0
set floorplan(north_tables) {1 2 3 4}
set floorplan(south_tables) {5 6 base}

# Floorplan: pins by edge
set floorplan(pins_west) {be_* upd_*}
set floorplan(pins_east) {ic_* ftq_*}
set floorplan(pins_north) {clk rst_n}
set floorplan(pins_south) {ring_* tck tms tdi tdo trst_n scan_* test_mode}
set floorplan(pin_layers_side) {M4 M6}
set floorplan(pin_layers_top) {M5 M7}

# Floorplan: taps
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25.0

# Power grid. The macros draw about three quarters of the power (run 04:
# 4.06 mW each of 77.1 mW), through their M4 pins into the M5 straps that
# cross them, so the grid is built to carry a macro's current up short
# paths: M5 straps at the routing pitch, M6 and M7 straps that bound every
# via stack's pads to the M6 and M7 width limit (0.64 um), and a wide M8 and
# M9 mesh that spreads the bumps' current. Widths on M6 and M7 are odd
# multiples of the layers' minimum width, as the rules want.
set pdn(rail_layers) {M1 M2}
set pdn(strap_layer) M5
set pdn(strap_width) 0.12
set pdn(strap_spacing) 0.072
set pdn(strap_pitch) 5.4
set pdn(strap_offset) 0.3
set pdn(m6_width) 0.544
set pdn(m6_pitch) 10.8
set pdn(m6_offset) 2.7
set pdn(m7_width) 0.544
set pdn(m7_pitch) 2.7
set pdn(m7_offset) 0.5
set pdn(macro_m5_pitch) 1.08
set pdn(macro_m5_offset) 0.3
set pdn(macro_m6_pitch) 5.4
set pdn(macro_m6_offset) 1.0
set pdn(mesh_layers) {M8 M9}
set pdn(mesh_width) 2.0
set pdn(mesh_spacing) 1.0
set pdn(mesh_pitch) 6.0
set pdn(mesh_offset) 1.96
set pdn(mesh_cut_pitch) 0.114

# V5 to V7 cuts: pdngen spaces them 34 nm apart by default, where the rules
# want 45; a 78 nm pitch keeps 46.
set pdn(stack_cut_pitch) {0.078 0.078}

# Routing layers
set route(signal_layers) {M2 M7}
set route(clock_layers) {M4 M7}
set route(power_layers) {M8 M9}

# Global placement. The placer stops at 12% overflow: on the RTL of
# 6d3e2a4 it sat between 10 and 11% for its last 40 iterations while the
# density penalty grew, and the wire length rose from 360 to 536 mm.
set place(density) 0.62
set place(overflow) 0.12

# Spare groups, placed after global placement on tiles over the
# standard-cell area and at mid-height in each bank channel, each group's
# cells in three rows. Tiles of 20 um left cells at the core edges 20.3 um
# from a group's farthest function, since a tile's corner lies 19.6 um from
# its centre and a group spans 2.4 um; 18 um tiles give 19.2 um.
set spare(tile) 18.0
set spare(rows) 3
set spare(cells) {
  inv  INVx2_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  ao   AO22x1_ASAP7_75t_L  1
  oa   OA22x2_ASAP7_75t_L  1
  xor  XOR2x1_ASAP7_75t_L  1
  buf  BUFx4f_ASAP7_75t_L  1
  flop SDFHx1_ASAP7_75t_L  2
  tie  TIELOx1_ASAP7_75t_L 1
}
set spare(ring_flops) 4
set spare(hooks) {*.u_tie_high *.u_tie_low}

# Placement repair margin: the clock tree, routing and the ECO took 157 ps
# from the worst path in run 14 (+173 ps at placement, +16 at sign-off). The
# loss is wire and clock skew, which do not shrink with the period, so the
# margin stays at 180 ps at 1000 ps too.
set place(setup_margin) 180

# Clock tree: BUFx12 branches on M5, sinks in clusters of 20 within 40 um
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(wire_layer) M5
set cts(cluster_size) 20
set cts(cluster_diameter) 40

# Clock gates with more registers than this are split before the trees
# (flow/clock_gates.tcl). On run 15's placement, tree stage only, mean clk
# insertion at SS and FF: no split 342.9 and 218.4 ps; 120 registers a gate
# 317.2 and 203.2; 80 a gate 340.3 and 216.5 (the tree builder delayed the
# free registers' tree again); 60 a gate 304.9 and 195.9, +31.6 ps setup
# at SS and -8.4 ps hold at FF after the global route's repair. Larger
# clusters at the leaves (25 to 40 registers) gave 346.5 to 350.1 ps, and an
# SLVT tree 310.2 and 210.0, too long at FF.
set cts(icg_sinks) 60

# Clock leaves whose register pins span more than this (um, half-perimeter
# of the registers) are split into parts of at most the second figure, each
# on a buffer of their own; a leaf buffer more than cts(leaf_move) um from
# its registers' centre moves there; every buffer below a clock gate is
# cts(gated_buffer) (flow/clock_leaves.tcl). In run 19 the leaves of 50 um
# or less, driver included, read at most 37.8 ps of clock slew at TT but
# for one net (58.7, a 25 um leaf beside the uBTB gates' buffers), against
# the specification's 60; wider ones up to 79.4.
set cts(leaf_span) 50
set cts(leaf_part_span) 45
set cts(leaf_move) 10
set cts(gated_buffer) BUFx12_ASAP7_75t_L
set cts(leaf_part_buffer) BUFx12_ASAP7_75t_L

# Clock insertion: the mean clk arrival at the registers in release 1.2's
# clock report (run 14, extracted), to which the chip balances its tree
set cts(release_insertion) {slow 291.2 fast 182.6}
set cts(insertion_tolerance) 10

# The tree stage's estimate read this much longer than the final extraction
# in run 19, the first run with split leaves (342.5 against 318.8 ps at SS,
# 217.7 against 203.3 at FF), so the root padding aims that far above
# release 1.2's figures. The offset moves with the tree's build: run 14's
# tree read 16.0 and 15.2 ps long, run 17's 45.4 and 28.1; run 19, padded
# by run 17's offset, came out 27.6 ps over release 1.2's at SS.
set cts(insertion_estimate_offset) {slow 23.7 fast 14.4}

# Root padding: from 3 ps short, up to 6 stages, each the buffer of the list
# that brings the mean nearest the target (15 to 25 ps a stage at SS)
set cts(pad_threshold) 3
set cts(pad_stages) 6
set cts(pad_buffers) {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx10_ASAP7_75t_L}

# Macros clocked 60 ps ahead of the registers at the slow corner. The
# buffer delay and wire delay only rank the tree nets to try.
set cts(macro_lead) 60
set cts(macro_buffer) BUFx4f_ASAP7_75t_L
set cts(macro_tap_buffer) BUFx12_ASAP7_75t_L
set cts(macro_buffer_delay) 20
set cts(wire_delay_per_um) 0.3

# Repair after the tree: the margins cover the step to routed parasitics.
# Hold takes the delay cells, which the synthesis list bars.
set cts(setup_margin) 30
# Share of the violating endpoints that the tree stage's setup repair works
# on, in percent. At 100, this RTL's tree stage (-34.3 ps, 1,244 return-stack
# row endpoints short of the margin) ran 31 minutes without finishing its
# first pass; global route's repair, on all endpoints, took 12 minutes from
# -61.6 ps on the previous RTL, so the tree stage takes the worst path only.
set cts(repair_tns) 0
set cts(hold_margin) 5
set cts(hold_cells) {*/HB*xp67_ASAP7_75t_L}

# Global route: capacity held back from each layer for the detailed router.
# M2 carries the rails and most pin access and M3 the grid's via stacks, so
# they give up the most; a flat 0.25 crowded them (run 03: 3,566 markers on
# M2 to M4 after three passes) while M5 and M7 stayed nearly empty. The
# repair margins cover the step to extracted parasitics. Run 04 repaired hold
# to +5.0 ps here and met -6.6 ps at sign-off's fast corner. Wider margins
# ran out of road in run 05: at 20 ps here, 6,302 endpoints to repair on
# global-route parasitics had not passed one reporting interval in 40
# minutes, and at 20 ps after the tree, 9,492 delay cells hit the resizer's
# buffer limit (RSZ-0060) with the scan inputs still 11 ps short. Those
# were the scan hops between clock-tree leaves; with the chains ordered by
# leaf, 12 ps here took 565 endpoints and 401 delay cells in 4 minutes on
# run 05's placement, and routing cost run 05 about 9 ps at FF, so the ECO
# stage has little or nothing left to close.
# Run 17 at the stock-derived 0.55, 0.45, 0.25 and 0.15 left one gcell
# column at x = 93 um, y = 35 to 80 um, one horizontal track short on M2, M4
# and M6, where the west-to-east nets cross the middle band; the router's
# rounds of dropping clock-net rules did not clear it in 73 minutes. A
# trial 0.1 lower on every layer routed with no overflow after 12 extra
# iterations in 3 minutes, at 35% of the resources overall.
set global_routing(layer_adjustment) {M2 0.45 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set global_routing(congestion_iterations) 30
# Overflowed gcells left to the detailed router. Run 23's first global
# route left one gcell at (96.9, 42.75) um, 4 tracks over on M4 and on M6,
# in the middle band that the west-to-east nets cross, after all 30 extra
# iterations; run 20's worst gcell lay on the same spot.
set global_routing(overflow_gcells) 2
# Run 11's worst setup slack, at return-stack clock-gate enables, read
# +27.7 ps here, +15.5 ps as routed and +1.2 ps at sign-off: the ECO's
# bounded route had routed again 1,449 nets beside its 114 delay cells, two
# nets of that path among them, which came back longer, and the top clock
# net beside them gained load.
# The setup margin is the clock tree's 30 ps, so that routing and the ECO's
# detours both fit in it.
# The same route took a placement buffer's 124-load net from under the
# 320 ps limit at both corners as routed to 331.1 ps at FF, where the
# loads' pins are about a fifth larger than at SS. Repair here leaves every
# net this share (percent) under its slew limit, about 32 ps, for that step.
set global_routing(setup_margin) 30
set global_routing(hold_margin) 12
set global_routing(slew_margin) 10
# Loads likewise: run 17's sign-off read one output at 23.53 fF against
# 23.04 at FF, a net that no margin had covered here
set global_routing(cap_margin) 10
set global_routing(slew_rounds) 3

# Detailed route: most of the flow's time (2 h 27 min on 8 threads, 20.8 GB
# in run 04), so it takes 12 threads of the 15 cores
set detailed_routing(end_iteration) 64
set detailed_routing(threads) 12

# Setup on the routed design (flow/setup.tcl): the logic cells of each func
# path under the margin at SS, as extracted, take their SLVT variant, in up
# to this many rounds over this many endpoints a round. The margin covers
# the hold ECO's detours (run 11: 12.2 ps) and the step to the sign-off
# tool's extraction (run 14: +16.3 ps at sign-off).
set setup(margin) 15
set setup(rounds) 6
set setup(endpoints) 2000

# Timing ECO on the routed design: delay cells at the hold endpoints that
# func misses at FF by the flow's extraction, which reads hold about 20 ps
# worse than the sign-off tool's (run 04: -27.6 against -6.6 ps), so the
# repair errs long. Run 04's repair round worked on the extracted database,
# which had lost the router's patches, and its route reported 645,937
# markers; the edit now runs in a session of its own on the routed database.
# A delay cell is counted at 12 ps at FF (HB2xp67 gives 15 to 20 ps into a
# flop's input), and an endpoint needs 100 ps of setup to spare.
# The margin is the global route's (12 ps): the ECO restores on routed
# parasitics what routing took from the route stage's repair. At 5 ps, run
# 08's ECO listed nothing (+7.0 ps at FF); at 12 ps on the same routed
# database, run 09 placed 34 delay cells and the sign-off tool read +11.0 ps.
set eco(repair) 1
set eco(hold_margin) 12
# A trial of the ECO on a routed database can set another margin
# (ECO_HOLD_MARGIN, in ps); make signoff leaves it at 12
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco(hold_margin) $::env(ECO_HOLD_MARGIN)
}
set eco(hold_cell) HB2xp67_ASAP7_75t_L
set eco(hold_cell_delay) 12
set eco(hold_setup_room) 100
set eco(threads) 8
# The ECO's route: only the nets that the edit touched are routed, every
# other wire held as fixed metal (flow/eco_wires.tcl), and with them the
# nets whose wires on M1 to M3 pass within this margin (um) of a new cell.
# Where that route leaves markers, the stage routes the whole die as the
# route stage does.
set eco(release_margin) 0.5
# Drivers of nets whose slew at a pin lies within this margin of the kit's
# limit (its Liberty max_transition, 320 ps) at SS as routed take the SLVT variant of their cell: the same footprint and
# pins, so no wire changes. Run 07's route left one placement buffer's 143 um
# net at 320.2 ps against the kit's 320 ps, which repair at global route had
# estimated just under the limit. The margin covers the ECO route's
# detours: in run 19 a listed net went from 327.4 ps before the ECO to
# 337.4 ps after it.
set eco(slew_limit) 320
set eco(slew_margin) 20
# Before the swaps, the net of each listed driver gets a repeater of this
# cell halfway to its loads (flow/eco_edit.tcl); the ECO's route then routes
# it with the delay cells' nets
set eco(repeater_cell) BUFx4f_ASAP7_75t_L
# Loads of one repeater at most
set eco(repeater_loads) 12
set eco(slew_vt_from) _L
set eco(slew_vt_to) _SL

# Fill: both Vt's fillers, since the placer fills beside each cell with its
# own implant
set fill(cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
