# Pruning of the wire piece that reached a pin taken off its net.
#
# The detailed router writes a wire as one path per segment or via, with no
# junction, so a path is the unit here: a segment has a node at each end, a
# via one on each of its layers. A segment that another path meets along its
# length (a via in the middle of a trunk) is first split there, so that only
# the part beyond the last such point can go. From the nodes on the pin taken off, paths
# are removed while the node that they reach is the end of exactly one other
# path and lies on no pin left on the net. A node in the middle of a segment
# (a trunk passing by) or shared by two paths or more ends the walk. Patches
# go with the paths that they touch. The paths left are written back in their
# order with the wire encoder of flow/eco_wires.tcl.

proc wire_paths {wire} {
  set tech [[[$wire getBlock] getDataBase] getTech]
  set paths {}
  set ops {}
  foreach op [wire_ops $wire] {
    set kind [lindex $op 0]
    if {$kind in {junction short}} {
      error "metal wires: net [[$wire getNet] getName] has a branch ($kind), which this pruning does not take"
    }
    if {$kind eq "path" && [llength $ops]} {
      lappend paths [path_geometry $tech $ops]
      set ops {}
    }
    lappend ops $op
  }
  if {[llength $ops]} {
    lappend paths [path_geometry $tech $ops]
  }
  return $paths
}

# {kind nodes box ops}: kind segment, via or patch; nodes {layer x y};
# box {layer xl yl xh yh} for a segment or patch
proc path_geometry {tech ops} {
  set layer [lindex $ops 0 1]
  set points {}
  set vias {}
  set rects {}
  foreach op [lrange $ops 1 end] {
    switch -- [lindex $op 0] {
      point - point_ext {
        lappend points [lrange $op 2 3]
      }
      tech_via {
        lappend vias [$tech findVia [lindex $op 2]]
      }
      rect {
        lappend rects [lrange $op 1 4]
      }
      iterm - bterm {}
      default {
        error "metal wires: path with [lindex $op 0], which this pruning does not take"
      }
    }
  }
  if {[llength $vias] == 1 && [llength $points] == 1} {
    set via [lindex $vias 0]
    lassign [lindex $points 0] x y
    return [list via [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]] {} $ops]
  }
  if {[llength $vias] == 0 && [llength $points] == 2 && [llength $rects] == 0} {
    lassign [lindex $points 0] x1 y1
    lassign [lindex $points 1] x2 y2
    return [list segment [list [list $layer $x1 $y1] [list $layer $x2 $y2]] \
      [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] $ops]
  }
  if {[llength $vias] == 0 && [llength $points] == 1 && [llength $rects] == 1} {
    lassign [lindex $points 0] x y
    lassign [lindex $rects 0] dx1 dy1 dx2 dy2
    return [list patch {} [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]] $ops]
  }
  error "metal wires: path of [llength $points] points, [llength $vias] vias and [llength $rects] patches, which this pruning does not take"
}

proc node_in_box {node box} {
  lassign $node layer x y
  lassign $box box_layer xl yl xh yh
  expr {$layer eq $box_layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh}
}

# Pin shapes of an instance pin as boxes {layer xl yl xh yh}
proc pin_boxes {iterm} {
  set boxes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

# Remove the piece of the net's wire that reached the given pin boxes (the
# pin is already off the net). Returns the removed shapes, one
# {kind layer-or-via-layers box-or-point} each.
proc prune_wire {net removed_boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set kept_boxes {}
  foreach iterm [$net getITerms] {
    lappend kept_boxes {*}[pin_boxes $iterm]
  }
  # METAL_PRUNE_FAULT=trunk leaves the segments whole, so that a trunk goes
  # with its branch: the edit's piece count must refuse it
  set paths [split_paths [wire_paths $wire]]
  if {[info exists ::env(METAL_PRUNE_FAULT)] && $::env(METAL_PRUNE_FAULT) eq "trunk"} {
    set paths {}
    set origin 0
    foreach path [wire_paths $wire] {
      lappend paths [list {*}$path $origin]
      incr origin
    }
  }
  set alive [lrepeat [llength $paths] 1]

  set frontier {}
  foreach path $paths {
    foreach node [lindex $path 1] {
      foreach box $removed_boxes {
        if {[node_in_box $node $box]} {
          lappend frontier $node
        }
      }
    }
  }
  set removed {}
  set first 1
  while {[llength $frontier]} {
    set node [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set on_kept 0
    foreach box $kept_boxes {
      if {[node_in_box $node $box]} {
        set on_kept 1
      }
    }
    if {$on_kept} {
      continue
    }
    # Paths that touch the node: at an end, or along a segment
    set ends {}
    set through 0
    for {set i 0} {$i < [llength $paths]} {incr i} {
      if {![lindex $alive $i]} continue
      lassign [lindex $paths $i] kind nodes box
      if {$kind eq "patch"} continue
      if {$node in $nodes} {
        lappend ends $i
      } elseif {$kind eq "segment" && [node_in_box $node $box]} {
        set through 1
      }
    }
    # On the pin taken off every path ending there goes; elsewhere only a
    # single dangling end does
    set on_removed 0
    foreach box $removed_boxes {
      if {[node_in_box $node $box]} {
        set on_removed 1
      }
    }
    if {$through || (!$on_removed && [llength $ends] != 1)} {
      continue
    }
    foreach i $ends {
      lset alive $i 0
      lassign [lindex $paths $i] kind nodes box
      lappend removed [list $kind $nodes]
      foreach other $nodes {
        if {$other ne $node} {
          lappend frontier $other
        }
      }
    }
  }

  # Patches left touching no path
  for {set i 0} {$i < [llength $paths]} {incr i} {
    lassign [lindex $paths $i] kind nodes box
    if {$kind ne "patch"} continue
    set touched 0
    for {set j 0} {$j < [llength $paths]} {incr j} {
      if {![lindex $alive $j] || $i == $j || [lindex $paths $j 0] eq "patch"} continue
      foreach other [lindex $paths $j 1] {
        if {[node_in_box $other $box]} {
          set touched 1
        }
      }
    }
    if {!$touched} {
      lset alive $i 0
      lappend removed [list patch $box]
    }
  }

  # A path that kept every piece is written as it was; a trimmed segment as
  # one path for each run of pieces left
  set original [wire_paths $wire]
  set ops {}
  set runs {}
  set last_origin -1
  for {set i 0} {$i < [llength $paths]} {incr i} {
    set origin [lindex $paths $i 4]
    if {$origin != $last_origin} {
      lappend runs [list $origin {}]
      set last_origin $origin
    }
    lset runs end 1 [concat [lindex $runs end 1] [list [list [lindex $alive $i] [lindex $paths $i 3]]]]
  }
  foreach run $runs {
    lassign $run origin pieces
    if {[lsearch -exact -index 0 $pieces 0] < 0} {
      lappend ops {*}[lindex $original $origin 3]
      continue
    }
    set first {}
    foreach piece [concat $pieces [list {0 {}}]] {
      lassign $piece piece_alive piece_ops
      if {$piece_alive && ![llength $first]} {
        set first $piece_ops
        set last $piece_ops
      } elseif {$piece_alive} {
        set last $piece_ops
      } elseif {[llength $first]} {
        lappend ops [lindex $first 0] [lindex $first 1] [lindex $last end]
        set first {}
      }
    }
  }
  odb::dbWire_destroy $wire
  if {[llength $ops]} {
    encode_wire $net $ops
  }
  return $removed
}

# Nodes of a wire that touch no other path and no pin of the net
proc dangling_nodes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes {*}[pin_boxes $iterm]
  }
  set paths [wire_paths $wire]
  set count 0
  for {set i 0} {$i < [llength $paths]} {incr i} {
    lassign [lindex $paths $i] kind nodes
    foreach node $nodes {
      set touched 0
      foreach box $boxes {
        if {[node_in_box $node $box]} {
          set touched 1
        }
      }
      for {set j 0} {$j < [llength $paths] && !$touched} {incr j} {
        if {$i == $j} continue
        lassign [lindex $paths $j] other_kind other_nodes other_box
        if {$node in $other_nodes || ($other_kind ne "via" && [node_in_box $node $other_box])} {
          set touched 1
        }
      }
      incr count [expr {!$touched}]
    }
  }
  return $count
}

# Segments split at every node of another path that lies inside them
proc split_paths {paths} {
  set nodes {}
  foreach path $paths {
    lappend nodes {*}[lindex $path 1]
  }
  set split {}
  set origin -1
  foreach path $paths {
    incr origin
    lassign $path kind ends box ops
    if {$kind ne "segment"} {
      lappend split [list {*}$path $origin]
      continue
    }
    lassign $ends first last
    set layer [lindex $first 0]
    set inside {}
    foreach node $nodes {
      if {$node ne $first && $node ne $last && [node_in_box $node $box]} {
        lappend inside $node
      }
    }
    if {![llength $inside]} {
      lappend split [list {*}$path $origin]
      continue
    }
    # Points along the segment from its first end, each piece a path of its own
    set axis [expr {[lindex $first 1] == [lindex $last 1] ? 2 : 1}]
    set order [expr {[lindex $last $axis] > [lindex $first $axis] ? "-increasing" : "-decreasing"}]
    set points [lsort -unique -integer $order -index $axis $inside]
    set header [lindex $ops 0]
    set start_op [lindex $ops 1]
    set end_op [lindex $ops end]
    set previous $first
    set previous_op $start_op
    foreach node [concat $points [list $last]] {
      set op [expr {$node eq $last ? $end_op : [list point 0 [lindex $node 1] [lindex $node 2]]}]
      lassign $previous - x1 y1
      lassign $node - x2 y2
      lappend split [list segment [list $previous $node] \
        [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] \
        [list $header $previous_op $op] $origin]
      set previous $node
      set previous_op [list point 0 $x2 $y2]
    }
  }
  return $split
}

proc piece_root {parents_name i} {
  upvar 1 $parents_name parent
  while {$parent($i) != $i} {
    set i $parent($i)
  }
  return $i
}

# Pieces of a net: its pins joined by the paths of its wire, a pin shape
# joining every path that ends on it
proc net_pieces {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_boxes $iterm]
  }
  set paths {}
  if {[$net getWire] ne "NULL"} {
    set paths [wire_paths [$net getWire]]
  }
  set count [expr {[llength $pins] + [llength $paths]}]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set base [llength $pins]
  for {set i 0} {$i < [llength $paths]} {incr i} {
    lassign [lindex $paths $i] kind nodes box
    if {$kind eq "patch"} continue
    for {set j 0} {$j < [llength $paths]} {incr j} {
      if {$i == $j} continue
      lassign [lindex $paths $j] other_kind other_nodes other_box
      if {$other_kind eq "patch"} continue
      foreach node $nodes {
        if {$node in $other_nodes || ($other_kind eq "segment" && [node_in_box $node $other_box])} {
          set parent([piece_root parent [expr {$base + $i}]]) [piece_root parent [expr {$base + $j}]]
        }
      }
    }
    for {set k 0} {$k < [llength $pins]} {incr k} {
      foreach pin_box [lindex $pins $k] {
        foreach node $nodes {
          if {[node_in_box $node $pin_box]} {
            set parent([piece_root parent [expr {$base + $i}]]) [piece_root parent $k]
          }
        }
      }
    }
  }
  set roots {}
  for {set k 0} {$k < [llength $pins]} {incr k} {
    lappend roots [piece_root parent $k]
  }
  llength [lsort -unique $roots]
}
