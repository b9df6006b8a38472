# Timing ECO, route session: the nets that the edit session listed are
# routed with every other wire held. Each other routed net is made special,
# its wire's shapes special wires (flow/eco_wires.tcl), so that the detailed
# router sees it as fixed metal, routes no wire of it and has nothing else
# to do away from the edit. The new wires go to a text file for the finish
# session (flow/eco_finish.tcl), which writes them into the edited database;
# this session's database, with its special nets, is not saved.
source flow/lib.tcl
source flow/eco_wires.tcl
set start [clock milliseconds]
file delete $build/reports/eco_route.txt $build/reports/eco_wires.txt $build/reports/eco_drc.rpt \
  $build/reports/eco_release_next.txt
load_stage 5_3_eco_edit
set block [ord::get_db_block]

# Held nets that an earlier attempt's markers named are routed too
set released [dict create]
if {[file exists $build/reports/eco_release_nets.txt]} {
  set list [open $build/reports/eco_release_nets.txt]
  while {[gets $list line] >= 0} {
    dict set released [lindex $line 0] 1
  }
  close $list
}

set routed [dict create]
set list [open $build/reports/eco_routed_nets.txt]
while {[gets $list line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || ([$net getWire] ne "NULL" && ![dict exists $released $name])} {
    error "eco route: listed net $name is missing or has a wire"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name $net
}
close $list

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
    # Nets that the route stage left without wire: the router sees them as
    # the route stage did
    lappend unrouted [$net getName]
  }
}
puts "eco route: $held nets held as fixed metal ($shapes shapes), [dict size $routed] to route ([dict size $released] of them released after markers), [llength $unrouted] others without wire, [elapsed $start]"

clear_pin_access

set_thread_count $eco(threads)
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
set route_start [clock milliseconds]
set status finished
if {[catch {
  detailed_route -droute_end_iter $detailed_routing(end_iteration) \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
} message]} {
  set status "stopped ($message)"
}
set route_time [elapsed $route_start]

# Markers left, from the router's report: one entry each
set markers -1
if {$status eq "finished"} {
  if {![file exists $build/reports/eco_drc.rpt]} {
    error "eco route: the router wrote no marker report"
  }
  set markers 0
  set named [dict create]
  set drc [open $build/reports/eco_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
        dict set named [$net getName] 1
      }
    }
  }
  close $drc

  # Held nets in the markers, for flow/eco_edit.sh to route with the others
  # in another bounded attempt
  set out [open $build/reports/eco_release_next.txt w]
  foreach name [lsort [dict keys $named]] {
    puts $out [list $name]
  }
  close $out
  set out [open $build/reports/eco_wires.txt w]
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
set report [open $build/reports/eco_route.txt w]
puts $report [list status $status]
puts $report [list markers $markers]
puts $report [list held $held]
puts $report [list routed [dict size $routed]]
puts $report [list unrouted [llength $unrouted]]
puts $report [list time $route_time]
close $report
puts "eco route: $status, $markers markers, [dict size $routed] nets routed with $held held, detailed route $route_time"
