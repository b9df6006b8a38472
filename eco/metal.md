# Release 1.2 in metal

Release 1.2 is made on release 1.1's final database by moving pins between
nets. No instance is added, removed, moved or resized, fill included. Every
spare used and every pin moved is named in `eco/metal_changes.tcl`, which the
other scripts read.

## Allocation disable

The synchronized `CTRL` bit 3 is the kept net `u_cfg_sync.stage2_q[3]`. In the
netlist the stage-2 flop is an `SDFHx1_ASAP7_75t_L` with `QN` only, and the
inverter `_67827_` drives the kept net, which had no load in 1.1. A spare
inverter next to the flop makes NOT(bit 3), and two spare buffers carry it to
input B of both allocation gates in place of their tie-high cells.

The flop's `QN` is NOT(bit 3) already and would save the spare inverter, but
it also drives the scan input of `u_update.wr_data[218]_reg`. Tapping it would
load a scan net and change its wire, so the kept net is used instead.

| Segment (net) | From | To | Manhattan | Routed | Slew SS | Slew FF |
|---|---|---|---|---|---|---|
| `u_cfg_sync.stage2_q[3]` | `_67827_/Y` | `spare_74_inv_0/A` | 5.7 um | 5.8 um | 33.5 ps | 17.0 ps |
| `eco_ctrl3_n_1` | `spare_74_inv_0/Y` | `spare_22_buf_0/A` | 38.3 um | 39.1 um | 47.2 ps | 27.5 ps |
| `eco_ctrl3_n_2` | `spare_22_buf_0/Y` | `spare_32_buf_0/A` | 33.4 um | 35.2 um | 32.0 ps | 22.2 ps |
| `eco_ctrl3_n_3` | `spare_32_buf_0/Y` | `u_update.g_slot[0].u_alloc_gate/B` | 12.6 um | 23.6 um (tree) | 22.3 ps | 12.9 ps |
| | | `u_update.g_slot[1].u_alloc_gate/B` | 19.7 um | | 22.8 ps | 13.8 ps |

Slews are at the loads, with the flow's extraction, against the 320 ps limit.
Through input B the setup slack is +387.7 ps at SS and the hold slack
+108.8 ps at FF (func, capture and mbist alike). The path through input A
has +75.4 ps at SS, against +75.5 ps in 1.1. In shift mode no path runs
through the gates.

The route from the ring stop's channel (x = 59 um) to the west strip is
103.7 um. The plan's estimate was about 150 um. Spare groups 74 (bank
channel), 22 and 32 lie on a monotone path north through the channel and west
along the middle band.

## Revision and version

Each bit's read logic takes one tie cell of its pair. The pin moves to the
other cell of the pair.

| Field | Bit | Read pin | 1.1 net | 1.2 net | Routed |
|---|---|---|---|---|---|
| ring `ID` revision 0x11 to 0x12 | 0 | `_39750_/A1` | `u_ring.g_revision[0].high` | `u_ring.g_revision[0].low` | 52.0 um |
| | 1 | `_39744_/B2` | `u_ring.g_revision[1].low` | `u_ring.g_revision[1].high` | 136.4 um |
| TAP version 0x2 to 0x3 | 0 | `_39809_/A` | `u_tap.g_version[0].low` | `u_tap.g_version[0].high` | 188.3 um |

In 1.1's placement the open cell of each pair is not beside its read logic,
as the specification intends, but 48 to 173 um away. The placer had nothing
to pull an unconnected tie cell toward its pair.

## Wires

A pin taken off a net takes with it the piece of wire that reached it. The
detailed router writes a wire as one path per segment or via, so the pruning
(`eco/metal_wires.tcl`) works on paths. A segment that another path meets
along its length is first split at that point. Paths are then removed from
the pin's access via back along the wire while each node reached ends
exactly one other path and lies on no pin left on the net, so a junction
stops the walk. A path that kept all its pieces is written back as it was,
and a trimmed segment as the run of pieces left. On `spare_32_low` the access
via of `spare_32_buf_0/A` stands at the end of an M3 trunk that three vias
meet along its length, and only its first 0.2 um go. The edit stops if a pruned
net has more open ends than before or falls into more than one piece.

The nets that gain a pin are all without wire in 1.1 (the open tie outputs,
the kept net and three new nets), so no net with a wire needs a new branch.
The route session holds every other net as special metal of the same shapes,
clears 1.1's global-route guides of the nets without wire (they reach M7),
and routes on M2 to M4, with the clock range lowered too because global
routing takes the higher top of the two. The finish session writes the new
wires back, checks that every other net keeps its wire and that M5 to M9 and
the vias from M4 up have the same shapes as in 1.1.

## Running

`make metal` runs `eco/metal.sh` in `$(FLOW_BUILD)`, which must hold 1.1's
`6_final.odb`. It writes `6_1_metal.odb`, `.def`, `.gds` and `.v`, and the
reports `metal_plan.txt`, `metal_edit.txt`, `metal_route.txt`,
`metal_finish.txt` and `metal_timing_<corner>_<mode>.txt` for SS and FF in
func, capture, mbist and shift, the four modes of a corner side by side on
two threads each. `make test-metal`
shows the checks failing on 1.1's netlist, on an unpruned wire and on a
changed M5 shape.
