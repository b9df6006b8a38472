# Release 1.2 metal patch, timing of the patched nets at METAL_CORNER

source flow/lib.tcl
source flow/extract.tcl
source flow/eco_wires.tcl
source eco/metal_changes.tcl
set start [clock milliseconds]
set corner $::env(METAL_CORNER)
set mode [expr {[info exists ::env(METAL_MODE)] ? $::env(METAL_MODE) : "func"}]

source $kit(dir)/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build/6_1_metal.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
extract_spef $build/reports/metal_${corner}_$mode.spef

# Centre-line length: consecutive points of a path, across its vias
proc routed_length {net} {
  global dbu
  set length 0
  set last {}
  foreach op [wire_ops [$net getWire]] {
    switch -- [lindex $op 0] {
      path - junction - short {
        set last {}
      }
      point - point_ext {
        set point [lrange $op 2 3]
        if {[llength $last]} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
  }
  expr {double($length) / $dbu}
}

proc pin_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_slew {name} {
  set pin [get_pins $name]
  set worst 0.0
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {$slew eq ""} {
      error "metal timing: no slew at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set report [open $build/reports/metal_timing_${corner}_$mode.txt w]
puts $report "Corner $corner, mode $mode, extracted parasitics, slew limit $eco(slew_limit) ps"
puts $report ""
puts $report [format "%-24s %-18s %-34s %9s %9s %9s" net from to manhattan routed slew]
set worst_slew 0.0
foreach {name pins} $metal(segments) {
  set net [$block findNet [db_name $name]]
  set driver [db_iterm $block [lindex $pins 0]]
  set routed [routed_length $net]
  foreach load [lrange $pins 1 end] {
    lassign [pin_xy $driver] x1 y1
    lassign [pin_xy [db_iterm $block $load]] x2 y2
    set slew [pin_slew $load]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $report [format "%-24s %-18s %-34s %6.1f um %6.1f um %6.1f ps" $name [lindex $pins 0] $load \
      [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $routed $slew]
  }
}
foreach name $metal(routed) {
  if {[dict exists $metal(segments) $name]} continue
  set net [$block findNet [db_name $name]]
  puts $report [format "%-24s %-53s %6.1f um" $name "tie net" [routed_length $net]]
}
puts $report [format "Worst slew on the segments: %.1f ps" $worst_slew]
puts $report ""

# Setup and hold through the gates' B pins, and through A for comparison
foreach input {B A} {
  foreach side {max min} {
    foreach slot {0 1} {
      set pin [get_pins [db_name "u_update.g_slot\[$slot\].u_alloc_gate/$input"]]
      set path [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1] 0]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$path eq "" && $mode eq "func"} {
        error "metal timing: no $side path through [get_full_name $pin]"
      }
      # Scan enable high in shift mode leaves no path through the gates
      if {$path eq ""} {
        puts $report [format "%-5s %-38s no timed path in $mode" $check [get_full_name $pin]]
        continue
      }
      puts $report [format "%-5s %-38s slack %7.1f ps from %s to %s" $check \
        [get_full_name $pin] [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $report ""
sta::redirect_string_begin
report_checks -path_delay max -through [get_pins [db_name "u_update.g_slot\[0\].u_alloc_gate/B"]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_pins [db_name "u_update.g_slot\[0\].u_alloc_gate/B"]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts $report [sta::redirect_string_end]
close $report
puts [exec head -20 $build/reports/metal_timing_${corner}_$mode.txt]
if {$worst_slew > $eco(slew_limit)} {
  error "metal timing: slew $worst_slew ps over the limit"
}
puts "metal timing at $corner in $mode: [elapsed $start]"
