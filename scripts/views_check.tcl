# Hand-off timing views of bpu against flat timing

set step $::env(VIEWS_CHECK_STEP)
set folder $::env(VIEWS_CHECK_DIR)
set views build/views

# Read an SDC, and stop on any object it names that is not there
proc read_checked_sdc {file} {
  set messages [sta::redirect_string_begin]
  set failed [catch {read_sdc $file} error]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    error "$file: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid|ignored|unknown|Warning|Error} $line]} {
      error "$file names something that is not there: $line"
    }
  }
}

# Worst slack at each port other than the clock sources, then the port to
# port paths. The file ends with "end", so that a run cut short shows.
proc write_port_slacks {file side} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  set out [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]

    # The timer gives a port that the case analysis holds a slack as if
    # required at time 0, though no path leaves it
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      puts $out "port $name $direction constant"
      continue
    }
    if {$direction eq "input"} {
      lappend data_inputs $port
    }
    puts $out "port $name $direction [get_property $port slack_$side]"
  }

  set through [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1000]
  set worst INF
  foreach path_end $through {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst [format %.6f $slack]
    }
  }
  puts $out "through [llength $through] paths $worst"
  puts $out "end"
  close $out
}

# Clock arrival at a reference pin after the clock's edge, in ps
proc reference_latency {pin_name clock edge side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no $side $edge clock arrival at $pin_name"
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock path_mark]
      || $path_clock ne $clock || $path_mark ne $mark} {
    error "the $side $edge arrival at $pin_name is not from $clock: [$path tag]"
  }
  set edge_time [[sta::find_clock $clock] time $edge]
  return [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
}

if {$step eq "flat"} {
  source flow/lib.tcl
  set_thread_count $::env(VIEWS_CHECK_THREADS)
  set corner $::env(VIEWS_CHECK_CORNER)
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set name $::env(VIEWS_CHECK_NAME)
  set kit(corner) $corner
  set start [clock seconds]

  # Netlist and parasitics as handed off
  read_kit_views
  read_verilog $views/bpu.v
  link_design bpu
  read_spef $views/bpu_$corner.spef

  # The clock tree's dummy loads drive no net, so the SPEF has nothing for
  # them; any other driver must be annotated
  set annotation [sta::redirect_string_begin]
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count]} {
      puts $line
    } elseif {[regexp {^\s*(\S+)$} $line -> pin_name]} {
      if {[[get_pins $pin_name] net] ne "NULL"} {
        puts "not annotated: $pin_name"
        incr unannotated
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the parasitics annotation report: $line"
    }
  }
  if {$unannotated} {
    error "bpu_$corner.spef leaves $unannotated nets of bpu.v without parasitics"
  }

  # The handed-off SDC, or once more the wrapper's, to show that the two
  # time the flat netlist alike
  if {$name ne "flat"} {
    read_checked_sdc $folder/wrapper.sdc
    write_port_slacks $folder/${name}_slacks.txt $side
    puts "flat $corner with the wrapper's constraints [expr {[clock seconds] - $start}] s"
    exit
  }
  read_checked_sdc $views/bpu_func.sdc
  write_port_slacks $folder/flat_slacks.txt $side
  report_checks -path_delay $side -from [all_inputs] -format end -group_path_count 5
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 5

  # Wrapper with bpu as one cell, port for port
  set file [open $views/bpu.v]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [read $file]]
  close $file
  set ports {}
  foreach declaration $declarations {
    lappend ports [string trimright [lindex $declaration end] ";"]
  }
  if {![llength $ports]} {
    error "no port declarations in bpu.v"
  }
  set connections {}
  foreach port $ports {
    lappend connections ".$port\($port\)"
  }
  set out [open $folder/wrapper.v w]
  puts $out "module bpu_wrapper ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $out " [string trim $declaration]"
  }
  puts $out " bpu u_bpu ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  # The same constraints for the wrapper. The model has no register pins,
  # so each port delay that names a reference pin takes the clock's arrival
  # at that pin instead, as the flat run took it: later launch at an input,
  # later capture at an output.
  set in [open $views/bpu_func.sdc]
  set out [open $folder/wrapper.sdc w]
  set latencies {}
  while {[gets $in line] >= 0} {
    if {[regexp {^current_design } $line]} {
      continue
    }
    if {![string match "*-reference_pin*" $line]} {
      puts $out $line
      continue
    }
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\] .*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
        $line -> command delay options clock pin ports]} {
      error "unparsed line in bpu_func.sdc: $line"
    }
    set edge [expr {[string match "*-clock_fall *" $options] ? "fall" : "rise"}]
    if {[string match "*-max *" $options]} {
      set delay_side max
    } elseif {[string match "*-min *" $options]} {
      set delay_side min
    } else {
      error "neither -min nor -max in bpu_func.sdc: $line"
    }
    set key [list $pin $clock $edge $delay_side]
    if {![dict exists $latencies $key]} {
      dict set latencies $key [reference_latency $pin $clock $edge $delay_side]
    }
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + [dict get $latencies $key]}]
    } else {
      set delay [expr {$delay - [dict get $latencies $key]}]
    }
    puts $out "$command [format %.4f $delay] [string trim $options] $ports"
  }
  close $in
  close $out
  dict for {key latency} $latencies {
    puts "reference latency [join $key] [format %.2f $latency] ps"
  }
  puts "flat $corner [expr {[clock seconds] - $start}] s"

} elseif {$step eq "model"} {
  source flow/lib.tcl
  set_thread_count $::env(VIEWS_CHECK_THREADS)
  set corner $::env(VIEWS_CHECK_CORNER)
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set model $::env(VIEWS_CHECK_LIB)
  set start [clock seconds]

  # Abstract and timing model as handed off, in the wrapper
  set kit(corner) $corner
  read_kit_views
  read_lef $views/bpu.lef
  read_liberty $model
  read_verilog $folder/wrapper.v
  link_design bpu_wrapper

  # Every signal pin of the model meets a port of the netlist
  foreach pin [get_pins u_bpu/*] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {VDD VSS} && [$pin net] eq "NULL"} {
      error "$model has a pin $name that bpu.v does not have"
    }
  }

  read_checked_sdc $folder/wrapper.sdc
  write_port_slacks $folder/$::env(VIEWS_CHECK_NAME)_slacks.txt $side
  report_checks -path_delay $side -from [all_inputs] -format end -group_path_count 5
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 5
  puts "model $corner [expr {[clock seconds] - $start}] s"

} elseif {$step eq "fault"} {
  # Copies of the models in which one input's setup and hold checks are
  # 30 ps shorter, so that each is optimistic by that much at the port
  set fault_port $::env(VIEWS_CHECK_FAULT_PORT)
  foreach corner {SS FF} {
    set file [open $views/bpu_$corner.lib]
    set lines [split [read $file] "\n"]
    close $file
    set in_port 0
    set check ""
    set shifted 0
    set out {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_port [expr {$name eq $fault_port}]
      }
      regexp {timing_type : (\S+);} $line -> check
      if {$in_port && $check in {setup_rising hold_rising}
          && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> before value after]} {
        set line "$before[format %.5f [expr {$value - 30.0}]]$after"
        incr shifted
      }
      lappend out $line
    }
    if {$shifted != 4} {
      error "bpu_$corner.lib has $shifted setup and hold values at $fault_port, not 4"
    }
    set file [open $folder/bpu_$corner.lib w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "bpu_$corner.lib: setup and hold at $fault_port 30 ps shorter"
  }

} elseif {$step eq "compare"} {
  # The model may be optimistic by 3 ps at most at any port. That is under
  # half the 8 ps hold uncertainty, so a larger optimism could hide a real
  # violation at the level above.
  set tolerance 3.0
  set model_name $::env(VIEWS_CHECK_NAME)
  set failures {}

  proc fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
  }

  proc read_slacks {file} {
    if {![file exists $file]} {
      fail "missing $file"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines end] ne "end"} {
      fail "$file is cut short"
    }
    set ports {}
    set through ""
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^port (\S+) (input|output) (INF|constant|-?[0-9]+\.[0-9]+)$} $line -> name direction slack]} {
        dict set ports $name [list $direction $slack]
      } elseif {[regexp {^through ([0-9]+) paths (INF|-?[0-9]+\.[0-9]+)$} $line -> count worst]} {
        set through [list $count $worst]
      } else {
        fail "unparsed line in $file: $line"
      }
    }
    if {![dict size $ports] || $through eq ""} {
      fail "no ports or no port to port line in $file"
    }
    return [list $ports $through]
  }

  # The row with the least value at index, or with sign -1 the largest
  proc least {rows index {sign 1}} {
    set found ""
    foreach row $rows {
      if {$found eq "" || $sign * [lindex $row $index] < $sign * [lindex $found $index]} {
        set found $row
      }
    }
    return $found
  }

  proc ps {value} {
    return [format %.1f $value]
  }

  # A slack rather than INF or constant
  proc timed {value} {
    return [regexp {^-?[0-9]+\.[0-9]+$} $value]
  }

  set groups {}
  foreach corner {SS FF} {
    set side($corner) [expr {$corner eq "SS" ? "setup" : "hold"}]
    lassign [read_slacks $folder/$corner/flat_slacks.txt] flat_ports flat_through

    # The wrapper's constraints on the flat netlist must give the flat slacks
    set translated [lindex [read_slacks $folder/$corner/translated_slacks.txt] 0]
    set differing {}
    dict for {name entry} $flat_ports {
      set flat_slack [lindex $entry 1]
      set other missing
      if {[dict exists $translated $name]} {
        set other [lindex [dict get $translated $name] 1]
      }
      if {[timed $flat_slack] && [timed $other]} {
        if {abs($other - $flat_slack) > 0.01} {
          lappend differing $name
        }
      } elseif {$other ne $flat_slack} {
        lappend differing $name
      }
    }
    if {[dict size $translated] != [dict size $flat_ports]} {
      lappend differing "[expr {[dict size $translated] - [dict size $flat_ports]}] ports more"
    }
    if {[llength $differing]} {
      lappend failures "the wrapper's constraints time the flat netlist differently at $corner\
        at [llength $differing] ports ([lindex $differing 0])"
    } else {
      puts "$corner: the wrapper's constraints give the flat slack within 0.01 ps at all [dict size $flat_ports] ports"
    }

    # Model against flat, port for port
    lassign [read_slacks $folder/$corner/${model_name}_slacks.txt] model_ports model_through
    set rows($corner) {}
    set held($corner) 0
    set open($corner) 0
    foreach name [lsort -unique [concat [dict keys $flat_ports] [dict keys $model_ports]]] {
      if {![dict exists $flat_ports $name] || ![dict exists $model_ports $name]} {
        lappend failures "$name is a port in one run only at $corner"
        continue
      }
      lassign [dict get $flat_ports $name] direction flat_slack
      set model_slack [lindex [dict get $model_ports $name] 1]
      regsub {\[[0-9]+\]$} $name {} group
      dict set groups $group direction $direction
      dict set groups $group bits $name 1
      if {[timed $flat_slack] && [timed $model_slack]} {
        set row [list $name $direction $flat_slack $model_slack [expr {$model_slack - $flat_slack}]]
        lappend rows($corner) $row
        lappend group_rows($group,$corner) $row
      } elseif {$flat_slack ne $model_slack} {
        lappend failures "$name has a $side($corner) path in one run only at $corner (flat $flat_slack, model $model_slack)"
      } elseif {$flat_slack eq "constant"} {
        incr held($corner)
      } else {
        incr open($corner)
      }
    }

    lassign $flat_through flat_count flat_worst
    lassign $model_through model_count model_worst
    puts "$corner: port to port $side($corner) paths: $flat_count flat (worst $flat_worst), $model_count in the model (worst $model_worst)"
    if {$flat_count != $model_count} {
      lappend failures "port to port paths at $corner: $flat_count flat, $model_count in the model"
    }
  }
  puts ""

  # One row per port or bus
  puts "Worst setup slack at SS and hold slack at FF, flat and through the model, and"
  puts "the largest and least difference over the bits (model minus flat, in ps; a"
  puts "positive difference is optimism of the model)"
  puts ""
  set header [format "%-22s %-6s %4s | %8s %8s %8s %8s | %8s %8s %8s %8s" \
    port dir bits "SS flat" model "largest" least "FF flat" model "largest" least]
  puts $header
  puts [string repeat - [string length $header]]
  foreach group [lsort [dict keys $groups]] {
    set line [format "%-22s %-6s %4d" $group [dict get $groups $group direction] \
      [dict size [dict get $groups $group bits]]]
    foreach corner {SS FF} {
      if {![info exists group_rows($group,$corner)]} {
        append line [format " | %8s %8s %8s %8s" - - - -]
        continue
      }
      set corner_rows $group_rows($group,$corner)
      append line [format " | %8s %8s %8s %8s" \
        [ps [lindex [least $corner_rows 2] 2]] [ps [lindex [least $corner_rows 3] 3]] \
        [ps [lindex [least $corner_rows 4 -1] 4]] [ps [lindex [least $corner_rows 4] 4]]]
    }
    puts $line
  }
  puts ""

  # Worst of each kind, per corner
  foreach corner {SS FF} {
    foreach {direction kind} {input "input to register" output "register to output"} {
      set kind_rows [lsearch -all -inline -index 1 $rows($corner) $direction]
      if {![llength $kind_rows]} {
        puts "$corner $side($corner), $kind: no path"
        continue
      }
      set flat [least $kind_rows 2]
      set model [least $kind_rows 3]
      set largest [least $kind_rows 4 -1]
      set smallest [least $kind_rows 4]
      puts "$corner $side($corner), $kind: flat [ps [lindex $flat 2]] ([lindex $flat 0]),\
        model [ps [lindex $model 3]] ([lindex $model 0]),\
        difference [ps [lindex $smallest 4]] ([lindex $smallest 0]) to [ps [lindex $largest 4]] ([lindex $largest 0])"
    }
    puts "$corner $side($corner): [llength $rows($corner)] ports compared, $held($corner) held by the\
      case analysis, $open($corner) without a $side($corner) path in either run"
    if {![llength $rows($corner)]} {
      lappend failures "no port compared at $corner"
      continue
    }
    set beyond {}
    foreach row $rows($corner) {
      if {[lindex $row 4] > $tolerance} {
        lappend beyond $row
      }
    }
    if {[llength $beyond]} {
      set worst [least $beyond 4 -1]
      lappend failures "the model is optimistic by more than $tolerance ps at [llength $beyond] ports at $corner,\
        by up to [ps [lindex $worst 4]] ps at [lindex $worst 0]"
    }
  }

  # The faulty model against the handed-off one at the faulty port
  if {[info exists ::env(VIEWS_CHECK_FAULT_PORT)]} {
    set fault_port $::env(VIEWS_CHECK_FAULT_PORT)
    set seen {}
    foreach corner {SS FF} {
      set handed_off [lindex [read_slacks $folder/$corner/model_slacks.txt] 0]
      set faulty [lindex [read_slacks $folder/$corner/${model_name}_slacks.txt] 0]
      set gain [expr {[lindex [dict get $faulty $fault_port] 1] - [lindex [dict get $handed_off $fault_port] 1]}]
      if {abs($gain - 30.0) <= 0.5} {
        lappend seen "[ps $gain] ps at $corner"
      }
    }
    if {[llength $seen] == 2} {
      puts "fault seen: the slack at $fault_port is [join $seen { and }] above the handed-off model's"
    } else {
      lappend failures "the 30 ps fault at $fault_port does not show in the slacks"
    }
  }
  puts ""

  if {[llength $failures]} {
    foreach failure $failures {
      puts "fail: $failure"
    }
    set more [expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]
    puts "VIEWS FAIL: [lindex $failures 0]$more"
    exit 1
  }
  puts "VIEWS PASS"

} else {
  error "unknown step $step"
}
