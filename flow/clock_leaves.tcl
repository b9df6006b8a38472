# Clock leaves and gated trees, after the trees are built.
#
# Gated trees: every buffer below a clock gate becomes cts(gated_buffer).
# The tree builder gives a gated tree's root and leaf levels its root
# buffer, a BUFx24, and sets them beside the gate. In run 19 the uBTB
# entries' gates stand together, so about 60 such BUFx24s stood in two
# columns at 82.5 and 86.6 um east, 24 to 32 um north: the 8 um square
# there drew 0.58 mW where the core's squares draw 0.1 to 0.2, and held the
# worst VSS drop (18.5 mV, 2.65%, against the specification's 2.4%). Run 17,
# with the same gates and no leaf split, had its worst VSS point in the same
# place (2.48%).
#
# Leaves: a buffer that drives registers (and the tree builder's dummy
# loads) and nothing else is moved to the centre of its registers when it
# stands more than cts(leaf_move) um from it, which takes the gated trees'
# leaf buffers out of that square and shortens their leaves. A leaf whose
# registers then span more than cts(leaf_span) um (half-perimeter of their
# box) has its registers cut in two along the longer side of their box,
# again and again, until each part spans at most cts(leaf_part_span) um;
# each part but the first gets a buffer of its own, cts(leaf_part_buffer),
# on the leaf buffer's input net and placed at the part's centre, and the
# leaf buffer goes to the centre of the first part. Every register keeps
# the buffer depth that it had, so the trees' balance moves little.
#
# Why the split: in run 17, 41 clock pins read more than the
# specification's 60 ps of clock slew at TT, worst 87.3 ps, all on leaves
# behind the clock gates of the uBTB entries and the update entries, whose
# few registers lie far apart. In run 19, of 957 clock nets on registers
# the 896 that spanned 50 um or less (driver included) read at most 58.7
# ps, and at most 37.8 but for one net; wider ones up to 79.4. Run 19's
# reworked split (leaves over 40 um, parts of 35, 247 new buffers on the
# trunk nets) overflowed global route by 28 gcells at 89 to 97 um east, 34
# to 43 um north, beside the same square.

proc leaf_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Parts of at most cts(leaf_part_span) um, each a list of {x y iterm}
proc leaf_parts {sinks} {
  global cts dbu
  lassign [leaf_span $sinks] wide high
  if {[llength $sinks] < 2 || ($wide + $high) <= $cts(leaf_part_span) * $dbu} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]]] [leaf_parts [lrange $sorted $half end]]]
}

proc part_centre {part} {
  set x 0
  set y 0
  foreach entry $part {
    incr x [lindex $entry 0]
    incr y [lindex $entry 1]
  }
  return [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
}

# The tree builder's dummy loads, inverters that drive nothing
# (clkload*), stand on the leaves among the registers and go with the part
# where they lie. Run 19 split 29 leaves, but took every leaf that held a
# dummy load for a trunk net and left it whole: 42 clock pins still read
# over 60 ps at TT, worst 79.4 ps on a uBTB entry's 11-register leaf of
# 78.2 um with an INVx3 dummy load.
proc dummy_load {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

# Buffers below each clock gate, level by level
set gated_master [[ord::get_db] findMaster $cts(gated_buffer)]
set gated_swaps 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} {
        continue
      }
      if {[[$load getMaster] getName] ne $cts(gated_buffer)} {
        $load swapMaster $gated_master
        incr gated_swaps
      }
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
puts "gated trees: $gated_swaps buffers made $cts(gated_buffer)"

set part_master [[ord::get_db] findMaster $cts(leaf_part_buffer)]
set split_leaves 0
set moved_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] isSequential] || [dummy_load $inst]} {
      lappend sinks [list $x $y $iterm]
    } else {
      incr others
    }
  }
  # Leaves only: a buffer that drives registers and nothing else
  if {$driver eq "" || $others || [llength $sinks] < 2 \
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  lassign [leaf_span $sinks] wide high
  if {$wide + $high <= $cts(leaf_span) * $dbu} {
    lassign [part_centre $sinks] x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $cts(leaf_move) * $dbu} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr moved_leaves
    }
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set parts [leaf_parts $sinks]
  $buffer swapMaster $part_master
  $buffer setLocation {*}[part_centre [lindex $parts 0]]
  $buffer setPlacementStatus PLACED
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block $part_master "[$buffer getName]_part$index"]
    set copy_net [odb::dbNet_create $block "[$net getName]_part$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach entry $part {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[part_centre $part]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  incr split_leaves
  puts [format "clock leaf %s: %d registers over %.1f um in %d parts" [$net getName] [llength $sinks] \
    [expr {double($wide + $high) / $dbu}] [llength $parts]]
}
detailed_placement
check_placement
puts "clock leaves: $moved_leaves leaf buffers moved to their registers, $split_leaves leaves split, $leaf_copies buffers added"
