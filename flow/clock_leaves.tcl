# Clock leaves that the tree builder left spread wide are split after the
# trees are built. A leaf net whose register clock pins span more than
# cts(leaf_span) um (half-perimeter of their bounding box, the driver
# included) has its registers cut in two along the longer side of their
# box, again and again, until each part spans at most cts(leaf_part_span)
# um; each part but the first gets a copy of the leaf's buffer, on the
# same input net and placed at the part's centre, and the buffer itself
# moves to the centre of the first part. Every register keeps the buffer
# depth that it had, so the trees' balance moves little.
#
# Why: in run 17, 41 clock pins read more than the specification's 60 ps of
# clock slew at TT, worst 87.3 ps, all on leaves behind the clock gates of
# the uBTB entries and the update entries, whose few registers lie far
# apart: a 15-register leaf spanned 75 um from a buffer whose own output
# read 12.9 ps. Of that run's 899 clock nets on registers, the 788 that
# spanned 40 um or less read at most 39.4 ps at TT; 14 of the 95 wider ones
# read more than 50 ps.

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
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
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
  $buffer setLocation {*}[part_centre [lindex $parts 0]]
  $buffer setPlacementStatus PLACED
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_part$index"]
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
