# Clock trees of bpu, with the macros and the scan order on them; repair
# follows in flow/cts_repair.tcl. Clock gates with many registers are split
# first (flow/clock_gates.tcl), and leaves spread wide after the trees are
# built (flow/clock_leaves.tcl). The trees are built on the registers alone.
# The macros are then hung on the clk tree at a point about 60 ps earlier
# than the registers, so that their 50 ps input hold is met by the clock
# rather than by delay buffers. A tree that comes in short of release 1.2's
# insertion is padded at its root.

source flow/lib.tcl
set start [clock milliseconds]
load_stage_corners 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints func
set_wire_parasitics
set_dont_use $synth(dont_use)
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]

# The kit estimates clock wires at 51 mohm/um, but the trunks are routed on
# M5, which has 19.
set_wire_rc -clock -layer $cts(wire_layer)

# Macros off the tree until it is built
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    [$inst findITerm clk] disconnect
  }
}

# Large clock gates split, before any tree
source flow/clock_gates.tcl

# Trees of clk, ring_clk and tck
set step [clock milliseconds]
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets
puts "clock tree: [elapsed $step]"

# Leaves spread wide split, each part on a copy of its buffer
set step [clock milliseconds]
source flow/clock_leaves.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock leaves: [elapsed $step]"

# Latency of one clock pin at the slow corner, in ps, midway between its
# early and late arrival
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {1e12 * [dict get $times clk slow]}]
}

proc register_mean {{corner slow}} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {1e12 * [dict get $means $corner]}]
}

# Nets of the clk tree above the registers, with the arrival at their driver.
# Nets behind clock gates are left out, since their enable would gate the
# macros too.
proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lappend found [list $net [pin_latency $name] $driver]
    }
    # Dummy loads of the tree builder drive nothing
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc distance {iterm x y} {
  global dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
}

# One buffer for the two banks of each table, fed from the tree net whose
# arrival gives the macros the lead. Tree nets are ranked by a rough wire
# delay, and a second round corrects each pair by the error of its first
# choice. A second buffer beside the tree net's driver takes the long wire
# to the banks on its own output: in run 05 the tree nets fed the bank
# buffers directly, and those stubs on the top net of the register tree made
# its west half 40 ps late at FF.
set step [clock milliseconds]
set register_latency [register_mean]
set target [expr {$register_latency - $cts(macro_lead)}]
set buffer_master [[ord::get_db] findMaster $cts(macro_buffer)]
set tap_master [[ord::get_db] findMaster $cts(macro_tap_buffer)]
set pairs {}
foreach name $macros {
  regexp {u_(t[1-6]|base)_bank[01]\.} $name -> table
  dict lappend pairs $table $name
}
set candidates [tree_nets]

proc best_net {x y correction} {
  global candidates cts target
  set best ""
  foreach candidate $candidates {
    lassign $candidate tree_net latency driver
    set estimate [expr {$latency + 2 * $cts(macro_buffer_delay) + $cts(wire_delay_per_um) * [distance $driver $x $y] + $correction}]
    if {$best eq "" || abs($estimate - $target) < [lindex $best 0]} {
      set best [list [expr {abs($estimate - $target)}] $tree_net [expr {$estimate - $correction}]]
    }
  }
  return [lrange $best 1 2]
}

proc place_at_driver {buffer net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      return
    }
  }
  error "tree net [$net getName] has no driver"
}

set buffers {}
dict for {table names} $pairs {
  set pins [lmap name $names {[$block findInst $name] findITerm clk}]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set buffer [odb::dbInst_create $block $buffer_master clock_macro_$table]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_${table}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set tap [odb::dbInst_create $block $tap_master clock_tap_$table]
  set tap_net [odb::dbNet_create $block clock_tap_${table}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  lassign [best_net $x $y 0] tree_net estimate
  [$tap findITerm A] connect $tree_net
  place_at_driver $tap $tree_net
  dict set buffers $table [list $tap $x $y $estimate [lindex $names 0]/clk]
}
estimate_parasitics -placement

# The macro buffers load the tree, so the registers' mean moves too
set register_latency [register_mean]
set target [expr {$register_latency - $cts(macro_lead)}]
set corrected 0
dict for {table entry} $buffers {
  lassign $entry buffer x y estimate pin
  set error [expr {[pin_latency $pin] - $estimate}]
  lassign [best_net $x $y $error] tree_net
  set input [$buffer findITerm A]
  if {$tree_net ne [$input getNet]} {
    $input disconnect
    $input connect $tree_net
    place_at_driver $buffer $tree_net
    incr corrected
  }
}
if {$corrected} {
  estimate_parasitics -placement
}
puts "macro clocks: [elapsed $step]"

# Padding at the root. The chip balances its tree to release 1.2's clk
# insertion, so a tree that comes in short gets a buffer chain after the clk
# port's buffer, above the register trees' roots and the macros' taps alike,
# which keeps the macros' lead. The tree's estimate reads longer than the
# final extraction, so the chain aims above 1.2's figure by that offset.
set step [clock milliseconds]
set insertion_target [expr {[dict get $cts(release_insertion) slow] + [dict get $cts(insertion_estimate_offset) slow]}]
set fast_target [expr {[dict get $cts(release_insertion) fast] + [dict get $cts(insertion_estimate_offset) fast]}]
set slow_before [register_mean slow]
set fast_before [register_mean fast]
puts [format "clock insertion: register mean %.1f ps at the slow corner (target %.1f) and %.1f ps at the fast (target %.1f)" \
  $slow_before $insertion_target $fast_before $fast_target]

# The chain goes in at the first net of the tree with more than one load
set root_net [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set root_net [[[lindex $loads 0] findITerm Y] getNet]
}
set root_driver "the clk port"
lassign [[$block findBTerm clk] getFirstPinLocation] found x y
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y
  }
}
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Each stage takes the buffer of the list that brings the mean nearest the
# target. insert_buffer puts it between the net's driver and its loads, so
# the newest stage drives the tree.
set insertion $slow_before
set stages 0
if {$insertion_target - $insertion > $cts(pad_threshold)} {
  while {$stages < $cts(pad_stages)} {
    set name [get_full_name [insert_buffer -net [$root_net getName] -buffer_cell [lindex $cts(pad_buffers) 0] \
      -location $location -buffer_name clock_pad_$stages]]
    set stage [$block findInst $name]
    $stage rename clock_pad_$stages
    set best {}
    foreach cell $cts(pad_buffers) {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set padded [register_mean]
      if {![llength $best] || abs($padded - $insertion_target) < [lindex $best 0]} {
        set best [list [expr {abs($padded - $insertion_target)}] $cell $padded]
      }
    }
    lassign $best miss cell padded
    if {$miss >= $insertion_target - $insertion} {
      remove_buffers clock_pad_$stages
      estimate_parasitics -placement
      break
    }
    $stage swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    puts [format "clock insertion: clock_pad_%d %s adds %.1f ps" $stages $cell [expr {$padded - $insertion}]]
    set insertion $padded
    incr stages
    if {$insertion_target - $insertion <= $cts(pad_threshold)} {
      break
    }
  }
  set insertion [register_mean slow]
  set fast [register_mean fast]
  set padding [format "%s after %s: register mean %.1f ps at the slow corner (%+.1f), %.1f ps at the fast (%+.1f)" \
    [expr {$stages == 1 ? "1 stage" : "$stages stages"}] $root_driver $insertion [expr {$insertion - $slow_before}] $fast [expr {$fast - $fast_before}]]
  # The fast corner follows the slow one only as far as the padding's cells
  # scale between corners as the tree's do
  if {abs($fast - $fast_target) > $cts(insertion_tolerance)} {
    append padding [format ", %.1f ps off the fast target" [expr {$fast - $fast_target}]]
  }
  if {$stages == 0} {
    set padding [format "short by %.1f ps at the slow corner, but one stage would miss by more, no padding" \
      [expr {$insertion_target - $insertion}]]
  }
} elseif {$insertion - $insertion_target > $cts(pad_threshold)} {
  set padding [format "long by %.1f ps at the slow corner, no padding" [expr {$insertion - $insertion_target}]]
} else {
  set padding [format "within %.1f ps of the target, no padding" $cts(pad_threshold)]
}
puts "clock insertion: $padding"
puts "clock padding: [elapsed $step]"

set register_latency [register_mean]
set target [expr {$register_latency - $cts(macro_lead)}]
set report [open $build/reports/cts_macros.txt w]
puts $report [format "register mean latency %.1f ps at the slow corner, macro target %.1f ps" $register_latency $target]
dict for {table entry} $buffers {
  lassign $entry buffer x y estimate pin
  set latency [pin_latency $pin]
  puts $report [format "%-5s %-32s %7.1f ps, %5.1f ps ahead of the registers" $table \
    [[[$buffer findITerm A] getNet] getName] $latency [expr {$register_latency - $latency}]]
}
puts $report "clock insertion: $padding"
close $report

source flow/scan_order.tcl
estimate_parasitics -placement

# The trees before any repair, for reference
save_stage 4_1_tree
puts "clock tree stage: [elapsed $start]"
