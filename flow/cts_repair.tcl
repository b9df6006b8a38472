# Setup and hold repair after the clock trees, at the slow and fast corners,
# in a session of its own: in the tree's session, with the scan order's
# removed buffers behind it, repair_design stopped on a deleted pin
# (signal 11 in dbNetwork::findFlatDbNet, run 15), and from the saved
# database it runs clean.

source flow/lib.tcl
set start [clock milliseconds]
load_stage_corners 4_1_tree
set block [ord::get_db_block]
set_wire_parasitics
set_dont_use $synth(dont_use)
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
set_wire_rc -clock -layer $cts(wire_layer)

# The SDC again, now with propagated clocks and the port delays taken from
# the registers' mean arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Repair in func mode. Hold on the scan inputs is timed there too, since the
# kit's scan flops check SI against the clock whatever SE holds.
set step [clock milliseconds]
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $cts(repair_tns)

# Hold repair may use the kit's delay cells, which give as much delay as
# several buffers. The platform's *xp* pattern bars them for everything else.
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $synth(dont_use)
puts "repair: [elapsed $step]"

set step [clock milliseconds]
detailed_placement
check_placement
estimate_parasitics -placement
puts "detailed placement: [elapsed $step]"

global_connect
check_supplies
save_stage 4_cts

# Clock-tree timing at both corners
set report $build/reports/cts_timing.txt
report_stage_timing $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
sta::redirect_file_begin $build/reports/cts_cells.txt
report_cell_usage
sta::redirect_file_end
report_hold_buffers $build/reports/cts_cells.txt
puts "clock tree repair: [elapsed $start]"
