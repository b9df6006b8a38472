# Release 1.2 metal patch, route session on M2 to M4. Its database is not
# saved: the new wires go to the finish session as text.

source flow/lib.tcl
source flow/eco_wires.tcl
source eco/metal_changes.tcl
set start [clock milliseconds]
file delete $build/reports/metal_route.txt $build/reports/metal_wires.txt $build/reports/metal_drc.rpt
load_stage 6_1_metal_edit
set block [ord::get_db_block]

set routed [dict create]
foreach name $metal(routed) {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal route: net $name is missing or has a wire"
  }
  # Guides of 1.1's global route, kept in the database, reach M7
  $net clearGuides
  dict set routed [$net getName] $net
}

# Every routed net is held as special metal of the same shapes, so that the
# router neither routes nor rips it. Lowering the top layer to M4 with the
# wires left as they are stops at DRT-0155 on the nets that reach M5 to M7.
set held 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [wire_to_special $net]
    incr held
  } elseif {![dict exists $routed [$net getName]]} {
    # Open nets without wire keep no 1.1 guide either, which could reach M7
    $net clearGuides
    lappend unrouted [$net getName]
  }
}
puts "metal route: $held nets held as fixed metal ($shapes shapes), [dict size $routed] to route, [llength $unrouted] others without wire, [elapsed $start]"

clear_pin_access
set_thread_count $eco(threads)
# The clock range comes down too, since global routing takes the higher top
set_routing_layers -signal [join $metal(signal_layers) -] -clock [join $metal(signal_layers) -]
set global_start [clock milliseconds]
global_route -verbose -allow_congestion -congestion_report_file $build/reports/metal_congestion.rpt
set guides {}
dict for {name net} $routed {
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  lappend guides "$name [llength [$net getGuides]] on [join [lsort -unique $layers] {, }]"
}
puts "metal route: guides [join $guides {; }]"
puts "metal route: global route [elapsed $global_start]"

set route_start [clock milliseconds]
set status finished
if {[catch {
  detailed_route -droute_end_iter $detailed_routing(end_iteration) \
    -output_drc $build/reports/metal_drc.rpt -verbose 1
} message]} {
  set status "stopped ($message)"
}
set route_time [elapsed $route_start]

set markers -1
if {$status eq "finished"} {
  if {![file exists $build/reports/metal_drc.rpt]} {
    error "metal route: the router wrote no marker report"
  }
  set markers 0
  set drc [open $build/reports/metal_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  # The wires and report as flow/eco_route.tcl writes them; that script is
  # an input of release 1.1's build and stays as it is
  set out [open $build/reports/metal_wires.txt w]
  set missing {}
  foreach name [lsort [dict keys $routed]] {
    set wire [[dict get $routed $name] getWire]
    if {$wire eq "NULL"} {
      lappend missing $name
      continue
    }
    puts $out [list $name [wire_ops $wire]]
  }
  close $out
  if {[llength $missing]} {
    set status "finished without a wire for [join $missing {, }]"
  }
}
set report [open $build/reports/metal_route.txt w]
puts $report [list status $status]
puts $report [list markers $markers]
puts $report [list held $held]
puts $report [list routed [dict size $routed]]
puts $report [list unrouted [llength $unrouted]]
puts $report [list time $route_time]
close $report
puts "metal route: $status, $markers markers, [dict size $routed] nets routed with $held held, detailed route $route_time"
