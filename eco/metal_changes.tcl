# Release 1.2 metal patch: the spares used and every pin moved, by name, as
# the netlist names them (without escapes)

# Allocation disable: the synchronized CTRL bit 3 comes from the stage-2 flop
# of u_cfg_sync as QN, and the kept net u_cfg_sync.stage2_q[3] (its
# inverter's output, no load in 1.1) is bit 3 itself. A spare inverter by the
# flop makes NOT(bit 3), and two spare buffers carry it to the west strip.
# The flop's QN is NOT(bit 3) already, but it also drives a scan input, so
# tapping it would load and reroute a scan net; the kept net has no wire and
# no load.
set metal(source) {_67827_/Y u_cfg_sync.stage2_q[3]}

# Spares: instance, group, function
set metal(spares) {
  spare_74_inv_0 74 inv
  spare_22_buf_0 22 buf
  spare_32_buf_0 32 buf
}

# Segments of the allocation-disable net, source to loads
set metal(segments) {
  u_cfg_sync.stage2_q[3] {_67827_/Y spare_74_inv_0/A}
  eco_ctrl3_n_1 {spare_74_inv_0/Y spare_22_buf_0/A}
  eco_ctrl3_n_2 {spare_22_buf_0/Y spare_32_buf_0/A}
  eco_ctrl3_n_3 {spare_32_buf_0/Y u_update.g_slot[0].u_alloc_gate/B u_update.g_slot[1].u_alloc_gate/B}
}

# Pins moved: pin, net in 1.1, net in 1.2. A net that does not exist is
# created; every other pin of a 1.1 net keeps its wire.
set metal(moves) {
  spare_74_inv_0/A                  spare_74_low                  u_cfg_sync.stage2_q[3]
  spare_74_inv_0/Y                  {}                            eco_ctrl3_n_1
  spare_22_buf_0/A                  spare_22_low                  eco_ctrl3_n_1
  spare_22_buf_0/Y                  {}                            eco_ctrl3_n_2
  spare_32_buf_0/A                  spare_32_low                  eco_ctrl3_n_2
  spare_32_buf_0/Y                  {}                            eco_ctrl3_n_3
  u_update.g_slot[0].u_alloc_gate/B u_update.g_slot[0].alloc_tie  eco_ctrl3_n_3
  u_update.g_slot[1].u_alloc_gate/B u_update.g_slot[1].alloc_tie  eco_ctrl3_n_3
  _39750_/A1                        u_ring.g_revision[0].high     u_ring.g_revision[0].low
  _39744_/B2                        u_ring.g_revision[1].low      u_ring.g_revision[1].high
  _39809_/A                         u_tap.g_version[0].low        u_tap.g_version[0].high
}

# Revision and version as read from the tie pairs, 1.1 and 1.2
set metal(revision) {0x11 0x12}
set metal(version) {0x2 0x3}

# Nets of 1.2 that the route session routes: new or without a wire in 1.1
set metal(routed) {
  u_cfg_sync.stage2_q[3]
  eco_ctrl3_n_1
  eco_ctrl3_n_2
  eco_ctrl3_n_3
  u_ring.g_revision[0].low
  u_ring.g_revision[1].high
  u_tap.g_version[0].high
}

set metal(signal_layers) {M2 M4}
set metal(frozen_layers) {M5 M6 M7 M8 M9}

# Netlist names to database names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc db_iterm {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [db_name [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "metal: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin"
  }
  return $iterm
}
