# Timing ECO on the routed bpu after the setup swaps (5_2_setup), before fill

# Analysis sessions, one corner each as in the sign-off run: FF lists the
# func hold endpoints under the margin, SS keeps those with setup to spare
# and writes the list for the edit session (flow/eco_edit.tcl). Extraction
# drops the router's patches from the database, so neither session saves it.
source flow/lib.tcl
source flow/extract.tcl
set start [clock milliseconds]
set corner $::env(ECO_CORNER)
source $kit(dir)/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build/5_2_setup.odb
set_wire_parasitics
set ::clock_tree_built 1
set_dont_use $synth(dont_use)
read_constraints func
extract_spef $build/reports/eco_$corner.spef

# Func only: the other modes were clean at global route and are judged by
# the sign-off run, and one session holds one mode's constraints
set report [open $build/reports/eco_timing_$corner.txt w]
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1 -format end
  puts $report [sta::redirect_string_end]
}
close $report

if {$corner eq "FF"} {
  # Pins that the edit session's earlier routes named belong to the last run
  file delete $build/reports/eco_clear_pins.txt
  set hold [sta::worst_slack -min]
  puts [format "eco: func hold %.1f ps at FF" $hold]
  set list [open $build/reports/eco_hold.txt w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco(hold_margin)] {
    puts $list "[get_full_name [$path_end pin]] [get_property $path_end slack]"
  }
  close $list
} else {
  # Each endpoint with setup to spare gets the delay cells that its miss
  # needs; the edit session places them
  set setup_slack [sta::worst_slack -max]
  puts [format "eco: func setup %.1f ps at SS" $setup_slack]
  set list [open $build/reports/eco_endpoints.txt w]
  puts $list "# endpoint, delay cells ($eco(hold_cell), $eco(hold_cell_delay) ps each at FF)"
  set listed 0
  set skipped 0
  set hold_list [open $build/reports/eco_hold.txt]
  while {[gets $hold_list line] >= 0} {
    lassign $line name slack
    if {[get_property [get_pins $name] slack_max] < $eco(hold_setup_room)} {
      puts "eco: $name misses hold with too little setup to spare"
      incr skipped
      continue
    }
    set cells [expr {int(ceil(($eco(hold_margin) - $slack) / $eco(hold_cell_delay)))}]
    puts $list "$name $cells"
    incr listed
  }
  close $hold_list
  close $list
  puts "eco: $listed hold endpoints under $eco(hold_margin) ps at FF listed, $skipped without setup room"
  if {$setup_slack < 0} {
    puts "eco: func misses setup, which this stage does not repair"
  }
  if {!$eco(repair) || $listed == 0} {
    file delete $build/reports/eco_endpoints.txt
  }

  # Slew at SS as routed: the drivers of pins within the margin of their
  # limit. The limit is tightened by the margin for the report, whose every
  # line is read.
  set_max_transition [expr {$eco(slew_limit) - $eco(slew_margin)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set slew_report [sta::redirect_string_end]
  set drivers [dict create]
  set pins 0
  foreach line [split $slew_report "\n"] {
    if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "eco: unparsed line in the slew report: $line"
    }
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports $pin_name]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  set list [open $build/reports/eco_slew.txt w]
  puts $list "# driver, cell: the drivers of pins within $eco(slew_margin) ps of their slew limit at SS"
  dict for {name cell} $drivers {
    puts $list "$name $cell"
  }
  close $list
  puts "eco: $pins pins within $eco(slew_margin) ps of their slew limit at SS, [dict size $drivers] drivers listed"
  if {!$eco(repair) || [dict size $drivers] == 0} {
    file delete $build/reports/eco_slew.txt
  }
}
puts "eco analysis at $corner: [elapsed $start]"
