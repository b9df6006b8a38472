# Slew at both corners on the ECO's database, as routed: the drivers of pins
# within the margin of their limit take the SLVT variant of their cell, which
# has the LVT cell's footprint and pins, so no wire changes. The ECO looks at
# SS alone, and run 11 found a placement buffer's 124-load net at 314 ps
# there but 331 ps at FF, where the loads' pins are larger.
# SLEW_CORNER=SS or FF lists that corner's drivers in a session of its own,
# since extraction drops the router's patches and such a session saves
# nothing; without it, the listed drivers are swapped and the database saved.

source flow/lib.tcl
source flow/extract.tcl
set start [clock milliseconds]
set list_file $build/reports/slew_drivers.txt

if {[info exists ::env(SLEW_CORNER)]} {
  set corner $::env(SLEW_CORNER)
  source $kit(dir)/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build/5_3_eco.odb
  set_wire_parasitics
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  extract_spef $build/reports/slew_$corner.spef

  # Every line of the report is read, with the limit tightened by the margin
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
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name slew]} {
      error "slew: unparsed line in the slew report: $line"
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
  set list [open $list_file a]
  dict for {name cell} $drivers {
    puts $list "$name $cell $corner"
  }
  close $list
  puts "slew: $pins pins within $eco(slew_margin) ps of their limit at $corner, [dict size $drivers] drivers: [join [dict keys $drivers] {, }]"
  puts "slew analysis at $corner: [elapsed $start]"
  exit
}

load_stage 5_3_eco
set swapped {}
set kept_cells {}
if {[file exists $list_file]} {
  set list [open $list_file]
  while {[gets $list line] >= 0} {
    lassign $line name cell corner
    if {$name in $swapped} {
      continue
    }
    set variant [regsub -- "$eco(slew_vt_from)\$" $cell $eco(slew_vt_to)]
    if {$variant eq $cell || [get_lib_cells -quiet */$variant] eq ""} {
      lappend kept_cells "$name ($cell)"
      continue
    }
    replace_cell $name $variant
    lappend swapped $name
  }
  close $list
}
global_connect
check_supplies
save_stage 5_4_slew
puts "slew: [llength $swapped] drivers take their $eco(slew_vt_to) variant, [llength $kept_cells] without one: [join $kept_cells {, }]"
puts "slew: [elapsed $start]"
