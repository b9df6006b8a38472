# Scan chains by location, after global placement. Chain 0 starts with the
# ring flops and chain 1 with the TAP flops, and every chain continues with a
# slab of core flops, so each chain crosses domains at most once, in the
# direction that the functional constraints bound, and ends in the core
# domain. A lockup latch clocked by the launching flop's clock sits at that
# crossing. Each run of flops goes up the west half of its area and down the
# east half, and all chains have the same length to one flop.

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_domain {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {$inverted % 2} {
        error "[[$iterm getInst] getName] is clocked on the falling edge"
      }
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
      incr inverted [string match *INV* $master]
    } else {
      error "clock of [$inst getName] passes through $master"
    }
  }
}

# Scan flops with their place, by domain
set core_flops {}
set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan(flop_map)]} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [clock_domain [$inst findITerm CLK]]
  set flop [list $inst $x $y $domain]
  if {$domain eq "clk"} {
    lappend core_flops $flop
  } elseif {[dict exists $scan(head_chains) $domain]} {
    dict lappend heads [dict get $scan(head_chains) $domain] $flop
  } else {
    error "scan flop [$inst getName] is in the unknown domain $domain"
  }
}
set count [expr {[llength $core_flops] + [llength [concat {*}[dict values $heads]]]}]

# A run of flops up the west half of its area and down the east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set middle [lindex $by_x [expr {[llength $by_x] / 2}] 1]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
}

# The chains take the core flops in slabs of equal count by x. The chains
# that start with ring or TAP flops take the slabs nearest those flops.
set slab_chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  if {![dict exists $heads $chain]} {
    lappend slab_chains $chain
  }
}
set by_x [lsort -integer -index 1 $core_flops]
dict for {chain head} $heads {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $head {lindex $flop 1}]] / [llength $head]}]
  set rank 0
  foreach flop $by_x {
    if {[lindex $flop 1] >= $x} {
      break
    }
    incr rank
  }
  set slot [expr {min($rank * $scan(chains) / [llength $by_x], [llength $slab_chains])}]
  set slab_chains [linsert $slab_chains $slot $chain]
}

set chains [lrepeat $scan(chains) {}]
set taken 0
foreach chain $slab_chains {
  set length [expr {($chain + 1) * $count / $scan(chains) - $chain * $count / $scan(chains)}]
  set head [expr {[dict exists $heads $chain] ? [dict get $heads $chain] : {}}]
  set size [expr {$length - [llength $head]}]
  if {$size < 1} {
    error "chain $chain has no room for core flops after [llength $head] others"
  }
  set order [concat [serpentine $head] [serpentine [lrange $by_x $taken [expr {$taken + $size - 1}]]]]
  incr taken $size

  # A chain may not end on the first stage of a synchronizer, whose input
  # is asynchronous in every functional mode, nor on a spare flop, which a
  # later metal change may take.
  for {set end [expr {[llength $order] - 1}]} {[regexp {stage1_q|^spare_} [[lindex $order $end 0] getName]]} {incr end -1} {}
  if {$end != [llength $order] - 1} {
    set moved [lindex $order end]
    lset order end [lindex $order $end]
    lset order $end $moved
  }
  lset chains $chain $order
}

# Drivers of the outputs that the RTL ties low until the chains exist
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set source [$inst findITerm A]
    set upstream [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$upstream getITerms] 0] getInst]
      odb::dbNet_destroy $upstream
    }
  }
  odb::dbNet_destroy $net
}

# Stitch
set latch_master [[ord::get_db] findMaster $scan(lockup_latch)]
set latches 0
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous ""
  set names {}
  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      lappend names [$latch getName]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
    set previous $flop
  }
  release_port $scan_out
  $scan_out connect $net
  puts $report "chain $chain: [llength $order] flops"
  puts $report [join $names "\n"]
}
close $report

set lengths [lmap order $chains {llength $order}]
puts "scan stitch: $count flops in $scan(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
