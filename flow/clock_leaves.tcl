# Clock leaves that the tree builder left spread wide are split after the
# trees are built. A leaf net whose register clock pins span more than
# cts(leaf_span) um (half-perimeter of their bounding box, the driver
# included) has its registers cut in two along the longer side of their
# box, again and again, until each part spans at most cts(leaf_part_span)
# um; each part but the first gets a buffer of its own, on the leaf
# buffer's input net and placed at the part's centre, and the leaf buffer
# moves to the centre of the first part. Every part's buffer is
# cts(leaf_part_buffer), and every register keeps the buffer depth that it
# had, so the trees' balance moves little.
#
# Why: in run 17, 41 clock pins read more than the specification's 60 ps of
# clock slew at TT, worst 87.3 ps, all on leaves behind the clock gates of
# the uBTB entries and the update entries, whose few registers lie far
# apart: a 15-register leaf spanned 75 um from a buffer whose own output
# read 12.9 ps. Of that run's 899 clock nets on registers, the 788 that
# spanned 40 um or less read at most 39.4 ps at TT; 14 of the 95 wider ones
# read more than 50 ps.
#
# The parts take a BUFx12, not the BUFx24 that the tree builder puts on the
# gated trees' leaves: in run 19, which gave each part a copy of its leaf's
# buffer (63 copies, 36 of them BUFx24s on uBTB entries), the worst drop
# on VSS and VDD lay on uBTB gated-clock BUFx24s and rose from 2.23% to
# 2.65% and from 1.58% to 2.08% at 900 MHz, over run 17.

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

set part_master [[ord::get_db] findMaster $cts(leaf_part_buffer)]
set split_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set others 0
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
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
  lassign [leaf_span $points] wide high
  if {$wide + $high <= $cts(leaf_span) * $dbu} {
    continue
  }
  set buffer [$driver getInst]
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
puts "clock leaves: $split_leaves leaves split, $leaf_copies buffer copies added"
