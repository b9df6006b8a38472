# Hand-off views of the final bpu. VIEW names one: lef, netlist, sdc-MODE,
# or lib-CORNER (SS or FF), which also writes that corner's SPEF.

source flow/lib.tcl
source flow/extract.tcl
set views build/views
file mkdir $views
set view $::env(VIEW)

if {[regexp {^lib-(SS|FF)$} $view -> corner]} {
  # One corner per session. With several loaded, every view gets the slow
  # corner's clock-to-output, which hides hold at the level above.
  source $kit(dir)/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build/6_final.odb
  set_wire_parasitics
  extract_spef $views/bpu_$corner.spef

  # The model would count the ports' driving cell into every arc, so the
  # constraints are read without it.
  set ::clock_tree_built 1
  set ::sdc_without_drivers 1
  read_constraints func
  write_timing_model -library_name bpu_$corner -cell_name bpu $views/bpu_$corner.lib
} elseif {[regexp {^sdc-(func|shift|capture|mbist)$} $view -> mode]} {
  # Written by the timer, so the port delays name the reference register
  # that the layout's mean clock arrival picked
  load_stage 6_final
  set_wire_parasitics
  extract_spef $build/reports/views_$mode.spef
  set ::clock_tree_built 1
  read_constraints $mode
  write_sdc -no_timestamp $views/bpu_$mode.sdc
} elseif {$view eq "lef"} {
  load_stage 6_final
  write_abstract_lef -bloat_occupied_layers $views/bpu.lef
} elseif {$view eq "netlist"} {
  load_stage 6_final
  write_verilog -remove_cells [concat $fill(cells) $floorplan(tap_cell)] $views/bpu.v
} else {
  error "unknown view $view"
}
