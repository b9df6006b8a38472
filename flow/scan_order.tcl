# Scan chains in the order of the clock tree's leaves, once the tree is
# built. A shift hop between two leaves sees their skew and the derates of
# both branches, and in run 05 every one of the 2,593 scan inputs that missed
# hold before repair was such a hop. The core flops are dealt out again, a
# leaf at a time, so that most hops stay on one leaf net. Chains keep their
# lengths, their head flops and lockup latches, and their place on the die.

set block [ord::get_db_block]

# The driver of a net through the port buffers, or the port itself
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input that a net feeds: a flop's SI, a lockup latch's D, or the
# same through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  return $output
}

# Each chain as it is stitched: the instances from scan_in to scan_out
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set load [scan_load $net]
    if {$load eq ""} {
      break
    }
    set inst [$load getInst]
    lappend order $inst
    set net [[scan_output $inst] getNet]
  }
  return $order
}

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Chains as stitched, with their heads (ring or TAP flops and the lockup
# latch) apart from their core flops
set heads {}
set cores {}
set entries {}
set same_before 0
set hops 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set order [trace_chain $chain]
  set latch -1
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {[string match scan_lockup_* [[lindex $order $i] getName]]} {
      set latch $i
    }
  }
  lappend heads [lrange $order 0 $latch]
  lappend cores [lrange $order [expr {$latch + 1}] end]
  lappend entries [[[lindex $order [expr {$latch + 1}]] findITerm SI] getNet]
  for {set i 1} {$i < [llength $order]} {incr i} {
    incr hops
    incr same_before [expr {[leaf_net [lindex $order $i]] eq [leaf_net [lindex $order [expr {$i - 1}]]]}]
  }
}
set total [tcl::mathop::+ {*}[lmap core $cores {llength $core}]]
if {$total != [llength [concat {*}$cores]] || $total == 0} {
  error "scan order: the chains could not be traced"
}

# Slabs west to east in the order that the chains hold them now
set slab_chains [lmap entry [lsort -integer -index 1 [lmap core $cores chain [lsearch -all [lrepeat $scan(chains) x] x] {
  list $chain [lindex [centre $core] 0]
}]] {lindex $entry 0}]

# Leaf groups west to east by their centre, each group's flops by x, then
# cut into the chains' lengths
set groups {}
foreach inst [concat {*}$cores] {
  dict lappend groups [leaf_net $inst] $inst
}
set ranked {}
dict for {leaf insts} $groups {
  lappend ranked [list [lindex [centre $insts] 0] [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]]
}
set sequence [concat {*}[lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]]

# Within a slab the leaf groups go up its west half and down its east half.
# Each group is walked from the flop nearest the last one taken, to the
# nearest flop left each time: run 06 walked every group by y and paid
# about 50 mm more of scan wire than run 05 for the jumps back between
# groups that overlap in y.
proc nearest_walk {members position} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [[lindex $members $i] getLocation] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $members $best]
    lappend order $inst
    set members [lreplace $members $best $best]
    set position [$inst getLocation]
  }
  return $order
}

proc serpentine_groups {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [leaf_net $inst] $inst
  }
  set middle [lindex [centre $insts] 0]
  set west {}
  set east {}
  dict for {leaf members} $groups {
    lassign [centre $members] x y
    if {$x < $middle} {
      lappend west [list $y $members]
    } else {
      lappend east [list $y $members]
    }
  }
  set order {}
  set position [list $middle 0]
  foreach entry [concat [lsort -integer -index 0 $west] [lsort -integer -decreasing -index 0 $east]] {
    set walk [nearest_walk [lindex $entry 1] $position]
    lappend order {*}$walk
    set position [[lindex $walk end] getLocation]
  }
  return $order
}

set taken 0
set new_cores [lrepeat $scan(chains) {}]
foreach chain $slab_chains {
  set length [llength [lindex $cores $chain]]
  set order [serpentine_groups [lrange $sequence $taken [expr {$taken + $length - 1}]]]
  incr taken $length

  # A chain may not end on the first stage of a synchronizer, whose input
  # is asynchronous in every functional mode, nor on a spare flop, which a
  # later metal change may take
  for {set end [expr {[llength $order] - 1}]} {[regexp {stage1_q|^spare_} [[lindex $order $end] getName]]} {incr end -1} {}
  if {$end != [llength $order] - 1} {
    set moved [lindex $order end]
    lset order end [lindex $order $end]
    lset order $end $moved
  }
  lset new_cores $chain $order
}

# Rewire: each scan input to the output of the one before it, and each
# scan_out port to the new last flop. Buffers that fed only scan inputs
# before are left without loads and go.
set loose {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set order [lindex $new_cores $chain]
  set net [lindex $entries $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      lappend loose [$old getName]
    }
    set net [[scan_output $inst] getNet]
  }

  # The port's own net, behind its output buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set port_driver [net_driver $port_net]
  if {$port_driver ne "" && [is_buffer [$port_driver getInst]]} {
    set tail [[$port_driver getInst] findITerm A]
  } else {
    error "scan order: scan_out\[$chain\] has no port buffer"
  }
  if {[$tail getNet] ne $net} {
    lappend loose [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
  }
}

# Buffers left driving nothing go
set removed 0
set pending $loose
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  incr loads [llength [$net getBTerms]]
  set driver [net_driver $net]
  if {$loads == 0 && $driver ne "" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend pending [$input getName]
  }
}

# Hops on one leaf net, before and after
set same_after 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set order [trace_chain $chain]
  if {[llength $order] != [llength [lindex $heads $chain]] + [llength [lindex $new_cores $chain]]} {
    error "scan order: chain $chain traces [llength $order] cells after the rewiring"
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    incr same_after [expr {[leaf_net [lindex $order $i]] eq [leaf_net [lindex $order [expr {$i - 1}]]]}]
  }
}
set report [open $build/reports/scan_order.txt w]
puts $report "scan order: $hops hops, $same_before on one leaf net as stitched, $same_after after ordering by leaf; $removed scan buffers removed"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  puts $report "chain $chain: [llength [lindex $heads $chain]] head cells, [llength [lindex $new_cores $chain]] core flops"
  foreach inst [concat [lindex $heads $chain] [lindex $new_cores $chain]] {
    puts $report [$inst getName]
  }
}
close $report
puts "scan order: $hops hops, $same_before on one leaf net as stitched, $same_after after ordering by leaf; $removed scan buffers removed"
