# Global route of bpu on M2 to M7, the timing and congestion it gives, and
# setup and hold repair on its parasitics at both corners.

source flow/lib.tcl
set start [clock milliseconds]
load_stage_corners 4_cts
set block [ord::get_db_block]
set_wire_parasitics
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_dont_use $synth(dont_use)

set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $global_routing(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set step [clock milliseconds]
pin_access

# Overflowed gcells, one entry each in the report, which the router writes
# only when there are any; a few are left to the detailed router, more stop
# the stage
proc check_overflow {report} {
  global global_routing
  set overflowed 0
  if {[file exists $report]} {
    set file [open $report]
    set overflowed [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "global route: $overflowed overflowed gcells in [file tail $report], at most $global_routing(overflow_gcells) allowed"
  if {$overflowed > $global_routing(overflow_gcells)} {
    error "global route: $overflowed overflowed gcells"
  }
}

file delete -force $build/reports/congestion.rpt
global_route -congestion_iterations $global_routing(congestion_iterations) \
  -congestion_report_file $build/reports/congestion.rpt -verbose -allow_congestion
check_overflow $build/reports/congestion.rpt
estimate_parasitics -global_routing
puts "global route: [elapsed $step]"

# Timing as routed, before any repair
report_stage_timing $build/reports/grt_timing_before_repair.txt

# Repair in func mode, as after the clock tree
set step [clock milliseconds]
global_route -start_incremental
repair_design -slew_margin $global_routing(slew_margin) -cap_margin $global_routing(cap_margin)
repair_timing -setup -setup_margin $global_routing(setup_margin) -repair_tns 100
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $global_routing(hold_margin)
set_dont_use $synth(dont_use)
detailed_placement
file delete -force $build/reports/congestion_after_repair.rpt
global_route -end_incremental -congestion_report_file $build/reports/congestion_after_repair.rpt -allow_congestion
check_overflow $build/reports/congestion_after_repair.rpt

# The hold repair's cells and the incremental route's detours can leave nets
# over the slew or load limit that the repair before them had met (the
# trials of run 15's placement: 17 to 26 pins over 320 ps after repair, up
# to 514 ps, on a scan flop's output net among others; one round of this
# repair on a trial's global route took 56 such pins to none). Each round repairs
# them on the routes as they now stand, up to global_routing(slew_rounds).
for {set round 1} {$round <= $global_routing(slew_rounds)} {incr round} {
  estimate_parasitics -global_routing
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "after the incremental route: $slews pins over the slew limit, $loads over the load limit"
  if {$slews + $loads == 0} {
    break
  }
  # The resizer leaves nets held by case analysis alone, but the scan enable
  # and test mode nets switch in the tester's modes: in a trial they kept
  # ten split clock gates' test enables at 341 to 358 ps
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $global_routing(slew_margin) -cap_margin $global_routing(cap_margin)
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  file delete -force $build/reports/congestion_slew_$round.rpt
  global_route -end_incremental -congestion_report_file $build/reports/congestion_slew_$round.rpt -allow_congestion
  check_overflow $build/reports/congestion_slew_$round.rpt
}
check_placement
puts "repair: [elapsed $step]"

global_connect
check_supplies
save_stage 5_1_grt

estimate_parasitics -global_routing
set report $build/reports/grt_timing.txt
report_stage_timing $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
sta::redirect_file_begin $build/reports/grt_cells.txt
report_cell_usage
sta::redirect_file_end
report_hold_buffers $build/reports/grt_cells.txt
puts "global route stage: [elapsed $start]"
