# Shapes and vias a layer: a count and a checksum of the shapes with their nets
proc layer_counts {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - via x y
          dict lappend shapes "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" [list $name [$via getName] $x $y]
        } else {
          lassign $shape kind layer xl yl xh yh
          dict lappend shapes [$layer getName] [list $name $xl $yl $xh $yh]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          dict lappend shapes "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] special" \
            [list $name [$via getName] {*}[$box getViaXY]]
        } else {
          dict lappend shapes "[[$box getTechLayer] getName] special" \
            [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set counts [dict create]
  dict for {key list} $shapes {
    dict set counts $key [list [llength $list] [zlib crc32 [lsort $list]]]
  }
  return $counts
}

proc write_layer_counts {file counts} {
  set out [open $file w]
  dict for {key count} $counts {
    puts $out [list $key $count]
  }
  close $out
}

proc read_layer_counts {file} {
  set counts [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set counts {*}$line
  }
  close $in
  return $counts
}
