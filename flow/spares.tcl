# Spare cell groups, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round($kit(row_height) * $dbu)}]
set site_width [expr {round($kit(site_width) * $dbu)}]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]

# Cells of one group, shared out over its rows by width
set group_cells {}
foreach {function master_name count} $spare(cells) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells [list $function $k $master [$master getWidth]]
  }
}
set row_cells [lrepeat $spare(rows) {}]
set row_widths [lrepeat $spare(rows) 0]
foreach cell [lsort -integer -decreasing -index 3 $group_cells] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$spare(rows) * $row_height}]

# Where cells may go: rows, less macros with their halos, blockages and taps
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A group with its lower-left corner at x y: each row inside a row of the
# core and clear of every obstacle
proc group_fits {x y} {
  global rows obstacles row_height group_width spare
  set box [list $x $y [expr {$x + $group_width}] [expr {$y + $spare(rows) * $row_height}]]
  for {set row 0} {$row < $spare(rows)} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $row_y] {
      if {[lindex $segment 0] <= $x && $x + $group_width <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach obstacle $obstacles {
    if {[overlaps $box $obstacle]} {
      return 0
    }
  }
  return 1
}

# The free place nearest a target within a window around it, on the site
# and row grid, or nothing
proc find_place {target_x target_y window} {
  global core row_height site_width group_width group_height
  set step [expr {10 * $site_width}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set centre_x [expr {$target_x - $group_width / 2}]
  set centre_y [expr {$target_y - $group_height / 2}]
  set candidates {}
  for {set dx [expr {-$window}]} {$dx <= $window} {incr dx $step} {
    for {set dy [expr {-$window}]} {$dy <= $window} {incr dy $row_height} {
      set x [expr {$x0 + round(double($centre_x + $dx - $x0) / $site_width) * $site_width}]
      set y [expr {$y0 + round(double($centre_y + $dy - $y0) / $row_height) * $row_height}]
      lappend candidates [list [expr {abs($x + $group_width / 2 - $target_x) + abs($y + $group_height / 2 - $target_y)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {[group_fits $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}

# Tiles of the core, then the bank channels at mid-height
set tile [expr {round($spare(tile) * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / $tile))}]
set tile_rows [expr {max(1, round(double($core_height) / $tile))}]
set tile_x [expr {$core_width / $columns}]
set tile_y [expr {$core_height / $tile_rows}]

set groups {}
for {set j 0} {$j < $tile_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {[$core xMin] + $i * $tile_x + $tile_x / 2}]
    set target_y [expr {[$core yMin] + $j * $tile_y + $tile_y / 2}]
    set spot [find_place $target_x $target_y [expr {min($tile_x, $tile_y) / 2 - $group_height}]]
    if {[llength $spot]} {
      set tile_box [list [expr {$target_x - $tile_x / 2}] [expr {$target_y - $tile_y / 2}] \
        [expr {$target_x + $tile_x / 2}] [expr {$target_y + $tile_y / 2}]]
      lappend groups [list tile {*}$spot $tile_box]
      lappend obstacles [list {*}$spot [expr {[lindex $spot 0] + $group_width}] [expr {[lindex $spot 1] + $group_height}]]
    }
  }
}

# A channel is a gap between two macros of one row wider than their halos
set channels 0
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro x0 y0 x1 y1
  set next ""
  foreach other $macros {
    if {[lindex $other 1] == $y0 && [lindex $other 0] >= $x1 && ($next eq "" || [lindex $other 0] < [lindex $next 0])} {
      set next $other
    }
  }
  if {$next eq "" || [lindex $next 0] - $x1 < 2 * $halo + $group_width} {
    continue
  }
  set target_x [expr {($x1 + [lindex $next 0]) / 2}]
  set target_y [expr {($y0 + $y1) / 2}]
  set spot [find_place $target_x $target_y [expr {([lindex $next 0] - $x1) / 2}]]
  if {![llength $spot]} {
    error "no room for a spare group in the channel at [expr {double($target_x) / $dbu}] um"
  }
  set channel_box [list $x1 $y0 [lindex $next 0] $y1]
  lappend groups [list channel {*}$spot $channel_box]
  lappend obstacles [list {*}$spot [expr {[lindex $spot 0] + $group_width}] [expr {[lindex $spot 1] + $group_height}]]
  incr channels
}

# The ring stop's tiles take ring_clk on their spare flops, nearest first
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend ring_flops [$inst getLocation]
  }
}
if {![llength $ring_flops]} {
  error "no ring stop flops to place ring_clk spares beside"
}
set ranked {}
set index 0
foreach group $groups {
  lassign $group kind x y box
  set inside 0
  set nearest ""
  foreach flop $ring_flops {
    lassign $flop fx fy
    if {$fx >= [lindex $box 0] && $fx < [lindex $box 2] && $fy >= [lindex $box 1] && $fy < [lindex $box 3]} {
      incr inside
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend ranked [list $index $inside $nearest]
  incr index
}
set flops_per_group 0
foreach {function master_name count} $spare(cells) {
  if {$function eq "flop"} {
    set flops_per_group $count
  }
}
set ring_groups {}
foreach entry [lsort -integer -index 2 $ranked] {
  lassign $entry index inside nearest
  if {$inside || [llength $ring_groups] * $flops_per_group < $spare(ring_flops)} {
    lappend ring_groups $index
  }
}

# Instances: gates and flops on their group's tie-low, flops on the clock
# and scan enable of their domain
set scan_enable [$block findNet scan_en]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set report [open $build/reports/spare_groups.txt w]
puts $report "group kind x_um y_um flop_clock"
set cells 0
set index 0
foreach group $groups {
  lassign $group kind x y box
  set domain [expr {$index in $ring_groups ? "ring_clk" : "clk"}]
  set low [odb::dbNet_create $block spare_${index}_low]
  set placed {}
  for {set row 0} {$row < $spare(rows)} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    foreach segment [dict get $rows $row_y] {
      if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    set cell_x $x
    foreach cell [lindex $row_cells $row] {
      lassign $cell function k master width
      set inst [odb::dbInst_create $block $master spare_${index}_${function}_$k]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + $width}]
      lappend placed [list $function $inst]
      incr cells
    }
  }
  foreach entry $placed {
    lassign $entry function inst
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
    if {$function eq "tie"} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    } elseif {$function eq "flop"} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts $report [format "%d %s %.3f %.3f %s" $index $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain]
  incr index
}
close $report
puts "spares: [llength $groups] groups ([expr {[llength $groups] - $channels}] on tiles, $channels in channels), $cells cells, [expr {[llength $ring_groups] * $flops_per_group}] ring_clk flops"
