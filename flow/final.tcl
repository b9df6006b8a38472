# Filler cells in every free site, the taps kept, then the final database and
# DEF. Both are written before any extraction, which would drop the router's
# patches.

source flow/lib.tcl
load_stage 5_4_slew
set block [ord::get_db_block]

filler_placement $fill(cells)
check_placement
global_connect
check_supplies

save_stage 6_final
write_def $build/6_final.def

# Cell count and area without taps and fillers
set cells 0
set area 0.0
set slvt 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP [$master getType]] || [string match *SPACER [$master getType]]} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $build/reports/final_cells.txt w]
puts $report [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $report
