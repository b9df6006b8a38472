# Release 1.2 metal patch, edit session on release 1.1's final database

source flow/lib.tcl
source flow/eco_wires.tcl
source eco/metal_changes.tcl
source eco/metal_wires.tcl
set start [clock milliseconds]
read_db $build/6_final.odb
set block [ord::get_db_block]

# Instances and wires as they stand
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set suffix [expr {[info exists ::env(METAL_PRUNE_FAULT)] ? "_fault" : ""}]
write_wire_signatures $build/reports/metal_signatures_before$suffix.txt

# The spares and ties and their nets are dont_touch, which odb enforces on a
# connection, so it is lifted for the move alone
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list [$inst isDoNotTouch] [expr {$old eq "NULL" ? 0 : [$old isDoNotTouch]}] \
    [expr {$net eq "NULL" ? 0 : [$net isDoNotTouch]}]]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach object [list $inst $old $net] flag $flags {
    if {$object ne "NULL"} {
      $object setDoNotTouch $flag
    }
  }
}

# Pins off their 1.1 nets, each net's piece of wire to the pin removed
set report [open $build/reports/metal_edit$suffix.txt w]
set pruned [dict create]
foreach {pin from to} $metal(moves) {
  set iterm [db_iterm $block $pin]
  set net [$iterm getNet]
  if {$from eq ""} {
    if {$net ne "NULL"} {
      error "metal: $pin is on [$net getName], listed as open"
    }
    continue
  }
  if {$net eq "NULL" || [$net getName] ne [db_name $from]} {
    error "metal: $pin is not on $from"
  }
  set boxes [pin_boxes $iterm]
  set dangling_before [dangling_nodes $net]
  set pieces_before [net_pieces $net]
  move_pin $iterm NULL
  # METAL_PRUNE_FAULT=wire leaves the wire as it was, which the open-end
  # count below must refuse
  set removed {}
  if {![info exists ::env(METAL_PRUNE_FAULT)] || $::env(METAL_PRUNE_FAULT) ne "wire"} {
    set removed [prune_wire $net $boxes]
  }
  dict set pruned [$net getName] 1
  set layers [dict create]
  foreach shape $removed {
    lassign $shape kind nodes
    if {$kind eq "patch"} {
      dict incr layers [lindex $nodes 0]
      continue
    }
    foreach node $nodes {
      dict incr layers [lindex $node 0]
    }
  }
  set dangling [dangling_nodes $net]
  if {$dangling > $dangling_before} {
    error "metal: net $from has $dangling open ends after the pin went, $dangling_before before"
  }
  set pieces [net_pieces $net]
  if {$pieces > 1} {
    error "metal: net $from is in $pieces pieces after the pin went, $pieces_before before"
  }
  set left [expr {[$net getWire] eq "NULL" ? "no wire left" : "[llength [wire_paths [$net getWire]]] paths left"}]
  puts $report "off $from: $pin, [llength $removed] paths removed (nodes on [join [lsort [dict keys $layers]] {, }]), $left, [llength [$net getITerms]] pins left, $dangling open ends ($dangling_before before), $pieces pieces ($pieces_before before)"
}

# Pins on their 1.2 nets
set created {}
foreach {pin from to} $metal(moves) {
  set iterm [db_iterm $block $pin]
  set net [$block findNet [db_name $to]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $to]
    $net setSigType SIGNAL
    lappend created $to
  }
  move_pin $iterm $net
  puts $report "on $to: $pin"
}
puts $report "nets created: [join $created {, }]"

# Nets to route: every one without a wire
foreach name $metal(routed) {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal: net $name to route is missing or has a wire"
  }
}

# Instances unchanged
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr changed
  }
}
if {$changed || [dict size $cells] != [llength [$block getInsts]]} {
  error "metal: $changed instances changed, [llength [$block getInsts]] for [dict size $cells]"
}
puts $report "instances: [dict size $cells], none added, removed, moved or resized"

# Wires of every other net as they were
write_wire_signatures $build/reports/metal_signatures.txt
set before [read_wire_signatures $build/reports/metal_signatures_before$suffix.txt]
set after [read_wire_signatures $build/reports/metal_signatures.txt]
set other_changed {}
dict for {name signature} $before {
  if {[dict exists $pruned $name]} continue
  if {![dict exists $after $name] || [dict get $after $name] != $signature} {
    lappend other_changed $name
  }
}
if {[llength $other_changed]} {
  error "metal: wires changed on nets that lost no pin: [join $other_changed {, }]"
}
puts $report "wires: [dict size $pruned] nets pruned, [expr {[dict size $before] - [dict size $pruned]}] others as they were"
close $report

save_stage 6_1_metal_edit
write_verilog $build/6_1_metal.v
puts [exec cat $build/reports/metal_edit.txt]
puts "metal edit: [elapsed $start]"
