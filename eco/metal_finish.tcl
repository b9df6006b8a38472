# Release 1.2 metal patch, finish session: new wires written, old ones checked

source flow/lib.tcl
source flow/eco_wires.tcl
source eco/metal_changes.tcl
source eco/metal_layers.tcl
set start [clock milliseconds]
load_stage 6_1_metal_edit
set block [ord::get_db_block]

set route_report [dict create]
set list [open $build/reports/metal_route.txt]
while {[gets $list line] >= 0} {
  dict set route_report {*}$line
}
close $list
if {[dict get $route_report status] ne "finished" || [dict get $route_report markers] != 0} {
  error "metal finish: the route session [dict get $route_report status] with [dict get $route_report markers] markers"
}

# The route session's wires, read back and compared with their text, on
# the signal layers alone
set top [[[$block getTech] findLayer [lindex $metal(signal_layers) end]] getRoutingLevel]
set routed [dict create]
set list [open $build/reports/metal_wires.txt]
while {[gets $list line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal finish: wire for net $name, which is missing or has a wire"
  }
  encode_wire $net $ops
  if {[wire_ops [$net getWire]] ne $ops} {
    error "metal finish: the wire written for net $name differs from the route session's"
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
    } else {
      set layer [lindex $shape 1]
    }
    if {[$layer getRoutingLevel] > $top} {
      error "metal finish: net $name has a shape on [$layer getName]"
    }
  }
  dict set routed $name 1
}
close $list
foreach name $metal(routed) {
  if {![dict exists $routed [db_name $name]]} {
    error "metal finish: no wire for $name"
  }
}

# Every other net against its wire after the edit
set before [read_wire_signatures $build/reports/metal_signatures.txt]
set kept 0
set changed {}
dict for {name signature} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [zlib crc32 [wire_ops [$net getWire]]] == $signature} {
    incr kept
  } else {
    lappend changed $name
  }
}

# A copy of the base counts with one shape changed (METAL_BASE_LAYERS) must
# fail here
set after [layer_counts $block]
set base_file $build/reports/metal_layers_base.txt
set report_file $build/reports/metal_finish.txt
if {[info exists ::env(METAL_BASE_LAYERS)]} {
  set base_file $::env(METAL_BASE_LAYERS)
  set report_file $build/reports/metal_finish_fault.txt
}
set base [read_layer_counts $base_file]

set report [open $report_file w]
puts $report "wires: [dict size $routed] nets written, $kept other nets as after the edit, [llength $changed] changed [join $changed {, }]"
puts $report [format "%-16s %10s %10s %8s  %s" layer "1.1" "1.2" change checksum]
set frozen_changed {}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $base] [dict keys $after]]]] {
  lassign [expr {[dict exists $base $key] ? [dict get $base $key] : {0 0}}] old old_sum
  lassign [expr {[dict exists $after $key] ? [dict get $after $key] : {0 0}}] new new_sum
  puts $report [format "%-16s %10d %10d %+8d  %s" $key $old $new [expr {$new - $old}] \
    [expr {$old_sum == $new_sum ? "same" : "differs"}]]
  set layers [split [lindex $key 0] -]
  if {$old_sum != $new_sum && ([lindex $layers 0] in $metal(frozen_layers) || [lindex $layers end] in $metal(frozen_layers))} {
    lappend frozen_changed $key
  }
}
puts $report "frozen layers ([join $metal(frozen_layers) {, }]) and their vias: [expr {[llength $frozen_changed] ? "changed on [join $frozen_changed {, }]" : "shapes unchanged"}]"
close $report
puts [exec cat $report_file]
if {[llength $changed] || [llength $frozen_changed]} {
  error "metal finish: [llength $changed] other nets changed, frozen layers changed on [join $frozen_changed {, }]"
}

global_connect
save_stage 6_1_metal
write_def $build/6_1_metal.def
write_verilog $build/6_1_metal.v
puts "metal finish: [elapsed $start]"
