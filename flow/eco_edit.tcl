# Timing ECO, edit session: delay cells at the hold endpoints that the
# analysis session listed, on the routed database as the router left it.
# The nets that the edit touches lose their wires and get new guides; the
# route session (flow/eco_route.tcl) routes them with every other wire held,
# and the finish session (flow/eco_finish.tcl) writes the database that
# passes on.
source flow/lib.tcl
source flow/eco_access.tcl
source flow/eco_wires.tcl
set start [clock milliseconds]
file delete $build/reports/eco_routed_nets.txt $build/reports/eco_release_nets.txt
set slew_listed [file exists $build/reports/eco_slew.txt]
set hold_listed [file exists $build/reports/eco_endpoints.txt]
load_stage 5_2_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]

# Cells as they stand, to find those added, resized or moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew: the loads of each listed driver's net go to repeaters. A net of up
# to eco(repeater_loads) loads gets one repeater halfway between the driver
# and the centre of its loads, so that each half of the wire carries a
# quarter of its RC. A larger net is cut in halves across the longer side of
# its loads' box until each group is that small, and each group gets a
# repeater at its own centre. In run 23 a single repeater for all loads put
# a BUFx4f on nets of 83 and 105 loads, which sign-off read at 375 ps. In
# run 17 the Vt swap below, then the only repair here, left four pins at
# 333.7 to 345.6 ps against 320 at sign-off's SS; in run 19 the resizer's
# repair_design, which sized from its own wire estimates (EST-0027) and not
# from the extracted ones, left place9153's two-load net, which the
# extraction read at 327.4 ps before the ECO and sign-off at 337.4 after.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

global_route -start_incremental
set repeaters 0
set split_nets 0
if {$slew_listed} {
  set list [open $build/reports/eco_slew.txt]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set name [lindex $line 0]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco edit: listed slew driver $name is not in the design"
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [list [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] $load_x $load_y]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set groups [load_groups $loads $eco(repeater_loads)]
    if {[llength $groups] > 1} {
      incr split_nets
    }
    foreach group $groups {
      lassign [centre $group] x y
      if {[llength $groups] == 1} {
        lassign [$output getAvgXY] found driver_x driver_y
        set x [expr {($driver_x + $x) / 2}]
        set y [expr {($driver_y + $y) / 2}]
      }
      incr repeaters
      insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $eco(repeater_cell) \
        -buffer_name eco_slew_$repeaters -net_name eco_slew_net_$repeaters \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  close $list
}
puts "eco: $repeaters repeaters on the listed slew drivers' nets, $split_nets of them in groups of up to $eco(repeater_loads) loads"

# Slew: each listed driver takes the SLVT variant of its cell, which has the
# footprint and pins of the LVT one, so its wires stay as they are
set swapped 0
set kept_cells {}
if {$slew_listed} {
  set list [open $build/reports/eco_slew.txt]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name cell
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco edit: listed slew driver $name is not in the design"
    }
    set cell [[$inst getMaster] getName]
    set variant [regsub -- "$eco(slew_vt_from)\$" $cell $eco(slew_vt_to)]
    if {$variant eq $cell || [get_lib_cells -quiet */$variant] eq ""} {
      lappend kept_cells "$name ($cell)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $variant]
    incr swapped
  }
  close $list
  puts "eco: $swapped slew drivers take their $eco(slew_vt_to) variant, [llength $kept_cells] without one: [join $kept_cells {, }]"
}
if {!$hold_listed && !$repeaters} {
  # No edit that moves a wire: the swapped cells keep their wires, so
  # nothing is routed
  global_connect
  check_supplies
  save_stage 5_3_eco
  set report [open $build/reports/eco_result.txt w]
  puts $report "eco: no hold endpoint listed, no slew repeater; $swapped slew drivers swapped to $eco(slew_vt_to), [llength $kept_cells] without a variant, no wire changed"
  close $report
  puts "eco edit: $swapped slew drivers swapped, no hold endpoint, nothing routed, [elapsed $start]"
  exit
}

set endpoints {}
if {$hold_listed} {
set list [open $build/reports/eco_endpoints.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend endpoints $line
}
close $list
}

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

# Only the new and resized cells move in legalization. In run 05 a delay
# cell placed against a register took the access point of its SE pin, and
# the router stopped (DRT-1231), so the new cells keep two sites clear on
# each side.
set_placement_padding -masters $eco(hold_cell) -left 2 -right 2
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 2 2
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

# Nets whose wires pass over or beside a new cell on M1 to M3, or whose vias
# from there stand within eco(release_margin) of it, are routed again too,
# so that the router can reach the new cells' pins with every other wire
# held. Clock nets keep their wires.
set margin [expr {round($eco(release_margin) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc boxes_overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}
set release_layers {M1 M2 M3}
set release_vias {VIA12 VIA23}
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]] \
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set near 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      if {[$via getName] ni $release_vias} {
        continue
      }
      set shape_box [list $x $y $x $y]
    } else {
      lassign $shape - layer xl yl xh yh
      if {[$layer getName] ni $release_layers} {
        continue
      }
      set shape_box [list $xl $yl $xh $yh]
    }
    foreach box $boxes {
      if {[boxes_overlap $box $shape_box]} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {$near} {
    dict set nets [$net getName] $net
    incr released
  }
}
puts "eco: $released nets beside the [llength $boxes] new cells"

# Every routed net's wire as it stands, to show which the route keeps
write_wire_signatures $build/reports/eco_signatures.txt
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
foreach {layer adjustment} $global_routing(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
# The edited database, its wires as the route stage left them but for the
# nets listed, goes to the route session (flow/eco_route.tcl)
save_stage 5_3_eco_edit
set list [open $build/reports/eco_routed_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $list [list $name]
}
close $list
set report [open $build/reports/eco_edit.txt w]
puts $report "eco: $repeaters slew repeaters; $swapped slew drivers swapped to $eco(slew_vt_to), [llength $kept_cells] without a variant"
puts $report "eco: $count delay cells at [llength $endpoints] endpoints; [dict size $nets] nets to route, [llength $access_pins] of them for pins off their access points and $released beside the new cells"
close $report
puts "eco edit: [elapsed $start]"
