# Steps that every OpenROAD stage of the bpu flow shares.

source flow/config.tcl
set build $::env(FLOW_BUILD)
set_thread_count $kit(threads)

# Liberty of every Vt in use at one corner, standard cells first so that
# the session's units are the kit's ps and fF
proc corner_libraries {corner} {
  global kit
  set lib_dir $kit(dir)/lib/NLDM
  set libs {}
  foreach vt $kit(vt) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  foreach macro $kit(macros) {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

proc read_kit_libraries {} {
  global kit
  source $kit(dir)/liberty_suppressions.tcl
  foreach lib [corner_libraries $kit(corner)] {
    read_liberty $lib
  }
}

proc read_kit_views {} {
  global kit
  read_lef $kit(dir)/lef/asap7_tech_1x_201209.lef
  foreach vt $kit(vt) {
    read_lef $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit(macros) {
    read_lef $kit(dir)/lef/$macro.lef
  }
  read_kit_libraries
}

# Stage databases hold the LEF views, so a later stage needs Liberty only
proc load_stage {name} {
  global build
  read_kit_libraries
  read_db $build/$name.odb
}

# Slow and fast corners in one session, for the repairs from the clock tree
# on. The macros have a typical view only, which both corners take.
proc load_stage_corners {name} {
  global build kit
  source $kit(dir)/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [corner_libraries $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Wire parasitics of the kit. M8 and M9 carry only the grid; their values are
# the extraction rules', since the kit leaves them out.
proc set_wire_parasitics {} {
  global kit
  source $kit(dir)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# Read one mode's SDC, and stop on any object it names that is not there
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set messages [sta::redirect_string_begin]
  set failed [catch {read_sdc constraints/bpu_$mode.sdc} error]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    error "constraints of $mode: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid|ignored|unknown} $line]} {
      error "constraints of $mode name something that is not there: $line"
    }
  }
}

# Every endpoint timed, every input and output with a delay, no loop
proc check_constraints {} {
  set report [sta::redirect_string_begin]
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "the constraints leave paths unconstrained"
  }
}

# Stop on a supply pin off its net, or a supply shape cut off from the rest
proc check_supplies {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Worst setup at the slow corner and hold at the fast one, then the totals
proc report_stage_timing {file} {
  set report [open $file w]
  foreach {corner side} {slow max fast min} {
    set paths [sta::redirect_string_begin]
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
    set paths [sta::redirect_string_end]
    puts $report "== $corner $side"
    puts $report $paths
  }
  close $report
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
}

# Hold buffers in all, and those in front of the macros' inputs (appended)
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    incr total [string match hold* [$inst getName]]
  }
  set at_macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      while {[$iterm isInputSignal] && $net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        dict set at_macros [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  set report [open $file a]
  puts $report "hold buffers: $total, of which [dict size $at_macros] on macro inputs"
  close $report
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock milliseconds] - $start) / 60000.0}]]
}
