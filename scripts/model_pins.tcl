# The bpu timing model as the level above sees it, in a wrapper with the
# constraints' port drivers and loads: the drive delay into each input pin,
# with and without the derates, and each clock-to-output arc's delay at the
# output's load, without derates. Run by scripts/model_arcs.tcl.

source flow/lib.tcl
set_thread_count 1
set kit(corner) $::env(MODEL_CORNER)
read_kit_views
read_lef $::env(MODEL_LEF)
read_liberty $::env(MODEL_RAW)
read_verilog $::env(MODEL_WRAPPER)
link_design bpu_wrapper
set ::clock_tree_built 1

# The constraints name registers inside bpu in one place, the trst_n
# multicycle path at the falling-edge TAP registers. The wrapper has none,
# and this script reads only arrivals, which no exception changes, so the
# warnings of that command are let through; any other stops the run.
set ::env(SIGNOFF_MODE) func
set messages [sta::redirect_string_begin]
set failed [catch {read_sdc constraints/bpu_func.sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  error "constraints of func: $error"
}
set inner 0
foreach line [split $messages "\n"] {
  if {[regexp {instance 'u_tap\.(ir_q\*|start_q|tdo_q)_reg' not found|no valid objects specified for -to} $line]} {
    incr inner
  } elseif {[regexp {not found|no valid|ignored|unknown} $line]} {
    error "constraints of func name something that is not there: $line"
  }
}
if {$inner != 5} {
  error "constraints of func: $inner warnings on the TAP registers inside bpu, where the trst_n multicycle path gives 5"
}
unset_case_analysis [get_ports $::env(MODEL_FREE)]

proc pin_arrival {pin rf side} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set out [open $::env(MODEL_PINS) w]
foreach derates {derated underated} {
  if {$derates eq "underated"} {
    unset_timing_derate
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        set at_port [pin_arrival $name $rf $side]
        set at_pin [pin_arrival u_bpu/$name $rf $side]
        if {$at_port ne "" && $at_pin ne ""} {
          puts $out "drive $name $derates $side $rf [expr {$at_pin - $at_port}]"
        }
      }
    }
  }
}

# Clock-to-output, from the clock pin of the model
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set at_clock [pin_arrival u_bpu/$source $edge max]
        puts $out "output $name $clock $edge $rf [expr {[sta::time_sta_ui [$path arrival]] - $at_clock}]"
      }
    }
    $paths finish
  }
}
puts $out "end"
close $out
