# Faults that the floorplan check must catch, planted in a copy of the placed
# design: a macro turned away from its channel, a west pin on the east edge,
# a cell inside a macro halo, SLVT beyond its share, and a scan chain cut at its start.

set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Table 1 bank 0 in the orientation of bank 1
foreach inst [$block getInsts] {
  if {[string match *u_t1_bank0.* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    set box [$inst getBBox]
    $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
  }
}

# be_redir_valid moved onto the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm be_redir_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [$box getDY]
    set y [$box yMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm be_redir_valid]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

# One cell dropped into the halo beside a macro
foreach inst [$block getInsts] {
  if {[string match *u_t2_bank1.* [$inst getName]]} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]] && ![$inst isFixed]} {
    $inst setLocation [expr {[$box xMin] - $dbu / 2}] [expr {[$box yMin] + 10 * $dbu}]
    break
  }
}

# Every second LVT logic cell swapped for its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_L$} $name -> base] && ![regexp {^(SDF|DFF|DLL|ICG|TAP)} $name] && ![$inst isDoNotTouch] && [incr swapped] % 2} {
    set twin [[ord::get_db] findMaster ${base}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# Chain 3 cut at its first flop, behind the port buffer if there is one
set nets [list [[$block findBTerm {scan_in[3]}] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    } elseif {[$iterm isInputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

file mkdir $build/tests
write_db $build/tests/floorplan_faults.odb
