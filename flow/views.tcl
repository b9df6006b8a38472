# Hand-off views of the final bpu. VIEW names one: lef, netlist, scan,
# lib-CORNER (SS or FF), which also writes that corner's SPEF, or sdc-MODE,
# which reads the SPEF of lib-SS. VIEWS_STAGE names the layout's stage
# (6_final when unset) and VIEWS_DIR the folder (build/views when unset).

source flow/lib.tcl
source flow/extract.tcl
set_thread_count 4
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
set work $views/work
file mkdir $views $work
set view $::env(VIEW)

if {[regexp {^lib-(SS|FF)$} $view -> corner]} {
  # One corner per session. With several loaded, every view gets the slow
  # corner's clock-to-output, which hides hold at the level above.
  source $kit(dir)/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build/$stage.odb
  set_wire_parasitics
  extract_spef $views/bpu_$corner.spef

  # The model would count the clock ports' driving cell into every arc, so
  # the constraints are read without drivers. test_mode and scan_en, which
  # every mode holds, are left free, so that the one model holds the paths
  # of every mode: OpenSTA passes no clock through a clock gate whose test
  # enable is held at 1, and with test_mode at 1 the resets reach every
  # register past their synchronizers. Checks that test_mode changes get an
  # arc for each of its values.
  set ::clock_tree_built 1
  set ::sdc_without_drivers 1
  read_constraints func
  set model_held_ports {test_mode scan_en}
  set model_condition test_mode
  unset_case_analysis [get_ports $model_held_ports]
  set model_raw $work/bpu_${corner}_raw.lib
  write_timing_model -library_name bpu_$corner -cell_name bpu $model_raw

  # Every arc measured again with the ports driven as the constraints
  # otherwise drive them
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set model_out $views/bpu_$corner.lib
  set model_early $views/bpu_${corner}_early.lib
  source scripts/model_arcs.tcl
} elseif {[regexp {^sdc-(func|shift|capture|mbist)$} $view -> mode]} {
  # Written by the timer, so the port delays name the reference register
  # that the layout's mean clock arrival picked
  load_stage $stage
  read_spef $views/bpu_SS.spef
  set ::clock_tree_built 1
  read_constraints $mode
  write_sdc -no_timestamp $views/bpu_$mode.sdc
} elseif {$view eq "lef"} {
  load_stage $stage
  set lef_raw $work/bpu_abstract.lef
  write_abstract_lef -bloat_occupied_layers $lef_raw
  set lef_out $views/bpu.lef
  source scripts/abstract_lef.tcl
} elseif {$view eq "netlist"} {
  load_stage $stage
  write_verilog -remove_cells [concat $fill(cells) $floorplan(tap_cell)] $views/bpu.v
} elseif {$view eq "scan"} {
  load_stage $stage
  set scan_file $views/bpu_scan.stil
  source scripts/scan_description.tcl
} else {
  error "unknown view $view"
}
