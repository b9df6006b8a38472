# Holds the spare groups of a placed or final bpu to their contents, reach,
# clocks, scan chains and ties. Run by openroad with CHECK_DB naming the database.
# CHECK_SPARES_CHANGES names a metal patch's list of changes: the spares that
# it lists must be in use, and reach counts only the spares that are left.

# Reach on M2 to M4 and the grid that measures it
set reach_limit 20.0
set grid_pitch 0.25

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set changes [expr {[info exists ::env(CHECK_SPARES_CHANGES)] ? $::env(CHECK_SPARES_CHANGES) : ""}]
set failures {}

proc fail {target summary {details {}}} {
  global failures
  lappend failures "$target: $summary"
  puts "FAIL $target: $summary"
  foreach line $details {
    puts "     $line"
  }
}

proc pass {target message {details {}}} {
  puts "ok   $target: $message"
  foreach line $details {
    puts "     $line"
  }
}

proc first_of {problems} {
  set more [expr {[llength $problems] - 1}]
  return "[lindex $problems 0][expr {$more ? " and $more more" : ""}]"
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc position {inst} {
  lassign [centre $inst] x y
  return "[$inst getName] ([um $x], [um $y])"
}

proc length_text {length} {
  return [expr {$length == Inf ? "no path" : [format "%.2f um" $length]}]
}

proc is_port {object} {
  return [string match *_dbBTerm $object]
}

# The input port or output pin that drives a net
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc on_tie {iterm types} {
  set source [driver [$iterm getNet]]
  return [expr {$source ne "" && ![is_port $source] && [[[$source getInst] getMaster] getType] in $types}]
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_domain {iterm} {
  set flop [[$iterm getInst] getName]
  set inverted 0
  while 1 {
    set source [driver [$iterm getNet]]
    if {$source eq ""} {
      error "the clock of $flop has no driver"
    }
    if {[is_port $source]} {
      if {$inverted % 2} {
        error "$flop is clocked on the falling edge"
      }
      return [$source getName]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
      incr inverted [string match *INV* $master]
    } else {
      error "the clock of $flop passes through [$inst getName] ($master)"
    }
  }
}

# Lengths in database units from the nearest seed to every free node of the
# grid, shortest first. Seeds are {node length} pairs sorted by length. The
# border and the macro nodes hold -2, nodes out of reach keep -1.
proc distances {free width pitch seeds} {
  set distance $free
  foreach {node length} $seeds {
    set old [lindex $distance $node]
    if {$old == -1 || $old > $length} {
      lset distance $node $length
    }
  }

  # The seeds and the queue are each in order of length, so taking the
  # shorter head of the two settles the nodes in order
  set queue {}
  set next_seed 0
  set seed_end [llength $seeds]
  set head 0
  while 1 {
    if {$next_seed < $seed_end && ($head >= [llength $queue] || [lindex $seeds $next_seed+1] <= [lindex $queue $head+1])} {
      set node [lindex $seeds $next_seed]
      set length [lindex $seeds $next_seed+1]
      incr next_seed 2
    } elseif {$head < [llength $queue]} {
      set node [lindex $queue $head]
      set length [lindex $queue $head+1]
      incr head 2
    } else {
      break
    }
    if {$length > [lindex $distance $node]} {
      continue
    }
    incr length $pitch
    foreach neighbour [list [expr {$node - 1}] [expr {$node + 1}] [expr {$node - $width}] [expr {$node + $width}]] {
      set old [lindex $distance $neighbour]
      if {$old == -1 || $old > $length} {
        lset distance $neighbour $length
        lappend queue $neighbour $length
      }
    }
  }
  return $distance
}

# The four grid nodes around a point with the length from the point to each
proc corners {x y} {
  global core pitch columns rows width
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
  set found {}
  foreach {i j} {0 0 1 0 0 1 1 1} {
    set node_x [expr {[$core xMin] + ($column + $i) * $pitch}]
    set node_y [expr {[$core yMin] + ($row + $j) * $pitch}]
    lappend found [expr {($row + $j + 1) * $width + $column + $i + 1}] [expr {abs($x - $node_x) + abs($y - $node_y)}]
  }
  return $found
}

try {
  set start [clock milliseconds]
  source flow/config.tcl
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Spares that a metal patch uses, by name and function
  set used {}
  if {$changes ne ""} {
    if {![file exists $changes]} {
      error "no list of changes $changes"
    }
    source $changes
    if {![info exists metal(spares)] || [llength $metal(spares)] == 0} {
      error "$changes lists no spares"
    }
    foreach {name group function} $metal(spares) {
      if {[$block findInst $name] eq "NULL"} {
        error "$changes names spare $name, which the design does not hold"
      }
      dict set used $name $function
    }
  }

  # Groups: every function in every group
  set functions {}
  foreach {function master count} $spare(cells) {
    lappend functions $function
  }
  set members {}
  set by_function {}
  set groups {}
  set unknown {}
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_([a-z]+)_([0-9]+)$} [$inst getName] -> group function index]} {
      if {$function ni $functions} {
        lappend unknown "[$inst getName] has no known function"
        continue
      }
      dict lappend members [list $group $function] $inst
      dict lappend by_function $function $inst
      dict incr groups $group
    } elseif {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$inst isPlaced] && ![string match *WELLTAP [$master getType]] && ![string match *SPACER [$master getType]]} {
      lappend cells $inst
    }
  }
  set problems $unknown
  foreach group [lsort -integer [dict keys $groups]] {
    set missing {}
    foreach function $functions {
      if {![dict exists $members [list $group $function]]} {
        lappend missing $function
      }
    }
    if {[llength $missing]} {
      lappend problems "group $group has no [join $missing {, }]"
    }
  }
  set counts {}
  foreach function $functions {
    lappend counts "$function [expr {[dict exists $by_function $function] ? [llength [dict get $by_function $function]] : 0}]"
  }
  set text "[dict size $groups] groups, [tcl::mathop::+ 0 {*}[dict values $groups]] cells ([join $counts {, }])"
  if {[dict size $groups] == 0} {
    fail groups "no spare groups" [list $text]
  } elseif {[llength $problems]} {
    fail groups [first_of $problems] [linsert [lrange $problems 0 9] 0 $text]
  } else {
    pass groups $text
  }

  # Reach. Macros block M1 to M4, so the routed length on M2 to M4 is the
  # shortest Manhattan path around their boxes. It runs over a grid on the
  # core from the four nodes around a spare's centre to the four around a
  # cell's centre, so it never comes out short. It comes out long by at most
  # one pitch in the open and about two where it turns round a macro.
  set pitch [expr {round($grid_pitch * $dbu)}]
  set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
  set rows [expr {([$core dy] + $pitch - 1) / $pitch}]
  set width [expr {$columns + 3}]
  set free [lrepeat [expr {$width * ($rows + 3)}] -1]
  for {set column 0} {$column < $width} {incr column} {
    lset free $column -2
    lset free [expr {($rows + 2) * $width + $column}] -2
  }
  for {set row 1} {$row <= $rows + 1} {incr row} {
    lset free [expr {$row * $width}] -2
    lset free [expr {$row * $width + $columns + 2}] -2
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max(0, int(ceil(double([$box xMin] - [$core xMin]) / $pitch)))}]
    set x1 [expr {min($columns, int(floor(double([$box xMax] - [$core xMin]) / $pitch)))}]
    set y0 [expr {max(0, int(ceil(double([$box yMin] - [$core yMin]) / $pitch)))}]
    set y1 [expr {min($rows, int(floor(double([$box yMax] - [$core yMin]) / $pitch)))}]
    for {set row $y0} {$row <= $y1} {incr row} {
      for {set column $x0} {$column <= $x1} {incr column} {
        lset free [expr {($row + 1) * $width + $column + 1}] -2
      }
    }
  }
  set cell_corners [lmap inst $cells {corners {*}[centre $inst]}]

  set beyond {}
  set farthest {}
  set short {}
  set worst_lines {}
  foreach function $functions {
    set seeds {}
    if {[dict exists $by_function $function]} {
      foreach inst [dict get $by_function $function] {
        if {![dict exists $used [$inst getName]]} {
          lappend seeds {*}[corners {*}[centre $inst]]
        }
      }
    }
    set distance [distances $free $width $pitch [lsort -stride 2 -index 1 -integer $seeds]]
    set worst -1.0
    set worst_cell ""
    foreach inst $cells around $cell_corners {
      set shortest -1
      foreach {node offset} $around {
        set reached [lindex $distance $node]
        if {$reached >= 0 && ($shortest < 0 || $reached + $offset < $shortest)} {
          set shortest [expr {$reached + $offset}]
        }
      }
      set length [expr {$shortest < 0 ? Inf : double($shortest) / $dbu}]
      if {$length > $reach_limit} {
        dict lappend beyond $inst "$function [length_text $length]"
        if {![dict exists $farthest $inst] || $length > [dict get $farthest $inst]} {
          dict set farthest $inst $length
        }
      }
      if {$length > $worst} {
        set worst $length
        set worst_cell $inst
      }
    }
    if {$worst > $reach_limit} {
      lappend short $function
    }
    if {$worst_cell ne ""} {
      lappend worst_lines [format "%-4s worst %s at %s" $function [length_text $worst] [position $worst_cell]]
    }
  }
  if {[llength $cells] == 0} {
    fail reach "no standard cells in the design"
  } elseif {[dict size $beyond]} {
    lappend worst_lines "beyond $reach_limit um of a spare, the farthest first:"
    foreach {inst length} [lrange [lsort -stride 2 -index 1 -real -decreasing $farthest] 0 9] {
      lappend worst_lines "[position $inst] to [join [dict get $beyond $inst] {, }]"
    }
    fail reach "[dict size $beyond] of [llength $cells] cells out of reach of [join $short {, }]" $worst_lines
  } else {
    set left [expr {[dict size $used] ? " left ([dict size $used] in use and not counted)" : ""}]
    pass reach "[llength $cells] cells within $reach_limit um of a spare of every function$left" $worst_lines
  }

  # Chain ends, behind any port or hold buffers
  set chain_ends {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set source [driver [$bterm getNet]]
    while {$source ne "" && ![is_port $source] && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "" || [is_port $source]} {
      error "scan_out\[$chain\] is driven by no flop"
    }
    dict set chain_ends [[$source getInst] getName] $chain
  }

  # Spare flops: clocked by their area's domain, stitched, tied, at no chain end
  set domains {}
  set problems {}
  set flops [expr {[dict exists $by_function flop] ? [dict get $by_function flop] : {}}]
  foreach inst $flops {
    set name [$inst getName]
    if {[catch {clock_domain [$inst findITerm CLK]} domain]} {
      lappend problems $domain
      continue
    }
    dict incr domains $domain
    if {$domain ni {clk ring_clk}} {
      lappend problems "$name is clocked by $domain"
    }
    if {[driver [[$inst findITerm SI] getNet]] eq ""} {
      lappend problems "$name is on no chain"
    }
    if {![on_tie [$inst findITerm D] {CORE_TIELOW CORE_TIEHIGH}]} {
      lappend problems "$name has its D off a tie cell"
    }
    if {[dict exists $chain_ends $name]} {
      lappend problems "$name ends chain [dict get $chain_ends $name]"
    }
  }
  set ring [expr {[dict exists $domains ring_clk] ? [dict get $domains ring_clk] : 0}]
  if {$ring < $spare(ring_flops)} {
    lappend problems "$ring spare flops on ring_clk (at least $spare(ring_flops))"
  }
  set text "[llength $flops] spare flops"
  if {[dict size $domains]} {
    append text " ([join [lmap {domain count} $domains {string cat $domain " " $count}] {, }])"
  }
  if {[llength $problems]} {
    fail flops [first_of $problems] [linsert [lrange $problems 0 9] 0 $text]
  } else {
    pass flops "$text, stitched, D tied, none at the end of the $scan(chains) chains"
  }

  # Spare gates: inputs tied low, outputs open, dont_touch. Those in use by
  # a metal patch: dont_touch, every input driven by a cell that is not a
  # tie, and the output driving a load.
  set gates 0
  set in_use 0
  set problems {}
  foreach function $functions {
    if {$function in {flop tie} || ![dict exists $by_function $function]} {
      continue
    }
    foreach inst [dict get $by_function $function] {
      incr gates
      set name [$inst getName]
      if {![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
      }
      if {[dict exists $used $name]} {
        incr in_use
        if {[dict get $used $name] ne $function} {
          lappend problems "$name is listed in use as [dict get $used $name]"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin "$name/[[$iterm getMTerm] getName]"
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && ([driver $net] eq "" || [on_tie $iterm {CORE_TIELOW CORE_TIEHIGH}])} {
            lappend problems "$pin is in use but not driven by logic"
          }
          if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
            lappend problems "$pin is in use but drives no load"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![on_tie $iterm CORE_TIELOW]} {
          lappend problems "$pin is not on a tie-low cell"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$pin drives [$net getName]"
        }
      }
    }
  }
  if {$gates == 0} {
    fail gates "no spare gates"
  } elseif {$in_use != [dict size $used]} {
    fail gates "[dict size $used] spares listed in use, $in_use of them spare gates"
  } elseif {[llength $problems]} {
    fail gates [first_of $problems] [lrange $problems 0 9]
  } elseif {$in_use} {
    pass gates "[expr {$gates - $in_use}] spare gates with inputs tied low, outputs open and dont_touch; $in_use in use, driven by logic, driving loads and dont_touch"
  } else {
    pass gates "$gates spare gates with inputs tied low, outputs open and dont_touch"
  }

  puts [format "spares check: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
} on error {message} {
  fail error $message
}

if {[llength $failures]} {
  puts "SPARES FAIL: [join $failures {; }]"
  exit 1
}
puts "SPARES PASS"
