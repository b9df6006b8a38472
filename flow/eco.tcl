# Timing ECO on the routed bpu, before fill

# Parasitics are extracted at both corners. Where func misses setup or hold,
# and eco(repair) is set, one repair round moves only the cells it adds or
# resizes and routes again only the nets on their pins; otherwise the
# database passes through.
source flow/lib.tcl
set start [clock milliseconds]
load_stage_corners 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_parasitics
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
set ::clock_tree_built 1
set_dont_use $synth(dont_use)

proc extract {} {
  global kit
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
}

# Worst setup at the slow corner and hold at the fast one in func. The other
# modes were clean at global route and are judged by the sign-off run: one
# session holds one mode's constraints only.
proc func_slacks {file} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set line [format "func setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
  set report [open $file w]
  puts $report $line
  close $report
  puts "eco: $line"
  return [list $setup $hold]
}

read_constraints func
extract
lassign [func_slacks $build/reports/eco_before.txt] setup hold
report_stage_timing $build/reports/eco_timing_before.txt

if {$setup >= 0 && $hold >= 0} {
  puts "eco: func meets setup and hold, nothing to repair"
} elseif {!$eco(repair)} {
  puts "eco: func misses, and the repair round is off"
} else {
  set repaired 1
  # Cells as they stand, to find those the repair adds, resizes or moves
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco(setup_margin)
  }
  unset_dont_use [get_lib_cells $cts(hold_cells)]
  repair_timing -hold -hold_margin $eco(hold_margin)
  set_dont_use $synth(dont_use)

  # repair_timing leaves endpoints that it cannot mend (RSZ-0064). Each of
  # those with setup to spare gets a delay cell beside it, up to three deep.
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $eco(hold_margin)] {
      lappend found [get_full_name [$path_end pin]]
    }
    set inserted 0
    foreach name $found {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $eco(hold_setup_room)} {
        puts "eco: $name misses hold with too little setup to spare"
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      incr count
      insert_buffer -load_pins $name -buffer_cell $eco(hold_cell) -buffer_name eco_hold_$count \
        -net_name eco_hold_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
    puts "eco: round $round, [llength $found] hold endpoints, $inserted delay cells"
    if {$inserted == 0} {
      break
    }
  }

  # Only the new and resized cells move in legalization
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of every net on a changed or moved cell go, and are routed again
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
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
  foreach {layer adjustment} $global_routing(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The routed wires fill some global cells past their capacity, so the
  # incremental route reports congestion that the detailed router clears
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
  detailed_route -droute_end_iter $detailed_routing(end_iteration) \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
  global_connect
  check_supplies
  extract
  func_slacks $build/reports/eco_after.txt
}

# Extraction drops the router's patches from the database, so an unrepaired
# design passes on as the routed file itself. The repair round works on the
# extracted database, which has lost them: one more reason it is off.
if {[info exists repaired]} {
  save_stage 5_3_eco
  report_stage_timing $build/reports/eco_timing.txt
} else {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  file mtime $build/5_3_eco.odb [clock seconds]
}
puts "eco stage: [elapsed $start]"
