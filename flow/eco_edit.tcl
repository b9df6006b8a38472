# Timing ECO, edit session: delay cells at the hold endpoints that the
# analysis session listed, on the routed database as the router left it.
source flow/lib.tcl
source flow/eco_access.tcl
set start [clock milliseconds]
set slew_listed [file exists $build/reports/eco_slew.txt]
if {![file exists $build/reports/eco_endpoints.txt] && !$slew_listed} {
  # Nothing to repair: the routed database passes on as it is
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  file mtime $build/5_3_eco.odb [clock seconds]
  set report [open $build/reports/eco_result.txt w]
  puts $report "eco: nothing listed, the routed database passes on"
  close $report
  puts "eco edit: nothing listed, the routed database passes on"
  exit
}
load_stage 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]

# Slew: each listed driver takes the SLVT variant of its cell, which has the
# footprint and pins of the LVT one, so its wires stay as they are
set swapped 0
set kept_cells {}
if {$slew_listed} {
  set list [open $build/reports/eco_slew.txt]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name cell
    set variant [regsub -- "$eco(slew_vt_from)\$" $cell $eco(slew_vt_to)]
    if {$variant eq $cell || [get_lib_cells -quiet */$variant] eq ""} {
      lappend kept_cells "$name ($cell)"
      continue
    }
    replace_cell $name $variant
    incr swapped
  }
  close $list
  puts "eco: $swapped slew drivers take their $eco(slew_vt_to) variant, [llength $kept_cells] without one: [join $kept_cells {, }]"
}
if {![file exists $build/reports/eco_endpoints.txt]} {
  # No hold edit: the swapped cells keep their wires, so nothing is routed
  global_connect
  check_supplies
  save_stage 5_3_eco
  set report [open $build/reports/eco_result.txt w]
  puts $report "eco: no hold endpoint listed; $swapped slew drivers swapped to $eco(slew_vt_to), [llength $kept_cells] without a variant, no wire changed"
  close $report
  puts "eco edit: $swapped slew drivers swapped, no hold endpoint, nothing routed, [elapsed $start]"
  exit
}

set list [open $build/reports/eco_endpoints.txt]
set endpoints {}
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend endpoints $line
}
close $list

# Cells as they stand, to find those added or moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set count 0
foreach entry $endpoints {
  lassign $entry name cells
  set pin [get_pins $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $cells} {incr i} {
    incr count
    insert_buffer -load_pins $name -buffer_cell $eco(hold_cell) -buffer_name eco_hold_$count \
      -net_name eco_hold_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
puts "eco: [llength $endpoints] endpoints, $count delay cells"

# Only the new cells move in legalization. In run 05 a delay cell placed
# against a register took the access point of its SE pin, and the router
# stopped (DRT-1231), so the new cells keep two sites clear on each side.
set_placement_padding -masters $eco(hold_cell) -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net on a new or moved cell go, and are routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Pins that the router would find without access point (flow/eco_access.tcl)
set access_pins [pins_off_their_access]
foreach pin $access_pins {
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
puts "eco: [llength $access_pins] pins touched by their wires away from their access points: [join $access_pins {, }]"

# A route of this stage that stopped on a pin without access point
# (DRT-1231) anyway names it; flow/eco_edit.sh runs the session again with
# the pins listed, and their nets are cleared too
set cleared 0
if {[file exists $build/reports/eco_clear_pins.txt]} {
  set list [open $build/reports/eco_clear_pins.txt]
  while {[gets $list pin] >= 0} {
    if {[string trim $pin] eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin that an earlier route named"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin that an earlier route named"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    incr cleared
  }
  close $list
}
puts "eco: $cleared pins named by earlier attempts of this stage"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"

# Wire lengths of every other net as they stand, to show what the route
# keeps
set kept [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [[$net getWire] getLength]
  }
}
foreach {layer adjustment} $global_routing(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
set_thread_count $eco(threads)

# A route that stops on pins without access point lists them and exits 3,
# so that flow/eco_edit.sh runs the session again with their nets cleared.
# A route that stops otherwise, or on the last attempt, leaves the routed
# database to pass on unrepaired, and says so in the stage's report, so
# that sign-off judges the misses.
proc route {} {
  global build detailed_routing
  detailed_route -droute_end_iter $detailed_routing(end_iteration) \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
}
if {[catch {tee -variable route_log route} message]} {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 1}]
  if {$message eq "DRT-1231" && [llength $pins] > 0 && $attempt < $attempts} {
    set list [open $build/reports/eco_clear_pins.txt a]
    foreach pin $pins {
      puts $list $pin
    }
    close $list
    puts "eco: attempt $attempt stopped on [join $pins {, }] without access point; their nets are cleared in the next"
    exit 3
  }
  set report [open $build/reports/eco_result.txt w]
  puts $report "eco: the route stopped ($message [join $pins {, }]) on attempt $attempt of $attempts; the routed database passes on unrepaired"
  close $report
  puts "eco: the route stopped ($message) on attempt $attempt of $attempts; the routed database passes on unrepaired"
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  file mtime $build/5_3_eco.odb [clock seconds]
  exit
}
# Nets away from the edit whose wires the route changed
set changed 0
dict for {name length} $kept {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
    incr changed
  }
}
puts "eco: [dict size $kept] nets away from the edit, [expr {[dict size $kept] - $changed}] with their wires as they were, $changed changed by the route"

global_connect
check_supplies
save_stage 5_3_eco
set report [open $build/reports/eco_result.txt w]
puts $report "eco: [dict size $kept] nets away from the edit, [expr {[dict size $kept] - $changed}] with their wires as they were, $changed changed by the route"
puts $report "eco: $swapped slew drivers swapped to $eco(slew_vt_to), [llength $kept_cells] without a variant"
puts $report "eco: $count delay cells at [llength $endpoints] endpoints, routed in attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}], with the nets of [llength $access_pins] pins off their access points and $cleared pins that earlier attempts named cleared too"
close $report
puts "eco edit: [elapsed $start]"
