# Release 1.2 metal patch: the plan, checked against release 1.1's final database

source flow/lib.tcl
source flow/eco_wires.tcl
source eco/metal_changes.tcl
source eco/metal_layers.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  string map {\\ {}} [$net getName]
}

set report [open $build/reports/metal_plan.txt w]
set errors {}

# Source
lassign $metal(source) source_pin source_net
set source [db_iterm $block $source_pin]
if {[net_name $source] ne $source_net || ![$source isOutputSignal]} {
  lappend errors "source $source_pin does not drive $source_net"
}
set loads [expr {[llength [[$source getNet] getITerms]] - 1}]
if {$loads != 0 || [[$source getNet] getWire] ne "NULL"} {
  lappend errors "source net $source_net has $loads loads or a wire"
}
puts $report "Source: $source_pin ([[[$source getInst] getMaster] getName]) drives $source_net, [format {(%.3f, %.3f)} {*}[pin_xy $source]], $loads loads, no wire"
puts $report ""

# Spares
puts $report "Spares used"
puts $report [format "%-16s %5s %-5s %-22s %18s" instance group kind cell position]
foreach {name group function} $metal(spares) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend errors "no spare $name"
    continue
  }
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
    lappend errors "spare $name is not dont_touch and fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [net_name $iterm] ne "spare_${group}_low"} {
      lappend errors "spare $name input [[$iterm getMTerm] getName] is on [net_name $iterm]"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend errors "spare $name output [[$iterm getMTerm] getName] is on [net_name $iterm]"
    }
  }
  set box [$inst getBBox]
  puts $report [format "%-16s %5s %-5s %-22s (%7.3f, %7.3f)" $name $group $function [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $report ""

# Segments, driver to each load, and the Manhattan length of a tree through
# the driver and its loads (half-perimeter for up to three pins)
puts $report "Segments of the allocation-disable net"
puts $report [format "%-24s %-20s %-36s %10s" net driver load manhattan]
set total 0.0
foreach {net pins} $metal(segments) {
  set driver [pin_xy [db_iterm $block [lindex $pins 0]]]
  set xs [list [lindex $driver 0]]
  set ys [list [lindex $driver 1]]
  foreach load [lrange $pins 1 end] {
    set xy [pin_xy [db_iterm $block $load]]
    lappend xs [lindex $xy 0]
    lappend ys [lindex $xy 1]
    puts $report [format "%-24s %-20s %-36s %7.1f um" $net [lindex $pins 0] $load [manhattan $driver $xy]]
  }
  set tree [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [expr {$total + $tree}]
  puts $report [format "%-24s %-57s %7.1f um" $net "tree (half-perimeter)" $tree]
}
puts $report [format "Source to the gates: %.1f um of Manhattan tree in [expr {[llength $metal(segments)] / 2}] segments" $total]
puts $report ""

# Pins moved
puts $report "Pins moved"
puts $report [format "%-36s %-30s %-30s %10s" pin "net in 1.1" "net in 1.2" distance]
foreach {pin from to} $metal(moves) {
  set iterm [db_iterm $block $pin]
  if {[net_name $iterm] ne $from} {
    lappend errors "$pin is on [net_name $iterm], not $from"
  }
  set distance ""
  set net [$block findNet [db_name $to]]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set distance [format "%7.1f um" [manhattan [pin_xy $iterm] [pin_xy $other]]]
      }
    }
  }
  puts $report [format "%-36s %-30s %-30s %10s" $pin [expr {$from eq "" ? "(open)" : $from}] $to $distance]
}
puts $report ""

# Tie pairs: the value that each bit reads, from the tie whose net has loads
proc tie_value {block prefix bit} {
  set values {}
  foreach {side value} {high 1 low 0} {
    set net [$block findNet [db_name "$prefix\[$bit\].$side"]]
    if {$net eq "NULL"} {
      error "metal: no net $prefix\[$bit\].$side"
    }
    if {[llength [$net getITerms]] > 1} {
      lappend values $value
    }
  }
  if {[llength $values] != 1} {
    error "metal: $prefix\[$bit\] reads from [llength $values] ties"
  }
  return [lindex $values 0]
}
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  incr revision [expr {[tie_value $block u_ring.g_revision $bit] << $bit}]
}
set version 0
for {set bit 0} {$bit < 4} {incr bit} {
  incr version [expr {[tie_value $block u_tap.g_version $bit] << $bit}]
}
puts $report [format "Revision read from the ties: 0x%02X (1.1 expects %s, 1.2 %s)" $revision {*}$metal(revision)]
puts $report [format "Version read from the ties: 0x%X (1.1 expects %s, 1.2 %s)" $version {*}$metal(version)]
if {$revision != [lindex $metal(revision) 0] || $version != [lindex $metal(version) 0]} {
  lappend errors "the ties read revision $revision and version $version"
}

# Shapes a layer of 1.1, for the finish session's comparison, and 1.1's
# netlist, on which the function check must fail
write_layer_counts $build/reports/metal_layers_base.txt [layer_counts $block]
write_verilog $build/6_final.v

foreach error $errors {
  puts $report "ERROR: $error"
}
close $report
puts [exec cat $build/reports/metal_plan.txt]
if {[llength $errors]} {
  error "metal plan: [llength $errors] errors"
}
