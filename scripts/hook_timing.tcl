# Setup slack at SS in func through the allocation gates, on the final
# database with extracted parasitics. HOOK_DB names the database (default
# the final one), HOOK_REPORT the output file.

source flow/lib.tcl
source flow/extract.tcl
set database [expr {[info exists ::env(HOOK_DB)] ? $::env(HOOK_DB) : "$build/6_final.odb"}]
set output [expr {[info exists ::env(HOOK_REPORT)] ? $::env(HOOK_REPORT) : "$build/reports/hook_timing.txt"}]

source $kit(dir)/liberty_suppressions.tcl
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_db $database
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
extract_spef [file rootname $output]_SS.spef

set gates [get_pins -hierarchical *u_alloc_gate/Y]
if {[llength $gates] != 2} {
  error "found [llength $gates] allocation gates, expected 2"
}

set report [open $output w]
puts $report "Setup at SS in func, extracted parasitics, from [file tail $database]"
foreach gate $gates {
  set path [lindex [find_timing_paths -path_delay max -through $gate -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path through [get_full_name $gate]"
  }
  puts $report [format "%-40s slack %7.1f ps to %s" [get_full_name $gate] \
    [get_property $path slack] [get_full_name [$path pin]]]
}
sta::redirect_string_begin
report_checks -path_delay max -through $gates -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts $report [sta::redirect_string_end]
close $report
puts "hook timing: [exec head -3 $output]"
