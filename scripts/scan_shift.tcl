# Scan chains of a bpu netlist, traced for the shift simulation

source flow/config.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)

# Kit views and the netlist
read_lef $kit(dir)/lef/asap7_tech_1x_201209.lef
foreach vt $kit(vt) {
  read_lef $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $kit(macros) {
  read_lef $kit(dir)/lef/$macro.lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design bpu
set block [ord::get_db_block]

set errors {}
proc fail {message} {
  global errors
  lappend errors $message
  puts "error: $message"
}

# The clock port of a flop or latch, through buffers, inverters and clock
# gates, marked with ~ after an odd number of inversions
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "[expr {$inverted % 2 ? "~" : ""}][$bterm getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set iterm [$source findITerm A]
      incr inverted [string match INV* $master]
    } else {
      return "logic ($master)"
    }
  }
  return "too deep"
}

# The chain's next stages behind a net: SI pins of scan flops, D pins of
# lockup latches and the scan_out port, found through buffers and inverters.
# Each hit is {kind object inversions}.
proc chain_loads {net inverted} {
  set hits {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend hits [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend hits [list flop [$iterm getInst] $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend hits [list latch [$iterm getInst] $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend hits {*}[chain_loads $next [expr {$inverted + [string match INV* $master]}]]
      }
    }
  }
  return $hits
}

# Follow every chain
# SDFH has only QN, so every flop inverts; buffers and inverters that the
# flow puts on the way count too.
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain: no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set inversions 0
  set elements {}
  set ended 0
  while {$net ne "NULL"} {
    set hits [chain_loads $net 0]
    if {[llength $hits] != 1} {
      set names [lmap hit $hits {[lindex $hit 1] getName}]
      fail "chain $chain: net [$net getName] after $flops flops feeds [llength $hits] chain stages ([join $names {, }])"
      break
    }
    lassign [lindex $hits 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$object ne $scan_out} {
        fail "chain $chain: reaches [$object getName] instead of scan_out\[$chain\]"
      }
      set ended 1
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain: $name is reached a second time (already on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $chain
    lappend elements [list $kind $name [clock_domain $object]]
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  if {!$ended && $net eq "NULL"} {
    fail "chain $chain: ends unconnected after $flops flops"
  }
  lappend chains [list $chain $flops [expr {$inversions % 2}] $elements $ended]
}

# Scan flops that no chain reaches
set total 0
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain, among them [join [lrange [lsort $missing] 0 4] {, }]"
}

# Domains and lockup latches. A change of clock domain between two flops
# needs a latch clocked like the launching flop, and the latch must stand
# between flops that differ.
set report [open $out/chains.rpt w]
set plusargs [open $out/chains.plusargs w]
set order [open $out/chains.txt w]
set lengths {}
set latch_count 0
foreach entry $chains {
  lassign $entry chain flops inversion elements ended
  lappend lengths $flops
  puts $plusargs "+chain${chain}_length=$flops +chain${chain}_inverted=$inversion"
  foreach element $elements {
    puts $order "$chain [join $element]"
  }
  set domains {}
  set latches {}
  set previous ""
  set pending ""
  foreach element $elements {
    lassign $element kind name domain
    if {[string match ~* $domain]} {
      fail "chain $chain: $name is clocked on the falling edge of [string range $domain 1 end]"
    }
    if {$kind eq "latch"} {
      if {$previous eq ""} {
        fail "chain $chain: lockup latch $name has no flop before it"
      } elseif {$domain ne [lindex $previous 2]} {
        fail "chain $chain: lockup latch $name is clocked by $domain, its launching flop [lindex $previous 1] by [lindex $previous 2]"
      }
      set pending $element
      continue
    }
    if {$previous ne ""} {
      set from [lindex $previous 2]
      if {$from ne $domain && $pending eq ""} {
        fail "chain $chain: $from to $domain between [lindex $previous 1] and $name without a lockup latch"
      } elseif {$from eq $domain && $pending ne ""} {
        fail "chain $chain: lockup latch [lindex $pending 1] stands inside the $domain domain"
      } elseif {$pending ne ""} {
        lappend latches "  lockup latch [lindex $pending 1] ($from to $domain), between [lindex $previous 1] and $name"
        incr latch_count
      }
    }
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    set previous $element
    set pending ""
  }
  if {$pending ne ""} {
    fail "chain $chain: ends on lockup latch [lindex $pending 1]"
  }
  set last [lindex $previous 1]
  if {[string match *stage1_q* $last]} {
    fail "chain $chain: ends on the first stage of a synchronizer, $last"
  }
  puts $report [format "chain %2d: %4d flops, %s, output %s, domains %s" $chain $flops \
    [expr {$ended ? "reaches scan_out" : "open"}] [expr {$inversion ? "inverted" : "true"}] [join $domains " -> "]]
  foreach line $latches {
    puts $report $line
  }
}
close $plusargs
close $order

# Balance against the shortest chain
if {[llength $lengths] == $scan(chains)} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set excess [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  puts $report [format "%d scan flops, %d on chains of %d to %d flops (longest %.2f%% over the shortest), %d lockup latches" \
    $total [tcl::mathop::+ {*}$lengths] $shortest $longest $excess $latch_count]
  if {$excess > 2.0} {
    fail [format "chain %d (%d flops) is %.2f%% longer than chain %d (%d flops), more than 2%%" \
      [lsearch -exact $lengths $longest] $longest $excess [lsearch -exact $lengths $shortest] $shortest]
  }
}
foreach message $errors {
  puts $report "error: $message"
}
close $report

if {[llength $errors] > 0} {
  puts "scan trace: [llength $errors] errors"
  exit 1
}
puts "scan trace: $scan(chains) chains traced"
